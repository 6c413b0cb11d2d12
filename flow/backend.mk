# Placid-GCAL back end: clock tree to hand-off views

BACKEND_SETTINGS := flow/backend_settings.tcl
BACKEND_COMMON := flow/backend_common.tcl tools/backend_hooks.tcl $(SETTINGS) $(BACKEND_SETTINGS)
BACKEND_SDC := constraints/gcal_flow.sdc constraints/gcal_func.sdc
VIEW_CORNERS := ss tt ff
PYTHON_EXE ?= python3

.PHONY: cts grt drt eco finish gds views clock-report route-image

# stage stamps
# As in the main Makefile, but the rows of the back-end settings count too.
backend_settings = grep -hE '^set ($(subst $(eval) ,|,$(1)))\(' $(SETTINGS) $(BACKEND_SETTINGS)
define backend_stamp
@mkdir -p $(@D)
@{ sha256sum $(1) && $(call backend_settings,$(2)); } | sha256sum > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $(@F) changed"; fi
endef

# run one layout stage, then show its summary lines
# A failed stage loses its database, so that the next make runs it again.
define backend_stage
GCAL_BUILD=$(BUILD) $(LAYOUT) flow/$(1).tcl > $(BUILD)/$(1).log 2>&1 || { tail -20 $(BUILD)/$(1).log; rm -f $@; exit 1; }
grep '^$(1):' $(BUILD)/$(1).log
endef

# clock tree, with timing repair at the slow and fast corners
$(BUILD)/cts.stamp: FORCE $(BUILD)/place.odb
	$(call backend_stamp,$(BUILD)/place.odb flow/cts.tcl flow/port_buffers.tcl $(BACKEND_COMMON) $(BACKEND_SDC),design floorplan pdn corners cts)

$(BUILD)/cts.odb: $(BUILD)/cts.stamp
	$(call backend_stage,cts)

cts: $(BUILD)/cts.odb

# insertion delay and skew of core_clk at every corner
# The report fails the target when a limit is missed. After finish it reads the extracted wires.
$(BUILD)/reports/cts_clock.rpt: $(BUILD)/cts.odb flow/clock_report.tcl
	GCAL_BUILD=$(BUILD) GCAL_STAGE=cts GCAL_CLOCK_CORNERS="$(VIEW_CORNERS)" $(LAYOUT) flow/clock_report.tcl \
		> $(BUILD)/cts_clock.log 2>&1 || { grep '^clock:' $(BUILD)/cts_clock.log; tail -5 $(BUILD)/cts_clock.log; rm -f $@; exit 1; }
	grep '^clock:' $@

$(BUILD)/reports/final_clock.rpt: $(BUILD)/final.odb flow/clock_report.tcl
	GCAL_BUILD=$(BUILD) GCAL_STAGE=final GCAL_CLOCK_CORNERS="$(VIEW_CORNERS)" GCAL_SPEF=$(BUILD)/final_ss.spef \
		$(LAYOUT) flow/clock_report.tcl > $(BUILD)/final_clock.log 2>&1 \
		|| { grep '^clock:' $(BUILD)/final_clock.log; tail -5 $(BUILD)/final_clock.log; rm -f $@; exit 1; }
	grep '^clock:' $@

clock-report: $(BUILD)/reports/cts_clock.rpt $(BUILD)/reports/final_clock.rpt

# global route and antenna repair
$(BUILD)/grt.stamp: FORCE $(BUILD)/cts.odb
	$(call backend_stamp,$(BUILD)/cts.odb flow/grt.tcl $(BACKEND_COMMON) $(BACKEND_SDC),design floorplan corners cts grt)

$(BUILD)/grt.odb: $(BUILD)/grt.stamp
	$(call backend_stage,grt)

grt: $(BUILD)/grt.odb

# detailed route
$(BUILD)/drt.stamp: FORCE $(BUILD)/grt.odb
	$(call backend_stamp,$(BUILD)/grt.odb flow/drt.tcl $(BACKEND_COMMON) $(BACKEND_SDC),design floorplan corners drt finish)

$(BUILD)/drt.odb: $(BUILD)/drt.stamp
	$(call backend_stage,drt)

drt: $(BUILD)/drt.odb

# routed ECO for the last violations
$(BUILD)/eco.stamp: FORCE $(BUILD)/drt.odb
	$(call backend_stamp,$(BUILD)/drt.odb flow/eco.tcl $(BACKEND_COMMON) $(BACKEND_SDC) constraints/gcal_shift.sdc,design floorplan corners cts drt eco finish)

$(BUILD)/eco.odb: $(BUILD)/eco.stamp
	$(call backend_stage,eco)

