# Eliasite-SRCH flow checks

# Bound the spare area in um2, with room for three groups of 296.5 um2 beyond the first build's 30
SPARE_AREA_BUDGET := 10000
SPARE_CHECK = $(PYTHON) $(BLOCK_DIR)/check_floorplan.py --settings $(BLOCK_DIR)/setup.tcl --spare-settings $(BLOCK_DIR)/spares.tcl \
    --spare-area-budget $(SPARE_AREA_BUDGET) --macro-lefs $(KIT_MACRO_LEFS) --cell-lef $(word 1,$(KIT_CELL_LEFS))
FLOORPLAN_CHECK = $(SPARE_CHECK) --floorplan-def $(FLOW_BUILD)/floorplan.def --floorplan-log $(FLOW_BUILD)/logs/floorplan.log \
    --pin-order $(BLOCK_DIR)/pin_order.cfg --tech-lef $(KIT_TECH_LEF)
FLOORPLAN_BAD = $(CHECKS_BAD)/floorplan

# Hold the placed design to the floorplan, scan and spare targets
check-floorplan: $(FLOW_BUILD)/place.odb
	$(FLOORPLAN_CHECK) --def $(FLOW_BUILD)/place.def

# Run the same check on a copy with one macro turned and on copies with one spare fault each, which must all fail
check-floorplan-bad: $(FLOW_BUILD)/place.odb check-spares-bad
	@mkdir -p $(FLOORPLAN_BAD)
	$(PYTHON) tests/cases/rotate_macro.py $(FLOW_BUILD)/place.def $(FLOORPLAN_BAD)/rotated.def
	$(call expect_failure,$(FLOORPLAN_CHECK) --def $(FLOORPLAN_BAD)/rotated.def,MISS .* the [a-z]* row is [NFS],a rotated macro,floorplan_rotated)
	@rm -f $(FLOORPLAN_BAD)/rotated.def

# Check the spares alone on the routed layout, which also holds fill, decap and the clock tree
# A metal-only change gives its spare table and its base's DEF, and then its own DEF is checked as it stands
SPARE_CHANGE_TABLE ?=
SPARE_BASE_DEF ?=
SPARE_CHANGE = $(strip $(if $(SPARE_CHANGE_TABLE),--change-table $(SPARE_CHANGE_TABLE)) $(if $(SPARE_BASE_DEF),--base-def $(SPARE_BASE_DEF)))
.PHONY: check-spares check-spares-bad spare-table
check-spares: $(if $(SPARE_CHANGE),$(FLOW_BUILD)/final.def $(SPARE_CHANGE_TABLE) $(SPARE_BASE_DEF),$(FLOW_BUILD)/final.odb)
	$(SPARE_CHECK) --spares-only --def $(FLOW_BUILD)/final.def $(SPARE_CHANGE)

# Write a copy of the placed layout with one spare fault, and check it
# $(call spare_case,FAULT,PATTERN,DESCRIPTION)
define spare_case
	$(PYTHON) tests/cases/spare_faults.py $(1) $(FLOW_BUILD)/place.def $(FLOORPLAN_BAD)/spare_$(1).def
	$(call expect_failure,$(FLOORPLAN_CHECK) --def $(FLOORPLAN_BAD)/spare_$(1).def,$(2),$(3),spare_$(1))
	@rm -f $(FLOORPLAN_BAD)/spare_$(1).def
endef

# Write a copy of the base changed by the change's table with one fault, and check it against the base
# $(call spare_change_case,CASE,PATTERN,DESCRIPTION)
SPARE_CASE_TABLE = $(or $(SPARE_CHANGE_TABLE),eco/abort/spares.csv)
SPARE_CASE_BASE = $(or $(SPARE_BASE_DEF),$(FLOW_BUILD)/place.def)
SPARE_CASE_WRITE = $(PYTHON) tests/cases/spare_change.py --prefix $(SPARE_PREFIX) $(1) $(SPARE_CASE_TABLE) $(SPARE_CASE_BASE) \
    $(FLOORPLAN_BAD)/change_$(1).def $(FLOORPLAN_BAD)/change_$(1).csv
SPARE_CASE_CHECK = $(SPARE_CHECK) --spares-only --def $(FLOORPLAN_BAD)/change_$(1).def \
    --change-table $(FLOORPLAN_BAD)/change_$(1).csv --base-def $(SPARE_CASE_BASE)
define spare_change_case
	$(call SPARE_CASE_WRITE,$(1))
	$(call expect_failure,$(call SPARE_CASE_CHECK,$(1)),$(2),$(3),spare_change_$(1))
	@rm -f $(FLOORPLAN_BAD)/change_$(1).def
