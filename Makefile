# Placid-GCAL build

TOP := gcal
BUILD := build/$(TOP)
SETTINGS := flow/settings.tcl
RTL_LIST := rtl/files.f
RTL = $(shell sed -e 's,//.*,,' -e 's,\#.*,,' $(RTL_LIST) | grep -v '^+')

include tools/tools.mk
include tools/pair.mk
include tools/checks.mk
include flow/backend.mk
include flow/pair/pair.mk
include flow/eco1/eco1.mk
include flow/eco2/eco2.mk
include flow/mend/mend.mk
include flow/gcal2/gcal2.mk
include flow/liberty.mk

.PHONY: all synth floorplan pdn scan place early check-floorplan equivalence equivalence-final check-route image clean FORCE
all: place

# stage stamps
# A stamp holds a hash of its stage's input files and of its rows of the settings, and is written again only
# when that hash changes. Stages depend on stamps, not on dates, so a stage runs again only when the content
# of its inputs changes. Each stamp waits for the stage before it, so that it hashes that stage's new output.
settings = grep -E '^set ($(subst $(eval) ,|,$(1)))\(' $(SETTINGS)
define stamp
@mkdir -p $(@D)
@{ sha256sum $(1) && $(call settings,$(2)); } | sha256sum > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $(@F) changed"; fi
endef

# synthesis
$(BUILD)/synth.stamp: FORCE
	@test -f $(RTL_LIST) || { echo "synth: $(RTL_LIST) is missing"; exit 1; }
	$(call stamp,$(RTL_LIST) $(RTL) tools/synth.tcl constraints/gcal_flow.sdc constraints/gcal_func.sdc $(LEVEL_SDC),design synth)

$(BUILD)/synth/$(TOP).v: $(BUILD)/synth.stamp
	rm -rf $(BUILD)/synth && mkdir -p $(BUILD)/synth
	$(SYNTHESIZE) $(RTL_LIST) $(BUILD)/synth > $(BUILD)/synth.log 2>&1 || { tail -20 $(BUILD)/synth.log; exit 1; }
	$(call synth_summary,$(BUILD)/synth.log)

synth: $(BUILD)/synth/$(TOP).v

# floorplan: outline, macros, pins, taps
$(BUILD)/floorplan.stamp: FORCE $(BUILD)/synth/$(TOP).v
	$(call stamp,$(BUILD)/synth/$(TOP).v flow/floorplan.tcl flow/libraries.tcl constraints/gcal_flow.sdc constraints/gcal_func.sdc $(LEVEL_SDC),design synth floorplan pdn)

$(BUILD)/floorplan.odb: $(BUILD)/floorplan.stamp
	GCAL_BUILD=$(BUILD) $(LAYOUT) flow/floorplan.tcl > $(BUILD)/floorplan.log 2>&1 || { tail -20 $(BUILD)/floorplan.log; exit 1; }
	grep '^floorplan:' $(BUILD)/floorplan.log

floorplan: $(BUILD)/floorplan.odb

# power grid
$(BUILD)/pdn.stamp: FORCE $(BUILD)/floorplan.odb
	$(call stamp,$(BUILD)/floorplan.odb flow/pdn.tcl,design floorplan pdn)

$(BUILD)/pdn.odb: $(BUILD)/pdn.stamp
	GCAL_BUILD=$(BUILD) $(LAYOUT) flow/pdn.tcl > $(BUILD)/pdn.log 2>&1 || { tail -20 $(BUILD)/pdn.log; exit 1; }
	grep '^pdn:' $(BUILD)/pdn.log

pdn: $(BUILD)/pdn.odb

# scan flop swap
$(BUILD)/scan.stamp: FORCE $(BUILD)/pdn.odb
	$(call stamp,$(BUILD)/pdn.odb flow/scan.tcl,design scan)

$(BUILD)/scan.odb: $(BUILD)/scan.stamp
	GCAL_BUILD=$(BUILD) $(LAYOUT) flow/scan.tcl > $(BUILD)/scan.log 2>&1 || { tail -20 $(BUILD)/scan.log; exit 1; }
	grep '^scan:' $(BUILD)/scan.log | grep -v 'kept off'

scan: $(BUILD)/scan.odb

# first global placement, for the stitch
$(BUILD)/gplace.stamp: FORCE $(BUILD)/scan.odb
	$(call stamp,$(BUILD)/scan.odb flow/gplace.tcl,design synth floorplan place)

$(BUILD)/gplace.odb: $(BUILD)/gplace.stamp
	GCAL_BUILD=$(BUILD) $(LAYOUT) flow/gplace.tcl > $(BUILD)/gplace.log 2>&1 || { tail -20 $(BUILD)/gplace.log; exit 1; }

# scan stitch by location
$(BUILD)/stitch.stamp: FORCE $(BUILD)/gplace.odb
	$(call stamp,$(BUILD)/gplace.odb flow/stitch.tcl,design scan)

