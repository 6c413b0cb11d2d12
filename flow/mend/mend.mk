# Placid-GCAL releases 1.0.1, 1.1.1 and 1.2.1: the APB reset mend as an ECO on the routed layouts of 1.0, 1.1 and 1.2

MEND_RELEASES := r101 r111 r121
MEND_SETTINGS := flow/mend/settings.tcl
MEND_TREES := rtl tb tests
MEND_PATCH := eco/gcal_mend_rtl.patch

# each release: its name, its start, the patches of its sources in order, and the sources before the mend
MEND_r101_LABEL := 1.0.1
MEND_r101_START := build/gcal
MEND_r101_PATCHES := $(MEND_PATCH)
MEND_r101_BEFORE := rtl/files.f
MEND_r101_BEFORE_LABEL := 1.0

MEND_r111_LABEL := 1.1.1
MEND_r111_START := build/gcal_eco1
MEND_r111_PATCHES := $(sort $(wildcard eco/gcal_eco1_*.patch)) $(MEND_PATCH)
MEND_r111_BEFORE := build/gcal_eco1/src/rtl/files.f
MEND_r111_BEFORE_LABEL := 1.1

MEND_r121_LABEL := 1.2.1
MEND_r121_START := build/gcal_eco2
MEND_r121_PATCHES := $(sort $(wildcard eco/gcal_eco1_*.patch)) $(sort $(wildcard eco/gcal_eco2_*.patch)) $(MEND_PATCH)
MEND_r121_BEFORE := build/gcal_eco2/src/rtl/files.f
MEND_r121_BEFORE_LABEL := 1.2

MEND_BUILDS := $(foreach release,$(MEND_RELEASES),build/gcal_$(release))
MEND_CHECKS := $(foreach release,$(MEND_RELEASES),$(release)-check-route $(release)-check-floorplan $(release)-check-liberty \
	$(release)-clock-report $(release)-equivalence $(release)-reset-x $(release)-scan-shift $(release)-apb-reset \
	$(release)-apb-reset-before)
MEND_CONFIGS := $(foreach release,$(MEND_RELEASES),gcal_$(release))

MEND_LEFS = $(foreach lef,asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a fakeram_256x128 fakeram7_64x256 \
	fakeram7_128x64,--lef $(FLOW_HOME)/platforms/asap7/lef/$(lef).lef)

# one layout stage of a release, from its key and the stage's name
define mend_stage
GCAL_BUILD=build/gcal_$(1) GCAL_START=$(MEND_$(1)_START)/eco.odb $(LAYOUT) flow/mend/$(2).tcl > build/gcal_$(1)/$(2).log 2>&1 \
	|| { tail -20 build/gcal_$(1)/$(2).log; rm -f $@; exit 1; }
grep '^$(2):' build/gcal_$(1)/$(2).log
endef

# stage stamps
# As in the earlier flows, a stage runs again only when the content of its inputs changes, and a failed stage
# loses its output.
define mend_stamp
@mkdir -p $(@D)
@sha256sum $(1) | sha256sum > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $(@D) $(@F) changed"; fi
endef

# the stages of one release
# $(1) is the release's key, such as r101. Its sources, synthesis and layout live in build/gcal_$(1).
define mend_release


.PHONY: $(1)-sources $(1)-synth $(1)-netlist $(1)-place $(1)-route $(1)-finish $(1)-gds $(1)-views $(1) $(1)-early \
	$(1)-check-route $(1)-check-floorplan $(1)-check-liberty $(1)-clock-report $(1)-equivalence $(1)-reset-x \
	$(1)-scan-shift $(1)-apb-reset $(1)-apb-reset-before $(1)-image handoff-$(MEND_$(1)_LABEL)

# patched sources
# The frozen trees are copied and the patches applied in order. The copy is made again only when a patch or a
# copied file changes.
build/gcal_$(1)/src.stamp: FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(MEND_$(1)_PATCHES) && find $(MEND_TREES) -type f | LC_ALL=C sort | xargs sha256sum; } | sha256sum > $$@.$$$$$$$$.new; \
		if cmp -s $$@.$$$$$$$$.new $$@; then rm $$@.$$$$$$$$.new; else mv $$@.$$$$$$$$.new $$@; echo "stamp: $(1) src.stamp changed"; fi