endef

check-spares-bad: $(FLOW_BUILD)/place.odb
	@mkdir -p $(FLOORPLAN_BAD)
	$(call spare_case,chain,MISS .* spare flops on a chain,a spare flop stitched into chain 0)
	$(call spare_case,renamed,MISS .* scan flops are on no chain,a spare flop renamed out of the spare pattern)
	$(call spare_case,channel,MISS .* spare cells in the macro channels,a spare group moved into a macro channel)
	$(call spare_case,spread,MISS .* spare groups spread over,a spare cell moved 100 um from its group)
	$(call spare_case,removed,MISS .* logic cells have no spare group within,the middle group of the lane band removed)
	$(call spare_case,output,MISS .* spare outputs wired,a spare output on a logic net)
	$(call spare_case,floating,MISS .* floating spare inputs,a floating spare input)
	$(call spare_case,input,MISS .* spare inputs not on a tie net of their group,a spare input on a logic net)
	$(call spare_case,tie,MISS .* spare tie outputs beyond,a logic input on a spare tie)
	$(call spare_case,gate-clock,MISS .* spare gate clocks not on the core_clk tree,a spare gate on the APB clock)
	$(call spare_case,flop-clock,MISS .* spare flop clocks not on the gate of their group,a spare flop on the core clock)
	$(call spare_case,gate-output,MISS .* spare gate outputs beyond,a spare flop on the gate of another group)
	$(call expect_failure,$(FLOORPLAN_CHECK) --def $(FLOW_BUILD)/place.def --spare-area-budget 8000,MISS spare area .* over the budget,a spare budget of 8000 um2,spare_budget)
	@# Check the change as its table gives it, which must pass, then with one fault each
	$(call SPARE_CASE_WRITE,good)
	$(call SPARE_CASE_CHECK,good)
	@rm -f $(FLOORPLAN_BAD)/change_good.def
	$(call spare_change_case,skipped,MISS .* table pins not on their to_net,a table row left out of the layout)
	$(call spare_change_case,outside,MISS .* pins of spares off the table changed from the base,a spare off the table rewired)
	$(call spare_change_case,unlisted,MISS .* unlisted pins of the table.s spares changed,an unlisted pin of a table spare rewired)
	$(call spare_change_case,emptied,MISS .* logic cells have no group with a free gate within,every gate of a group taken)
	$(call spare_change_case,tie,MISS .* spare tie outputs beyond,a logic input off the table on the tie net of the change)

# Write the spare cell table for the integration notes from the routed layout
spare-table: $(FLOW_BUILD)/final.odb
	$(PYTHON) flow/spare_table.py --def $(FLOW_BUILD)/final.def --settings $(BLOCK_DIR)/setup.tcl \
	    --generated-by "make spare-table" --out doc/spare_cells.csv

# Placement on inputs with one fault each: every run must fail, and on its own check
FAULT_BUILD ?= $(FLOW_BUILD)-faults
FAULT_PLACE = $(MAKE) --no-print-directory place FLOW_BUILD=$(FAULT_BUILD)/$(1) $(2) > $(FAULT_BUILD)/$(1).log 2>&1
FAULT_SEEN = if grep -q "$(2)" $(FAULT_BUILD)/$(1)/logs/place.log; then \
	    echo "flow: $(1): placement failed on $(2), as it must"; \
	else echo "flow: $(1): placement did not fail on $(2)"; tail -5 $(FAULT_BUILD)/$(1).log; exit 1; fi
