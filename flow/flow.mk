# Flow stages
#
# Each stage keeps a stamp of its inputs' content (sha256) and reruns only when
# that stamp changes, so a touched but unchanged file rebuilds nothing. The stamp
# names files in the build folder relative to it, so a copy of the folder is not rebuilt.

THREADS ?= 4
PYTHON ?= python3
BUILD ?= build
PDK_ROOT ?= /opt/pdk
PDK ?= sky130A
KIT_DIR := $(BUILD)/kit
SYNTH_DIR := $(BUILD)/synth
FLOW_BUILD ?= $(BUILD)/flow
SYNTH_HIERARCHY ?= flat

# Block
BLOCK ?= eliasite_srch
BLOCK_DIR := blocks/$(BLOCK)
include $(BLOCK_DIR)/block.mk
FLOW_NETLIST ?= $(SYNTH_DIR)/$(FLOW_TOP).v
BLOCK_SETUP := flow/setup.tcl $(BLOCK_DIR)/setup.tcl

KIT_PDK_FILES := $(PDK_ROOT)/$(PDK)/libs.tech/openlane/sky130_fd_sc_hd/tracks.info \
    $(PDK_ROOT)/$(PDK)/libs.ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef \
    $(PDK_ROOT)/$(PDK)/libs.tech/openlane/sky130_fd_sc_hd/drc_exclude.cells \
    $(wildcard $(PDK_ROOT)/$(PDK)/libs.tech/openlane/rules.openrcx.sky130A.*.calibre) \
    $(foreach macro,$(KIT_MACROS),$(PDK_ROOT)/$(PDK)/libs.ref/sky130_sram_macros/lef/$(macro).lef \
        $(PDK_ROOT)/$(PDK)/libs.ref/sky130_sram_macros/lib/$(macro)_TT_1p8V_25C.lib)
FLOW_ENV = FLOW_BUILD=$(FLOW_BUILD) FLOW_KIT=$(KIT_DIR) FLOW_BLOCK_DIR=$(BLOCK_DIR) FLOW_TOP=$(FLOW_TOP) \
    FLOW_SDC=$(FLOW_SDC) FLOW_SDCS="$(BLOCK_SDCS)" FLOW_NETLIST=$(FLOW_NETLIST) FLOW_PLACE_DENSITY=$(FLOW_PLACE_DENSITY) \
    FLOW_OUTLINE=$(FLOW_OUTLINE) THREADS=$(THREADS)

.PHONY: kit synth floorplan pdn place flow-trial picture check-floorplan check-floorplan-bad flow-clean FORCE
FORCE:

# Write a stage's input stamp: the content of its files and the settings that steer it
# $(call input_stamp,STAMP,FILES,SETTINGS)
define input_stamp
	@mkdir -p $(dir $(1))
	@{ sha256sum $(2) | sed 's|  $(FLOW_BUILD)/|  FLOW_BUILD/|'; echo "settings: $(subst $(FLOW_BUILD),FLOW_BUILD,$(3))"; } > $(1).new
	@if cmp -s $(1).new $(1); then rm -f $(1).new; else mv -f $(1).new $(1); echo "flow: inputs of $(notdir $(basename $(1))) changed"; fi
endef

# Kit setup
kit: $(KIT_DIR)/kit.tcl
$(KIT_DIR)/kit.inputs: flow/kit_setup.py $(KIT_PDK_FILES) FORCE
	$(call input_stamp,$@,flow/kit_setup.py $(KIT_PDK_FILES),$(PDK_ROOT) $(PDK) $(KIT_MACROS))
$(KIT_DIR)/kit.tcl: $(KIT_DIR)/kit.inputs
	$(PYTHON) flow/kit_setup.py --out $(KIT_DIR) --macros $(KIT_MACROS)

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
$$(FLOW_BUILD)/$(1).inputs: $(2) $(3) $$(BLOCK_SETUP) $$(KIT_DIR)/kit.tcl $$(FLOW_SDC) FORCE
	$$(call input_stamp,$$@,$(2) $(3) $$(BLOCK_SETUP) $$(KIT_DIR)/kit.tcl $$(KIT_WIRE_VALUES) $$(FLOW_SDC),$$(FLOW_ENV))
