# Placid-GCAL pair layout

PAIR_OUT := build/gcal_pair
PAIR_VIEWS ?= $(GCAL2)/views
PAIR_VIEW_FILES = $(addprefix $(PAIR_VIEWS)/,gcal.lef gcal.gds gcal.v gcal_ss.lib gcal_tt.lib gcal_ff.lib)
PAIR_COMMON := flow/pair/common.tcl flow/port_buffers.tcl flow/pair/settings.tcl constraints/gcal_pair_func.sdc
PYTHON_EXE ?= python3

.PHONY: pair-floorplan pair-pdn pair-place pair-cts pair-route pair-finish pair-gds pair-layout pair-flat-timing \
	pair-check-seam pair-image

# stage stamps
# As for the macro, each pair stage runs again only when the content of its inputs changes. The copy's views
# count as inputs of the floorplan, so the pair follows every new macro database. A missing input fails.
define pair_stamp
@mkdir -p $(@D)
@sha256sum $(1) > $@.list
@sha256sum < $@.list > $@.new && rm $@.list
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: pair $(@F) changed"; fi
endef

# run one stage, then show its summary lines
# A failed stage loses its database, so that the next make runs it again.
define pair_stage
GCAL_VIEWS=$(PAIR_VIEWS) /usr/bin/time -f '$(1): %e s wall' $(LAYOUT) flow/pair/$(1).tcl > $(PAIR_OUT)/$(1).log 2>&1 \
	|| { tail -20 $(PAIR_OUT)/$(1).log; rm -f $@; exit 1; }
grep '^$(1):' $(PAIR_OUT)/$(1).log
endef

# The default views are release 2.0's, which its own make builds: the pair asks that make for them first, so
# that the pair can be built on a fresh folder without the sign-off target.
.PHONY: pair-copy-views
pair-copy-views:
	@if [ "$(PAIR_VIEWS)" = "$(GCAL2)/views" ]; then $(GCAL2_MAKE) views gds; \
	else test -f $(PAIR_VIEWS)/gcal.lef && test -f $(PAIR_VIEWS)/gcal.gds; fi

$(PAIR_OUT)/views.stamp: FORCE pair-copy-views
	$(call pair_stamp,$(PAIR_VIEW_FILES))

$(PAIR_OUT)/floorplan.stamp: FORCE $(PAIR_OUT)/synth/gcal_pair.v $(PAIR_OUT)/views.stamp
	$(call pair_stamp,$(PAIR_OUT)/synth/gcal_pair.v $(PAIR_OUT)/views.stamp flow/pair/floorplan.tcl $(PAIR_COMMON))

$(PAIR_OUT)/floorplan.odb: $(PAIR_OUT)/floorplan.stamp
	$(call pair_stage,floorplan)

$(PAIR_OUT)/pdn.stamp: FORCE $(PAIR_OUT)/floorplan.odb
	$(call pair_stamp,$(PAIR_OUT)/floorplan.odb flow/pair/pdn.tcl $(PAIR_COMMON))

$(PAIR_OUT)/pdn.odb: $(PAIR_OUT)/pdn.stamp
	$(call pair_stage,pdn)

$(PAIR_OUT)/place.stamp: FORCE $(PAIR_OUT)/pdn.odb $(PAIR_OUT)/views.stamp
	$(call pair_stamp,$(PAIR_OUT)/pdn.odb $(PAIR_OUT)/views.stamp flow/pair/place.tcl $(PAIR_COMMON))

$(PAIR_OUT)/place.odb: $(PAIR_OUT)/place.stamp
	$(call pair_stage,place)

$(PAIR_OUT)/cts.stamp: FORCE $(PAIR_OUT)/place.odb $(PAIR_OUT)/views.stamp
	$(call pair_stamp,$(PAIR_OUT)/place.odb $(PAIR_OUT)/views.stamp flow/pair/cts.tcl tools/pair_hooks.tcl $(PAIR_COMMON))

$(PAIR_OUT)/cts.odb: $(PAIR_OUT)/cts.stamp
	$(call pair_stage,cts)

$(PAIR_OUT)/route.stamp: FORCE $(PAIR_OUT)/cts.odb $(PAIR_OUT)/views.stamp
	$(call pair_stamp,$(PAIR_OUT)/cts.odb $(PAIR_OUT)/views.stamp flow/pair/route.tcl tools/pair_hooks.tcl $(PAIR_COMMON))