$(BUILD)/stitch.odb: $(BUILD)/stitch.stamp
	GCAL_BUILD=$(BUILD) $(LAYOUT) flow/stitch.tcl > $(BUILD)/stitch.log 2>&1 || { tail -20 $(BUILD)/stitch.log; exit 1; }
	grep '^stitch:' $(BUILD)/stitch.log

# timing-driven placement, repair and legalization, with reports
# A level that lays out under constraints of its own names them in LEVEL_SDC, so that its stamps follow them.
# PLACE_INPUT names the stage that it starts from: the stitch, or a level's spare cells.
PLACE_INPUT ?= stitch

$(BUILD)/place.stamp: FORCE $(BUILD)/$(PLACE_INPUT).odb
	$(call stamp,$(BUILD)/$(PLACE_INPUT).odb flow/place.tcl flow/port_buffers.tcl flow/report.tcl $(LEVEL_SDC),design synth floorplan place report)

$(BUILD)/place.odb: $(BUILD)/place.stamp
	GCAL_BUILD=$(BUILD) GCAL_PLACE_INPUT=$(PLACE_INPUT) $(LAYOUT) flow/place.tcl > $(BUILD)/place.log 2>&1 || { tail -20 $(BUILD)/place.log; exit 1; }
	GCAL_BUILD=$(BUILD) GCAL_STAGE=place $(LAYOUT) flow/report.tcl > $(BUILD)/report.log 2>&1 || { tail -20 $(BUILD)/report.log; exit 1; }
	cat $(BUILD)/reports/place.rpt

place: $(BUILD)/place.odb

# layout picture
$(BUILD)/place.png: $(BUILD)/place.odb
	QT_QPA_PLATFORM=offscreen GCAL_DEF=$(BUILD)/place.def GCAL_IMAGE=$@ openroad -exit -no_init flow/image.tcl > $(BUILD)/image.log 2>&1

image: $(BUILD)/place.png

# checks
check-floorplan: $(BUILD)/place.odb
	GCAL_BUILD=$(BUILD) $(LAYOUT) flow/check_floorplan.tcl

early: $(BUILD)/place.odb
	$(EARLY) $(BUILD)/place.def --out $(BUILD)/early

equivalence: $(BUILD)/synth/$(TOP).v
	$(CHECK_EQUIVALENCE)

# equivalence of the routed netlist, scan held off
equivalence-final: $(BUILD)/final.odb
	$(MAKE) --no-print-directory equivalence EQ_NETLIST=$(BUILD)/final.v EQ_NAME=equivalence_final

# router violations and slack of the routed layout, against signoff/pending
check-route: $(BUILD)/final.odb
	python3 flow/check_route.py $(BUILD)/reports/finish.rpt signoff/pending

clean:
	rm -rf $(BUILD)

# project test command
# It runs the model's tests, the function checks of both levels, the flow at full size as far as it goes, the
# equivalence check, the early sign-off of both levels and the own checks. Any failure stops it.
SIGNOFF_RUN = signoff run -j $(THREADS)

.PHONY: check check-model check-function check-function-mend
check-model:
	python3 model/make_cases.py --check
	python3 -m pytest model flow/eco2 -q

check-function: eco1-sources eco2-sources
	$(SIGNOFF_RUN) signoff/gcal.toml --only lock,design,bench,coverage,mutants --out build/signoff/gcal.function
	$(SIGNOFF_RUN) signoff/gcal_eco1.toml --only lock,design,bench,mutants --out build/signoff/gcal_eco1.function
	$(SIGNOFF_RUN) signoff/gcal_eco2.toml --only lock,design,bench,mutants --out build/signoff/gcal_eco2.function
	$(SIGNOFF_RUN) signoff/gcal2.toml --only lock,design,bench,coverage,mutants --out build/signoff/gcal2.function
	$(SIGNOFF_RUN) signoff/gcal_pair.toml --only lock,design,bench --out build/signoff/gcal_pair.function

check-function-mend: $(addsuffix -sources,$(MEND_RELEASES))
	for release in $(MEND_RELEASES); do \
		$(SIGNOFF_RUN) signoff/gcal_$$release.toml --only lock,design,bench,mutants --out build/signoff/gcal_$$release.function \
			|| exit 1; \
	done

# The checks run in four lanes side by side: the function checks, those of releases 1.0.1, 1.1.1 and 1.2.1,
# release 1.0 with its ECOs, and release 2.1 with the pair. Each lane is a make of its own that takes its steps
# one after another, and the lanes share no files but the ECO sources, which are made before them. Each lane writes its own log, which is
# shown when the lane ends; the first lane to fail stops the check once the others have ended.
CHECK_LANE_function := check-function
CHECK_LANE_1_0 := place check-floorplan equivalence early finish check-route equivalence-final clock-report gds views \
	reset-x scan-shift eco1-early eco1-route eco1-check-floorplan eco1 eco1-check-route eco1-equivalence eco1-reset-x \
	eco1-scan-shift eco1-check-spares eco2-layout eco2 eco2-check-route eco2-equivalence eco2-reset-x eco2-scan-shift \
	eco2-check-spares $(foreach release,$(MEND_RELEASES),$(release)-apb-reset-before $(release)-apb-reset $(release)-early \
	$(release) $(release)-check-route $(release)-check-floorplan $(release)-equivalence $(release)-reset-x \
	$(release)-scan-shift)
