# Unit benches of the energy unit and candidate selection

PYTHON ?= python3
VERILATOR ?= verilator
PDK_ROOT ?= /opt/pdk

PROFILE_BUILD ?= build/unit/profile
PROFILE_JOBS ?= 8
PROFILE_CELLS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
PROFILE_SRAM := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
PROFILE_QUIET_SRAM := $(PROFILE_BUILD)/sram_512x32_quiet.v
PROFILE_MODELS := $(PROFILE_CELLS)/primitives.v $(PROFILE_CELLS)/sky130_fd_sc_hd.v $(PROFILE_QUIET_SRAM)
PROFILE_RTL := rtl/srch_pkg.sv rtl/srch_clock_gate.sv rtl/srch_sram_512x32.sv \
               rtl/srch_energy.sv rtl/srch_select.sv
PROFILE_VERILATOR_FLAGS := --binary --timing -Wno-fatal --timescale 1ns/1ps \
                           -DFUNCTIONAL -DUNIT_DELAY=\#0 -j $(PROFILE_JOBS)
PROFILE_VECTORS := tests/unit/profile_vectors.py model/srch_model.py

.PHONY: unit-energy unit-select unit-energy-select unit-energy-select-break

unit-energy-select: unit-energy unit-select

# Vectors from the reference model
$(PROFILE_BUILD)/energy_%.hex: $(PROFILE_VECTORS)
	@mkdir -p $(@D)
	$(PYTHON) tests/unit/profile_vectors.py energy $@ --lanes $*

$(PROFILE_BUILD)/select_vectors.hex: $(PROFILE_VECTORS)
	@mkdir -p $(@D)
	$(PYTHON) tests/unit/profile_vectors.py select $@

# Copy the macro model with its access log off, which the simulator can't set by defparam
$(PROFILE_QUIET_SRAM): $(PROFILE_SRAM)
	@mkdir -p $(@D)
	sed 's/parameter VERBOSE = 1 ;/parameter VERBOSE = 0 ;/' $< > $@
	grep -q 'parameter VERBOSE = 0 ;' $@

# Benches
$(PROFILE_BUILD)/energy_%/Vsrch_energy_tb: tests/unit/srch_energy_tb.sv $(PROFILE_RTL) $(PROFILE_QUIET_SRAM)
	$(VERILATOR) $(PROFILE_VERILATOR_FLAGS) -Mdir $(@D) --top-module srch_energy_tb \
	  -GLANE_COUNT=$* $(PROFILE_MODELS) $(PROFILE_RTL) tests/unit/srch_energy_tb.sv

$(PROFILE_BUILD)/select/Vsrch_select_tb: tests/unit/srch_select_tb.sv $(PROFILE_RTL) $(PROFILE_QUIET_SRAM)
	$(VERILATOR) $(PROFILE_VERILATOR_FLAGS) -Mdir $(@D) --top-module srch_select_tb \
	  $(PROFILE_MODELS) $(PROFILE_RTL) tests/unit/srch_select_tb.sv

# Runs: 16 lanes divide the profile, 14 and 24 leave a partial last batch
unit-energy: $(foreach lanes,16 14 24,$(PROFILE_BUILD)/energy_$(lanes)/Vsrch_energy_tb \
                                      $(PROFILE_BUILD)/energy_$(lanes).hex)
	for lanes in 16 14 24; do \
	  $(PROFILE_BUILD)/energy_$$lanes/Vsrch_energy_tb +vectors=$(PROFILE_BUILD)/energy_$$lanes.hex \
	    || exit 1; \
	done

unit-select: $(PROFILE_BUILD)/select/Vsrch_select_tb $(PROFILE_BUILD)/select_vectors.hex
	$(PROFILE_BUILD)/select/Vsrch_select_tb +vectors=$(PROFILE_BUILD)/select_vectors.hex

# Both benches must fail when one expected word is corrupted
unit-energy-select-break: $(PROFILE_BUILD)/energy_16/Vsrch_energy_tb $(PROFILE_BUILD)/energy_16.hex \
                          $(PROFILE_BUILD)/select/Vsrch_select_tb $(PROFILE_BUILD)/select_vectors.hex
	! $(PROFILE_BUILD)/energy_16/Vsrch_energy_tb +vectors=$(PROFILE_BUILD)/energy_16.hex +break
	! $(PROFILE_BUILD)/select/Vsrch_select_tb +vectors=$(PROFILE_BUILD)/select_vectors.hex +break
	@echo "both benches failed on corrupted vectors, as they must"
