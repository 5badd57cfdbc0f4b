# Release 1.1: the SINR floor
#
# The 1.0 sources stay as they are. make copies them under the build folder, applies the patches
# of eco/ to the copy, synthesizes it, and runs the change on the released routed database.

ECO_NAME := sinr_floor
ECO_BUILD := $(BUILD)/v1.1
ECO_TREE := $(ECO_BUILD)/tree
ECO_SOURCE_PATCHES := $(sort $(wildcard eco/$(ECO_NAME)_*.patch))
ECO_TREE_DIRS := rtl tb model tests
ECO_TREE_FILES = $(shell find $(ECO_TREE_DIRS) -type f -not -path '*/__pycache__/*' | sort) design.json

.PHONY: eco-tree
eco-tree: $(ECO_TREE)/design.json

# Copy, patch and regenerate the cases, so that the tree's bench reads the patched model's cases
$(ECO_BUILD)/tree.inputs: FORCE
	$(call input_stamp,$@,$(ECO_TREE_FILES) $(ECO_SOURCE_PATCHES) eco/tree_paths.py,$(ECO_TREE))
$(ECO_TREE)/design.json: $(ECO_BUILD)/tree.inputs
	@echo "eco: patching a copy of the sources into $(ECO_TREE)"
	@rm -rf $(ECO_TREE) && mkdir -p $(ECO_TREE)
	@cp -a $(ECO_TREE_DIRS) design.json $(ECO_TREE)/
	@find $(ECO_TREE) -name __pycache__ -prune -exec rm -rf {} +
	@for patch in $(ECO_SOURCE_PATCHES); do \
	  echo "eco: applying $$patch"; patch -s -p1 -d $(ECO_TREE) < $$patch || exit 1; \
	done
	@cd $(ECO_TREE) && $(PYTHON) model/make_cases.py > ../cases.log 2>&1 || { tail -20 ../cases.log; exit 1; }
	@$(PYTHON) eco/tree_paths.py $(ECO_TREE)

# The patched model's own tests
.PHONY: eco-model-test
eco-model-test: eco-tree
	cd $(ECO_TREE) && $(PYTHON) -m pytest -q tests/model

# Synthesis of the patched sources, which the sign-off compares the changed layout with
ECO_SYNTH := $(ECO_BUILD)/synth
ECO_RTL_SOURCES := $(patsubst rtl/%,$(ECO_TREE)/rtl/%,$(RTL_SOURCES))

.PHONY: eco-synth
eco-synth: eco-tree
	@$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO_SYNTH) RTL_SOURCES="$(ECO_RTL_SOURCES)"

# Cells of the change, synthesized from a delta module against the 1.0 registers
ECO_DELTA_DIR := $(ECO_BUILD)/delta
ECO_DELTA := $(ECO_DELTA_DIR)/$(ECO_NAME)_delta.v

.PHONY: eco-delta
eco-delta:
	@$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO_DELTA_DIR) FLOW_TOP=$(ECO_NAME)_delta \
	    RTL_SOURCES=eco/$(ECO_NAME)_delta.sv FLOW_SDC=eco/$(ECO_NAME)_delta.sdc

# The change on the released routed database, from a copy of it and of its scan chain list
ECO_FLOW := $(ECO_BUILD)/flow
ECO_LAYOUT_INPUTS = $(ECO_FLOW)/route.odb $(ECO_FLOW)/scan_chains_start.txt flow/eco.tcl flow/repair.tcl flow/checks.tcl \
    eco/$(ECO_NAME).tcl $(ECO_DELTA) $(BLOCK_SETUP) $(KIT_DIR)/kit.tcl $(FLOW_SDC)

# The stage reports and the floorplan log come along, since the changed layout has the released one's history.
# The copies are made in the 1.0 build's make only, since the change's own make has a route stage of that name
ifneq ($(FLOW_BUILD),$(ECO_FLOW))
$(ECO_FLOW)/route.odb: $(FLOW_BUILD)/final.odb
	@mkdir -p $(dir $@)
	cp $< $@
