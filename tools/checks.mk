# Placid-GCAL own checks

CHECK_BUILD := build/checks
CHECK_THREADS ?= 4
CHECK_TIMEOUT ?= 900

.PHONY: reset-x scan-shift apb-reset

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

# APB reset alone against capture
# APB_RESET_FILES may name another file list, such as the RTL before a change, with APB_RESET_DIR for its logs,
# and APB_RESET_RELEASE the release whose register map the testbench expects.
# The run fails on a simulator exit other than 0, on any error line and on a missing PASS from the testbench.
APB_RESET_FILES ?= rtl2/files.f
APB_RESET_DIR ?= $(CHECK_BUILD)/apb_reset
APB_RESET_RELEASE ?= 2.1

apb-reset:
	@mkdir -p $(APB_RESET_DIR)
	@test -f $(APB_RESET_FILES) || { echo "apb-reset: $(APB_RESET_FILES) is missing"; echo FAIL; exit 1; }
	@grep -v 'gcal_pair\.sv' $(APB_RESET_FILES) > $(APB_RESET_DIR)/design.f
	@echo "apb-reset: design from $(APB_RESET_FILES), log in $(APB_RESET_DIR)/sim.log"
	@( timeout $(CHECK_TIMEOUT) poppy sim --threads $(CHECK_THREADS) --seed 1 --top gcal_apb_reset_tb \
		-f $(APB_RESET_DIR)/design.f -f tb/macros/files.f tests/config/gcal_apb_reset_tb.sv +cases=tests/cases \
		+release=$(APB_RESET_RELEASE); \
		echo "apb-reset: simulator exit $$?" ) 2>&1 | tee $(APB_RESET_DIR)/sim.log | grep --line-buffered -E '^(apb-reset|ERROR)'
	@if grep -qx 'apb-reset: simulator exit 0' $(APB_RESET_DIR)/sim.log && grep -qx PASS $(APB_RESET_DIR)/sim.log \
		&& ! grep -q '^ERROR' $(APB_RESET_DIR)/sim.log; then echo PASS; else echo FAIL; exit 1; fi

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
# Both releases are compared as RTL, unit by unit, because the flat design stays undecided within the
# checker's budget, against 2.0's netlist and against its RTL alike. Each unit of the top is compared under a
# wrapper with the ports of 1.2 (tools/eq12_wrap.py). The lanes and the update unit take their clock from a
# gate on free_clk and gate_enable in both releases, as at the top. The top is compared with the 1.2 units
# given the ports that 2.0 adds, once with these unread and once with the gated units clocked through them.
# Each clock gate is read as the enable of the registers behind it. The checker takes neither word-level
# cells nor x in a candidate, so each 2.0 reference is lowered to one-bit cells with its x bits taken as 0.
# The SRAM clock gates stay out (tools/sram_clocks.py), and gcal2-equivalence-final ties the netlist to the
# 2.0 RTL. The target fails unless every job exits 0.
# The register file and the load port are left out since release 2.1, whose APB reset mend makes them differ
# from 1.2's by design (gcal2-apb-reset checks the change). The top jobs still use 1.2's units.
EQ12_DIR = $(abspath $(GCAL2))/equivalence_1_2
EQ12_BUDGET ?= 1200
EQ12_JOBS ?= top topgate visbuf bcast seq lane update result

.PHONY: gcal2-equivalence-1.2
gcal2-equivalence-1.2: eco2-sources
	THREADS=$(THREADS) BUDGET=$(EQ12_BUDGET) UNIT_BUDGET=$(EQ12_BUDGET) JOBS="$(EQ12_JOBS)" \
		REPO=$(CURDIR) REL12=$(realpath build/gcal_eco2/src) bash tools/equivalence_1_2.sh $(EQ12_DIR)
