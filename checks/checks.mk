# Checks beyond sign-off

PYTHON ?= python3
PDK_ROOT ?= /opt/pdk
BUILD ?= build
FLOW_BUILD ?= $(BUILD)/flow
SYNTH_DIR ?= $(BUILD)/synth
FLOW_TOP ?= eliasite_srch
CHECKS_BUILD ?= $(BUILD)/checks
CHECKS_BAD := $(CHECKS_BUILD)/bad
FAULT := $(PYTHON) tests/cases/check_faults.py
MARGINS := $(BLOCK_DIR)/margins.tcl

# Name prefix of the spare cells, where the block's setting overrides the flow's
SPARE_PREFIX = $(lastword $(shell sed -n 's/^set flow(spare_prefix) //p' flow/setup.tcl $(BLOCK_DIR)/setup.tcl))
SPARE_FAULT = $(PYTHON) tests/cases/spare_pattern_faults.py --prefix $(SPARE_PREFIX)

# Sign-off's output folders: a full run holds every figure, or give the folders of --only runs
SIGNOFF_OUT ?= $(BUILD)/signoff/$(FLOW_TOP)
SIGNOFF_SLACK_OUT ?= $(SIGNOFF_OUT)
SIGNOFF_PLACEMENT_OUT ?= $(SIGNOFF_OUT)

# Kit models
CHECK_KIT_REF := $(PDK_ROOT)/sky130A/libs.ref
CHECK_CELL_MODELS := $(CHECK_KIT_REF)/sky130_fd_sc_hd/verilog/primitives.v $(CHECK_KIT_REF)/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
CHECK_SRAM_MODELS := $(CHECK_KIT_REF)/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v \
    $(CHECK_KIT_REF)/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v

# Run a check on a bad input: pass only if the check fails and prints the expected line
# $(call expect_failure,COMMAND,PATTERN,FAULT,LOG)
define expect_failure
	@mkdir -p $(CHECKS_BAD)
	@if $(1) > $(CHECKS_BAD)/$(4).log 2>&1; then cat $(CHECKS_BAD)/$(4).log; echo "checks: the check passed $(3)"; exit 1; fi
	@cat $(CHECKS_BAD)/$(4).log
	@grep -q -e '$(2)' $(CHECKS_BAD)/$(4).log || { echo "checks: the check failed, but not on $(3)"; exit 1; }
	@echo "checks: the check failed on $(3), as it must"
endef

.PHONY: checks checks-bad check-scan check-scan-bad check-reset check-reset-bad check-correlation check-correlation-bad \
    check-margins check-margins-bad check-clocks check-clocks-bad check-reset-domains check-reset-domains-bad \
    check-reset-spread check-reset-spread-bad check-reset-notice check-reset-notice-bad check-dead-registers check-dead-registers-bad \
    power-groups power-groups-bad

checks: check-scan check-reset check-correlation check-margins check-clocks check-reset-domains check-reset-spread check-reset-notice \
    check-views check-dead-registers check-spares
checks-bad: check-scan-bad check-reset-bad check-correlation-bad check-margins-bad check-clocks-bad check-reset-domains-bad \
    check-reset-spread-bad check-reset-notice-bad check-dead-registers-bad

# Scan shift through every chain of the routed netlist, or of the placed one before routing
SCAN_NETLIST ?= $(if $(wildcard $(FLOW_BUILD)/final.v),$(FLOW_BUILD)/final.v,$(FLOW_BUILD)/place.v)
SCAN_CHAINS ?= $(if $(wildcard $(FLOW_BUILD)/final.v),$(FLOW_BUILD)/scan_chains_route.txt,$(FLOW_BUILD)/scan_chains.txt)
SCAN = $(PYTHON) checks/scan_shift.py --simulator "$(SIM_RUN)" --models $(CHECK_CELL_MODELS) $(CHECK_SRAM_MODELS)

check-scan:
	$(SCAN) --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) --build $(CHECKS_BUILD)/scan

$(CHECKS_BAD)/scan_swapped.v: $(SCAN_NETLIST) tests/cases/check_faults.py
	@mkdir -p $(dir $@)
	$(FAULT) scan-swap $< $@

SCAN_LONG = $(SCAN) --netlist $(SCAN_NETLIST) --chains $(CHECKS_BAD)/scan_chains_long.txt --build $(CHECKS_BAD)/scan_long
SCAN_SWAPPED = $(SCAN) --netlist $(CHECKS_BAD)/scan_swapped.v --chains $(SCAN_CHAINS) --build $(CHECKS_BAD)/scan

