# Placid-GCAL own checks

CHECK_BUILD := build/checks
CHECK_THREADS ?= 4
CHECK_TIMEOUT ?= 900

.PHONY: reset-x scan-shift

# four-state reset check
# RESET_FILES may name another file list, such as a changed copy of the RTL, with RESET_DIR for its logs.
# The run fails on a simulator exit other than 0, on any error line and on a missing PASS from the testbench.
RESET_FILES ?= rtl/files.f
RESET_DIR ?= $(CHECK_BUILD)/reset

reset-x:
	@mkdir -p $(RESET_DIR)
	@test -f $(RESET_FILES) || { echo "reset-x: $(RESET_FILES) is missing"; echo FAIL; exit 1; }
	@grep -v 'gcal_pair\.sv' $(RESET_FILES) > $(RESET_DIR)/design.f
	@echo "reset-x: design from $(RESET_FILES), log in $(RESET_DIR)/sim.log"
	@( timeout $(CHECK_TIMEOUT) poppy sim --threads $(CHECK_THREADS) --seed 1 --top gcal_reset_tb \
		-f $(RESET_DIR)/design.f -f tb/macros/files.f tests/reset/gcal_reset_tb.sv +cases=tests/cases; \
		echo "reset-x: simulator exit $$?" ) 2>&1 | tee $(RESET_DIR)/sim.log | grep --line-buffered -E '^(reset|ERROR)'
	@if grep -qx 'reset-x: simulator exit 0' $(RESET_DIR)/sim.log && grep -qx PASS $(RESET_DIR)/sim.log \
		&& ! grep -q '^ERROR' $(RESET_DIR)/sim.log; then echo PASS; else echo FAIL; exit 1; fi

# scan shift check on the placed netlist
# SCAN_NETLIST may name a netlist to use in place of the one written from SCAN_DB.
SCAN_DB ?= $(BUILD)/place.odb
SCAN_DIR ?= $(CHECK_BUILD)/scan
SCAN_NETLIST ?=
SCAN_CHAINS := 17
SCAN_RAMS = $(filter-out %ICGx1_ASAP7_75t_L.sv,$(shell cat tb/macros/files.f))
scan_netlist = $(if $(SCAN_NETLIST),$(SCAN_NETLIST),$(SCAN_DIR)/gcal_place.v)

scan-shift: $(if $(SCAN_NETLIST),$(SCAN_NETLIST),$(SCAN_DB))
	@mkdir -p $(SCAN_DIR)
	@if [ -z "$(SCAN_NETLIST)" ]; then \
		echo "scan-shift: writing the netlist of $(SCAN_DB)"; \
		GCAL_DB=$(SCAN_DB) GCAL_NETLIST=$(SCAN_DIR)/gcal_place.v laypnr -threads $(CHECK_THREADS) -exit \
			flow/write_netlist.tcl > $(SCAN_DIR)/netlist.log 2>&1 \
			|| { tail -20 $(SCAN_DIR)/netlist.log; echo FAIL; exit 1; }; \
	fi
	@python3 tests/scan/cell_models.py --kit $(FLOW_HOME)/platforms/asap7/verilog/stdcell \
		--netlist $(scan_netlist) --out $(SCAN_DIR)/cells.v || { echo FAIL; exit 1; }
	@python3 tests/scan/trace_chains.py --netlist $(scan_netlist) --chains $(SCAN_CHAINS) \
		--out $(SCAN_DIR)/chains.txt > $(SCAN_DIR)/trace.log 2>&1; status=$$?; \
		grep -v 'plain flop' $(SCAN_DIR)/trace.log; test $$status -eq 0 || exit 1
	@echo "scan-shift: simulating $(scan_netlist), log in $(SCAN_DIR)/sim.log"
	@( timeout $(CHECK_TIMEOUT) poppy sim -nospecify --threads $(CHECK_THREADS) --seed 1 --top gcal_scan_tb \
		$(SCAN_DIR)/cells.v $(SCAN_RAMS) $(scan_netlist) tests/scan/gcal_scan_tb.sv +chains=$(SCAN_DIR)/chains.txt; \
		echo "scan-shift: simulator exit $$?" ) 2>&1 | tee $(SCAN_DIR)/sim.log | grep --line-buffered -E '^(scan|ERROR)'
	@if grep -qx 'scan-shift: simulator exit 0' $(SCAN_DIR)/sim.log && grep -qx PASS $(SCAN_DIR)/sim.log \
		&& ! grep -q '^ERROR' $(SCAN_DIR)/sim.log; then echo PASS; else echo FAIL; exit 1; fi

# release 2.0 against release 1.2
# The golden is release 1.2's patched RTL; the candidate is release 2.0's synthesized netlist, which the flow's
# own check proves equal to the 2.0 RTL. Each library clock gate is read as the enable of the registers behind
# it (clock_gates: as_enables). The SRAM clock pins are moved ahead of their gates in a copy of the netlist
# (tools/sram_clocks.py), because SRAMs are compared at their pins: the check leaves the 20 SRAM clock gates
# out and decides the rest. test_mode is held low with scan_en, as in the func mode, because it opens every
# gate of 2.0 and only four of 1.2. Setup as in CHECK_EQUIVALENCE, in a folder of its own.
EQ12_DIR = $(realpath $(GCAL2))/equivalence_1_2
EQ12_BUDGET ?= 1200
EQ12_RTL = $(shell sed -e 's,//.*,,' -e 's,\#.*,,' build/gcal_eco2/src/rtl/files.f | grep -v '^+')

.PHONY: gcal2-equivalence-1.2
gcal2-equivalence-1.2: eco2-sources gcal2-synth
	rm -rf $(EQ12_DIR) && mkdir -p $(EQ12_DIR)/in
	gatesyn ref --top gcal --threads $(THREADS) --remove-port scan_out --findings $(EQ12_DIR)/in/findings.txt \
		$(foreach lib,$(EQ_LIBS),--lib $(lib)) -o $(EQ12_DIR)/in/ref.v $(EQ12_RTL)
	python3 tools/remove_ports.py scan_out < $(GCAL2)/synth/gcal.v | python3 tools/sram_clocks.py > $(EQ12_DIR)/in/net.v
	cp -r $(GCAL2)/synth/stages $(EQ12_DIR)/in/stages
	printf '%s\n' \
		"input_paths:" \
		"  - ['in/ref.v', 'in/ref.v.boxes']" \
		"  - ['in/net.v', 'in/ref.v.boxes']" \
		"verilog_design1_top: 'gcal'" \
		"verilog_design2_top: 'gcal'" \
		"liberty_files: [$(subst $(eval) ,$(comma) ,$(EQ_LIBS:%='%'))]" \
		"mode: replace" \
		"golden_x: dont_care" \
		"coarse_cells: true" \
		"clock: [core_clk, apb_clk]" \
		"control_rule: off" \
		"clock_gates: as_enables" \
		"constants: {scan_en: 0, test_mode: 0}" \
		"reset: {core_rst_n: 0, apb_rst_n: 0}" \
		"reset_cycles: $(EQ_RESET_CYCLES)" \
		"hints: ['in/stages']" \
		"threads: $(THREADS)" \
		"budget_wall_s: $(EQ12_BUDGET)" \
		"report_json: report.json" \
		"log_file: eqcheck.log" > $(EQ12_DIR)/job.yaml
	cd $(EQ12_DIR) && eqcheck --config job.yaml