.PHONY: check-place-faults
check-place-faults: $(FLOW_BUILD)/pdn.odb
	@rm -rf $(FAULT_BUILD) && mkdir -p $(FAULT_BUILD)
	@echo "flow: fault runs in $(FAULT_BUILD)"
	@# Misspell a port in a copy of the SDC
	@sed '0,/get_ports {fgr_valid fgr_data\[\*\]}/s//get_ports {fgr_vaild fgr_data[*]}/' $(FLOW_SDC) > $(FAULT_BUILD)/unmatched.sdc
	@! $(call FAULT_PLACE,unmatched,FLOW_SDC=$(FAULT_BUILD)/unmatched.sdc)
	@$(call FAULT_SEEN,unmatched,FAIL unmatched constraint)
	@# Drop the finger output delays from a copy of the SDC
	@grep -v 'set_output_delay.*fgr_valid fgr_data' $(FLOW_SDC) > $(FAULT_BUILD)/unconstrained.sdc
	@! $(call FAULT_PLACE,unconstrained,FLOW_SDC=$(FAULT_BUILD)/unconstrained.sdc)
	@$(call FAULT_SEEN,unconstrained,FAIL unconstrained endpoints)
	@# Move the first SRAM in a copy of the power grid's DEF off the manufacturing grid
	@$(MAKE) --no-print-directory pdn FLOW_BUILD=$(FAULT_BUILD)/macro > $(FAULT_BUILD)/macro.log 2>&1
	@awk '!moved && / sky130_sram_/ && match($$0, /FIXED \( [0-9]+/) { \
	    $$0 = substr($$0, 1, RSTART + 7) (substr($$0, RSTART + 8, RLENGTH - 8) + 1) substr($$0, RSTART + RLENGTH); moved = 1 } { print }' \
	    $(FAULT_BUILD)/macro/pdn.def > $(FAULT_BUILD)/macro.def
	@$(FLOW_ENV) FLOW_BUILD=$(FAULT_BUILD)/macro FLOW_EDIT_DEF=$(FAULT_BUILD)/macro.def $(PNR_RUN) flow/edit_stage.tcl >> $(FAULT_BUILD)/macro.log 2>&1
	@! $(call FAULT_PLACE,macro,)
	@$(call FAULT_SEEN,macro,FAIL illegal macro)
	@# Put a cell whose supply pin no connection rule names into a copy of the netlist
	@sed '0,/sky130_fd_sc_hd__inv_1 /s//sky130_fd_sc_hd__lpflow_clkinvkapwr_1 /' $(FLOW_NETLIST) > $(FAULT_BUILD)/supply.v
	@! $(call FAULT_PLACE,supply,FLOW_NETLIST=$(FAULT_BUILD)/supply.v)
	@$(call FAULT_SEEN,supply,FAIL unconnected supply)
	@# Leave the spare gates off the core clock in a copy of the block's settings
	@rm -rf $(FAULT_BUILD)/spare_block && cp -r $(BLOCK_DIR) $(FAULT_BUILD)/spare_block
	@sed -i 's/^set spare(gate_role) gate$$/set spare(gate_role) none/' $(FAULT_BUILD)/spare_block/spares.tcl
	@! $(call FAULT_PLACE,spare,BLOCK_DIR=$(FAULT_BUILD)/spare_block)
	@$(call FAULT_SEEN,spare,FAIL spare spare_g01_ff0/CLK is not held)
	@echo "flow: all five faults stopped the placement"

# The clock tree's own checks under bounds tighter than the layout meets: each run must fail
CTS_FAULT = $(FLOW_ENV) FLOW_BUILD=$(FAULT_BUILD)/cts $(1) $(PNR_RUN) flow/cts.tcl > $(FAULT_BUILD)/cts/$(2).log 2>&1
.PHONY: check-cts-faults
check-cts-faults: $(FLOW_BUILD)/place.odb
	@rm -rf $(FAULT_BUILD)/cts && mkdir -p $(FAULT_BUILD)/cts && cp $< $(FAULT_BUILD)/cts/
	@! $(call CTS_FAULT,FLOW_SCAN_EN_FANOUT=4,scan_en)
	@grep -q "scan_en has no buffer tree" $(FAULT_BUILD)/cts/scan_en.log || { echo "flow: the scan_en tree check passed a fanout bound of 4"; exit 1; }
	@echo "flow: the scan_en tree check failed a fanout bound of 4, as it must"
	@! $(call CTS_FAULT,FLOW_SRAM_CLOCK_OFFSET=0.001,sram_clock)
	@grep -q "a macro clock pin is" $(FAULT_BUILD)/cts/sram_clock.log || { echo "flow: the SRAM clock check passed an offset bound of 1 ps"; exit 1; }
	@echo "flow: the SRAM clock check failed an offset bound of 1 ps, as it must"

# The views against sign-off's timing of the same port paths, at the slow and the fast corner
# The paths are timed in OpenROAD from sign-off's database, parasitics and constraints, because the
# router's timer counts an output budget from the early arrival at its reference pin where sign-off takes the late one
VIEW_CHECK_CORNERS := ss_100C_1v60 ff_n40C_1v95
VIEW_CHECK_PORTS := fe_valid fe_data[0] fe_data[31] fgr_ready fgr_valid fgr_data[0] fgr_data[40] fgr_data[79] \
    apb_psel apb_pwrite apb_paddr[2] apb_pwdata[0] apb_pwdata[31] apb_prdata[0] apb_prdata[31] apb_pready apb_pslverr \
    scan_in[0] scan_out[0] scan_in[8] scan_out[8] scan_in[9] scan_out[9]