$(PAIR_OUT)/route.odb: $(PAIR_OUT)/route.stamp
	$(call pair_stage,route)

# fill, checks, final database and DEF, netlist, parasitics of each corner
$(PAIR_OUT)/finish.stamp: FORCE $(PAIR_OUT)/route.odb $(PAIR_OUT)/views.stamp
	$(call pair_stamp,$(PAIR_OUT)/route.odb $(PAIR_OUT)/views.stamp flow/pair/finish.tcl tools/pair_hooks.tcl $(PAIR_COMMON))

$(PAIR_OUT)/final.odb: $(PAIR_OUT)/finish.stamp
	$(call pair_stage,finish)

# GDS merge with both copies' stream
$(PAIR_OUT)/gds.stamp: FORCE $(PAIR_OUT)/final.odb
	$(call pair_stamp,$(PAIR_OUT)/final.odb $(PAIR_OUT)/views.stamp flow/pair/gds.py)

$(PAIR_OUT)/gcal_pair.gds: $(PAIR_OUT)/gds.stamp
	$(PYTHON_EXE) flow/pair/gds.py $(PAIR_OUT)/final.def $(PAIR_VIEWS) $@ > $(PAIR_OUT)/gds.log 2>&1 \
		|| { tail -20 $(PAIR_OUT)/gds.log; rm -f $@; exit 1; }
	grep '^gds:' $(PAIR_OUT)/gds.log

pair-floorplan: $(PAIR_OUT)/floorplan.odb
pair-pdn: $(PAIR_OUT)/pdn.odb
pair-place: $(PAIR_OUT)/place.odb
pair-cts: $(PAIR_OUT)/cts.odb
pair-route: $(PAIR_OUT)/route.odb
pair-finish: $(PAIR_OUT)/final.odb
pair-gds: $(PAIR_OUT)/gcal_pair.gds
pair-layout: pair-gds

# flat timing of both copies' netlists under the pair, in both modes at every corner
# Every session runs even after a miss, so that one make shows all six, and the target fails at the end.
pair-flat-timing: $(PAIR_OUT)/final.odb flow/pair/flat_timing.tcl constraints/gcal_pair_func.sdc \
		constraints/gcal_pair_shift.sdc
	status=0; \
	for mode in func shift; do \
		for corner in ss tt ff; do \
			log=$(PAIR_OUT)/flat_timing_$${corner}_$$mode.log; \
			report=$(PAIR_OUT)/reports/flat_$${corner}_$$mode.rpt; \
			rm -f $$report; \
			GCAL_CORNER=$$corner GCAL_MODE=$$mode $(LAYOUT) flow/pair/flat_timing.tcl > $$log 2>&1; \
			if [ $$? -ne 0 ] || ! grep -q "^flat: $$corner $$mode done" $$log || [ ! -s $$report ]; then \
				tail -20 $$log; echo "flat: $$corner $$mode FAIL"; status=1; \
			else \
				grep '^flat:' $$log; \
			fi; \
		done; \
	done; \
	exit $$status

# supply straps and stream pins of the two copies meet at the seam
pair-check-seam: $(PAIR_OUT)/final.odb flow/pair/check_seam.tcl
	$(LAYOUT) flow/pair/check_seam.tcl > $(PAIR_OUT)/check_seam.log 2>&1; status=$$?; \
		grep '^seam:' $(PAIR_OUT)/check_seam.log; \
		if [ $$status -ne 0 ] || ! grep -q '^seam: all checks passed' $(PAIR_OUT)/check_seam.log; then exit 1; fi

# pictures of the routed pair and of its seam
$(PAIR_OUT)/pair.png: $(PAIR_OUT)/final.odb flow/pair/image.tcl
	QT_QPA_PLATFORM=offscreen GCAL_VIEWS=$(PAIR_VIEWS) GCAL_IMAGE=$@ GCAL_SEAM_IMAGE=$(PAIR_OUT)/seam.png \
		openroad -exit -no_init -threads $(LAYOUT_THREADS) flow/pair/image.tcl > $(PAIR_OUT)/image.log 2>&1 \
		|| { tail -20 $(PAIR_OUT)/image.log; exit 1; }
	grep '^image:' $(PAIR_OUT)/image.log

pair-image: $(PAIR_OUT)/pair.png