check-scan-bad: $(CHECKS_BAD)/scan_swapped.v
	$(FAULT) chain-length $(SCAN_CHAINS) $(CHECKS_BAD)/scan_chains_long.txt
	$(call expect_failure,$(SCAN_LONG),FAIL chain 3:,chain 3 one flop longer,scan_length)
	$(call expect_failure,$(SCAN_SWAPPED),scan: FAIL,two swapped scan inputs,scan_swap)

# Four-state reset runs of the RTL, the synthesized netlist and the routed netlist
RESET_MODELS := -DFUNCTIONAL -DUNIT_DELAY=\#0 $(CHECK_SRAM_MODELS) $(CHECK_CELL_MODELS)
RESET = $(PYTHON) checks/reset_x.py --simulator "$(SIM_RUN)"
RESET_NETLIST ?= $(SYNTH_DIR)/$(FLOW_TOP).v
RESET_ROUTED_NETLIST ?= $(FLOW_BUILD)/final.v
# The routed netlist's scan_out shows the last flop of each chain, which may be a register that no reset
# clears (chain 9 ends on a FIFO word), so scan_out is reported there but not judged. Its spare flops stay
# unknown, held off by their gates, and pass because they drive nothing.
RESET_ROUTED = $(RESET) --unjudged scan_out

check-reset:
	$(RESET) --build $(CHECKS_BUILD)/reset/rtl --label RTL -- $(RESET_MODELS) $(RTL_SOURCES)
	$(RESET) --build $(CHECKS_BUILD)/reset/netlist --label "synthesized netlist" -- $(RESET_MODELS) -nospecify $(RESET_NETLIST)
	$(RESET_ROUTED) --build $(CHECKS_BUILD)/reset/routed --label "routed netlist" -- $(RESET_MODELS) -nospecify $(RESET_ROUTED_NETLIST)

RESET_NO_VALID = $(RESET) --build $(CHECKS_BAD)/reset --label "RTL without the fgr_valid reset" -- $(RESET_MODELS) \
    $(patsubst rtl/%,$(CHECKS_BAD)/rtl/%,$(RTL_SOURCES))

RESET_SPARE_READ = $(RESET_ROUTED) --build $(CHECKS_BAD)/reset_spare --label "routed netlist with a spare flop on fgr_valid" -- \
    $(RESET_MODELS) -nospecify $(CHECKS_BAD)/spare_read.v

check-reset-bad:
	$(FAULT) reset-removed rtl $(CHECKS_BAD)/rtl
	$(call expect_failure,$(RESET_NO_VALID),FAIL fgr_valid unknown,fgr_valid without a reset,reset)
	$(SPARE_FAULT) spare-read $(RESET_ROUTED_NETLIST) $(CHECKS_BAD)/spare_read.v
	$(call expect_failure,$(RESET_SPARE_READ),FAIL fgr_valid unknown,a held spare flop driving fgr_valid,reset_spare)
	@rm -f $(CHECKS_BAD)/spare_read.v

# Routed slack estimate against sign-off's extracted slack, 500 worst endpoints
CORRELATION_ESTIMATE ?= $(FLOW_BUILD)/reports/final_rc_estimate_max_ss_100C_1v60.tsv
CORRELATION_SIGNOFF ?= $(SIGNOFF_SLACK_OUT)/timing/func/ss_100C_1v60/sta.tsv
CORRELATION_LIMIT = $(shell sed -n 's/^set correlation(limit_ns) //p' $(MARGINS))
CORRELATION = $(PYTHON) checks/correlation.py --limit $(CORRELATION_LIMIT) --signoff $(CORRELATION_SIGNOFF)
CORRELATION_RECORD ?= runs/route_correlation.rst

check-correlation:
	@test -n "$(CORRELATION_LIMIT)" || { echo "checks: $(MARGINS) sets no correlation(limit_ns)"; exit 1; }
	@mkdir -p $(CHECKS_BUILD)
	$(CORRELATION) --estimate $(CORRELATION_ESTIMATE) --table $(CHECKS_BUILD)/correlation.csv $(if $(CORRELATION_RECORD),--record $(CORRELATION_RECORD))

CORRELATION_SHIFTED = $(CORRELATION) --estimate $(CHECKS_BAD)/route_estimate.tsv

