# Placid-GCAL pair targets

PAIR_BUILD := build/gcal_pair
PAIR_RTL_LIST := rtl2/files.f
PAIR_RTL = $(shell sed -e 's,//.*,,' -e 's,\#.*,,' $(PAIR_RTL_LIST) | grep -v '^+')

.PHONY: pair-synth pair-early

# synthesis of release 2.0, with each copy as a black box
$(PAIR_BUILD)/synth.stamp: FORCE $(PAIR_RTL_LIST)
	$(call pair_stamp,$(PAIR_RTL_LIST) $(PAIR_RTL) tools/synth_pair.tcl flow/settings.tcl constraints/gcal_pair_func.sdc)

$(PAIR_BUILD)/synth/gcal_pair.v: $(PAIR_BUILD)/synth.stamp
	rm -rf $(PAIR_BUILD)/synth && mkdir -p $(PAIR_BUILD)/synth
	gatesyn --run-record $(PAIR_BUILD)/synth/run.json tools/synth_pair.tcl $(PAIR_RTL_LIST) $(PAIR_BUILD)/synth $(PAIR_SYNTH_THREADS) \
		> $(PAIR_BUILD)/synth.log 2>&1 || { tail -20 $(PAIR_BUILD)/synth.log; exit 1; }
	$(call synth_summary,$(PAIR_BUILD)/synth.log)

pair-synth: $(PAIR_BUILD)/synth/gcal_pair.v

# early sign-off of the constraints on the synthesized netlist
pair-early: $(PAIR_BUILD)/synth/gcal_pair.v constraints/gcal_pair_func.sdc constraints/gcal_pair_shift.sdc
	signoff run signoff/gcal_pair.toml --early $(PAIR_BUILD)/synth/gcal_pair.v --out build/signoff/gcal_pair.early
