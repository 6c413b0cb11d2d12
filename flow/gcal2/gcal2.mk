# Placid-GCAL release 2.0: the power release, laid out from rtl2/ with the stages of release 1.0

GCAL2 := build/gcal2
GCAL2_SETTINGS := flow/gcal2/settings.tcl

# The stages of release 1.0 run in a make of their own on the 2.0 sources, folder and settings.
GCAL2_MAKE = $(MAKE) --no-print-directory BUILD=$(GCAL2) RTL_LIST=rtl2/files.f PLACE_INPUT=spares \
	SETTINGS="flow/settings.tcl $(GCAL2_SETTINGS)" GCAL_LEVEL_SETTINGS=$(GCAL2_SETTINGS)

GCAL2_STAGES := synth floorplan pdn scan place image check-floorplan equivalence cts grt drt eco finish gds views \
	clock-report check-route check-liberty equivalence-final route-image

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
