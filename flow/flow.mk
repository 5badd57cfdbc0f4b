# Flow stages: kit setup, synthesis, floorplan, power grid, placement, clock tree, routing, GDS
#
# Each stage keeps a stamp of its inputs' content (sha256) and reruns only when
# that stamp changes, so a touched but unchanged file rebuilds nothing.

FLOW_TOP ?= eliasite_srch
THREADS ?= 4
PYTHON ?= python3
BUILD ?= build
KIT_DIR := $(BUILD)/kit
SYNTH_DIR := $(BUILD)/synth
FLOW_BUILD ?= $(BUILD)/flow
FLOW_NETLIST ?= $(SYNTH_DIR)/$(FLOW_TOP).v
FLOW_SDC ?= constraints/eliasite_srch_func.sdc
SHIFT_SDC ?= constraints/eliasite_srch_shift.sdc
SYNTH_HIERARCHY ?= flat
FLOW_PLACE_DENSITY ?= 0.60
FLOW_OUTLINE ?= frozen

RTL_SOURCES := rtl/srch_pkg.sv $(sort $(filter-out rtl/srch_pkg.sv,$(wildcard rtl/*.sv)))
KIT_PDK_FILES := $(PDK_ROOT)/$(PDK)/libs.tech/openlane/sky130_fd_sc_hd/tracks.info \
    $(PDK_ROOT)/$(PDK)/libs.ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef \
    $(PDK_ROOT)/$(PDK)/libs.tech/openlane/sky130_fd_sc_hd/drc_exclude.cells \
    $(wildcard $(PDK_ROOT)/$(PDK)/libs.tech/openlane/rules.openrcx.sky130A.*.calibre) \
    $(wildcard $(PDK_ROOT)/$(PDK)/libs.ref/sky130_sram_macros/lef/sky130_sram_*_1rw1r_32x*_8.lef) \
    $(wildcard $(PDK_ROOT)/$(PDK)/libs.ref/sky130_sram_macros/lib/sky130_sram_*_1rw1r_32x*_8_TT_1p8V_25C.lib)
FLOW_ENV = FLOW_BUILD=$(FLOW_BUILD) FLOW_KIT=$(KIT_DIR) FLOW_TOP=$(FLOW_TOP) FLOW_SDC=$(FLOW_SDC) \
    FLOW_NETLIST=$(FLOW_NETLIST) FLOW_PLACE_DENSITY=$(FLOW_PLACE_DENSITY) FLOW_OUTLINE=$(FLOW_OUTLINE) THREADS=$(THREADS)

.PHONY: kit synth floorplan pdn place flow-trial picture check-floorplan check-floorplan-bad flow-clean FORCE
FORCE:

# Write a stage's input stamp: the content of its files and the settings that steer it
# $(call input_stamp,STAMP,FILES,SETTINGS)
define input_stamp
	@mkdir -p $(dir $(1))
	@{ sha256sum $(2); echo "settings: $(3)"; } > $(1).new
	@if cmp -s $(1).new $(1); then rm -f $(1).new; else mv -f $(1).new $(1); echo "flow: inputs of $(notdir $(basename $(1))) changed"; fi
endef

# Kit setup
kit: $(KIT_DIR)/kit.tcl
$(KIT_DIR)/kit.inputs: flow/kit_setup.py $(KIT_PDK_FILES) FORCE
	$(call input_stamp,$@,flow/kit_setup.py $(KIT_PDK_FILES),$(PDK_ROOT) $(PDK))
$(KIT_DIR)/kit.tcl: $(KIT_DIR)/kit.inputs
	$(PYTHON) flow/kit_setup.py --out $(KIT_DIR)

# Synthesis
synth: $(SYNTH_DIR)/$(FLOW_TOP).v
$(SYNTH_DIR)/synth.inputs: $(RTL_SOURCES) $(FLOW_SDC) $(SYNTH_SCRIPT) $(KIT_DIR)/kit.tcl FORCE
	$(call input_stamp,$@,$(RTL_SOURCES) $(FLOW_SDC) $(SYNTH_SCRIPT) $(KIT_DIR)/kit.tcl $(KIT_DIR)/synth_dont_use.txt,$(FLOW_TOP) $(SYNTH_HIERARCHY))
$(SYNTH_DIR)/$(FLOW_TOP).v: $(SYNTH_DIR)/synth.inputs
	@echo "flow: synthesis of $(FLOW_TOP) ($(SYNTH_HIERARCHY))"
	SYNTH_TOP=$(FLOW_TOP) SYNTH_NETLIST=$@ SYNTH_REPORTS=$(SYNTH_DIR)/reports \
	SYNTH_LIBS="$(KIT_LIBS_ss_100C_1v60)" SYNTH_TECH_LEF=$(KIT_TECH_LEF) \
	SYNTH_DONT_USE=$(KIT_DIR)/synth_dont_use.txt SYNTH_SOURCES="$(RTL_SOURCES)" \
	SYNTH_SDC=$(FLOW_SDC) SYNTH_HIERARCHY=$(SYNTH_HIERARCHY) SYNTH_THREADS=$(THREADS) \
	SYNTH_STAGES=$(SYNTH_DIR)/stages \
	$(SYNTH_RUN) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	$(SYNTH_REPORT_RELAXED)

-include $(KIT_DIR)/kit.mk

# Layout stages: each reads the previous stage's database
# The stamp also takes the wire values that kit.tcl only names, so that new values rerun the layout.
KIT_WIRE_VALUES = $(foreach corner,ss_100C_1v60 ff_n40C_1v95 tt_025C_1v80,$(KIT_DIR)/rc_$(corner).tcl)
# $(call layout_stage,STAGE,PREVIOUS,SCRIPTS)
define layout_stage
$(1): $$(FLOW_BUILD)/$(1).odb
$$(FLOW_BUILD)/$(1).inputs: $(2) $(3) flow/setup.tcl $$(KIT_DIR)/kit.tcl $$(FLOW_SDC) FORCE
	$$(call input_stamp,$$@,$(2) $(3) flow/setup.tcl $$(KIT_DIR)/kit.tcl $$(KIT_WIRE_VALUES) $$(FLOW_SDC),$$(FLOW_ENV))
$$(FLOW_BUILD)/$(1).odb: $$(FLOW_BUILD)/$(1).inputs
	@echo "flow: $(1)"
	@mkdir -p $$(FLOW_BUILD)/logs
	@start=$$$$(date +%s); \
	$$(FLOW_ENV) $$(PNR_RUN) flow/$(1).tcl > $$(FLOW_BUILD)/logs/$(1).log 2>&1 || { tail -20 $$(FLOW_BUILD)/logs/$(1).log; exit 1; }; \
	echo "flow: $(1) took $$$$(( $$$$(date +%s) - start )) s"
endef

$(eval $(call layout_stage,floorplan,$(FLOW_NETLIST),flow/floorplan.tcl flow/pin_order.cfg))
$(eval $(call layout_stage,pdn,$(FLOW_BUILD)/floorplan.odb,flow/pdn.tcl))
$(eval $(call layout_stage,place,$(FLOW_BUILD)/pdn.odb,flow/place.tcl flow/scan_replace.tcl flow/scan_stitch.tcl flow/checks.tcl))

$(eval $(call layout_stage,cts,$(FLOW_BUILD)/place.odb,flow/cts.tcl flow/checks.tcl))
$(eval $(call layout_stage,route,$(FLOW_BUILD)/cts.odb,flow/route.tcl flow/scan_restitch.tcl flow/checks.tcl))

flow-trial: place picture check-floorplan

# GDS of the routed layout: every cell from its own GDS, the block's pins on drawing metal
GDS_PYTHON ?= $(or $(PYTHON_EXE),$(PYTHON))
GDS_INPUTS = $(FLOW_BUILD)/route.def flow/gds.py $(KIT_DIR)/kit.mk $(KIT_CELL_GDS) $(KIT_MACRO_GDS) $(KIT_LAYER_MAP)
.PHONY: final
final: $(FLOW_BUILD)/final.gds
$(FLOW_BUILD)/final.inputs: $(FLOW_BUILD)/route.odb flow/gds.py $(KIT_DIR)/kit.mk FORCE
	$(call input_stamp,$@,$(GDS_INPUTS),$(FLOW_TOP))
$(FLOW_BUILD)/final.gds: $(FLOW_BUILD)/final.inputs
	@echo "flow: final"
	@start=$$(date +%s); cp $(FLOW_BUILD)/route.def $(FLOW_BUILD)/final.def; \
	$(GDS_PYTHON) flow/gds.py --def $(FLOW_BUILD)/final.def --top $(FLOW_TOP) \
	    --lefs $(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(KIT_MACRO_LEFS) --gds $(KIT_CELL_GDS) $(KIT_MACRO_GDS) \
	    --map $(KIT_LAYER_MAP) --out $@ > $(FLOW_BUILD)/logs/final.log 2>&1 || { tail -20 $(FLOW_BUILD)/logs/final.log; exit 1; }; \
	echo "flow: final took $$(( $$(date +%s) - start )) s"

# Picture of the placed layout
picture: $(FLOW_BUILD)/place.png
$(FLOW_BUILD)/place.png: $(FLOW_BUILD)/place.odb flow/picture.tcl
	$(FLOW_ENV) $(VIEWER_RUN) flow/picture.tcl > $(FLOW_BUILD)/logs/picture.log 2>&1 || { tail -20 $(FLOW_BUILD)/logs/picture.log; exit 1; }
	@echo "flow: wrote $@"

# Count the cells added after synthesis, by origin and stage
.PHONY: added-cells
added-cells: $(FLOW_BUILD)/route.odb
	$(PYTHON) flow/added_cells.py --build $(FLOW_BUILD) --netlist $(FLOW_NETLIST) --out $(FLOW_BUILD)/reports/added_cells.txt

# Hold the placed design to the floorplan and scan targets
check-floorplan: $(FLOW_BUILD)/place.odb
	$(PYTHON) flow/check_floorplan.py --def $(FLOW_BUILD)/place.def --floorplan-def $(FLOW_BUILD)/floorplan.def \
	    --floorplan-log $(FLOW_BUILD)/logs/floorplan.log --pin-order flow/pin_order.cfg \
	    --macro-lefs $(KIT_MACRO_LEFS) --cell-lef $(word 1,$(KIT_CELL_LEFS)) --tech-lef $(KIT_TECH_LEF)

# The same check on a copy with one macro turned: it must fail
check-floorplan-bad: $(FLOW_BUILD)/place.odb
	$(PYTHON) tests/cases/rotate_macro.py $(FLOW_BUILD)/place.def $(FLOW_BUILD)/bad_rotated.def
	@if $(PYTHON) flow/check_floorplan.py --def $(FLOW_BUILD)/bad_rotated.def --floorplan-def $(FLOW_BUILD)/floorplan.def \
	    --floorplan-log $(FLOW_BUILD)/logs/floorplan.log --pin-order flow/pin_order.cfg \
	    --macro-lefs $(KIT_MACRO_LEFS) --cell-lef $(word 1,$(KIT_CELL_LEFS)) --tech-lef $(KIT_TECH_LEF); then \
	    echo "flow: the check passed a rotated macro"; exit 1; \
	else echo "flow: the check failed the rotated macro, as it must"; fi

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
	@echo "flow: all four faults stopped the placement"

# The clock tree's own checks under bounds tighter than the layout meets: each run must fail
CTS_FAULT = $(FLOW_ENV) FLOW_BUILD=$(FAULT_BUILD)/cts $(1) $(PNR_RUN) flow/cts.tcl > $(FAULT_BUILD)/cts/$(2).log 2>&1
.PHONY: check-cts-faults
check-cts-faults: $(FLOW_BUILD)/place.odb
	@rm -rf $(FAULT_BUILD)/cts && mkdir -p $(FAULT_BUILD)/cts && cp $< $(FAULT_BUILD)/cts/
	@! $(call CTS_FAULT,FLOW_SCAN_EN_FANOUT=4,scan_en)
	@grep -q "scan_en has no buffer tree" $(FAULT_BUILD)/cts/scan_en.log || { echo "flow: the scan_en tree check passed a fanout bound of 4"; exit 1; }
	@echo "flow: the scan_en tree check failed a fanout bound of 4, as it must"
	@! $(call CTS_FAULT,FLOW_SRAM_CLOCK_OFFSET=0.001,sram_clock)
	@grep -q "an SRAM clock pin is" $(FAULT_BUILD)/cts/sram_clock.log || { echo "flow: the SRAM clock check passed an offset bound of 1 ps"; exit 1; }
	@echo "flow: the SRAM clock check failed an offset bound of 1 ps, as it must"

flow-clean:
	rm -rf $(FLOW_BUILD) $(SYNTH_DIR)

$(KIT_DIR)/kit.mk: $(KIT_DIR)/kit.tcl
	@test -f $@

# Equivalence of the synthesized netlist with the RTL
EQUIV_DIR ?= $(BUILD)/equiv
.PHONY: equiv
equiv: $(SYNTH_DIR)/$(FLOW_TOP).v
	$(EQUIV_PREPARE) --top $(FLOW_TOP) --netlist $< --libs $(KIT_LIBS_ss_100C_1v60) \
	    --sources $(RTL_SOURCES) --stages $(SYNTH_DIR)/stages --folder $(EQUIV_DIR)
	$(call EQUIV_IN,$(EQUIV_DIR))

# Equivalence of the placed netlist, with its scan chains, with the RTL
EQUIV_PLACE_DIR ?= $(BUILD)/equiv_place
.PHONY: equiv-place
equiv-place: $(FLOW_BUILD)/place.odb
	$(EQUIV_PREPARE) --top $(FLOW_TOP) --netlist $(FLOW_BUILD)/place.v --scan --libs $(KIT_LIBS_ss_100C_1v60) \
	    --sources $(RTL_SOURCES) --stages $(SYNTH_DIR)/stages --folder $(EQUIV_PLACE_DIR)
	$(call EQUIV_IN,$(EQUIV_PLACE_DIR))

# Picture of the routed layout
picture-final: $(FLOW_BUILD)/final.png
$(FLOW_BUILD)/final.png: $(FLOW_BUILD)/final.inputs flow/picture.tcl
	$(FLOW_ENV) FLOW_PICTURE_STAGE=final $(VIEWER_RUN) flow/picture.tcl > $(FLOW_BUILD)/logs/picture_final.log 2>&1 || { tail -20 $(FLOW_BUILD)/logs/picture_final.log; exit 1; }
	@echo "flow: wrote $@"

# Hand-off views: LEF abstract, netlist, SDC, and a Liberty view and SPEF for each corner, one session a corner
VIEW_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
.PHONY: views
views: $(FLOW_BUILD)/route.odb
	@mkdir -p $(FLOW_BUILD)/logs
	@for corner in $(VIEW_CORNERS); do \
	  echo "flow: views at $$corner"; \
	  $(FLOW_ENV) FLOW_VIEW_CORNER=$$corner $(PNR_RUN) flow/views.tcl > $(FLOW_BUILD)/logs/views_$$corner.log 2>&1 \
	    || { tail -20 $(FLOW_BUILD)/logs/views_$$corner.log; exit 1; }; \
	done
	@ls $(FLOW_BUILD)/views

# Committed hand-off views: the abstract and the timing views, which sign-off compares with a rebuild
VIEWS_DIR := views
.PHONY: views-release
views-release: views
	@mkdir -p $(VIEWS_DIR)
	cp $(FLOW_BUILD)/views/$(FLOW_TOP).lef $(patsubst %,$(FLOW_BUILD)/views/$(FLOW_TOP)_%.lib,$(VIEW_CORNERS)) $(VIEWS_DIR)/
	@echo "flow: copied the abstract and $(words $(VIEW_CORNERS)) timing views to $(VIEWS_DIR)/, ready to commit"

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
# The views carry the router's extraction, whose clock-to-output delays at ss_100C_1v60 came out up to 0.124 ns
# below sign-off's on the longest outputs, so a view may be that much optimistic and a little more, but no further
VIEW_LIMIT_NS := 0.15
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
