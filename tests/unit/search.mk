# Unit tests: job sequencer, code generator, sample buffer, delay line and lanes

PDK_ROOT ?= /opt/pdk
PYTHON ?= python3
VERILATOR ?= verilator
YOSYS ?= yosys

SEARCH_UNIT_BUILD := build/unit/search
SEARCH_UNIT_CELLS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SEARCH_UNIT_SRAMS := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog
SEARCH_UNIT_LANES := 14 16 24

# The macro model prints every access unless VERBOSE is 0
SEARCH_UNIT_SRAM_MODEL := $(SEARCH_UNIT_BUILD)/sky130_sram_2kbyte_1rw1r_32x512_8.v

# The lane-count check is an elaboration $error, which Verilator reports as a warning
SEARCH_UNIT_VERILATE := $(VERILATOR) --binary --timing -Wno-fatal -Werror-USERERROR --assert --timescale 1ns/1ps \
	-DFUNCTIONAL -DUNIT_DELAY=\#0
SEARCH_UNIT_CELL_MODELS := $(SEARCH_UNIT_CELLS)/primitives.v $(SEARCH_UNIT_CELLS)/sky130_fd_sc_hd.v

SEARCH_UNIT_CODE_GEN_RTL := rtl/srch_pkg.sv rtl/srch_clock_gate.sv rtl/srch_code_gen.sv
SEARCH_UNIT_SEARCH_RTL := rtl/srch_pkg.sv rtl/srch_clock_gate.sv rtl/srch_sram_512x32.sv rtl/srch_code_gen.sv \
	rtl/srch_sample_buf.sv rtl/srch_lane.sv rtl/srch_delay_line.sv rtl/srch_search_seq.sv rtl/srch_ctrl.sv

.PHONY: unit-search unit-search-code-gen unit-search-lanes unit-search-checks unit-search-cells unit-search-sim \
	$(addprefix unit-search-lanes-,$(SEARCH_UNIT_LANES))

unit-search: unit-search-code-gen unit-search-lanes unit-search-checks

$(SEARCH_UNIT_SRAM_MODEL): $(SEARCH_UNIT_SRAMS)/sky130_sram_2kbyte_1rw1r_32x512_8.v
	@mkdir -p $(SEARCH_UNIT_BUILD)
	sed 's/parameter VERBOSE = 1 ;/parameter VERBOSE = 0 ;/' $< > $@
	grep -q 'parameter VERBOSE = 0 ;' $@

# Code generator against the reference model's vectors
$(SEARCH_UNIT_BUILD)/code_gen/sim: $(SEARCH_UNIT_CODE_GEN_RTL) tests/unit/srch_code_gen_tb.sv
	@mkdir -p $(SEARCH_UNIT_BUILD)/code_gen
	$(SEARCH_UNIT_VERILATE) --top-module srch_code_gen_tb -Mdir $(SEARCH_UNIT_BUILD)/code_gen/obj -o ../sim \
		$(SEARCH_UNIT_CELL_MODELS) $^ > $(SEARCH_UNIT_BUILD)/code_gen/build.log 2>&1 \
		|| { tail -20 $(SEARCH_UNIT_BUILD)/code_gen/build.log; exit 1; }

unit-search-code-gen: $(SEARCH_UNIT_BUILD)/code_gen/sim
	@echo "unit-search: code generator"
	$< +vectors=tests/cases/code_vectors.hex
	@echo "unit-search: code generator with one vector corrupted, which must fail"
	@if $< +vectors=tests/cases/code_vectors.hex +corrupt > $(SEARCH_UNIT_BUILD)/code_gen/corrupt.log 2>&1; then \
		echo "unit-search: corrupted vector passed"; exit 1; fi
	@grep -m1 "chips differ" $(SEARCH_UNIT_BUILD)/code_gen/corrupt.log

# Search datapath at each lane count, checked in the testbench and against the model
$(SEARCH_UNIT_BUILD)/search_%/sim: $(SEARCH_UNIT_SEARCH_RTL) tests/unit/srch_search_tb.sv $(SEARCH_UNIT_SRAM_MODEL)
	@mkdir -p $(SEARCH_UNIT_BUILD)/search_$*
	$(SEARCH_UNIT_VERILATE) --top-module srch_search_tb -GLANES=$* -Mdir $(SEARCH_UNIT_BUILD)/search_$*/obj -o ../sim \
		$(SEARCH_UNIT_CELL_MODELS) $(SEARCH_UNIT_SRAM_MODEL) $(SEARCH_UNIT_SEARCH_RTL) tests/unit/srch_search_tb.sv \
		> $(SEARCH_UNIT_BUILD)/search_$*/build.log 2>&1 || { tail -20 $(SEARCH_UNIT_BUILD)/search_$*/build.log; exit 1; }

$(addprefix unit-search-lanes-,$(SEARCH_UNIT_LANES)): unit-search-lanes-%: $(SEARCH_UNIT_BUILD)/search_%/sim
	@echo "unit-search: search at $* lanes"
	$< +report=$(SEARCH_UNIT_BUILD)/search_$*/sums.txt
	$(PYTHON) tests/unit/srch_search_check.py $(SEARCH_UNIT_BUILD)/search_$*/sums.txt

unit-search-lanes: $(addprefix unit-search-lanes-,$(SEARCH_UNIT_LANES))