build/gcal_$(1)/src/rtl/files.f: build/gcal_$(1)/src.stamp
	rm -rf build/gcal_$(1)/src && mkdir -p build/gcal_$(1)/src
	cp -r $(MEND_TREES) build/gcal_$(1)/src/
	for patch in $(MEND_$(1)_PATCHES); do \
		echo "$(1): applying $$$$patch"; patch -d build/gcal_$(1)/src -p1 --forward --no-backup-if-mismatch < $$$$patch || exit 1; \
	done
	sed -e 's,^rtl/,build/gcal_$(1)/src/rtl/,' rtl/files.f > $$@

$(1)-sources: build/gcal_$(1)/src/rtl/files.f

# synthesis of the patched RTL, with the frozen design's script and settings
$(1)-synth: build/gcal_$(1)/src/rtl/files.f
	$$(MAKE) --no-print-directory synth BUILD=build/gcal_$(1) RTL_LIST=build/gcal_$(1)/src/rtl/files.f

# APB reset testbench on the mended sources, and on the sources before the mend, where it must fail
$(1)-apb-reset: build/gcal_$(1)/src/rtl/files.f
	$$(MAKE) --no-print-directory apb-reset APB_RESET_FILES=build/gcal_$(1)/src/rtl/files.f \
		APB_RESET_DIR=build/gcal_$(1)/checks/apb_reset APB_RESET_RELEASE=$(MEND_$(1)_LABEL)

# The testbench must fail there in cases 1a, 2 and 2b, each of which meets one of the two faults, and pass 1b.
$(1)-apb-reset-before: eco1-sources eco2-sources
	@if $$(MAKE) --no-print-directory apb-reset APB_RESET_FILES=$(MEND_$(1)_BEFORE) \
		APB_RESET_DIR=build/gcal_$(1)/checks/apb_reset_before APB_RESET_RELEASE=$(MEND_$(1)_BEFORE_LABEL); then \
		echo "$(1)-apb-reset-before: the testbench passed on release $(MEND_$(1)_BEFORE_LABEL)"; echo FAIL; exit 1; fi
	@log=build/gcal_$(1)/checks/apb_reset_before/sim.log; \
		if grep -qx 'apb-reset: .*case 1a failed with [0-9]* failed checks' $$$$log \
			&& grep -qx 'apb-reset: .*case 2 failed with [0-9]* failed checks' $$$$log \
			&& grep -qx 'apb-reset: .*case 2b failed with [0-9]* failed checks' $$$$log \
			&& grep -qx 'apb-reset: .*case 1b passed' $$$$log; then \
			echo "$(1)-apb-reset-before: release $(MEND_$(1)_BEFORE_LABEL) fails cases 1a, 2 and 2b"; echo PASS; \
		else echo "$(1)-apb-reset-before: release $(MEND_$(1)_BEFORE_LABEL) fails otherwise than expected"; echo FAIL; exit 1; fi

$(1)-reset-x: build/gcal_$(1)/src/rtl/files.f
	$$(MAKE) --no-print-directory reset-x RESET_FILES=build/gcal_$(1)/src/rtl/files.f RESET_DIR=build/gcal_$(1)/checks/reset

endef

$(foreach release,$(MEND_RELEASES),$(eval $(call mend_release,$(release))))

# The layout stages are left out of the recursive makes that synthesize into the releases' folders, where their
# targets would meet the frozen flow's.
ifeq ($(filter $(BUILD),$(MEND_BUILDS)),)

define mend_layout

# cones of the changed and new registers in the patched netlist
build/gcal_$(1)/cones.stamp: FORCE $(1)-synth $(MEND_$(1)_START)/final.odb
	$$(call mend_stamp,build/gcal_$(1)/synth/gcal.v $(MEND_$(1)_START)/final.v flow/mend/cones.py $(MEND_SETTINGS))

build/gcal_$(1)/cones.tcl: build/gcal_$(1)/cones.stamp
	python3 flow/mend/cones.py --netlist build/gcal_$(1)/synth/gcal.v --start $(MEND_$(1)_START)/final.v $$(MEND_LEFS) \
		--settings $(MEND_SETTINGS) --out $$@ || { rm -f $$@; exit 1; }

