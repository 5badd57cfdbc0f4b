# Unit benches of the APB bridge, sample FIFO and sample writer

UNIT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

-include $(UNIT_ROOT)/tools/tools.mk

VERILATOR ?= verilator
UNIT_SEEDS ?= 1 2 3 4 5
UNIT_BUILD ?= $(UNIT_ROOT)/build/unit

UNIT_CELL_MODELS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
UNIT_RTL := $(UNIT_ROOT)/rtl
UNIT_BENCHES := srch_apb_bridge srch_sample_fifo srch_sample_writer

# Sources of each bench, after the package and the wrappers
UNIT_COMMON := $(UNIT_RTL)/srch_pkg.sv $(UNIT_RTL)/srch_clock_gate.sv $(UNIT_RTL)/srch_sync_bit.sv $(UNIT_RTL)/srch_reset_sync.sv $(UNIT_RTL)/srch_reset_notice.sv
srch_apb_bridge_SOURCES := $(UNIT_RTL)/srch_apb_bridge.sv $(UNIT_RTL)/srch_regs.sv
srch_sample_fifo_SOURCES := $(UNIT_RTL)/srch_sample_fifo.sv
srch_sample_writer_SOURCES := $(UNIT_RTL)/srch_sample_writer.sv

.PHONY: unit-interface unit-interface-sim unit-check-kit $(addprefix unit-,$(UNIT_BENCHES)) $(addprefix unit-sim-,$(UNIT_BENCHES))

# Run every bench and seed, in Verilator or in the simulator of tools/tools.mk
unit-interface: $(addprefix unit-,$(UNIT_BENCHES))

unit-interface-sim: $(addprefix unit-sim-,$(UNIT_BENCHES))

# Fail at once where the cell models are missing
unit-check-kit:
	@test -f $(UNIT_CELL_MODELS)/primitives.v || { echo "FAIL unit-interface: no cell models under $(UNIT_CELL_MODELS), set PDK_ROOT"; exit 1; }

# Write one file list per bench, read by both simulators
$(UNIT_BUILD)/%.f: $(UNIT_ROOT)/tests/unit/interface.mk | unit-check-kit
	@mkdir -p $(dir $@)
	@printf '%s\n' '--timescale 1ns/1ps' '-DFUNCTIONAL' '-DUNIT_DELAY=#0' $(UNIT_COMMON) $($*_SOURCES) \
	  $(UNIT_ROOT)/tests/unit/$*_tb.sv '-v $(UNIT_CELL_MODELS)/primitives.v' '-v $(UNIT_CELL_MODELS)/sky130_fd_sc_hd.v' > $@

# Build and run each bench in Verilator
$(addprefix unit-,$(UNIT_BENCHES)): unit-%: $(UNIT_BUILD)/%.f
	@echo "unit: building $* in Verilator"
	@$(VERILATOR) --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style --top $*_tb \
	  -Mdir $(UNIT_BUILD)/$*_verilator -o $*_sim -f $< > $(UNIT_BUILD)/$*_verilator.log 2>&1 \
	  || { tail -20 $(UNIT_BUILD)/$*_verilator.log; echo "FAIL $*: build"; exit 1; }
	@for seed in $(UNIT_SEEDS); do \
	  echo "unit: $* seed $$seed"; \
	  $(UNIT_BUILD)/$*_verilator/$*_sim +seed=$$seed > $(UNIT_BUILD)/$*_seed$$seed.log 2>&1; \
	  status=$$?; \
	  grep -E "^(PASS|FAIL)|ERROR|register accesses|window read" $(UNIT_BUILD)/$*_seed$$seed.log; \
	  grep -q "^PASS $*" $(UNIT_BUILD)/$*_seed$$seed.log && test $$status -eq 0 || exit 1; \
	done

# Run each bench in the team's simulator
$(addprefix unit-sim-,$(UNIT_BENCHES)): unit-sim-%: $(UNIT_BUILD)/%.f
	@test -n "$(SIM_RUN)" || { echo "FAIL $*: SIM_RUN is not set (tools/tools.mk)"; exit 1; }
	@mkdir -p $(UNIT_BUILD)/$*_sim
	@for seed in $(UNIT_SEEDS); do \
	  echo "unit-sim: $* seed $$seed"; \
	  (cd $(UNIT_BUILD)/$*_sim && $(SIM_RUN) -f $< --top $*_tb --seed $$seed +seed=$$seed) \
	    > $(UNIT_BUILD)/$*_sim_seed$$seed.log 2>&1; \
	  status=$$?; \
	  grep -E "^(PASS|FAIL)|ERROR" $(UNIT_BUILD)/$*_sim_seed$$seed.log; \
	  grep -q "^PASS $*" $(UNIT_BUILD)/$*_sim_seed$$seed.log && test $$status -eq 0 || exit 1; \
	done
