# Metal-only changes

# A change's patches to the frozen RTL, model and bench are applied to a copy under build/CHANGE/src,
# and its spare table drives the metal-only stage
CHANGE ?= resets
CHANGE_DIR := eco/$(CHANGE)
CHANGE_BUILD ?= $(BUILD)/$(CHANGE)
CHANGE_SRC := $(CHANGE_BUILD)/src
CHANGE_FLOW ?= $(CHANGE_BUILD)/flow
-include $(CHANGE_DIR)/change.mk

# Patches in the order given by the change, each applied to the copy with patch -p1
CHANGE_PATCHES ?= $(wildcard $(CHANGE_DIR)/*.patch)
CHANGE_COPIED := rtl tb model tests
CHANGE_ORIGINALS = $(sort $(foreach dir,$(CHANGE_COPIED),$(shell find $(dir) -type f -not -name '*.pyc' -not -path '*__pycache__*')))
CHANGE_RTL = $(addprefix $(CHANGE_SRC)/,$(RTL_SOURCES))
CHANGE_TB = $(addprefix $(CHANGE_SRC)/,$(TB_FILES))

.PHONY: change-sources change-synth change-bench change-model-test change-final change-views change-start

# Copy rtl/, tb/, model/ and tests/ and apply the change's patches to the copy
change-sources: $(CHANGE_SRC)/sources.stamp
$(CHANGE_SRC)/sources.inputs: $(CHANGE_PATCHES) FORCE
	@mkdir -p $(CHANGE_SRC)
	@sha256sum $(CHANGE_PATCHES) $(CHANGE_ORIGINALS) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "change: inputs of the patched copy changed"; fi
$(CHANGE_SRC)/sources.stamp: $(CHANGE_SRC)/sources.inputs
	@rm -rf $(CHANGE_SRC).new && mkdir -p $(CHANGE_SRC).new
	@cp -r $(CHANGE_COPIED) $(CHANGE_SRC).new/
	@find $(CHANGE_SRC).new -name __pycache__ -prune -exec rm -rf {} +
	@for patch in $(CHANGE_PATCHES); do \
	  patch -p1 -s -d $(CHANGE_SRC).new --forward --no-backup-if-mismatch < $$patch \
	    || { echo "change: $$patch does not apply"; exit 1; }; \
	  echo "change: applied $$patch"; \
	done
	@cp $(CHANGE_SRC)/sources.inputs $(CHANGE_SRC).new/sources.inputs
	@rm -rf $(CHANGE_SRC) && mv $(CHANGE_SRC).new $(CHANGE_SRC)
	@touch $@

# Synthesis of the patched RTL with the base's script and constraints; its netlist is not laid out
change-synth: change-sources
	@$(MAKE) --no-print-directory synth SYNTH_DIR=$(CHANGE_BUILD)/synth RTL_SOURCES="$(CHANGE_RTL)" THREADS=$(THREADS)

# The patched bench on the patched RTL, in Verilator, with the change's runs
change-bench: change-sources
	@$(MAKE) --no-print-directory -f tb/bench.mk bench RTL_FILES="$(CHANGE_RTL)" TB_FILES="$(CHANGE_TB)" \
	    BENCH_DIR=$(CHANGE_BUILD)/tb BENCH_RUNS="$(CHANGE_BENCH_RUNS)"

change-model-test: change-sources
	cd $(CHANGE_SRC) && $(PYTHON) -m pytest -q -p no:cacheprovider tests/model

# Keep the base's final layout under its own name, as the change's start
CHANGE_START := $(CHANGE_BUILD)/start/$(FLOW_TOP)_$(CHANGE_BASE)
change-start: $(CHANGE_START).odb
$(CHANGE_BUILD)/start/start.inputs: $(FLOW_BUILD)/final.odb FORCE
	@mkdir -p $(dir $@)
	@sha256sum $(FLOW_BUILD)/final.odb $(FLOW_BUILD)/final.def $(FLOW_BUILD)/final.v > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "change: the base's final layout changed"; fi
$(CHANGE_START).odb: $(CHANGE_BUILD)/start/start.inputs
	cp $(FLOW_BUILD)/final.odb $(CHANGE_START).odb
	cp $(FLOW_BUILD)/final.def $(CHANGE_START).def
	cp $(FLOW_BUILD)/final.v $(CHANGE_START).v

# Rewire the spares, route the changed nets with all others held, merge their wires and check the result
METAL_TABLE := $(CHANGE_DIR)/spares.csv
METAL_LAYERS := li1 mcon met1 via met2 via2 met3
METAL_HELD_LAYERS := via3 met4 via4 met5
METAL_INPUTS = $(CHANGE_START).odb $(FLOW_BUILD)/scan_chains_route.txt $(METAL_TABLE) flow/spare_query.py flow/metal.tcl flow/metal_trim.py flow/metal_route.tcl flow/metal_splice.py flow/metal_final.tcl \
    $(PNR_HOOKS) \
    flow/repair.tcl flow/checks.tcl $(BLOCK_SETUP) $(KIT_DIR)/kit.tcl $(FLOW_SDC)
METAL_ENV = $(FLOW_ENV) FLOW_BUILD=$(CHANGE_FLOW) FLOW_METAL_START=$(CHANGE_START).odb FLOW_METAL_TABLE=$(METAL_TABLE) \
    FLOW_PNR_HOOKS=$(PNR_HOOKS)
change-layout: $(CHANGE_FLOW)/final.odb
$(CHANGE_FLOW)/metal.inputs: $(METAL_INPUTS) FORCE
	@mkdir -p $(CHANGE_FLOW)
	@{ sha256sum $(METAL_INPUTS) $(KIT_WIRE_VALUES) | sed 's|  $(CHANGE_BUILD)/|  CHANGE_BUILD/|'; echo "settings: $(THREADS) $(METAL_LAYERS)"; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "flow: inputs of the metal-only change changed"; fi
$(CHANGE_FLOW)/final.odb: $(CHANGE_FLOW)/metal.inputs
	@echo "flow: metal-only change $(CHANGE) on $(CHANGE_START).odb"
	@mkdir -p $(CHANGE_FLOW)/logs
	@start=$$(date +%s); \
	$(PYTHON) flow/spare_query.py --def $(CHANGE_START).def --table $(METAL_TABLE) --prefix $(SPARE_PREFIX) \
	    > $(CHANGE_FLOW)/logs/spare_query.log 2>&1 || { cat $(CHANGE_FLOW)/logs/spare_query.log; exit 1; }; \
	tail -1 $(CHANGE_FLOW)/logs/spare_query.log; \
	$(METAL_ENV) $(PNR_RUN) flow/metal.tcl > $(CHANGE_FLOW)/logs/metal.log 2>&1 || { tail -5 $(CHANGE_FLOW)/logs/metal.log; exit 1; }; \
	grep "^metal: .* nets" $(CHANGE_FLOW)/logs/metal.log; \
	$(PYTHON) flow/metal_trim.py --rewired $(CHANGE_FLOW)/metal_rewired.def --nets $(CHANGE_FLOW)/metal_nets.txt \
	    --lef $(KIT_TECH_LEF) --held $(METAL_HELD_LAYERS) --out $(CHANGE_FLOW)/metal_edit.def \
	    > $(CHANGE_FLOW)/logs/metal_trim.log 2>&1 || { cat $(CHANGE_FLOW)/logs/metal_trim.log; exit 1; }; \
	$(METAL_ENV) $(PNR_RUN) flow/metal_route.tcl > $(CHANGE_FLOW)/logs/metal_route.log 2>&1 || { tail -5 $(CHANGE_FLOW)/logs/metal_route.log; exit 1; }; \
	$(PYTHON) flow/metal_splice.py --edit $(CHANGE_FLOW)/metal_edit.def --route $(CHANGE_FLOW)/metal_route.def \
	    --nets $(CHANGE_FLOW)/metal_nets.txt --lef $(KIT_TECH_LEF) --layers $(METAL_LAYERS) --out $(CHANGE_FLOW)/metal_splice.def \
	    > $(CHANGE_FLOW)/logs/metal_splice.log 2>&1 || { cat $(CHANGE_FLOW)/logs/metal_splice.log; exit 1; }; \
	tail -1 $(CHANGE_FLOW)/logs/metal_splice.log; \
	cp $(FLOW_BUILD)/scan_chains_route.txt $(CHANGE_FLOW)/scan_chains_route.txt; \
	$(METAL_ENV) $(PNR_RUN) flow/metal_final.tcl > $(CHANGE_FLOW)/logs/metal_final.log 2>&1 || { tail -5 $(CHANGE_FLOW)/logs/metal_final.log; exit 1; }; \
	grep "^metal: \|^final: " $(CHANGE_FLOW)/logs/metal_final.log; \
	echo "flow: metal-only change took $$(( $$(date +%s) - start )) s"

# GDS of the changed layout
change-final: $(CHANGE_FLOW)/final.gds
$(CHANGE_FLOW)/final.inputs: $(CHANGE_FLOW)/final.odb flow/gds.py $(KIT_DIR)/kit.mk FORCE
	@{ sha256sum $(CHANGE_FLOW)/final.def flow/gds.py $(KIT_DIR)/kit.mk $(KIT_CELL_GDS) $(KIT_MACRO_GDS) $(KIT_LAYER_MAP) \
	    | sed 's|  $(CHANGE_BUILD)/|  CHANGE_BUILD/|'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
$(CHANGE_FLOW)/final.gds: $(CHANGE_FLOW)/final.inputs
	@echo "flow: GDS of the change"
	$(GDS_PYTHON) flow/gds.py --def $(CHANGE_FLOW)/final.def --top $(FLOW_TOP) \
	    --lefs $(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(KIT_MACRO_LEFS) --gds $(KIT_CELL_GDS) $(KIT_MACRO_GDS) \
	    --map $(KIT_LAYER_MAP) --out $@ > $(CHANGE_FLOW)/logs/final.log 2>&1 || { tail -20 $(CHANGE_FLOW)/logs/final.log; exit 1; }

# Hand-off views of the changed layout, one session a corner, as for the base
change-views: $(CHANGE_FLOW)/final.odb
	@mkdir -p $(CHANGE_FLOW)/logs $(CHANGE_FLOW)/views
	@for corner in $(VIEW_CORNERS); do \
	  echo "flow: views of the change at $$corner"; \
	  rm -f $(CHANGE_FLOW)/views/$(FLOW_TOP)_$$corner.spef; \
	  $(FLOW_ENV) FLOW_BUILD=$(CHANGE_FLOW) FLOW_VIEW_CORNER=$$corner $(VIEW_EXTRACT_RUN) flow/views_extract.tcl \
	    > $(CHANGE_FLOW)/logs/views_extract_$$corner.log 2>&1 || { tail -20 $(CHANGE_FLOW)/logs/views_extract_$$corner.log; exit 1; }; \
	  $(FLOW_ENV) FLOW_BUILD=$(CHANGE_FLOW) FLOW_VIEW_CORNER=$$corner $(PNR_RUN) flow/views.tcl \
	    > $(CHANGE_FLOW)/logs/views_$$corner.log 2>&1 || { tail -20 $(CHANGE_FLOW)/logs/views_$$corner.log; exit 1; }; \
	done

CHANGE_VIEWS_DIR := views/$(CHANGE_RELEASE)
change-views-release: change-views
	@mkdir -p $(CHANGE_VIEWS_DIR)
	cp $(CHANGE_FLOW)/views/$(FLOW_TOP).lef $(patsubst %,$(CHANGE_FLOW)/views/$(FLOW_TOP)_%.lib,$(VIEW_CORNERS)) $(CHANGE_VIEWS_DIR)/

# Write the spare cell table for the integration notes, with the spares that the change takes
change-spare-table: $(CHANGE_FLOW)/final.odb
	$(PYTHON) flow/spare_table.py --def $(CHANGE_FLOW)/final.def --settings $(BLOCK_DIR)/setup.tcl \
	    $(if $(CHANGE_EARLIER_TABLE),--change-table $(CHANGE_EARLIER_TABLE) --release $(CHANGE_EARLIER_RELEASE)) \
	    --change-table $(METAL_TABLE) --release $(CHANGE_RELEASE) --generated-by "make change-spare-table" --out doc/spare_cells.csv

# The project's own checks of the changed layout, beside the change's sign-off
# The stages before the change are the base's, so the stage margins read the base's reports and the clock
# check the base's floorplan log. The records of
# correlation and margins stay the base's; the change's figures go to its run record.
CHANGE_SIGNOFF_CONFIG := signoff/$(FLOW_TOP)_$(CHANGE).toml
CHANGE_SIGNOFF_OUT ?= $(BUILD)/signoff/$(FLOW_TOP)_$(CHANGE)
CHANGE_CHECKS_BUILD ?= $(BUILD)/checks_$(CHANGE)
.PHONY: change-checks change-signoff-run change-layout change-final change-views-release change-spare-table
change-checks:
	$(MAKE) --no-print-directory -k -o $(CHANGE_FLOW)/final.odb checks FLOW_BUILD=$(CHANGE_FLOW) \
	    SYNTH_DIR=$(CHANGE_BUILD)/synth RTL_SOURCES="$(CHANGE_RTL)" SIGNOFF_OUT=$(CHANGE_SIGNOFF_OUT) \
	    CHECKS_BUILD=$(CHANGE_CHECKS_BUILD) VIEW_CHECK_BUILD=$(CHANGE_CHECKS_BUILD)/views MARGIN_REPORTS=$(FLOW_BUILD)/reports \
	    CORRELATION_RECORD= MARGIN_RECORD= SPARE_CHANGE_TABLE=$(METAL_TABLE) SPARE_BASE_DEF=$(CHANGE_START).def \
	    FLOORPLAN_LOG=$(FLOW_BUILD)/logs/floorplan.log
	$(MAKE) --no-print-directory change-equiv change-masks change-masks-bad

# The equivalence checker on the changed layout's routed netlist against the patched RTL
.PHONY: change-equiv
change-equiv: change-sources
	$(MAKE) --no-print-directory -o $(CHANGE_FLOW)/final.odb equiv-final FLOW_BUILD=$(CHANGE_FLOW) \
	    SYNTH_DIR=$(CHANGE_BUILD)/synth RTL_SOURCES="$(CHANGE_RTL)" EQUIV_FINAL_DIR=$(CHANGE_BUILD)/equiv_final \
	    EQUIV_REGISTERS=$(wildcard $(CHANGE_DIR)/registers.csv)

# The stage's own stops, each seen once: the change run again on its own result, whose spares are taken, a
# copy of the table that expects another net on a logic pin, and a copy that takes a farther spare than the query
CHANGE_FAULTS := $(CHANGE_BUILD)/faults
.PHONY: change-stage-faults
change-stage-faults: $(CHANGE_FLOW)/final.odb
	@rm -rf $(CHANGE_FAULTS) && mkdir -p $(CHANGE_FAULTS)/taken $(CHANGE_FAULTS)/expected
	@! $(METAL_ENV) FLOW_BUILD=$(CHANGE_FAULTS)/taken FLOW_METAL_START=$(CHANGE_FLOW)/final.odb $(PNR_RUN) flow/metal.tcl \
	    > $(CHANGE_FAULTS)/taken.log 2>&1 || { echo "change: the stage ran on spares that are taken"; exit 1; }
	@grep -m 1 "metal: spare .* is not free" $(CHANGE_FAULTS)/taken.log || { tail -3 $(CHANGE_FAULTS)/taken.log; exit 1; }
	@echo "change: the stage stopped on a spare that is not free, as it must"
	@awk -F, -v OFS=, 'NR > 1 && !done && $$4 != "" && $$1 !~ /^$(SPARE_PREFIX)/ { $$4 = $$5; done = 1 } { print }' \
	    $(METAL_TABLE) > $(CHANGE_FAULTS)/expected/spares.csv
	@! $(METAL_ENV) FLOW_BUILD=$(CHANGE_FAULTS)/expected FLOW_METAL_TABLE=$(CHANGE_FAULTS)/expected/spares.csv $(PNR_RUN) flow/metal.tcl \
	    > $(CHANGE_FAULTS)/expected.log 2>&1 || { echo "change: the stage rewired a pin that was not on the expected net"; exit 1; }
	@grep -m 1 "the table expects" $(CHANGE_FAULTS)/expected.log || { tail -3 $(CHANGE_FAULTS)/expected.log; exit 1; }
	@echo "change: the stage stopped on a pin that is not on the expected net, as it must"
	@mkdir -p $(CHANGE_FAULTS)/query
	@sed 's/^$(SPARE_PREFIX)14_mux0,/$(SPARE_PREFIX)13_mux0,/' $(METAL_TABLE) > $(CHANGE_FAULTS)/query/spares.csv
	@! $(PYTHON) flow/spare_query.py --def $(CHANGE_START).def --table $(CHANGE_FAULTS)/query/spares.csv --prefix $(SPARE_PREFIX) \
	    > $(CHANGE_FAULTS)/query.log 2>&1 || { echo "change: the query took a table with a farther spare"; exit 1; }
	@grep -m 1 "FAIL the table differs from the query" $(CHANGE_FAULTS)/query.log || { tail -3 $(CHANGE_FAULTS)/query.log; exit 1; }
	@echo "change: the query stopped on a table whose spare is not the nearest free one, as it must"

# Picture of the change: its nets alone over the cells around its table, and a smaller copy for the documents
.PHONY: change-picture
change-picture: $(CHANGE_FLOW)/final.odb
	$(FLOW_ENV) FLOW_BUILD=$(CHANGE_FLOW) FLOW_METAL_TABLE=$(METAL_TABLE) $(VIEWER_RUN) flow/change_picture.tcl \
	    > $(CHANGE_FLOW)/logs/change_picture.log 2>&1 || { tail -5 $(CHANGE_FLOW)/logs/change_picture.log; exit 1; }
	convert $(CHANGE_FLOW)/change.png -resize 1600x -colors 64 PNG8:doc/images/$(CHANGE)_change.png
	@echo "flow: wrote doc/images/$(CHANGE)_change.png"

# The change's masks: the changed GDS against the base's, layer by layer, may differ on mcon to met3 alone
CHANGE_MASKS := $(filter-out li1,$(METAL_LAYERS))
MASK_DIFF = $(GDS_PYTHON) checks/mask_diff.py --may-change $(CHANGE_MASKS) --map $(KIT_LAYER_MAP)
.PHONY: change-masks change-masks-bad
change-masks: $(CHANGE_FLOW)/final.gds
	$(MASK_DIFF) --base $(FLOW_BUILD)/final.gds --changed $(CHANGE_FLOW)/final.gds > $(CHANGE_BUILD)/mask_diff.log 2>&1 \
	    || { cat $(CHANGE_BUILD)/mask_diff.log; exit 1; }
	@grep -v " same$$" $(CHANGE_BUILD)/mask_diff.log

# The same comparison on small pairs: a change on met4, a change that drew nothing and a contact whose pad changes the
# local interconnect must fail, one on met2 pass
CHANGE_MASK_CASES := $(CHANGE_BUILD)/mask_cases
change-masks-bad:
	$(GDS_PYTHON) tests/cases/mask_pairs.py $(CHANGE_MASK_CASES)
	$(MASK_DIFF) --base $(CHANGE_MASK_CASES)/base.gds --changed $(CHANGE_MASK_CASES)/drawn.gds
	$(call expect_failure,$(MASK_DIFF) --base $(CHANGE_MASK_CASES)/base.gds --changed $(CHANGE_MASK_CASES)/met4.gds,FAIL layers outside,a shape moved on met4,mask_met4)
	$(call expect_failure,$(MASK_DIFF) --base $(CHANGE_MASK_CASES)/base.gds --changed $(CHANGE_MASK_CASES)/same.gds,FAIL none of the change,a change that drew nothing,mask_same)
	$(call expect_failure,$(MASK_DIFF) --base $(CHANGE_MASK_CASES)/base.gds --changed $(CHANGE_MASK_CASES)/contact.gds,67/20  *FAIL changed,a contact whose pad changes the local interconnect,mask_contact)

# The change's bench cases on two hand mutants of the patched RTL, each of which must fail: the abort decode
# tied off in the registers, and the search's begin term without timing_valid in the control
CHANGE_HAND := $(CHANGE_BUILD)/hand
CHANGE_HAND_RUNS := sw_abort sw_abort_fe sw_abort_apb sw_abort_core
CHANGE_HAND_TB = $(addprefix $(CHANGE_SRC)/,$(TB_FILES))
define change_hand_mutant
	@rm -rf $(CHANGE_HAND)/$(1) && mkdir -p $(CHANGE_HAND)/$(1) && cp -r $(CHANGE_SRC)/rtl $(CHANGE_HAND)/$(1)/
	sed -i '$(3)' $(CHANGE_HAND)/$(1)/rtl/$(2)
	@! cmp -s $(CHANGE_SRC)/rtl/$(2) $(CHANGE_HAND)/$(1)/rtl/$(2) || { echo "change: the mutant $(1) changed nothing"; exit 1; }
	@if $(MAKE) --no-print-directory -k -f tb/bench.mk bench RTL_FILES="$(addprefix $(CHANGE_HAND)/$(1)/,$(RTL_SOURCES))" \
	    TB_FILES="$(CHANGE_HAND_TB)" BENCH_DIR=$(CHANGE_HAND)/$(1)/tb BENCH_RUNS="$(CHANGE_HAND_RUNS)" > $(CHANGE_HAND)/$(1)/bench.log 2>&1; then \
	    cat $(CHANGE_HAND)/$(1)/bench.log; echo "change: the bench passed the mutant $(1)"; exit 1; fi
	@grep " FAIL " $(CHANGE_HAND)/$(1)/bench.log
	@echo "change: the bench failed on the mutant $(1), as it must"
endef
.PHONY: change-hand-mutants
change-hand-mutants: change-sources
	$(call change_hand_mutant,no_abort,srch_regs.sv,s/^\(  assign abort_request = \).*;/\11\x27b0;/)
	$(call change_hand_mutant,begin_untimed,srch_ctrl.sv,s/window_ready && timing_valid;/window_ready;/)

# The change's new bench cases on the sources without the change's own RTL mends, each of which must fail alone
# (not in make signoff: one more build of the bench)
CHANGE_UNMENDED := $(CHANGE_BUILD)/unmended
CHANGE_UNMENDED_SRC := $(CHANGE_UNMENDED)/src
.PHONY: change-unmended
change-unmended:
	@test -n "$(CHANGE_MENDS)" || { echo "change: $(CHANGE) names no RTL mends"; exit 1; }
	@$(MAKE) --no-print-directory change-sources CHANGE_BUILD=$(CHANGE_UNMENDED) \
	    CHANGE_PATCHES="$(filter-out $(CHANGE_MENDS),$(CHANGE_PATCHES))"
	@for test in $(CHANGE_NEW_TESTS); do \
	    echo "change: $$test without $(CHANGE_MENDS)"; \
	    if $(MAKE) --no-print-directory -f tb/bench.mk bench RTL_FILES="$(addprefix $(CHANGE_UNMENDED_SRC)/,$(RTL_SOURCES))" \
	        TB_FILES="$(addprefix $(CHANGE_UNMENDED_SRC)/,$(TB_FILES))" BENCH_DIR=$(CHANGE_UNMENDED)/tb BENCH_RUNS=$$test \
	        > $(CHANGE_UNMENDED)/$$test.log 2>&1; then \
	        echo "change: $$test passed without the mends"; exit 1; fi; \
	    grep -m 2 -e "BENCH FAIL" -e "Assertion failed" $(CHANGE_UNMENDED)/$$test.log \
	        || { echo "change: $$test failed, but on no test or assertion"; tail -5 $(CHANGE_UNMENDED)/$$test.log; exit 1; }; \
	    echo "change: $$test failed without the mends, as it must"; \
	done

# The equivalence job with the first two spare flops' registers swapped in the change's register table, which
# must not pass (not in make signoff: one more run of the checker)
CHANGE_EQUIV_BAD := $(CHANGE_BUILD)/equiv_bad
.PHONY: change-equiv-bad
change-equiv-bad: change-sources
	@test -f $(CHANGE_DIR)/registers.csv || { echo "change: $(CHANGE) has no register table"; exit 1; }
	@mkdir -p $(CHANGE_EQUIV_BAD)
	@awk -F, -v OFS=, 'NR == 2 { first = $$2 } NR == 3 { second = $$2; $$2 = first } { rows[NR] = $$0 } \
	    END { split(rows[2], row, ","); rows[2] = row[1] "," second; for (i = 1; i <= NR; i++) print rows[i] }' \
	    $(CHANGE_DIR)/registers.csv > $(CHANGE_EQUIV_BAD)/registers.csv
	@! cmp -s $(CHANGE_DIR)/registers.csv $(CHANGE_EQUIV_BAD)/registers.csv || { echo "change: the swap changed nothing"; exit 1; }
	@if $(MAKE) --no-print-directory -o $(CHANGE_FLOW)/final.odb equiv-final FLOW_BUILD=$(CHANGE_FLOW) \
	    SYNTH_DIR=$(CHANGE_BUILD)/synth RTL_SOURCES="$(CHANGE_RTL)" EQUIV_FINAL_DIR=$(CHANGE_EQUIV_BAD)/job \
	    EQUIV_REGISTERS=$(CHANGE_EQUIV_BAD)/registers.csv > $(CHANGE_EQUIV_BAD)/equiv.log 2>&1; then \
	    echo "change: the equivalence passed with swapped registers"; exit 1; fi
	@grep -m 1 "Verdict" $(CHANGE_EQUIV_BAD)/equiv.log | cut -c1-160
	@! grep -q "Verdict: EQUIVALENT" $(CHANGE_EQUIV_BAD)/job/eqcheck.log || { echo "change: the main job passed with swapped registers"; exit 1; }
	@echo "change: the equivalence failed with swapped registers, as it must"
