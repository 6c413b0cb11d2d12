# Placid-GCAL release 1.1: functional ECO on the routed release-1.0 layout

ECO1 := build/gcal_eco1
ECO1_SRC := $(ECO1)/src
ECO1_PATCHES := $(sort $(wildcard eco/gcal_eco1_*.patch))
ECO1_SETTINGS := flow/eco1/settings.tcl
ECO1_TREES := rtl tb tests
ECO1_START := $(BUILD)/eco.odb

.PHONY: eco1-sources eco1-synth eco1-netlist eco1-place eco1-route eco1-finish eco1-gds eco1-views eco1 eco1-early \
	eco1-check-route eco1-check-floorplan eco1-check-liberty eco1-clock-report eco1-equivalence eco1-reset-x \
	eco1-scan-shift eco1-image

# patched sources
# The frozen trees are copied and every patch of the ECO applied in name order. The copy is made again only
# when a patch or a copied file changes.
$(ECO1)/src.stamp: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(ECO1_PATCHES) && find $(ECO1_TREES) -type f | LC_ALL=C sort | xargs sha256sum; } | sha256sum > $@.$$$$.new; \
		if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; echo "stamp: eco1 src.stamp changed"; fi

$(ECO1_SRC)/rtl/files.f: $(ECO1)/src.stamp
	rm -rf $(ECO1_SRC) && mkdir -p $(ECO1_SRC)
	cp -r $(ECO1_TREES) $(ECO1_SRC)/
	for patch in $(ECO1_PATCHES); do \
		echo "eco1: applying $$patch"; patch -d $(ECO1_SRC) -p1 --forward --no-backup-if-mismatch < $$patch || exit 1; \
	done
	sed -e 's,^rtl/,$(ECO1_SRC)/rtl/,' rtl/files.f > $@

eco1-sources: $(ECO1_SRC)/rtl/files.f

# synthesis of the patched RTL, with the frozen design's script and settings
eco1-synth: $(ECO1_SRC)/rtl/files.f
	$(MAKE) --no-print-directory synth BUILD=$(ECO1) RTL_LIST=$(ECO1_SRC)/rtl/files.f

# The layout stages are left out of the recursive make that synthesizes into the ECO's folder, where their
# targets would meet the frozen flow's.
ifneq ($(BUILD),$(ECO1))

# stage stamps and runs
# As in the frozen flow, a stage runs again only when the content of its inputs or settings changes, and a
# failed stage loses its database.
define eco1_stamp
@mkdir -p $(@D)
@sha256sum $(1) | sha256sum > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: eco1 $(@F) changed"; fi
endef

define eco1_stage
GCAL_BUILD=$(ECO1) GCAL_START=$(ECO1_START) $(LAYOUT) flow/eco1/$(1).tcl > $(ECO1)/$(1).log 2>&1 \
	|| { tail -20 $(ECO1)/$(1).log; rm -f $@; exit 1; }
grep '^$(1):' $(ECO1)/$(1).log
endef

define eco1_stage_of
GCAL_BUILD=$(ECO1) $(LAYOUT) flow/$(1).tcl > $(ECO1)/$(1).log 2>&1 || { tail -20 $(ECO1)/$(1).log; rm -f $@; exit 1; }
grep '^$(1):' $(ECO1)/$(1).log
endef

# cones of the changed and new registers in the patched netlist
ECO1_LEFS = $(foreach lef,asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a fakeram_256x128 fakeram7_64x256 \
	fakeram7_128x64,--lef $(FLOW_HOME)/platforms/asap7/lef/$(lef).lef)

$(ECO1)/cones.stamp: FORCE eco1-synth $(BUILD)/final.odb
	$(call eco1_stamp,$(ECO1)/synth/gcal.v $(BUILD)/final.v flow/eco1/cones.py $(ECO1_SETTINGS))

$(ECO1)/cones.tcl: $(ECO1)/cones.stamp
	python3 flow/eco1/cones.py --netlist $(ECO1)/synth/gcal.v --start $(BUILD)/final.v $(ECO1_LEFS) \
		--settings $(ECO1_SETTINGS) --out $@ || { rm -f $@; exit 1; }

# new cells, cut and swept cones, clock leaves, spare cells
$(ECO1)/netlist.stamp: FORCE $(ECO1)/cones.tcl $(ECO1_START)
	$(call eco1_stamp,$(ECO1)/cones.tcl $(ECO1_START) flow/eco1/netlist.tcl $(ECO1_SETTINGS) flow/libraries.tcl $(SETTINGS))

$(ECO1)/netlist.odb: $(ECO1)/netlist.stamp
	$(call eco1_stage,netlist)