check-correlation-bad:
	@mkdir -p $(CHECKS_BAD)
	$(FAULT) estimate-shift $(CORRELATION_ESTIMATE) $(CHECKS_BAD)/route_estimate.tsv
	$(call expect_failure,$(CORRELATION_SHIFTED),FAIL 500 of 500 endpoints,estimates 2 ns too high,correlation)

# Setup WNS of each stage against sign-off's
MARGIN_REPORTS ?= $(FLOW_BUILD)/reports
MARGIN_CHECK = $(PYTHON) checks/stage_margins.py --settings $(MARGINS) --signoff $(SIGNOFF_SLACK_OUT)/report.json
MARGIN_RECORD ?= runs/stage_margins.rst

check-margins:
	$(MARGIN_CHECK) --reports $(MARGIN_REPORTS) $(if $(MARGIN_RECORD),--record $(MARGIN_RECORD))

MARGIN_RAISED = $(MARGIN_CHECK) --reports $(CHECKS_BAD)/reports

check-margins-bad:
	$(FAULT) stage-wns $(MARGIN_REPORTS) $(CHECKS_BAD)/reports
	$(call expect_failure,$(MARGIN_RAISED),more than the margin after cts,a clock tree WNS 2 ns too high,margins)

# Utilization, skew, insertion delay and the core clock tree's cells, with sign-off's extracted parasitics on
# the routed layout
CLOCK_DEF ?= $(FLOW_BUILD)/final.def
CLOCK_SPEF ?= $(SIGNOFF_SLACK_OUT)/parasitics/ss_100C_1v60.spef
CLOCK_SDC ?= constraints/eliasite_srch_func.sdc
FLOORPLAN_LOG ?= $(FLOW_BUILD)/logs/floorplan.log
CLOCK_BUILD := $(CHECKS_BUILD)/clock
CLOCK_ARRIVALS := $(CLOCK_BUILD)/arrivals.tsv
CLOCK_TREE_CELLS := $(CLOCK_BUILD)/tree_cells.tsv
CLOCK_SINKS := $(CLOCK_BUILD)/sinks.tsv
CLOCK_MACROS := $(CLOCK_BUILD)/macro_clocks.tsv
CLOCK_OUTPUTS := $(CLOCK_ARRIVALS) $(CLOCK_TREE_CELLS) $(CLOCK_SINKS) $(CLOCK_MACROS)
CLOCK_CHECK = $(PYTHON) checks/clock_floorplan.py --signoff $(SIGNOFF_PLACEMENT_OUT)/report.json --arrivals $(CLOCK_ARRIVALS) \
    --tree-cells $(CLOCK_TREE_CELLS) --sinks $(CLOCK_SINKS) --macro-clocks $(CLOCK_MACROS)

# Walk the clock trees of a layout into a folder
# A change's table moves a spare flop's clock pin onto a tree, and that flop is then walked as a register.
# $(call CLOCK_WALK,DEF,FOLDER)
SPARES_CLOCKED = $(if $(SPARE_CHANGE_TABLE),$(shell awk -F, '$$3 == "CLK" { print $$1 }' $(SPARE_CHANGE_TABLE)))
CLOCK_WALK = CHECK_KIT=$(KIT_DIR) CHECK_DEF=$(1) CHECK_SPEF=$(CLOCK_SPEF) CHECK_SDC=$(CLOCK_SDC) CHECK_OUT=$(2)/arrivals.tsv \
    CHECK_TREE_CELLS=$(2)/tree_cells.tsv CHECK_SINKS=$(2)/sinks.tsv CHECK_MACRO_CLOCKS=$(2)/macro_clocks.tsv \
    CHECK_SPARE_PREFIX=$(SPARE_PREFIX) CHECK_SPARES_TAKEN="$(SPARES_CLOCKED)" $(PNR_RUN) checks/clock_tree.tcl

$(CLOCK_OUTPUTS) &: $(CLOCK_DEF) $(CLOCK_SPEF) $(CLOCK_SDC) checks/clock_tree.tcl
	@mkdir -p $(CLOCK_BUILD)
	@echo "checks: clock trees and register arrivals of $(CLOCK_DEF)"
	$(call CLOCK_WALK,$(CLOCK_DEF),$(CLOCK_BUILD)) > $(CLOCK_BUILD)/clock_tree.log 2>&1 || \
	    { tail -20 $(CLOCK_BUILD)/clock_tree.log; rm -f $(CLOCK_OUTPUTS); exit 1; }