$$(FLOW_BUILD)/$(1).odb: $$(FLOW_BUILD)/$(1).inputs
	@echo "flow: $(1)"
	@mkdir -p $$(FLOW_BUILD)/logs
	@start=$$$$(date +%s); \
	$$(FLOW_ENV) $$(PNR_RUN) flow/$(1).tcl > $$(FLOW_BUILD)/logs/$(1).log 2>&1 || { tail -20 $$(FLOW_BUILD)/logs/$(1).log; exit 1; }; \
	echo "flow: $(1) took $$$$(( $$$$(date +%s) - start )) s"
endef

$(eval $(call layout_stage,floorplan,$(FLOW_NETLIST),flow/floorplan.tcl $(BLOCK_DIR)/floorplan.tcl $(BLOCK_DIR)/pin_order.cfg))
$(eval $(call layout_stage,pdn,$(FLOW_BUILD)/floorplan.odb,flow/pdn.tcl))
$(eval $(call layout_stage,place,$(FLOW_BUILD)/pdn.odb,flow/place.tcl flow/scan_replace.tcl flow/scan_stitch.tcl flow/spares.tcl $(wildcard $(BLOCK_DIR)/spares.tcl) flow/checks.tcl))
$(eval $(call layout_stage,cts,$(FLOW_BUILD)/place.odb,flow/cts.tcl $(BLOCK_DIR)/clock.tcl $(BLOCK_DIR)/gate_split.tcl flow/checks.tcl))
$(eval $(call layout_stage,route,$(FLOW_BUILD)/cts.odb,flow/route.tcl flow/scan_restitch.tcl flow/repair.tcl $(BLOCK_DIR)/eco.tcl))

# ECO on the routed database: patches from eco/, then the block's own repairs, written as the final database
# ECO_REPAIRS=0 leaves the block's repairs out, for a change that must keep the base layers.
ECO_PATCHES ?=
ECO_REPAIRS ?= 1
ECO_PATCH_FILES = $(foreach patch,$(ECO_PATCHES),eco/$(patch).tcl)
ECO_INPUTS = $(FLOW_BUILD)/route.odb flow/eco.tcl flow/repair.tcl $(BLOCK_DIR)/eco.tcl flow/checks.tcl $(ECO_PATCH_FILES) $(BLOCK_SETUP) \
    $(KIT_DIR)/kit.tcl $(FLOW_SDC)
.PHONY: eco
eco: $(FLOW_BUILD)/final.odb
$(FLOW_BUILD)/eco.inputs: $(ECO_INPUTS) FORCE
	$(call input_stamp,$@,$(ECO_INPUTS) $(KIT_WIRE_VALUES),$(FLOW_ENV) $(ECO_PATCHES) $(ECO_REPAIRS))
$(FLOW_BUILD)/final.odb: $(FLOW_BUILD)/eco.inputs
	@echo "flow: eco$(if $(ECO_PATCHES), with $(ECO_PATCHES))"
	@mkdir -p $(FLOW_BUILD)/logs
	@start=$$(date +%s); \
	$(FLOW_ENV) FLOW_ECO_PATCHES="$(ECO_PATCH_FILES)" FLOW_ECO_REPAIRS=$(ECO_REPAIRS) $(PNR_RUN) flow/eco.tcl \
	    > $(FLOW_BUILD)/logs/eco.log 2>&1 || { tail -20 $(FLOW_BUILD)/logs/eco.log; exit 1; }; \
	grep "^eco: \(cells\|nets\|before\|after\)" $(FLOW_BUILD)/logs/eco.log; \
	echo "flow: eco took $$(( $$(date +%s) - start )) s"

flow-trial: place picture check-floorplan

