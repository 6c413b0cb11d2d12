# Placid-GCAL tool commands

THREADS ?= 8

# layout threads
# Every layout stage of both levels, and the pair's synthesis, runs at a fixed count whatever THREADS is,
# because the placer and the router give a slightly different database at another count. A rebuild then
# repeats the database. The macro's synthesis takes its count from flow/settings.tcl.
override LAYOUT_THREADS := 8
override PAIR_SYNTH_THREADS := 8

# synthesis
SYNTHESIZE = gatesyn --run-record $(BUILD)/synth/run.json tools/synth.tcl

# show the synthesis summary
# Its lines FLOW-040 to FLOW-046 give the cell count, the area, the clock estimate and the latest path.
synth_summary = grep -E 'FLOW-04[0-6]' $(1) || true

# layout
LAYOUT = laypnr -threads $(LAYOUT_THREADS) -exit

# early sign-off
EARLY = signoff run -j $(THREADS) signoff/$(TOP).toml --early

# equivalence of the synthesized netlist with the RTL
# The checker refuses paths through links and inputs in its own folder, so it runs in the real build folder
# with its inputs one folder below. Both clocks are listed and the pulse guard is off, so crossings and
# glitches are not judged. The scan enable is held low and the scan outputs, which the RTL ties low, are
# taken off both designs. Both resets are held for 20 clocks, over the 16 that the core's deepest gated
# pipeline needs, so that the check starts both designs from the reset state. Where the RTL leaves a value
# open (a read past the end of an array gives x), the netlist may take any value there.
EQ_NETLIST ?= $(BUILD)/synth/$(TOP).v
EQ_NAME ?= eqcheck
EQ_DIR = $(realpath $(BUILD))/$(EQ_NAME)
EQ_LIBS = $(shell ls $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_LVT_SS_nldm_*.lib* \
	$(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_SLVT_SS_nldm_*.lib* | grep -v FAKE) \
	$(foreach ram,fakeram_256x128 fakeram7_64x256 fakeram7_128x64,$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(ram).lib)
EQ_BUDGET ?= 3600
EQ_RESET_CYCLES ?= 20

define CHECK_EQUIVALENCE
rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
gatesyn ref --top $(TOP) --threads $(THREADS) --remove-port scan_out --findings $(EQ_DIR)/in/findings.txt \
	$(foreach lib,$(EQ_LIBS),--lib $(lib)) -o $(EQ_DIR)/in/ref.v $(RTL)
python3 tools/remove_ports.py scan_out < $(EQ_NETLIST) > $(EQ_DIR)/in/net.v
cp -r $(BUILD)/synth/stages $(EQ_DIR)/in/stages
printf '%s\n' \
	"input_paths:" \
	"  - ['in/ref.v', 'in/ref.v.boxes']" \
	"  - ['in/net.v', 'in/ref.v.boxes']" \
	"verilog_design1_top: '$(TOP)'" \
	"verilog_design2_top: '$(TOP)'" \
	"liberty_files: [$(subst $(eval) ,$(comma) ,$(EQ_LIBS:%='%'))]" \
	"mode: replace" \
	"golden_x: dont_care" \
	"coarse_cells: true" \
	"clock: [core_clk, apb_clk]" \
	"control_rule: off" \
	"constants: {scan_en: 0}" \
	"reset: {core_rst_n: 0, apb_rst_n: 0}" \
	"reset_cycles: $(EQ_RESET_CYCLES)" \
	"hints: ['in/stages']" \
	"threads: $(THREADS)" \
	"budget_wall_s: $(EQ_BUDGET)" \
	"report_json: report.json" \
	"log_file: eqcheck.log" > $(EQ_DIR)/job.yaml
cd $(EQ_DIR) && eqcheck --config job.yaml
endef
comma := ,
