# Tools of the flow: executables and their options

ifndef TOOLS_MK_INCLUDED
TOOLS_MK_INCLUDED := 1

SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_RUN = $(SYNTH) $(SYNTH_SCRIPT)

PNR := laypnr
PNR_RUN = $(PNR) -no_init -no_splash -exit -threads $(THREADS)

# Router commands of the metal-only stage that OpenROAD lacks, as procedures that the stage sources
PNR_HOOKS := tools/pnr_hooks.tcl

SIM := poppy
SIM_RUN = $(SIM) sim

EQUIV := eqcheck
EQUIV_RUN = $(EQUIV) --config
EQUIV_JOB_WRITER := tools/eqcheck_job.py

# Equivalence: the job writer puts the reference, a netlist copy and job.yaml in one folder,
# and the checker runs in that folder
EQUIV_PREPARE = $(PYTHON) $(EQUIV_JOB_WRITER)
EQUIV_IN = cd $(1) && $(EQUIV) --config job.yaml

# The second job of a netlist with clock gate copies (--gate-copies): the netlist against its merged copy
EQUIV_COPIES_IN = cd $(1) && $(EQUIV) --config copies.yaml

# Pictures of layouts
VIEWER := openroad
VIEWER_RUN = QT_QPA_PLATFORM=offscreen $(VIEWER) -no_init -no_splash -exit

# Port paths for the timing views' comparison
VIEW_TIMER ?= $(VIEWER) -no_init -no_splash -exit -threads $(THREADS)

# Parasitics of the hand-off views, from the extractor that sign-off runs
VIEW_EXTRACT_RUN ?= $(VIEWER) -no_init -no_splash -exit -threads $(THREADS)

# Show where synthesis relaxed a clock because one path missed it by far
SYNTH_REPORT_RELAXED = @grep -h "FLOW-042" $(SYNTH_DIR)/synth.log || true

# Stop early when a tool of the flow is missing
.PHONY: tools-check
tools-check:
	@for tool in $(SYNTH) $(PNR) $(SIM) $(EQUIV); do \
	  command -v $$tool >/dev/null 2>&1 || { echo "tools: $$tool is not installed"; exit 1; }; \
	done
	@echo "tools: synthesis, layout, simulation and equivalence tools found"

endif