# Checks that must fail: lane count out of range, writer past its limit, writer stalled,
# a sum that differs from the model
unit-search-checks: $(SEARCH_UNIT_BUILD)/search_16/sim unit-search-lanes-16
	@echo "unit-search: elaboration with 15 lanes, which must fail"
	@mkdir -p $(SEARCH_UNIT_BUILD)/lanes_15
	@if $(VERILATOR) --lint-only -Wno-fatal -Werror-USERERROR --top-module srch_delay_line -GLANES=15 \
		$(SEARCH_UNIT_CELL_MODELS) rtl/srch_pkg.sv rtl/srch_clock_gate.sv rtl/srch_lane.sv rtl/srch_delay_line.sv \
		> $(SEARCH_UNIT_BUILD)/lanes_15/lint.log 2>&1; then echo "unit-search: 15 lanes elaborated"; exit 1; fi
	@grep -m1 "must be even and within 14 to 24" $(SEARCH_UNIT_BUILD)/lanes_15/lint.log
	@echo "unit-search: writer ignoring the write limit, which must fail"
	@if $< +report=$(SEARCH_UNIT_BUILD)/search_16/limit.txt +ignore_limit > $(SEARCH_UNIT_BUILD)/search_16/limit.log 2>&1; then \
		echo "unit-search: overwrite not detected"; exit 1; fi
	@grep -m1 "written over a sample" $(SEARCH_UNIT_BUILD)/search_16/limit.log
	@echo "unit-search: writer stalled during a search, which must fail"
	@if $< +report=$(SEARCH_UNIT_BUILD)/search_16/stall.txt +stall_writer > $(SEARCH_UNIT_BUILD)/search_16/stall.log 2>&1; then \
		echo "unit-search: early read not detected"; exit 1; fi
	@grep -m1 "read before it was written" $(SEARCH_UNIT_BUILD)/search_16/stall.log
	@echo "unit-search: model comparison with one sum changed, which must fail"
	@awk '/^sum / && !done { $$4 = $$4 + 1; done = 1 } { print }' $(SEARCH_UNIT_BUILD)/search_16/sums.txt \
		> $(SEARCH_UNIT_BUILD)/search_16/sums_changed.txt
	@if $(PYTHON) tests/unit/srch_search_check.py $(SEARCH_UNIT_BUILD)/search_16/sums_changed.txt \
		> $(SEARCH_UNIT_BUILD)/search_16/changed.log 2>&1; then echo "unit-search: changed sum passed"; exit 1; fi
	@grep -m1 "failed" $(SEARCH_UNIT_BUILD)/search_16/changed.log

# Cell counts of each unit from a quick synthesis onto the slow corner's cells
SEARCH_UNIT_CELL_LIB := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
SEARCH_UNIT_SRAM_LIB := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib

unit-search-cells:
	@mkdir -p $(SEARCH_UNIT_BUILD)/cells
	@for unit in srch_code_gen srch_sample_buf srch_lane srch_delay_line srch_ctrl; do \
		echo "unit-search: cells of $$unit"; \
		TMPDIR=/tmp $(YOSYS) -q -l $(SEARCH_UNIT_BUILD)/cells/$$unit.log -p "read_liberty -lib $(SEARCH_UNIT_CELL_LIB); \
			read_liberty -lib $(SEARCH_UNIT_SRAM_LIB); read_slang --top $$unit $(SEARCH_UNIT_SEARCH_RTL); hierarchy -top $$unit; \
			synth -top $$unit -flatten; dfflibmap -liberty $(SEARCH_UNIT_CELL_LIB); abc -liberty $(SEARCH_UNIT_CELL_LIB); \
			opt_clean; tee -o $(SEARCH_UNIT_BUILD)/cells/$$unit.stat stat -liberty $(SEARCH_UNIT_CELL_LIB)" > /dev/null || exit 1; \
		grep -E "cells$$|Chip area" $(SEARCH_UNIT_BUILD)/cells/$$unit.stat; \
	done

# The same testbenches in the team's simulator, at the planned lane count
unit-search-sim: $(SEARCH_UNIT_SRAM_MODEL)
	@test -n "$(SIM_RUN)" || { echo "unit-search: no simulator command, include tools/tools.mk"; exit 1; }
	@mkdir -p $(SEARCH_UNIT_BUILD)/sim
	@echo "unit-search: code generator in the simulator"
	$(SIM_RUN) -DFUNCTIONAL -DUNIT_DELAY=\#0 --timescale 1ns/1ps --top-module srch_code_gen_tb \
		$(SEARCH_UNIT_CELL_MODELS) $(SEARCH_UNIT_CODE_GEN_RTL) tests/unit/srch_code_gen_tb.sv \
		+vectors=tests/cases/code_vectors.hex > $(SEARCH_UNIT_BUILD)/sim/code_gen.log 2>&1 \
		|| { tail -20 $(SEARCH_UNIT_BUILD)/sim/code_gen.log; exit 1; }
	@grep "vectors passed" $(SEARCH_UNIT_BUILD)/sim/code_gen.log
	@echo "unit-search: search in the simulator"
	$(SIM_RUN) -DFUNCTIONAL -DUNIT_DELAY=\#0 --timescale 1ns/1ps --top-module srch_search_tb \
		$(SEARCH_UNIT_CELL_MODELS) $(SEARCH_UNIT_SRAM_MODEL) $(SEARCH_UNIT_SEARCH_RTL) tests/unit/srch_search_tb.sv \
		+report=$(SEARCH_UNIT_BUILD)/sim/sums.txt > $(SEARCH_UNIT_BUILD)/sim/search.log 2>&1 \
		|| { tail -20 $(SEARCH_UNIT_BUILD)/sim/search.log; exit 1; }
	@grep "^search:" $(SEARCH_UNIT_BUILD)/sim/search.log
	$(PYTHON) tests/unit/srch_search_check.py $(SEARCH_UNIT_BUILD)/sim/sums.txt
