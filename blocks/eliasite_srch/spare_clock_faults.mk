# Spare clock faults

# The clock tree stage on copies of the placed layout with one spare gate outside the spare pattern each
# Every run must fail on the line that names its fault, and stop before the line that closes the script under
# test. The placed layout is read where it lies and is no prerequisite, because its stamps hold the thread
# count that it was built with, and make would rebuild the layout under any other.
SPARE_CLOCK_BUILD ?= $(FLOW_BUILD)-spare-clock
SPARE_CLOCK_GROUP := 05
SPARE_CLOCK_NAME = $(SPARE_PREFIX)$(SPARE_CLOCK_GROUP)

# $(call spare_clock_fault,CASE,EXPECTED,STOPPED BEFORE,DESCRIPTION)
define spare_clock_fault
	@rm -rf $(SPARE_CLOCK_BUILD)/$(1) && mkdir -p $(SPARE_CLOCK_BUILD)/$(1)
	@echo "flow: $(1): $(4)"
	@$(FLOW_ENV) FLOW_BUILD=$(SPARE_CLOCK_BUILD)/$(1) FAULT_CASE=$(1) FAULT_SOURCE=$(FLOW_BUILD)/place.odb \
	    FAULT_GROUP=$(SPARE_CLOCK_GROUP) $(PNR_RUN) tests/cases/spare_clock_faults.tcl > $(SPARE_CLOCK_BUILD)/$(1)/fault.log 2>&1 \
	    || { tail -5 $(SPARE_CLOCK_BUILD)/$(1)/fault.log; exit 1; }
	@grep "^spare_clock_faults:" $(SPARE_CLOCK_BUILD)/$(1)/fault.log
	@start=$$(date +%s); \
	if $(FLOW_ENV) FLOW_BUILD=$(SPARE_CLOCK_BUILD)/$(1) $(PNR_RUN) flow/cts.tcl > $(SPARE_CLOCK_BUILD)/$(1)/cts.log 2>&1; then \
	    echo "flow: $(1): the clock tree stage passed $(4)"; exit 1; fi; \
	echo "flow: $(1): the clock tree stage stopped after $$(( $$(date +%s) - start )) s"
	@grep -m 4 -e "$(2)" $(SPARE_CLOCK_BUILD)/$(1)/cts.log \
	    || { echo "flow: $(1): the clock tree stage failed, but not on $(2)"; tail -5 $(SPARE_CLOCK_BUILD)/$(1)/cts.log; exit 1; }
	@! grep -q -e "$(3)" $(SPARE_CLOCK_BUILD)/$(1)/cts.log \
	    || { echo "flow: $(1): the clock tree stage went past $(3)"; exit 1; }
	@echo "flow: $(1): the clock tree stage failed on $(4), as it must"
	@rm -f $(SPARE_CLOCK_BUILD)/$(1)/place.odb
endef

.PHONY: check-spare-clock-faults
check-spare-clock-faults:
	@test -f $(FLOW_BUILD)/place.odb || { echo "flow: no placed layout at $(FLOW_BUILD)/place.odb"; exit 1; }
	@mkdir -p $(SPARE_CLOCK_BUILD)
	@echo "flow: spare clock fault runs in $(SPARE_CLOCK_BUILD), from $(FLOW_BUILD)/place.odb"
	@# The gate split clones a renamed spare gate whose flops spread, and the database refuses the clone its kept tie net
	$(call spare_clock_fault,split,dont_touch net $(SPARE_CLOCK_NAME)_low0,^gate_split: [0-9]* of ,a renamed spare gate with spread flops)
	@# The tree script cuts a leaf under a renamed spare gate, and the database refuses to rewire its kept clock net
	$(call spare_clock_fault,tree,dont_touch net $(SPARE_CLOCK_NAME)_clock,^clock: [0-9]* clock gates,a renamed spare gate)
	@# Without the keep marks the leaf goes in, and the stage's constraint check finds the flops behind it
	$(call spare_clock_fault,tree-unkept,FAIL spare $(SPARE_CLOCK_NAME)_ff[0-3]/CLK is not held,^checks: constraints.* pass,a renamed spare gate without keep marks)
	@echo "flow: all three spare clock faults stopped the clock tree stage"