eco1-netlist: $(ECO1)/netlist.odb

# placement of the new and spare cells around the held start cells, scan stitch
$(ECO1)/place.stamp: FORCE $(ECO1)/netlist.odb
	$(call eco1_stamp,$(ECO1)/netlist.odb flow/eco1/place.tcl $(ECO1_SETTINGS))

$(ECO1)/place.odb: $(ECO1)/place.stamp
	$(call eco1_stage,place)

eco1-place: $(ECO1)/place.odb

# timing repair of the new cells and incremental route of the changed nets
$(ECO1)/route.stamp: FORCE $(ECO1)/place.odb
	$(call eco1_stamp,$(ECO1)/place.odb flow/eco1/route.tcl $(ECO1_SETTINGS) $(BACKEND_COMMON) $(BACKEND_SDC) \
		constraints/gcal_shift.sdc)

$(ECO1)/eco.odb: $(ECO1)/route.stamp
	$(call eco1_stage,route)

eco1-route: $(ECO1)/eco.odb

# fill, checks, final database, netlist and parasitics, with the frozen design's finish script
$(ECO1)/finish.stamp: FORCE $(ECO1)/eco.odb
	$(call eco1_stamp,$(ECO1)/eco.odb flow/finish.tcl $(BACKEND_COMMON) $(BACKEND_SDC))

$(ECO1)/final.odb: $(ECO1)/finish.stamp
	$(call eco1_stage_of,finish)

eco1-finish: $(ECO1)/final.odb

# GDS merge
$(ECO1)/gds.stamp: FORCE $(ECO1)/final.odb
	$(call eco1_stamp,$(ECO1)/final.odb flow/gds.py)

$(ECO1)/views/gcal.gds: $(ECO1)/gds.stamp
	@mkdir -p $(@D)
	$(PYTHON_EXE) flow/gds.py $(ECO1)/final.def $@ > $(ECO1)/gds.log 2>&1 || { tail -20 $(ECO1)/gds.log; exit 1; }
	grep '^gds:' $(ECO1)/gds.log

eco1-gds: $(ECO1)/views/gcal.gds

# abstract, netlist and one Liberty model for each corner, each in a session of its own
$(ECO1)/views.stamp: FORCE $(ECO1)/final.odb
	$(call eco1_stamp,$(ECO1)/final.odb flow/views.tcl $(BACKEND_COMMON) $(BACKEND_SDC))

$(ECO1)/views/gcal.lef: $(ECO1)/views.stamp
	@mkdir -p $(@D)
	for corner in $(VIEW_CORNERS); do \
		GCAL_BUILD=$(ECO1) GCAL_VIEW_CORNER=$$corner $(LAYOUT) flow/views.tcl > $(ECO1)/views_$$corner.log 2>&1 \
			|| { tail -20 $(ECO1)/views_$$corner.log; exit 1; }; \
		grep '^views' $(ECO1)/views_$$corner.log; \
	done

eco1-views: $(ECO1)/views/gcal.lef

eco1: eco1-finish eco1-gds eco1-views

# pictures: the routed release 1.1, and the ECO's new and spare cells over the start cells
$(ECO1)/final.png: $(ECO1)/final.odb flow/route_image.tcl
	QT_QPA_PLATFORM=offscreen GCAL_DEF=$(ECO1)/final.def GCAL_IMAGE=$@ openroad -exit -no_init flow/route_image.tcl \
		> $(ECO1)/final_image.log 2>&1 || { tail -20 $(ECO1)/final_image.log; exit 1; }

$(ECO1)/eco.png: $(ECO1)/final.odb flow/eco1/image.py
	python3 flow/eco1/image.py --def $(ECO1)/final.def $(subst --lef ,--lef=,$(ECO1_LEFS)) \
		--start $(ECO1_START:.odb=.def) --out $@

eco1-image: $(ECO1)/final.png $(ECO1)/eco.png

# list of the spare cells, their groups and places
# The page doc/spares_release_1_1.rst is generated from the routed layout and committed; eco1-check-spares
# fails when it no longer equals the layout's list.
$(ECO1)/spares.csv: $(ECO1)/final.odb flow/eco1/spares.py
	python3 flow/eco1/spares.py --def $(ECO1)/final.def --csv $@ --rst $(ECO1)/spares.rst

.PHONY: eco1-spares eco1-check-spares eco1-net-changes eco1-drc-windows
eco1-spares: $(ECO1)/spares.csv
	cp $(ECO1)/spares.rst doc/spares_release_1_1.rst