$(ECO_FLOW)/scan_chains_start.txt: $(FLOW_BUILD)/final.odb
	@mkdir -p $(dir $@) $(ECO_FLOW)/reports $(ECO_FLOW)/logs
	cp $(foreach stage,cts groute,$(FLOW_BUILD)/reports/$(stage)_summary.txt) $(FLOW_BUILD)/reports/place_worst_paths.txt $(ECO_FLOW)/reports/
	cp $(FLOW_BUILD)/logs/floorplan.log $(ECO_FLOW)/logs/
	cp $(FLOW_BUILD)/scan_chains_route.txt $@.new
	mv -f $@.new $@
endif

.PHONY: eco-final
eco-final: eco-synth eco-delta $(ECO_FLOW)/route.odb $(ECO_FLOW)/scan_chains_start.txt
	@FLOW_ECO_DELTA=$(ECO_DELTA) $(MAKE) --no-print-directory final FLOW_BUILD=$(ECO_FLOW) \
	    FLOW_NETLIST=$(ECO_SYNTH)/$(FLOW_TOP).v ECO_PATCHES="$(ECO_NAME)" ECO_REPAIRS=0 \
	    ECO_INPUTS="$(ECO_LAYOUT_INPUTS)" -o $(ECO_FLOW)/route.odb

# Equivalence of the changed layout's netlist, with its scan chains, with the patched RTL
ECO_EQUIV_DIR := $(ECO_BUILD)/equiv
.PHONY: eco-equiv
eco-equiv: eco-final
	$(EQUIV_PREPARE) --top $(FLOW_TOP) --netlist $(ECO_FLOW)/final.v --scan --libs $(KIT_LIBS_ss_100C_1v60) \
	    --sources $(ECO_RTL_SOURCES) --stages $(ECO_SYNTH)/stages --folder $(ECO_EQUIV_DIR)
	$(call EQUIV_IN,$(ECO_EQUIV_DIR))

# Hand-off views of the changed layout
.PHONY: eco-views
eco-views: eco-final
	@$(MAKE) --no-print-directory views FLOW_BUILD=$(ECO_FLOW) -o $(ECO_FLOW)/final.odb

# Committed hand-off views of release 1.1, which its sign-off compares with a rebuild
ECO_VIEWS_DIR := views/v1.1
.PHONY: eco-views-release
eco-views-release: eco-views
	@$(MAKE) --no-print-directory views-release FLOW_BUILD=$(ECO_FLOW) VIEWS_DIR=$(ECO_VIEWS_DIR) -o $(ECO_FLOW)/final.odb

# The project's own checks on the changed layout. The reset domains are read from its netlist, since the
# floor flops' clear pins were connected there by hand.
ECO_SIGNOFF_CONFIG := signoff/eliasite_srch_eco.toml
ECO_SIGNOFF_OUT ?= $(BUILD)/signoff/eliasite_srch_eco
ECO_CHECK_SETTINGS = FLOW_BUILD=$(ECO_FLOW) SYNTH_DIR=$(ECO_SYNTH) RTL_SOURCES="$(ECO_RTL_SOURCES)" \
    SIGNOFF_OUT=$(ECO_SIGNOFF_OUT) CHECKS_BUILD=$(ECO_BUILD)/checks VIEW_CHECK_BUILD=$(ECO_BUILD)/checks/views \
    RESET_DOMAIN_NETLIST=$(ECO_FLOW)/final.v RESET_DOMAIN_BLACKBOXES="$(ECO_LAYOUT_ONLY_CELLS)" \
    CORRELATION_RECORD= MARGIN_RECORD=
ECO_LAYOUT_ONLY_CELLS := $(foreach cell,fill_1 fill_2 fill_4 fill_8 tapvpwrvgnd_1,sky130_fd_sc_hd__$(cell))

.PHONY: eco-checks
eco-checks:
	@$(MAKE) --no-print-directory checks $(ECO_CHECK_SETTINGS) -o $(ECO_FLOW)/final.odb