# GDS of the routed layout, every cell from its own GDS and the block's pins on drawing metal
GDS_PYTHON ?= $(or $(PYTHON_EXE),$(PYTHON))
GDS_INPUTS = $(FLOW_BUILD)/final.def flow/gds.py $(KIT_DIR)/kit.mk $(KIT_CELL_GDS) $(KIT_MACRO_GDS) $(KIT_LAYER_MAP)
.PHONY: final
final: $(FLOW_BUILD)/final.gds
$(FLOW_BUILD)/final.inputs: $(FLOW_BUILD)/final.odb flow/gds.py $(KIT_DIR)/kit.mk FORCE
	$(call input_stamp,$@,$(GDS_INPUTS),$(FLOW_TOP))
$(FLOW_BUILD)/final.gds: $(FLOW_BUILD)/final.inputs
	@echo "flow: final"
	@start=$$(date +%s); \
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
added-cells: $(FLOW_BUILD)/final.odb
	$(PYTHON) flow/added_cells.py --build $(FLOW_BUILD) --netlist $(FLOW_NETLIST) --out $(FLOW_BUILD)/reports/added_cells.txt

# The block's own checks of the flow
-include $(BLOCK_DIR)/checks.mk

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

# Equivalence of the routed netlist, with its scan chains and split clock gates, with the RTL
# EQUIV_REGISTERS names the spare flops of a metal-only change that hold RTL registers, which the job names as
# synthesis does, because the checker pairs registers by name.
# The RTL is compared with the netlist whose gate clones (name ending _splitN) are merged back into their
# originals, and that netlist with the routed one, because the checker pairs no clone with an RTL gate.
EQUIV_FINAL_DIR ?= $(BUILD)/equiv_final
.PHONY: equiv-final
equiv-final: $(FLOW_BUILD)/final.odb
	$(EQUIV_PREPARE) --top $(FLOW_TOP) --netlist $(FLOW_BUILD)/final.v --scan --gate-copies '_split[0-9]+' \
	    --threads $(THREADS) --libs $(KIT_LIBS_ss_100C_1v60) --sources $(RTL_SOURCES) --stages $(SYNTH_DIR)/stages \
	    $(if $(EQUIV_REGISTERS),--registers $(EQUIV_REGISTERS) --synth-netlist $(SYNTH_DIR)/$(FLOW_TOP).v) \
	    --folder $(EQUIV_FINAL_DIR)
	$(call EQUIV_IN,$(EQUIV_FINAL_DIR))
	$(call EQUIV_COPIES_IN,$(EQUIV_FINAL_DIR))

# Picture of the routed layout
picture-final: $(FLOW_BUILD)/final.png
$(FLOW_BUILD)/final.png: $(FLOW_BUILD)/final.inputs flow/picture.tcl
	$(FLOW_ENV) FLOW_PICTURE_STAGE=final $(VIEWER_RUN) flow/picture.tcl > $(FLOW_BUILD)/logs/picture_final.log 2>&1 || { tail -20 $(FLOW_BUILD)/logs/picture_final.log; exit 1; }
	@echo "flow: wrote $@"

# Hand-off views: LEF abstract, netlist, SDC, and a Liberty view and SPEF for each corner, one session a corner
# Each corner's SPEF comes from sign-off's extractor on the final DEF, and the router times the view on it.
VIEW_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
.PHONY: views
views: $(FLOW_BUILD)/final.odb
	@mkdir -p $(FLOW_BUILD)/logs $(FLOW_BUILD)/views
	@for corner in $(VIEW_CORNERS); do \
	  echo "flow: views at $$corner"; \
	  rm -f $(FLOW_BUILD)/views/$(FLOW_TOP)_$$corner.spef; \
	  $(FLOW_ENV) FLOW_VIEW_CORNER=$$corner $(VIEW_EXTRACT_RUN) flow/views_extract.tcl > $(FLOW_BUILD)/logs/views_extract_$$corner.log 2>&1 \
	    || { tail -20 $(FLOW_BUILD)/logs/views_extract_$$corner.log; exit 1; }; \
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