eco1-check-spares: $(ECO1)/final.odb flow/eco1/spares.py
	python3 flow/eco1/spares.py --def $(ECO1)/final.def --csv $(ECO1)/spares.csv --rst $(ECO1)/spares.rst \
		--check doc/spares_release_1_1.rst

# nets that the ECO changed: new, removed, touched, and start nets that the router redrew (runs/eco1.rst)
eco1-net-changes: $(ECO1)/final.odb flow/eco1/net_changes.py
	python3 flow/eco1/net_changes.py $(ECO1_START:.odb=.def) $(ECO1)/final.def --list $(ECO1)/reports/redrawn_nets.txt \
		> $(ECO1)/reports/net_changes.txt || { cat $(ECO1)/reports/net_changes.txt; exit 1; }
	cat $(ECO1)/reports/net_changes.txt

# DRC windows that sign-off runs drew, against the windows that hold the ECO's new and spare cells
# ECO1_DRC_RUNS lists the drc folders of the sign-off runs to count (runs/eco1.rst).
ECO1_DRC_RUNS ?= build/signoff/gcal_eco1/drc
ECO1_CELL_PREFIXES := eco1_ spare_ u_regs.u_count_limit u_regs.last_limit_gray_q u_regs.u_sync_count_limit \
	'u_regs.irq_enable_q\[4\]' 'u_regs.status_q\[4\]'
eco1-drc-windows: $(ECO1)/final.odb flow/eco1/drc_windows.py
	$(PYTHON_EXE) flow/eco1/drc_windows.py --def $(ECO1)/final.def $(addprefix --prefix ,$(ECO1_CELL_PREFIXES)) \
		$(ECO1_DRC_RUNS)

# hand-off views of release 1.1, with the list of spare cells
.PHONY: handoff-1.1
handoff-1.1: $(ECO1)/views/gcal.lef $(ECO1)/views/gcal.gds flow/handoff_sdc.tcl $(ECO1)/spares.csv
	$(call handoff_views,$(ECO1),release 1.1,$(ECO1)/spares.csv)

# early sign-off of the ECO's placed database
eco1-early: $(ECO1)/place.odb
	signoff run -j $(THREADS) signoff/gcal_eco1.toml --early $(ECO1)/place.def --out $(ECO1)/early

# own checks of the ECO
# Each runs the frozen design's check on the ECO's database, views or sources.
ECO1_CHECKS := eco1-check-route eco1-check-floorplan eco1-check-liberty eco1-clock-report eco1-equivalence \
	eco1-reset-x eco1-scan-shift eco1-check-spares

eco1-check-route: $(ECO1)/final.odb
	python3 flow/check_route.py $(ECO1)/reports/finish.rpt signoff/pending

# The floorplan check reads the routed database before fill, where the edge keep-outs still stand, as the
# frozen flow's reads its placed one.
eco1-check-floorplan: $(ECO1)/final.odb
	GCAL_BUILD=$(BUILD) GCAL_DB=$(ECO1)/eco.odb GCAL_KEEP_OFF='spare_*' $(LAYOUT) flow/check_floorplan.tcl

eco1-check-liberty: $(ECO1)/views/gcal.lef
	$(MAKE) --no-print-directory check-liberty BUILD=$(ECO1)

$(ECO1)/reports/final_clock.rpt: $(ECO1)/final.odb flow/clock_report.tcl
	GCAL_BUILD=$(ECO1) GCAL_STAGE=final GCAL_CLOCK_CORNERS="$(VIEW_CORNERS)" GCAL_SPEF=$(ECO1)/final_ss.spef \
		$(LAYOUT) flow/clock_report.tcl > $(ECO1)/final_clock.log 2>&1 \
		|| { grep '^clock:' $(ECO1)/final_clock.log; tail -5 $(ECO1)/final_clock.log; rm -f $@; exit 1; }
	grep '^clock:' $@

eco1-clock-report: $(ECO1)/reports/final_clock.rpt

eco1-equivalence: $(ECO1)/final.odb
	$(MAKE) --no-print-directory equivalence BUILD=$(ECO1) RTL_LIST=$(ECO1_SRC)/rtl/files.f EQ_NETLIST=$(ECO1)/final.v \
		EQ_NAME=equivalence_final

eco1-reset-x: $(ECO1_SRC)/rtl/files.f
	$(MAKE) --no-print-directory reset-x RESET_FILES=$(ECO1_SRC)/rtl/files.f RESET_DIR=$(ECO1)/checks/reset

eco1-scan-shift: $(ECO1)/final.odb
	$(MAKE) --no-print-directory scan-shift SCAN_DB=$(ECO1)/final.odb SCAN_DIR=$(ECO1)/checks/scan

endif
