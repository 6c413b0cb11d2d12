# Placid-GCAL release 1.2: metal-only ECO on the routed release-1.1 layout, made of its spare cells

ECO2 := build/gcal_eco2
ECO2_SRC := $(ECO2)/src
ECO2_PATCHES := $(sort $(wildcard eco/gcal_eco1_*.patch)) $(sort $(wildcard eco/gcal_eco2_*.patch))
ECO2_TREES := rtl tb tests

.PHONY: eco2-sources eco2-synth

# patched sources
# The frozen trees are copied, and the patches of release 1.1 and then those of release 1.2 are applied, each
# in name order. The copy is made again only when a patch or a copied file changes.
$(ECO2)/src.stamp: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(ECO2_PATCHES) && find $(ECO2_TREES) -type f | LC_ALL=C sort | xargs sha256sum; } | sha256sum > $@.$$$$.new; \
		if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; echo "stamp: eco2 src.stamp changed"; fi

$(ECO2_SRC)/rtl/files.f: $(ECO2)/src.stamp
	rm -rf $(ECO2_SRC) && mkdir -p $(ECO2_SRC)
	cp -r $(ECO2_TREES) $(ECO2_SRC)/
	for patch in $(ECO2_PATCHES); do \
		echo "eco2: applying $$patch"; patch -d $(ECO2_SRC) -p1 --forward --no-backup-if-mismatch < $$patch || exit 1; \
	done
	sed -e 's,^rtl/,$(ECO2_SRC)/rtl/,' rtl/files.f > $@

eco2-sources: $(ECO2_SRC)/rtl/files.f

# synthesis of the patched RTL, with the frozen design's script and settings
# Its netlist is the reference of the sign-off's equivalence; the layout takes none of its cells.
eco2-synth: $(ECO2_SRC)/rtl/files.f
	$(MAKE) --no-print-directory synth BUILD=$(ECO2) RTL_LIST=$(ECO2_SRC)/rtl/files.f

# The layout stages are left out of the recursive make that synthesizes into the ECO's folder, where their
# targets would meet the frozen flow's.
ifneq ($(BUILD),$(ECO2))

.PHONY: eco2-layout eco2-finish eco2-gds eco2-views eco2 eco2-image

ECO2_START := $(ECO1)
ECO2_SETTINGS := flow/eco2/settings.tcl flow/settings.tcl

# stage stamps
# As in the earlier flows, a stage runs again only when the content of its inputs changes, and a failed
# stage loses its output.
define eco2_stamp
@mkdir -p $(@D)
@sha256sum $(1) | sha256sum > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: eco2 $(@F) changed"; fi
endef

