# Unit benches of the estimator, solver and ranker
#
# make unit-paths runs them in Verilator, make unit-paths-sim in the simulator of tools/tools.mk.

-include tools/tools.mk

PDK_ROOT ?= /opt/pdk
VERILATOR ?= verilator

PATHS_UNIT_BUILD := build/unit/paths
PATHS_UNIT_CELLS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
PATHS_UNIT_SRAMS := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog
PATHS_UNIT_BENCHES := srch_solver srch_estimator srch_ranker

# The macro model prints every access unless VERBOSE is 0
PATHS_UNIT_SRAM_MODEL := $(PATHS_UNIT_BUILD)/sky130_sram_1kbyte_1rw1r_32x256_8.v

PATHS_UNIT_COMMON := rtl/srch_pkg.sv rtl/srch_clock_gate.sv rtl/srch_sram_256x32.sv rtl/srch_multiplier.sv
srch_solver_UNIT_RTL := rtl/srch_estimator.sv rtl/srch_solver.sv
srch_estimator_UNIT_RTL := rtl/srch_estimator.sv
srch_ranker_UNIT_RTL := rtl/srch_ranker.sv

# A bare hash would start a comment
PATHS_UNIT_DEFINES := -DFUNCTIONAL -DUNIT_DELAY=\#0

.PHONY: unit-paths unit-paths-sim unit-paths-kit $(addprefix unit-,$(PATHS_UNIT_BENCHES)) \
	$(addprefix unit-sim-,$(PATHS_UNIT_BENCHES))

unit-paths: $(addprefix unit-,$(PATHS_UNIT_BENCHES))

unit-paths-sim: $(addprefix unit-sim-,$(PATHS_UNIT_BENCHES))

# Stop at once where the kit's models are missing
unit-paths-kit:
	@test -f $(PATHS_UNIT_CELLS)/primitives.v || { echo "FAIL unit-paths: no cell models under $(PATHS_UNIT_CELLS)"; exit 1; }
	@test -f $(PATHS_UNIT_SRAMS)/sky130_sram_1kbyte_1rw1r_32x256_8.v || { echo "FAIL unit-paths: no SRAM model"; exit 1; }

$(PATHS_UNIT_SRAM_MODEL): | unit-paths-kit
	@mkdir -p $(dir $@)
	sed 's/parameter VERBOSE = 1 ;/parameter VERBOSE = 0 ;/' $(PATHS_UNIT_SRAMS)/sky130_sram_1kbyte_1rw1r_32x256_8.v > $@
	grep -q 'parameter VERBOSE = 0 ;' $@

# One file list a bench, read by both simulators
$(PATHS_UNIT_BUILD)/%.f: tests/unit/paths.mk $(PATHS_UNIT_SRAM_MODEL)
	@mkdir -p $(dir $@)
	@printf '%s\n' $(PATHS_UNIT_DEFINES) $(PATHS_UNIT_CELLS)/primitives.v $(PATHS_UNIT_CELLS)/sky130_fd_sc_hd.v \
	  $(PATHS_UNIT_SRAM_MODEL) $(PATHS_UNIT_COMMON) $($*_UNIT_RTL) tests/unit/$*_tb.sv > $@

# Build in Verilator, run, then run again with one expected value corrupted, which must fail
$(addprefix unit-,$(PATHS_UNIT_BENCHES)): unit-%: $(PATHS_UNIT_BUILD)/%.f
	@echo "unit: building $* in Verilator"
	@$(VERILATOR) --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  --top-module $*_tb -Mdir $(PATHS_UNIT_BUILD)/$*_verilator -o $*_sim -f $< \
	  > $(PATHS_UNIT_BUILD)/$*_verilator.log 2>&1 \
	  || { tail -20 $(PATHS_UNIT_BUILD)/$*_verilator.log; echo "FAIL $*: build"; exit 1; }
	@echo "unit: running $*"
	@$(PATHS_UNIT_BUILD)/$*_verilator/$*_sim > $(PATHS_UNIT_BUILD)/$*.log 2>&1; status=$$?; \
	  grep -v '^- ' $(PATHS_UNIT_BUILD)/$*.log; \
	  test $$status -eq 0 && grep -q " passed, 0 failed" $(PATHS_UNIT_BUILD)/$*.log || { echo "FAIL $*"; exit 1; }
	@echo "unit: running $* with a corrupted expectation, which must fail"
	@if $(PATHS_UNIT_BUILD)/$*_verilator/$*_sim +corrupt > $(PATHS_UNIT_BUILD)/$*_corrupt.log 2>&1; then \
	  echo "FAIL $*: the corrupted run passed"; exit 1; fi
	@grep -E "passed, [1-9]" $(PATHS_UNIT_BUILD)/$*_corrupt.log

# Run each bench in the simulator of tools/tools.mk
$(addprefix unit-sim-,$(PATHS_UNIT_BENCHES)): unit-sim-%: $(PATHS_UNIT_BUILD)/%.f
	@test -n "$(SIM_RUN)" || { echo "FAIL $*: SIM_RUN is not set (tools/tools.mk)"; exit 1; }
	@echo "unit-sim: running $*"
	@$(SIM_RUN) --top $*_tb -f $< > $(PATHS_UNIT_BUILD)/$*_sim.log 2>&1; status=$$?; \
	  cat $(PATHS_UNIT_BUILD)/$*_sim.log; \
	  test $$status -eq 0 && grep -q " passed, 0 failed" $(PATHS_UNIT_BUILD)/$*_sim.log || { echo "FAIL $*"; exit 1; }