check-clocks: $(CLOCK_OUTPUTS)
	$(CLOCK_CHECK) --settings $(MARGINS) --floorplan-log $(FLOORPLAN_LOG)

check-clocks-bad: $(CLOCK_OUTPUTS)
	@mkdir -p $(CHECKS_BAD)/clock
	$(FAULT) utilization $(FLOORPLAN_LOG) $(CHECKS_BAD)/floorplan.log
	$(call expect_failure,$(CLOCK_CHECK) --settings $(MARGINS) --floorplan-log $(CHECKS_BAD)/floorplan.log,48.00%.*FAIL,a starting utilization of 48%,clocks)
	$(FAULT) tree-cell-bound $(CLOCK_TREE_CELLS) $(CHECKS_BAD)/tree_cell_bound.tcl
	$(call expect_failure,$(CLOCK_CHECK) --settings $(MARGINS) $(CHECKS_BAD)/tree_cell_bound.tcl --floorplan-log $(FLOORPLAN_LOG),core_clk tree cells .*FAIL,a tree-cell bound one below the count,clock_tree_cells)
	$(FAULT) clock-and $(CLOCK_DEF) $(CHECKS_BAD)/clock_and.def
	$(call expect_failure,$(call CLOCK_WALK,$(CHECKS_BAD)/clock_and.def,$(CHECKS_BAD)/clock),unknown cell on a clock: .*and2_4,an AND gate at the core clock's root,clock_and)
	@rm -f $(CHECKS_BAD)/clock_and.def
	$(SPARE_FAULT) spare-leaf $(CLOCK_DEF) $(CHECKS_BAD)/spare_leaf.def
	$(call expect_failure,$(call CLOCK_WALK,$(CHECKS_BAD)/spare_leaf.def,$(CHECKS_BAD)/clock),spare gate .* drives clock_spare_leaf/A,a leaf buffer under a spare gate,clock_spare_leaf)
	@rm -f $(CHECKS_BAD)/spare_leaf.def
	$(SPARE_FAULT) gate-bare $(CLOCK_DEF) $(CHECKS_BAD)/gate_bare.def
	$(call expect_failure,$(call CLOCK_WALK,$(CHECKS_BAD)/gate_bare.def,$(CHECKS_BAD)/clock),clock gate .* with no leaf buffer,a flop straight on a functional clock gate,clock_gate_bare)
	@rm -f $(CHECKS_BAD)/gate_bare.def
	$(SPARE_FAULT) spare-unclocked $(CLOCK_DEF) $(CHECKS_BAD)/spare_unclocked.def
	$(call expect_failure,$(call CLOCK_WALK,$(CHECKS_BAD)/spare_unclocked.def,$(CHECKS_BAD)/clock),spare .*_gate0 .* is reached by no clock,a spare gate cut from its clock,clock_spare_unclocked)
	@rm -f $(CHECKS_BAD)/spare_unclocked.def

# Power by clock tree, registers, spare cells, macros and other logic, from sign-off's power run
# Not part of make checks: it needs a sign-off run with power, and it judges nothing but its inputs.
POWER_INSTANCES ?= $(SIGNOFF_OUT)/power/instances.tsv
POWER_GROUPS = $(PYTHON) checks/power_groups.py --tree-cells $(CLOCK_TREE_CELLS) --limits signoff/eliasite_srch.limits.toml \
    --spare-prefix $(SPARE_PREFIX) \
    --liberty $(CHECK_KIT_REF)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib \
    --lef $(wildcard $(KIT_DIR)/lef/*.lef) $(CHECK_KIT_REF)/sky130_fd_sc_hd/lef/sky130_ef_sc_hd.lef

power-groups: $(CLOCK_TREE_CELLS)
	$(POWER_GROUPS) --power $(POWER_INSTANCES) --signoff $(SIGNOFF_OUT)/report.json

power-groups-bad: $(CLOCK_TREE_CELLS)
	@mkdir -p $(CHECKS_BAD)
	sed '3s/\t[^\t]*$$//' $(POWER_INSTANCES) > $(CHECKS_BAD)/power_short_row.tsv
	$(call expect_failure,$(POWER_GROUPS) --power $(CHECKS_BAD)/power_short_row.tsv,cannot parse line 3,a power row without its total,power_groups)

# Asynchronous clear and preset of every flop from its own domain's reset pin only
RESET_DOMAIN_NETLIST ?= $(SYNTH_DIR)/$(FLOW_TOP).v
RESET_DOMAIN_LIBERTY := $(CHECK_KIT_REF)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib \
    $(CHECK_KIT_REF)/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib \
    $(CHECK_KIT_REF)/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
# A layout netlist also holds fill and tap cells, which no Liberty file has
RESET_DOMAIN_BLACKBOXES ?=
RESET_DOMAINS = $(PYTHON) checks/reset_domains.py --liberty $(RESET_DOMAIN_LIBERTY) \
    --domain core_clk=core_rst_n --domain fe_clk=fe_rst_n --domain apb_pclk=apb_presetn \
    $(foreach cell,$(RESET_DOMAIN_BLACKBOXES),--blackbox $(cell))

check-reset-domains:
	$(RESET_DOMAINS) --netlist $(RESET_DOMAIN_NETLIST)

check-reset-domains-bad:
	@mkdir -p $(CHECKS_BAD)
	$(FAULT) reset-cross $(RESET_DOMAIN_NETLIST) $(CHECKS_BAD)/reset_cross.v
	$(call expect_failure,$(RESET_DOMAINS) --netlist $(CHECKS_BAD)/reset_cross.v,in core_clk is reset by fe_rst_n,a core flop cleared by the front-end reset,reset_domains)

# Reset assertion spread of each domain on the routed layout, at both corners, against the period of the
# fastest clock that receives the domain's reset notice
RESET_SPREAD_DOMAINS := core_rst_n core_clk {apb_pclk fe_clk} fe_rst_n fe_clk core_clk apb_presetn apb_pclk core_clk
RESET_SPREAD = CHECK_KIT=$(KIT_DIR) CHECK_DEF=$(or $(3),$(CLOCK_DEF)) CHECK_SDC=$(CLOCK_SDC) CHECK_DOMAINS="$(RESET_SPREAD_DOMAINS)" \
    CHECK_CORNER=$(1) CHECK_SPEF=$(2) CHECK_SPARE_PREFIX=$(SPARE_PREFIX) $(PNR_RUN) checks/reset_spread.tcl

check-reset-spread:
	@mkdir -p $(CHECKS_BUILD)
	@for corner in ss_100C_1v60 ff_n40C_1v95; do \
	    $(call RESET_SPREAD,$$corner,$(SIGNOFF_SLACK_OUT)/parasitics/$$corner.spef) > $(CHECKS_BUILD)/reset_spread_$$corner.log 2>&1; \
	    status=$$?; grep -e "^reset_spread" -e "^Error" $(CHECKS_BUILD)/reset_spread_$$corner.log; \
	    [ $$status = 0 ] || exit 1; \
	done

check-reset-spread-bad:
	@mkdir -p $(CHECKS_BAD)
	$(FAULT) reset-net-slow $(SIGNOFF_SLACK_OUT)/parasitics/ss_100C_1v60.spef $(CHECKS_BAD)/reset_slow.spef
	$(call expect_failure,$(call RESET_SPREAD,ss_100C_1v60,$(CHECKS_BAD)/reset_slow.spef),core_rst_n.*FAIL,a core reset leaf slowed 100000 times,reset_spread)
	$(SPARE_FAULT) spare-clear-open $(CLOCK_DEF) $(CHECKS_BAD)/spare_clear_open.def
	$(call expect_failure,$(call RESET_SPREAD,ss_100C_1v60,$(SIGNOFF_SLACK_OUT)/parasitics/ss_100C_1v60.spef,$(CHECKS_BAD)/spare_clear_open.def),RESET_B has no arrival,a spare flop's clear cut from its tie,reset_spread_spare)
	@rm -f $(CHECKS_BAD)/spare_clear_open.def

# Reset notices against the crossings that they guard, on the routed layout at both corners: the latest
# assertion of a notice at its synchronizer may follow the earliest of a guarded crossing by less than one
# receiving period
# Each entry: reset port, notice, receiving clock, and the guarded registers with their synchronizers. The
# echo of the opposite notice is guarded too, because a reset that clears its level ends that notice's wait
# on the receiving side.
RESET_POINTER_BITS := 0 1 2 3
RESET_ECHO = $(1).u_sync_notice.q $(1).u_sync_echo
RESET_NOTICES := \
    apb_presetn u_apb_bridge.u_notice_apb_reset core_clk \
        {u_apb_bridge.request u_apb_bridge.u_sync_request $(call RESET_ECHO,u_apb_bridge.u_notice_core_reset)} \
    core_rst_n u_apb_bridge.u_notice_core_reset apb_pclk \
        {u_apb_bridge.acknowledge u_apb_bridge.u_sync_ack $(call RESET_ECHO,u_apb_bridge.u_notice_apb_reset)} \
    fe_rst_n u_sample_fifo.u_notice_fe_reset core_clk \
        {$(foreach bit,$(RESET_POINTER_BITS),u_sample_fifo.write_gray[$(bit)] u_sample_fifo.g_sync[$(bit)].u_sync_write) \
        $(call RESET_ECHO,u_sample_fifo.u_notice_core_reset)} \
    core_rst_n u_sample_fifo.u_notice_core_reset fe_clk \
        {$(foreach bit,$(RESET_POINTER_BITS),u_sample_fifo.read_gray[$(bit)] u_sample_fifo.g_sync[$(bit)].u_sync_read) \
        $(call RESET_ECHO,u_sample_fifo.u_notice_fe_reset)}
# Parasitics of each corner, with % for the corner's name
RESET_NOTICE_SPEF ?= $(SIGNOFF_SLACK_OUT)/parasitics/%.spef
RESET_NOTICE = CHECK_KIT=$(KIT_DIR) CHECK_DEF=$(CLOCK_DEF) CHECK_SDC=$(CLOCK_SDC) CHECK_NOTICES="$(or $(3),$(RESET_NOTICES))" \
    CHECK_CORNER=$(1) CHECK_SPEF=$(2) $(PNR_RUN) checks/reset_notice.tcl

check-reset-notice:
	@mkdir -p $(CHECKS_BUILD)
	@for corner in ss_100C_1v60 ff_n40C_1v95; do \
	    $(call RESET_NOTICE,$$corner,$(subst %,$$corner,$(RESET_NOTICE_SPEF))) > $(CHECKS_BUILD)/reset_notice_$$corner.log 2>&1; \
	    status=$$?; grep -e "^reset_notice" -e "^Error" $(CHECKS_BUILD)/reset_notice_$$corner.log; \
	    [ $$status = 0 ] || exit 1; \
	done

RESET_NOTICE_SS_SPEF = $(subst %,ss_100C_1v60,$(RESET_NOTICE_SPEF))
RESET_NOTICE_RENAMED = $(subst u_apb_bridge.request ,u_apb_bridge.request_toggle ,$(RESET_NOTICES))

check-reset-notice-bad:
	@mkdir -p $(CHECKS_BAD)
	$(FAULT) notice-route-slow $(RESET_NOTICE_SS_SPEF) $(CHECKS_BAD)/notice_slow.spef
	$(call expect_failure,$(call RESET_NOTICE,ss_100C_1v60,$(CHECKS_BAD)/notice_slow.spef),apb_presetn u_apb_bridge.u_notice_apb_reset: notice .*: FAIL,the APB reset notice's crossing slowed 100000 times,reset_notice)
	@rm -f $(CHECKS_BAD)/notice_slow.spef
	$(call expect_failure,$(call RESET_NOTICE,ss_100C_1v60,$(RESET_NOTICE_SS_SPEF),$(RESET_NOTICE_RENAMED)),FAIL no register u_apb_bridge.request_toggle,a guarded register that the layout lacks,reset_notice_missing)

# Registers that reach no output port and no macro input
# Read the synthesized netlist, because the scan chains of the layout carry every flop to scan_out.
DEAD_REGISTER_NETLIST ?= $(SYNTH_DIR)/$(FLOW_TOP).v
DEAD_REGISTERS = $(PYTHON) checks/dead_registers.py --liberty $(RESET_DOMAIN_LIBERTY)

check-dead-registers:
	$(DEAD_REGISTERS) --netlist $(DEAD_REGISTER_NETLIST)

check-dead-registers-bad:
	@mkdir -p $(CHECKS_BAD)
	$(FAULT) dead-register $(DEAD_REGISTER_NETLIST) $(CHECKS_BAD)/dead_register.v
	$(call expect_failure,$(DEAD_REGISTERS) --netlist $(CHECKS_BAD)/dead_register.v,u_sample_buf.written_end\[0\] reaches no port,a sample buffer flop that nothing reads,dead_registers)
