# Top-level testbench runs
#
# Run from the repository root:
#   make -f tb/bench.mk bench          every run in Verilator
#   make -f tb/bench.mk bench-fe_reset one run in Verilator
#   make -f tb/bench.mk bench-sim      every run in the simulator
#
# A run can hold several tests, named with commas between them, and each test can also run alone
# (bench-fe_release_edge).

include tools/tools.mk

PDK_ROOT ?= /opt/pdk
KIT_REF := $(PDK_ROOT)/sky130A/libs.ref
BENCH_DIR := build/tb
BENCH_TOP := eliasite_srch_tb
BENCH_SEED ?= 1
CORE_PERIOD_NS := 12.8

# Sign-off allows twelve runs, so the short reset tests share runs in pairs
BENCH_RUNS := workload interferer moving_paths frame_wrap core_reset fe_reset fe_idle_reset,fe_release_edge \
	apb_reset_alone,apb_reset_phases aborted_third aborted_second windows_busy end_abort

comma := ,
BENCH_TESTS := $(subst $(comma), ,$(BENCH_RUNS))
BENCH_TARGETS := $(sort $(BENCH_RUNS) $(BENCH_TESTS))

# Equivalent mutants. Three changes from sign-off's mutant draw can reach no output or register
# that the interface specifies, so no run is meant to catch them.
#
# Equivalent mutant: u_apb_bridge.u_notice_apb_reset.u_sync_notice.meta is never reset
# (rtl/srch_sync_bit.sv). The flop is in the core domain. Without its reset it keeps sampling the
# APB side's hold while core_rst_n holds the core, so after the core's release the APB reset's
# notice reaches the core one cycle early, or for one extra cycle where hold fell in that cycle.
# In the core the notice clears pending and acknowledge, which the core reset has just cleared,
# and blocks launch, which core_wait blocks for longer after the core's own reset. On the APB side
# its echo can end the bridge's wait one apb_pclk cycle early, or hold it a few cycles longer right
# after core_rst_n rises. That moves only the edge at which an access started in the refusal
# window after core_rst_n is answered, and the interface bounds that edge for no such access.
#
# Equivalent mutant: search_start stuck at 1 where it loads segment_start_next in PHASE_IDLE
# (rtl/srch_search_seq.sv). segment_start then follows window_start in every idle cycle instead of
# at the search start only, where both load window_start, which changes only at begin_search. The
# sequencer leaves PHASE_IDLE only on search_start, so every other phase sees the same
# segment_start. In PHASE_IDLE read_en and shift_next are 0, and segment_start reaches only the
# sample buffer's macro addresses while their ports are disabled, its routing registers, whose
# data the delay line takes only on a shift that a read enabled, and read_index_q, which feeds
# only assertions.
#
# Equivalent mutant: u_solver.result_path is never reset (rtl/srch_solver.sv). It is loaded on
# every stage[23] cycle, at the same edge at which result_valid rises, and the ranker takes it
# only with result_valid, so the value that the reset would set is never used.

