# Placid-GCAL releases 2.0 and 2.1: the power release and its APB reset mend, laid out from rtl2/ with the stages of release 1.0

GCAL2 ?= build/gcal2
GCAL2_SETTINGS := flow/gcal2/settings.tcl

# The stages of release 1.0 run in a make of their own on the 2.0 sources, folder and settings.
GCAL2_MAKE = $(MAKE) --no-print-directory BUILD=$(GCAL2) RTL_LIST=rtl2/files.f PLACE_INPUT=spares \
	SETTINGS="flow/settings.tcl $(GCAL2_SETTINGS)" GCAL_LEVEL_SETTINGS=$(GCAL2_SETTINGS) \
	LEVEL_SDC=constraints/gcal2_flow.sdc BACKEND_SDC="constraints/gcal_flow.sdc constraints/gcal_func.sdc constraints/gcal2_flow.sdc"

GCAL2_STAGES := synth floorplan pdn scan place image equivalence cts grt drt eco finish gds views clock-report \
	check-route check-liberty equivalence-final route-image

.PHONY: gcal2 gcal2-early $(addprefix gcal2-,$(GCAL2_STAGES))

$(addprefix gcal2-,$(GCAL2_STAGES)):
	$(GCAL2_MAKE) $(@:gcal2-%=%)

gcal2: gcal2-finish gcal2-gds gcal2-views

# early sign-off of the placed database
gcal2-early: gcal2-place
	signoff run -j $(THREADS) signoff/gcal2.toml --early $(GCAL2)/place.def --out $(GCAL2)/early

# spare cells at each unit's control, after the stitch, so that their flops stay off the chains
$(GCAL2)/spares.stamp: FORCE $(GCAL2)/stitch.odb
	$(call stamp,$(GCAL2)/stitch.odb flow/gcal2/spares.tcl $(GCAL2_SETTINGS),design floorplan spares)

$(GCAL2)/spares.odb: $(GCAL2)/spares.stamp
	GCAL_BUILD=$(GCAL2) $(LAYOUT) flow/gcal2/spares.tcl > $(GCAL2)/spares.log 2>&1 || { tail -20 $(GCAL2)/spares.log; exit 1; }
	grep '^spares:' $(GCAL2)/spares.log | tail -3

# floorplan and scan check, with the spare flops off the chains by design
.PHONY: gcal2-check-floorplan gcal2-reset-x gcal2-scan-shift gcal2-clock-report-sinks
gcal2-check-floorplan: gcal2-place
	GCAL_BUILD=$(GCAL2) GCAL_LEVEL_SETTINGS=$(GCAL2_SETTINGS) GCAL_KEEP_OFF='spare_*' GCAL_PENDING=gcal2_floorplan \
		$(LAYOUT) flow/check_floorplan.tcl

# four-state reset and scan shift through every chain of the routed netlist
gcal2-reset-x:
	$(MAKE) --no-print-directory reset-x RESET_FILES=rtl2/files.f RESET_DIR=$(GCAL2)/checks/reset

# APB reset alone against capture, on the RTL
.PHONY: gcal2-apb-reset
gcal2-apb-reset:
	$(MAKE) --no-print-directory apb-reset APB_RESET_FILES=rtl2/files.f APB_RESET_DIR=$(GCAL2)/checks/apb_reset

gcal2-scan-shift: gcal2-finish
	$(MAKE) --no-print-directory scan-shift SCAN_DB=$(GCAL2)/final.odb SCAN_DIR=$(GCAL2)/checks/scan

# own checks of release 2.0
GCAL2_CHECKS := gcal2-check-route gcal2-check-floorplan gcal2-check-liberty gcal2-clock-report gcal2-equivalence-final \
	gcal2-equivalence-1.2 gcal2-reset-x gcal2-apb-reset gcal2-scan-shift gcal2-check-spares

# list of the spare cells, their groups and places
# The page doc/spares.rst is generated from the routed layout of release 2.1 and committed;
# gcal2-check-spares fails when it no longer matches the layout.
.PHONY: gcal2-spares gcal2-check-spares handoff
$(GCAL2)/spares.csv: gcal2-finish flow/eco2/spares.py
	python3 flow/eco2/spares.py --def $(GCAL2)/final.def --release "release 2.1" --csv $@ --rst $(GCAL2)/spares.rst

gcal2-spares: $(GCAL2)/spares.csv
	cp $(GCAL2)/spares.rst doc/spares.rst

# distance from the register file's flops to the nearest spare group
.PHONY: gcal2-spare-reach
gcal2-spare-reach: gcal2-finish
	python3 flow/gcal2/spare_reach.py --def $(GCAL2)/final.def --label "release 2.1"

gcal2-check-spares: gcal2-finish flow/eco2/spares.py
	python3 flow/eco2/spares.py --def $(GCAL2)/final.def --release "release 2.1" --csv $(GCAL2)/spares.csv \
		--rst $(GCAL2)/spares.rst --check doc/spares.rst

# hand-off views of release 2.1, with the list of spare cells
handoff: gcal2-views gcal2-gds flow/handoff_sdc.tcl $(GCAL2)/spares.csv
	$(call handoff_views,$(GCAL2),release 2.1,$(GCAL2)/spares.csv)