eco: $(BUILD)/eco.odb

# fill, checks, final database and DEF, netlist, parasitics of each corner
$(BUILD)/finish.stamp: FORCE $(BUILD)/eco.odb
	$(call backend_stamp,$(BUILD)/eco.odb flow/finish.tcl $(BACKEND_COMMON) $(BACKEND_SDC),design floorplan corners finish)

$(BUILD)/final.odb: $(BUILD)/finish.stamp
	$(call backend_stage,finish)

finish: $(BUILD)/final.odb

# GDS merge
$(BUILD)/gds.stamp: FORCE $(BUILD)/final.odb
	$(call backend_stamp,$(BUILD)/final.odb flow/gds.py,gds)

$(BUILD)/views/gcal.gds: $(BUILD)/gds.stamp
	@mkdir -p $(@D)
	$(PYTHON_EXE) flow/gds.py $(BUILD)/final.def $@ > $(BUILD)/gds.log 2>&1 || { tail -20 $(BUILD)/gds.log; exit 1; }
	grep '^gds:' $(BUILD)/gds.log

gds: $(BUILD)/views/gcal.gds

# LEF abstract, netlist and one Liberty model for each corner, each in a session of its own
$(BUILD)/views.stamp: FORCE $(BUILD)/final.odb
	$(call backend_stamp,$(BUILD)/final.odb flow/views.tcl $(BACKEND_COMMON) $(BACKEND_SDC),design corners views)

$(BUILD)/views/gcal.lef: $(BUILD)/views.stamp
	@mkdir -p $(@D)
	for corner in $(VIEW_CORNERS); do \
		GCAL_BUILD=$(BUILD) GCAL_VIEW_CORNER=$$corner $(LAYOUT) flow/views.tcl > $(BUILD)/views_$$corner.log 2>&1 \
			|| { tail -20 $(BUILD)/views_$$corner.log; exit 1; }; \
		grep '^views' $(BUILD)/views_$$corner.log; \
	done

views: $(BUILD)/views/gcal.lef

# routed layout picture
$(BUILD)/final.png: $(BUILD)/final.odb flow/route_image.tcl
	QT_QPA_PLATFORM=offscreen GCAL_DEF=$(BUILD)/final.def GCAL_IMAGE=$@ openroad -exit -no_init flow/route_image.tcl \
		> $(BUILD)/final_image.log 2>&1 || { tail -20 $(BUILD)/final_image.log; exit 1; }

route-image: $(BUILD)/final.png

# hand-off views
# One folder with what a chip team takes: the GDS, the abstract, Liberty and parasitics of each corner, the
# routed netlist and the constraints of both modes, with a manifest of sizes, SHA-256 sums and the commit.
# The recipe takes the build folder of a release, so that release 1.0 and its ECOs hand off alike.
HANDOFF_MODES := func shift

define handoff_views
rm -rf $(1)/handoff && mkdir -p $(1)/handoff
cp $(1)/views/gcal.gds $(1)/views/gcal.lef $(1)/views/gcal.v $(3) $(1)/handoff/
for corner in $(VIEW_CORNERS); do \
	cp $(1)/views/gcal_$$corner.lib $(1)/handoff/ && cp $(1)/final_$$corner.spef $(1)/handoff/gcal_$$corner.spef || exit 1; \
done
for mode in $(HANDOFF_MODES); do \
	GCAL_BUILD=$(1) GCAL_MODE=$$mode GCAL_SDC_OUT=$(1)/handoff/gcal_$$mode.sdc $(LAYOUT) flow/handoff_sdc.tcl \
		> $(1)/handoff_$$mode.log 2>&1 || { tail -20 $(1)/handoff_$$mode.log; exit 1; }; \
	grep '^handoff:' $(1)/handoff_$$mode.log; \
done
@commit=$$(git rev-parse HEAD); \
	if [ -n "$$(git status --porcelain --untracked-files=no)" ]; then commit="$$commit with uncommitted changes"; fi; \
	{ echo "# gcal $(2) hand-off views, written by make"; echo "# commit $$commit"; \
	echo "# file, bytes, SHA-256"; \
	cd $(1)/handoff && for file in $$(ls | grep -v '^MANIFEST$$'); do \
		echo "$$file $$(stat -c %s $$file) $$(sha256sum $$file | cut -d' ' -f1)"; done; } > $(1)/handoff/MANIFEST
cat $(1)/handoff/MANIFEST
endef

.PHONY: handoff-1.0
handoff-1.0: $(BUILD)/views/gcal.lef $(BUILD)/views/gcal.gds flow/handoff_sdc.tcl
	$(call handoff_views,$(BUILD),release 1.0)