# Package first, then the rest of the RTL and the bench
RTL_FILES := rtl/srch_pkg.sv $(filter-out rtl/srch_pkg.sv,$(sort $(wildcard rtl/*.sv)))
TB_FILES := tb/srch_tb_apb_master.sv tb/srch_tb_finger_monitor.sv tb/eliasite_srch_tb.sv

# Kit models, read where the PDK is installed
KIT_MODELS := \
	$(KIT_REF)/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v \
	$(KIT_REF)/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v \
	$(KIT_REF)/sky130_fd_sc_hd/verilog/primitives.v \
	$(KIT_REF)/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v

# The cell models want a unit delay of zero, and make reads a bare hash as a comment
HASH := \#
KIT_DEFINES := -DFUNCTIONAL -DUNIT_DELAY=$(HASH)0

VERILATOR ?= verilator
VERILATOR_FLAGS := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	--top-module $(BENCH_TOP) -Mdir $(BENCH_DIR)/verilator -o $(BENCH_TOP) -j 8 $(KIT_DEFINES)
BENCH_BIN := $(BENCH_DIR)/verilator/$(BENCH_TOP)

.PHONY: bench bench-build bench-sim $(addprefix bench-,$(BENCH_TARGETS)) $(addprefix bench-sim-,$(BENCH_TARGETS))

bench-build: $(BENCH_BIN)

$(BENCH_BIN): $(RTL_FILES) $(TB_FILES) tb/bench.mk
	@mkdir -p $(BENCH_DIR)/logs
	@echo "build the bench in Verilator"
	@$(VERILATOR) $(VERILATOR_FLAGS) $(KIT_MODELS) $(RTL_FILES) $(TB_FILES) > $(BENCH_DIR)/logs/build.log 2>&1 \
		|| (tail -40 $(BENCH_DIR)/logs/build.log; exit 1)

# One run: $(1) command, $(2) run, $(3) log prefix. The SRAM models print every access, and those
# lines are kept out of the log. A run passes when it exits cleanly, prints BENCH PASS and no BENCH
# FAIL, and prints nothing of its own after BENCH PASS. Simulators add lines of their own at the end.
define bench_run
	@log=$(BENCH_DIR)/logs/$(3)$(2).log; \
	start=$$(date +%s.%N); \
	{ $(1) +test=$(2) +seed=$(BENCH_SEED) +period_ns=$(CORE_PERIOD_NS) 2>&1; echo $$? > $$log.status; } \
		| grep -v -e " Reading eliasite_srch_tb" -e " Writing eliasite_srch_tb" > $$log; \
	seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	echo "$(2) $$seconds" >> $(BENCH_DIR)/logs/$(3)times; \
	if [ "$$(cat $$log.status)" = 0 ] && [ "$$(grep -e "^BENCH " -e "^FIGURE " -e "^\[" $$log | tail -n 1)" = "BENCH PASS" ] \
		&& ! grep -q "BENCH FAIL" $$log; then \
		printf "%-32s pass %6.1f s\n" $(2) $$seconds; \
	else \
		printf "%-32s FAIL %6.1f s  %s\n" $(2) $$seconds \
			"$$(grep -m 1 -e "BENCH FAIL" -e "%Error" -e "Error:" $$log || tail -n 1 $$log)"; \
		touch $(BENCH_DIR)/logs/$(3)failed; \
	fi
endef

define newline


endef

define bench_total
	@awk '{ total += $$2 } END { printf "%-32s      %6.1f s\n", "all runs", total }' $(BENCH_DIR)/logs/$(1)times
	@test ! -e $(BENCH_DIR)/logs/$(1)failed
endef

bench: $(BENCH_BIN)
	@rm -f $(BENCH_DIR)/logs/failed $(BENCH_DIR)/logs/times
	$(foreach run,$(BENCH_RUNS),$(call bench_run,$(BENCH_BIN),$(run),)$(newline))
	@grep -h "^FIGURE" $(BENCH_DIR)/logs/workload.log || true
	$(call bench_total,)

$(addprefix bench-,$(BENCH_TARGETS)): bench-%: $(BENCH_BIN)
	@rm -f $(BENCH_DIR)/logs/failed $(BENCH_DIR)/logs/times
	$(call bench_run,$(BENCH_BIN),$*,)
	$(call bench_total,)

# The simulator compiles and runs in one step, from a file list
SIM_FILE_LIST := $(BENCH_DIR)/sim/files.f
SIM_BENCH = $(SIM_RUN) -f $(SIM_FILE_LIST) --top $(BENCH_TOP) --timescale 1ns/1ps

$(SIM_FILE_LIST): $(RTL_FILES) $(TB_FILES) tb/bench.mk
	@mkdir -p $(dir $@) $(BENCH_DIR)/logs
	@printf "%s\n" $(KIT_DEFINES) $(KIT_MODELS) $(RTL_FILES) $(TB_FILES) > $@

bench-sim: $(SIM_FILE_LIST)
	@rm -f $(BENCH_DIR)/logs/sim-failed $(BENCH_DIR)/logs/sim-times
	$(foreach run,$(BENCH_RUNS),$(call bench_run,$(SIM_BENCH),$(run),sim-)$(newline))
	$(call bench_total,sim-)

$(addprefix bench-sim-,$(BENCH_TARGETS)): bench-sim-%: $(SIM_FILE_LIST)
	@rm -f $(BENCH_DIR)/logs/sim-failed $(BENCH_DIR)/logs/sim-times
	$(call bench_run,$(SIM_BENCH),$*,sim-)
	$(call bench_total,sim-)