# logic of the patch on the spare cells, its wiring, routing and check, attempt by attempt
# The typical Liberty views give the cells' functions, for the search of start logic that the patch can reuse.
# Each attempt maps the patch, rewires the spares, routes the changed nets with every other net held, splices
# their wires into the layout and checks it; an attempt that leaves rule markers or slow pins leaves the
# spares behind them free in the next (flow/eco2/close.py).
ECO2_FUNCTION_LIBS = $(wildcard $(foreach kind,AO OA INVBUF SIMPLE,$(foreach flavour,LVT SLVT,\
	$(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(kind)_$(flavour)_TT_nldm_2*.lib.gz)))

# Two cells of group 06, beside the register file, have pins one track from those of their neighbours, and
# with them in use the router left shorts and end-of-line faults there in every round: the output of
# spare_06_nand2_2 against spare_06_nor2_4, and the inputs A2 and B1 of spare_06_ao22_8 against each other
# (route_violations.rpt of the trials). The mapping leaves both free.
ECO2_EXCLUDED_SPARES := spare_06_nand2_2 spare_06_ao22_8

ECO2_MAP = python3 flow/eco2/spares_map.py --patch flow/eco2/patch.txt --netlist $(ECO2_START)/final.v \
	--def $(ECO2_START)/final.def --out $(ECO2)/map.tcl --report $(ECO2)/reports/map.rpt \
	--csv $(ECO2)/spares_used.csv $(addprefix --lib=,$(ECO2_FUNCTION_LIBS))
ECO2_SKELETON = python3 flow/eco2/skeleton.py --start $(ECO2_START)/final.def --changed $(ECO2)/reports/changed_nets.txt \
	--tech $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef --out $(ECO2)/reports/skeletons.txt
ECO2_SPLICE = python3 flow/eco2/splice.py --rewired $(ECO2)/rewire.def --rounds $(ECO2)/reports/route_rounds.txt \
	--changed $(ECO2)/reports/changed_nets.txt --branches $(ECO2)/reports/branches.txt \
	--skeletons $(ECO2)/reports/skeletons.txt --out $(ECO2)/eco.def
ECO2_TCL = GCAL_BUILD=$(ECO2) GCAL_START=$(ECO2_START)/final.odb $(LAYOUT)

$(ECO2)/eco.stamp: FORCE $(ECO2_START)/final.odb
	$(call eco2_stamp,flow/eco2/patch.txt flow/eco2/spares_map.py flow/eco2/rewire.tcl flow/eco2/skeleton.py \
		flow/eco2/route.tcl flow/eco2/splice.py flow/eco2/eco.tcl flow/eco2/close.py flow/eco2/eco2.mk \
		$(ECO2_START)/final.v $(ECO2_START)/final.def $(ECO2_START)/final.odb $(BACKEND_COMMON) $(BACKEND_SDC) \
		constraints/gcal_shift.sdc tools/backend_hooks.tcl $(ECO2_SETTINGS))

$(ECO2)/eco.odb: $(ECO2)/eco.stamp
	@mkdir -p $(ECO2)/reports
	python3 flow/eco2/close.py --build $(ECO2) --map "$(ECO2_MAP)" --rewire "$(ECO2_TCL) flow/eco2/rewire.tcl" \
		--skeleton "$(ECO2_SKELETON)" --route "$(ECO2_TCL) flow/eco2/route.tcl" --splice "$(ECO2_SPLICE)" \
		--check "$(ECO2_TCL) flow/eco2/eco.tcl" $(addprefix --exclude=,$(ECO2_EXCLUDED_SPARES)) \
		|| { rm -f $@; exit 1; }
	grep -h '^map: [0-9]\|^rewire:\|^route:\|^splice:\|^eco:' $(ECO2)/attempts/*/map.log $(ECO2)/attempts/*/rewire.log \
		$(ECO2)/attempts/*/route.log $(ECO2)/attempts/*/splice.log $(ECO2)/attempts/*/eco.log | tail -20
	cat $(ECO2)/reports/close.rpt

eco2-layout: $(ECO2)/eco.odb

# checks, final database, netlist and parasitics, with the frozen design's finish script
# Its filler step finds every row full and adds nothing.
$(ECO2)/finish.stamp: FORCE $(ECO2)/eco.odb
	$(call eco2_stamp,$(ECO2)/eco.odb flow/finish.tcl $(BACKEND_COMMON) $(BACKEND_SDC))

$(ECO2)/final.odb: $(ECO2)/finish.stamp
	GCAL_BUILD=$(ECO2) $(LAYOUT) flow/finish.tcl > $(ECO2)/finish.log 2>&1 || { tail -20 $(ECO2)/finish.log; rm -f $@; exit 1; }
	grep '^finish:' $(ECO2)/finish.log

eco2-finish: $(ECO2)/final.odb

# GDS merge
$(ECO2)/gds.stamp: FORCE $(ECO2)/final.odb
	$(call eco2_stamp,$(ECO2)/final.odb flow/gds.py)

$(ECO2)/views/gcal.gds: $(ECO2)/gds.stamp
	@mkdir -p $(@D)
	$(PYTHON_EXE) flow/gds.py $(ECO2)/final.def $@ > $(ECO2)/gds.log 2>&1 || { tail -20 $(ECO2)/gds.log; exit 1; }
	grep '^gds:' $(ECO2)/gds.log

eco2-gds: $(ECO2)/views/gcal.gds

# abstract, netlist and one Liberty model for each corner, each in a session of its own
$(ECO2)/views.stamp: FORCE $(ECO2)/final.odb
	$(call eco2_stamp,$(ECO2)/final.odb flow/views.tcl $(BACKEND_COMMON) $(BACKEND_SDC))

$(ECO2)/views/gcal.lef: $(ECO2)/views.stamp
	@mkdir -p $(@D)
	for corner in $(VIEW_CORNERS); do \
		GCAL_BUILD=$(ECO2) GCAL_VIEW_CORNER=$$corner $(LAYOUT) flow/views.tcl > $(ECO2)/views_$$corner.log 2>&1 \
			|| { tail -20 $(ECO2)/views_$$corner.log; exit 1; }; \
		grep '^views' $(ECO2)/views_$$corner.log; \
	done

eco2-views: $(ECO2)/views/gcal.lef

eco2: eco2-synth eco2-finish eco2-gds eco2-views

# pictures: the routed release 1.2, and its spares and changed wires over the start cells
$(ECO2)/final.png: $(ECO2)/final.odb flow/route_image.tcl
	QT_QPA_PLATFORM=offscreen GCAL_DEF=$(ECO2)/final.def GCAL_IMAGE=$@ openroad -exit -no_init flow/route_image.tcl \
		> $(ECO2)/final_image.log 2>&1 || { tail -20 $(ECO2)/final_image.log; exit 1; }

$(ECO2)/eco.png: $(ECO2)/final.odb $(ECO2)/spares.csv flow/eco2/image.py
	$(PYTHON_EXE) flow/eco2/image.py --def $(ECO2)/final.def $(subst --lef ,--lef=,$(ECO1_LEFS)) \
		--start $(ECO2_START)/final.def --changed $(ECO2)/reports/changed_nets.txt --spares $(ECO2)/spares.csv --out $@

eco2-image: $(ECO2)/final.png $(ECO2)/eco.png

# list of the spare cells, their places and their state
# The page doc/spares_release_1_2.rst is generated from the routed layout and committed; eco2-check-spares fails when it
# no longer equals the layout's list.
.PHONY: eco2-spares eco2-check-spares eco2-net-changes eco2-drc-windows handoff-1.2
$(ECO2)/spares.csv: $(ECO2)/final.odb flow/eco2/spares.py
	python3 flow/eco2/spares.py --def $(ECO2)/final.def --release "release 1.2" --csv $@ --rst $(ECO2)/spares.rst

eco2-spares: $(ECO2)/spares.csv
	cp $(ECO2)/spares.rst doc/spares_release_1_2.rst

eco2-check-spares: $(ECO2)/final.odb flow/eco2/spares.py
	python3 flow/eco2/spares.py --def $(ECO2)/final.def --release "release 1.2" --csv $(ECO2)/spares.csv \
		--rst $(ECO2)/spares.rst --check doc/spares_release_1_2.rst

# start nets that the change rerouted, against those it touched (runs/eco2.rst)
eco2-net-changes: $(ECO2)/final.odb flow/eco1/net_changes.py
	python3 flow/eco1/net_changes.py $(ECO2_START)/final.def $(ECO2)/final.def --list $(ECO2)/reports/redrawn_nets.txt \
		> $(ECO2)/reports/net_changes.txt || { cat $(ECO2)/reports/net_changes.txt; exit 1; }
	cat $(ECO2)/reports/net_changes.txt

# DRC windows that sign-off runs drew, against the windows that the changed wires cross
# ECO2_DRC_RUNS lists the drc folders of the sign-off runs to count (runs/eco2.rst).
ECO2_DRC_RUNS ?= build/signoff/gcal_eco2/drc
eco2-drc-windows: $(ECO2)/final.odb flow/eco1/drc_windows.py
	$(PYTHON_EXE) flow/eco1/drc_windows.py --def $(ECO2)/final.def --start $(ECO2_START)/final.def --nets $(ECO2)/reports/changed_nets.txt \
		$(ECO2_DRC_RUNS)

# hand-off views of release 1.2, with the list of spare cells
handoff-1.2: $(ECO2)/views/gcal.lef $(ECO2)/views/gcal.gds flow/handoff_sdc.tcl $(ECO2)/spares.csv
	$(call handoff_views,$(ECO2),release 1.2,$(ECO2)/spares.csv)

# own checks of the change
# Each runs the frozen design's check on the change's database, views or sources.
ECO2_CHECKS := eco2-check-route eco2-check-liberty eco2-clock-report eco2-equivalence eco2-reset-x eco2-scan-shift \
	eco2-check-spares

eco2-check-route: $(ECO2)/final.odb
	python3 flow/check_route.py $(ECO2)/reports/finish.rpt signoff/pending

eco2-check-liberty: $(ECO2)/views/gcal.lef
	$(MAKE) --no-print-directory check-liberty BUILD=$(ECO2)

$(ECO2)/reports/final_clock.rpt: $(ECO2)/final.odb flow/clock_report.tcl
	GCAL_BUILD=$(ECO2) GCAL_STAGE=final GCAL_CLOCK_CORNERS="$(VIEW_CORNERS)" GCAL_SPEF=$(ECO2)/final_ss.spef \
		$(LAYOUT) flow/clock_report.tcl > $(ECO2)/final_clock.log 2>&1 \
		|| { grep '^clock:' $(ECO2)/final_clock.log; tail -5 $(ECO2)/final_clock.log; rm -f $@; exit 1; }
	grep '^clock:' $@

eco2-clock-report: $(ECO2)/reports/final_clock.rpt

eco2-equivalence: $(ECO2)/final.odb
	$(MAKE) --no-print-directory equivalence BUILD=$(ECO2) RTL_LIST=$(ECO2_SRC)/rtl/files.f EQ_NETLIST=$(ECO2)/final.v \
		EQ_NAME=equivalence_final

eco2-reset-x: $(ECO2_SRC)/rtl/files.f
	$(MAKE) --no-print-directory reset-x RESET_FILES=$(ECO2_SRC)/rtl/files.f RESET_DIR=$(ECO2)/checks/reset

eco2-scan-shift: $(ECO2)/final.odb
	$(MAKE) --no-print-directory scan-shift SCAN_DB=$(ECO2)/final.odb SCAN_DIR=$(ECO2)/checks/scan

endif
