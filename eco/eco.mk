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