# new cells and cut cones on the routed start, before its fill
build/gcal_$(1)/netlist.stamp: FORCE build/gcal_$(1)/cones.tcl $(MEND_$(1)_START)/eco.odb
	$$(call mend_stamp,build/gcal_$(1)/cones.tcl $(MEND_$(1)_START)/eco.odb flow/mend/netlist.tcl $(MEND_SETTINGS) \
		flow/libraries.tcl $(SETTINGS))

build/gcal_$(1)/netlist.odb: build/gcal_$(1)/netlist.stamp
	$$(call mend_stage,$(1),netlist)

$(1)-netlist: build/gcal_$(1)/netlist.odb

# placement of the new cells around the held start cells, scan stitch
build/gcal_$(1)/place.stamp: FORCE build/gcal_$(1)/netlist.odb
	$$(call mend_stamp,build/gcal_$(1)/netlist.odb flow/mend/place.tcl $(MEND_SETTINGS))

build/gcal_$(1)/place.odb: build/gcal_$(1)/place.stamp
	$$(call mend_stage,$(1),place)

$(1)-place: build/gcal_$(1)/place.odb

# timing repair of the new cells and incremental route of the changed nets
build/gcal_$(1)/route.stamp: FORCE build/gcal_$(1)/place.odb
	$$(call mend_stamp,build/gcal_$(1)/place.odb flow/mend/route.tcl $(MEND_SETTINGS) $$(BACKEND_COMMON) $$(BACKEND_SDC) \
		constraints/gcal_shift.sdc)

build/gcal_$(1)/eco.odb: build/gcal_$(1)/route.stamp
	$$(call mend_stage,$(1),route)

$(1)-route: build/gcal_$(1)/eco.odb

# fill, checks, final database, netlist and parasitics, with the frozen design's finish script
build/gcal_$(1)/finish.stamp: FORCE build/gcal_$(1)/eco.odb
	$$(call mend_stamp,build/gcal_$(1)/eco.odb flow/finish.tcl $$(BACKEND_COMMON) $$(BACKEND_SDC))

build/gcal_$(1)/final.odb: build/gcal_$(1)/finish.stamp
	GCAL_BUILD=build/gcal_$(1) $$(LAYOUT) flow/finish.tcl > build/gcal_$(1)/finish.log 2>&1 \
		|| { tail -20 build/gcal_$(1)/finish.log; rm -f $$@; exit 1; }
	grep '^finish:' build/gcal_$(1)/finish.log

$(1)-finish: build/gcal_$(1)/final.odb

# GDS merge
build/gcal_$(1)/gds.stamp: FORCE build/gcal_$(1)/final.odb
	$$(call mend_stamp,build/gcal_$(1)/final.odb flow/gds.py)

build/gcal_$(1)/views/gcal.gds: build/gcal_$(1)/gds.stamp
	@mkdir -p $$(@D)
	$$(PYTHON_EXE) flow/gds.py build/gcal_$(1)/final.def $$@ > build/gcal_$(1)/gds.log 2>&1 \
		|| { tail -20 build/gcal_$(1)/gds.log; exit 1; }
	grep '^gds:' build/gcal_$(1)/gds.log

$(1)-gds: build/gcal_$(1)/views/gcal.gds

# abstract, netlist and one Liberty model for each corner, each in a session of its own
build/gcal_$(1)/views.stamp: FORCE build/gcal_$(1)/final.odb
	$$(call mend_stamp,build/gcal_$(1)/final.odb flow/views.tcl $$(BACKEND_COMMON) $$(BACKEND_SDC))

build/gcal_$(1)/views/gcal.lef: build/gcal_$(1)/views.stamp
	@mkdir -p $$(@D)
	for corner in $$(VIEW_CORNERS); do \
		GCAL_BUILD=build/gcal_$(1) GCAL_VIEW_CORNER=$$$$corner $$(LAYOUT) flow/views.tcl > build/gcal_$(1)/views_$$$$corner.log 2>&1 \
			|| { tail -20 build/gcal_$(1)/views_$$$$corner.log; exit 1; }; \
		grep '^views' build/gcal_$(1)/views_$$$$corner.log; \
	done

$(1)-views: build/gcal_$(1)/views/gcal.lef

$(1): $(1)-finish $(1)-gds $(1)-views