CHECK_LANE_mend := check-function-mend
CHECK_LANE_2_0 := gcal2-apb-reset gcal2-reset-x gcal2-place gcal2-check-floorplan gcal2-equivalence gcal2-early gcal2-finish gcal2-check-route \
	gcal2-equivalence-final gcal2-equivalence-1.2 gcal2-clock-report pair-early pair-layout pair-check-seam
CHECK_LANES := function mend 1.0 2.0
CHECK_LOGS := build/check

.PHONY: check-lanes $(addprefix check-lane-,$(CHECK_LANES))
check: check-model eco1-sources eco2-sources $(addsuffix -sources,$(MEND_RELEASES))
	@rm -rf $(CHECK_LOGS) && mkdir -p $(CHECK_LOGS)
	@$(MAKE) --no-print-directory -j4 -k check-lanes; status=$$?; \
		for lane in $(CHECK_LANES); do \
			echo "check: lane $$lane"; cat $(CHECK_LOGS)/$$lane.log; \
		done; \
		echo "check: lanes"; cat $(CHECK_LOGS)/lanes.txt; exit $$status
	@echo "check: every step passed"

check-lanes: $(addprefix check-lane-,$(CHECK_LANES))

$(addprefix check-lane-,$(CHECK_LANES)):
	@test -n "$(CHECK_LANE_$(subst .,_,$(@:check-lane-%=%)))" || { echo "check: lane $(@:check-lane-%=%) has no steps"; exit 1; }
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -j1 $(CHECK_LANE_$(subst .,_,$(@:check-lane-%=%))) > $(CHECK_LOGS)/$(@:check-lane-%=%).log 2>&1; \
	status=$$?; \
	echo "$(@:check-lane-%=%): exit $$status after $$(( $$(date +%s) - start )) s" >> $(CHECK_LOGS)/lanes.txt; \
	exit $$status

# full sign-off of every configuration and the project's own checks
# It rebuilds what changed, release 1.0, its ECOs, release 2.1 and the pair on release 2.1's views, runs the
# sign-off command on each configuration and then every own check that the command does not make, each to
# its end even when an earlier one failed, and lists their outcomes. It fails unless the verdicts of releases
# 1.0 to 1.2.1 and 2.1 are SIGNOFF PASS, the pair's is PASS or OPEN, and every own check passed.
SIGNOFF_CHECKS := check-route check-floorplan check-liberty clock-report equivalence-final reset-x scan-shift \
	$(ECO1_CHECKS) $(ECO2_CHECKS) $(MEND_CHECKS) $(GCAL2_CHECKS) pair-flat-timing pair-check-seam
SIGNOFF_SUMMARY := build/signoff/summary.txt
SIGNOFF_CONFIGS := gcal gcal_eco1 gcal_eco2 $(MEND_CONFIGS) gcal2 gcal_pair

.PHONY: signoff
signoff: finish gds views eco1 eco2 $(MEND_RELEASES) gcal2 handoff pair-layout
	@mkdir -p build/signoff && rm -f $(SIGNOFF_SUMMARY)
	@for config in $(SIGNOFF_CONFIGS); do \
		$(SIGNOFF_RUN) signoff/$$config.toml --out build/signoff/$$config $(SIGNOFF_FLAGS) | tee build/signoff/$$config.log; \
		echo "$$config: $$(tail -1 build/signoff/$$config.log)" >> $(SIGNOFF_SUMMARY); \
	done
	@for check in $(SIGNOFF_CHECKS); do \
		echo "signoff: own check $$check"; \
		if $(MAKE) --no-print-directory $$check; then echo "$$check: PASS" >> $(SIGNOFF_SUMMARY); \
		else echo "$$check: FAIL" >> $(SIGNOFF_SUMMARY); fi; \
	done
	@echo "signoff: summary"; cat $(SIGNOFF_SUMMARY)
	@grep -q '^gcal: SIGNOFF PASS' $(SIGNOFF_SUMMARY) && grep -q '^gcal_eco1: SIGNOFF PASS' $(SIGNOFF_SUMMARY) \
		&& grep -q '^gcal_eco2: SIGNOFF PASS' $(SIGNOFF_SUMMARY) && grep -q '^gcal2: SIGNOFF PASS' $(SIGNOFF_SUMMARY) \
		&& [ $$(grep -cE '^($(subst $(eval) ,|,$(MEND_CONFIGS))): SIGNOFF PASS' $(SIGNOFF_SUMMARY)) -eq $(words $(MEND_CONFIGS)) ] \
		&& grep -qE '^gcal_pair: SIGNOFF (PASS|OPEN)' $(SIGNOFF_SUMMARY) \
		&& ! grep -q ': FAIL$$' $(SIGNOFF_SUMMARY) || { echo "signoff: FAIL"; exit 1; }
	@echo "signoff: every sign-off verdict and own check as required"
