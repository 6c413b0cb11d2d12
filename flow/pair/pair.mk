# Placid-GCAL pair layout

PAIR_OUT := build/gcal_pair
PAIR_VIEWS ?= build/gcal/views
# The copy's views are not prerequisites here, because the macro's own flow has rules for them: naming them
# would rebuild the macro. Run the pair again by hand once the views change.
PAIR_COMMON := flow/pair/common.tcl flow/port_buffers.tcl flow/pair/settings.tcl constraints/gcal_pair_func.sdc
PYTHON_EXE ?= python3

.PHONY: pair-floorplan pair-pdn pair-place pair-cts pair-route pair-finish pair-gds pair-layout pair-flat-timing

# run one stage, then show its summary lines
# A failed stage loses its database, so that the next make runs it again.
define pair_stage
GCAL_VIEWS=$(PAIR_VIEWS) /usr/bin/time -f '$(1): %e s wall' $(LAYOUT) flow/pair/$(1).tcl > $(PAIR_OUT)/$(1).log 2>&1 \
	|| { tail -20 $(PAIR_OUT)/$(1).log; rm -f $@; exit 1; }
grep '^$(1):' $(PAIR_OUT)/$(1).log
endef

$(PAIR_OUT)/floorplan.odb: $(PAIR_OUT)/synth/gcal_pair.v flow/pair/floorplan.tcl $(PAIR_COMMON)
	$(call pair_stage,floorplan)

$(PAIR_OUT)/pdn.odb: $(PAIR_OUT)/floorplan.odb flow/pair/pdn.tcl $(PAIR_COMMON)
	$(call pair_stage,pdn)

$(PAIR_OUT)/place.odb: $(PAIR_OUT)/pdn.odb flow/pair/place.tcl $(PAIR_COMMON)
	$(call pair_stage,place)

$(PAIR_OUT)/cts.odb: $(PAIR_OUT)/place.odb flow/pair/cts.tcl tools/pair_hooks.tcl $(PAIR_COMMON)
	$(call pair_stage,cts)

$(PAIR_OUT)/route.odb: $(PAIR_OUT)/cts.odb flow/pair/route.tcl tools/pair_hooks.tcl $(PAIR_COMMON)
	$(call pair_stage,route)

# fill, checks, final database and DEF, netlist, parasitics of each corner
$(PAIR_OUT)/final.odb: $(PAIR_OUT)/route.odb flow/pair/finish.tcl tools/pair_hooks.tcl $(PAIR_COMMON)
	$(call pair_stage,finish)

# GDS merge with both copies' stream
$(PAIR_OUT)/gcal_pair.gds: $(PAIR_OUT)/final.odb flow/pair/gds.py
	$(PYTHON_EXE) flow/pair/gds.py $(PAIR_OUT)/final.def $(PAIR_VIEWS) $@ > $(PAIR_OUT)/gds.log 2>&1 \
		|| { tail -20 $(PAIR_OUT)/gds.log; exit 1; }
	grep '^gds:' $(PAIR_OUT)/gds.log

pair-floorplan: $(PAIR_OUT)/floorplan.odb
pair-pdn: $(PAIR_OUT)/pdn.odb
pair-place: $(PAIR_OUT)/place.odb
pair-cts: $(PAIR_OUT)/cts.odb
pair-route: $(PAIR_OUT)/route.odb
pair-finish: $(PAIR_OUT)/final.odb
pair-gds: $(PAIR_OUT)/gcal_pair.gds
pair-layout: pair-gds

# flat timing of both copies' netlists under the pair, at every corner
pair-flat-timing: $(PAIR_OUT)/final.odb flow/pair/flat_timing.tcl
	for corner in ss tt ff; do \
		GCAL_CORNER=$$corner $(LAYOUT) flow/pair/flat_timing.tcl > $(PAIR_OUT)/flat_timing_$$corner.log 2>&1 \
			|| { tail -20 $(PAIR_OUT)/flat_timing_$$corner.log; exit 1; }; \
		grep '^flat:' $(PAIR_OUT)/flat_timing_$$corner.log; \
	done