# pictures of the routed layout
build/gcal_$(1)/final.png: build/gcal_$(1)/final.odb flow/route_image.tcl
	QT_QPA_PLATFORM=offscreen GCAL_DEF=build/gcal_$(1)/final.def GCAL_IMAGE=$$@ openroad -exit -no_init flow/route_image.tcl \
		> build/gcal_$(1)/final_image.log 2>&1 || { tail -20 build/gcal_$(1)/final_image.log; exit 1; }

# the new cells over the start cells
build/gcal_$(1)/eco.png: build/gcal_$(1)/final.odb flow/eco1/image.py
	python3 flow/eco1/image.py --def build/gcal_$(1)/final.def $$(subst --lef ,--lef=,$$(MEND_LEFS)) \
		--start $(MEND_$(1)_START)/eco.def --out $$@

$(1)-image: build/gcal_$(1)/final.png build/gcal_$(1)/eco.png

# list of the spare cells that the start had, with their places and state
build/gcal_$(1)/spares.csv: build/gcal_$(1)/final.odb flow/eco2/spares.py
	python3 flow/eco2/spares.py --def build/gcal_$(1)/final.def --release "release $(MEND_$(1)_LABEL)" --csv $$@ \
		--rst build/gcal_$(1)/spares.rst

# hand-off views, with the list of spare cells where the start has spares
handoff-$(MEND_$(1)_LABEL): build/gcal_$(1)/views/gcal.lef build/gcal_$(1)/views/gcal.gds flow/handoff_sdc.tcl \
		$(if $(filter r101,$(1)),,build/gcal_$(1)/spares.csv)
	$$(call handoff_views,build/gcal_$(1),release $(MEND_$(1)_LABEL),$(if $(filter r101,$(1)),,build/gcal_$(1)/spares.csv))

# early sign-off of the placed database
$(1)-early: build/gcal_$(1)/place.odb
	signoff run -j $$(THREADS) signoff/gcal_$(1).toml --early build/gcal_$(1)/place.def --out build/gcal_$(1)/early

# own checks, each the frozen design's check on the release's database, views or sources
$(1)-check-route: build/gcal_$(1)/final.odb
	python3 flow/check_route.py build/gcal_$(1)/reports/finish.rpt signoff/pending

# The floorplan check reads the routed database before fill, where the edge keep-outs still stand.
$(1)-check-floorplan: build/gcal_$(1)/final.odb
	GCAL_BUILD=build/gcal GCAL_DB=build/gcal_$(1)/eco.odb GCAL_KEEP_OFF='spare_*' $$(LAYOUT) flow/check_floorplan.tcl

$(1)-check-liberty: build/gcal_$(1)/views/gcal.lef
	$$(MAKE) --no-print-directory check-liberty BUILD=build/gcal_$(1)

build/gcal_$(1)/reports/final_clock.rpt: build/gcal_$(1)/final.odb flow/clock_report.tcl
	GCAL_BUILD=build/gcal_$(1) GCAL_STAGE=final GCAL_CLOCK_CORNERS="$$(VIEW_CORNERS)" GCAL_SPEF=build/gcal_$(1)/final_ss.spef \
		$$(LAYOUT) flow/clock_report.tcl > build/gcal_$(1)/final_clock.log 2>&1 \
		|| { grep '^clock:' build/gcal_$(1)/final_clock.log; tail -5 build/gcal_$(1)/final_clock.log; rm -f $$@; exit 1; }
	grep '^clock:' $$@

$(1)-clock-report: build/gcal_$(1)/reports/final_clock.rpt

$(1)-equivalence: build/gcal_$(1)/final.odb
	$$(MAKE) --no-print-directory equivalence BUILD=build/gcal_$(1) RTL_LIST=build/gcal_$(1)/src/rtl/files.f \
		EQ_NETLIST=build/gcal_$(1)/final.v EQ_NAME=equivalence_final

$(1)-scan-shift: build/gcal_$(1)/final.odb
	$$(MAKE) --no-print-directory scan-shift SCAN_DB=build/gcal_$(1)/final.odb SCAN_DIR=build/gcal_$(1)/checks/scan

endef

$(foreach release,$(MEND_RELEASES),$(eval $(call mend_layout,$(release))))

endif