VIEW_CHECK_BUILD := $(BUILD)/checks/views
VIEW_SIGNOFF_TIMING = $(SIGNOFF_OUT)/timing/func
VIEW_TOLERANCE_NS := 0.002
# The views are timed on sign-off's extraction and came out within 0.0015 ns of sign-off on the optimistic side,
# the error of reading their tables between index points, so a view may be optimistic by 5 ps and no more
VIEW_LIMIT_NS := 0.005
VIEW_COMPARE = $(PYTHON) checks/view_timing.py --tolerance $(VIEW_TOLERANCE_NS) --limit $(VIEW_LIMIT_NS)
VIEW_ABSTRACT = $(PYTHON) checks/view_abstract.py --top $(FLOW_TOP) --def $(FLOW_BUILD)/final.def
VIEW_FAULT = $(PYTHON) checks/view_faults.py

$(VIEW_CHECK_BUILD)/paths_%.rpt: $(FLOW_BUILD)/views/$(FLOW_TOP)_%.lib checks/view_paths.tcl FORCE
	@mkdir -p $(dir $@)
	@test -f $(VIEW_SIGNOFF_TIMING)/$*/effective.sdc || { echo "views: no sign-off timing at $*, run its timing group into $(SIGNOFF_OUT)"; exit 1; }
	@echo "views: port paths at $* from sign-off's layout and parasitics"
	@CHECK_KIT=$(KIT_DIR) CHECK_CORNER=$* CHECK_ODB=$(SIGNOFF_OUT)/layout/final.odb CHECK_SPEF=$(SIGNOFF_OUT)/parasitics/$*.spef \
	    CHECK_SDC=$(VIEW_SIGNOFF_TIMING)/$*/effective.sdc CHECK_PORTS='$(VIEW_CHECK_PORTS)' CHECK_OUT=$@.new \
	    $(VIEW_TIMER) checks/view_paths.tcl > $(VIEW_CHECK_BUILD)/paths_$*.log 2>&1 || { tail -20 $(VIEW_CHECK_BUILD)/paths_$*.log; exit 1; }
	@mv -f $@.new $@

VIEW_CHECK_INPUTS = $(foreach corner,$(VIEW_CHECK_CORNERS),\
    --corner $(corner):$(1)/$(FLOW_TOP)_$(corner).lib:$(VIEW_CHECK_BUILD)/paths_$(corner).rpt:$(VIEW_SIGNOFF_TIMING)/$(corner)/sta.tsv)

.PHONY: check-views check-views-bad
check-views: $(patsubst %,$(VIEW_CHECK_BUILD)/paths_%.rpt,$(VIEW_CHECK_CORNERS))
	$(VIEW_ABSTRACT) --lef $(FLOW_BUILD)/views/$(FLOW_TOP).lef
	$(VIEW_COMPARE) $(call VIEW_CHECK_INPUTS,$(FLOW_BUILD)/views) --table $(VIEW_CHECK_BUILD)/comparison.csv

# The same checks on a copy of the abstract with one pin moved to the north edge, and on copies of the
# timing views with one setup table 0.3 ns lower: each must fail
check-views-bad: $(patsubst %,$(VIEW_CHECK_BUILD)/paths_%.rpt,$(VIEW_CHECK_CORNERS))
	@mkdir -p $(CHECKS_BAD)/views
	$(VIEW_FAULT) pin-north $(FLOW_BUILD)/views/$(FLOW_TOP).lef $(CHECKS_BAD)/views/$(FLOW_TOP).lef fgr_valid
	$(call expect_failure,$(VIEW_ABSTRACT) --lef $(CHECKS_BAD)/views/$(FLOW_TOP).lef,FAIL fgr_valid,a pin on the north edge,abstract)
	$(foreach corner,$(VIEW_CHECK_CORNERS),$(VIEW_FAULT) setup-lowered --ns 0.3 \
	    $(FLOW_BUILD)/views/$(FLOW_TOP)_$(corner).lib $(CHECKS_BAD)/views/$(FLOW_TOP)_$(corner).lib 'fe_data[0]' &&) true
	$(call expect_failure,$(VIEW_COMPARE) $(call VIEW_CHECK_INPUTS,$(CHECKS_BAD)/views),fe_data\[0\] rise setup.*FAIL,a setup 0.3 ns lower,timing_view)
-include $(BLOCK_DIR)/spare_clock_faults.mk
