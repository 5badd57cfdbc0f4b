# Eliasite-SRCH build

.DEFAULT_GOAL := help

# Tool settings
-include tools/tools.mk

# Stages by area
-include flow/flow.mk
-include tb/bench.mk
-include tests/unit/interface.mk
-include tests/unit/paths.mk
-include checks/checks.mk
-include flow/change.mk
-include tests/unit/search.mk
-include tests/unit/profile.mk

PYTHON ?= python3

.PHONY: help cases model-test lock ci ci-signoff ci-flow ci-early signoff

# Sign-off groups that CI runs on every landing
# Coverage joins at RTL freeze
CI_SIGNOFF_CHECKS ?= lock,design,bench,mutants,coverage
SIGNOFF_CONFIG := signoff/eliasite_srch.toml

help:
	@echo "make ci          every check that CI runs"
	@echo "make signoff     the release's layout from synthesis to GDS, its full sign-off and the project's own checks"
	@echo "make cases       regenerate tests/cases from the reference model"
	@echo "make model-test  run the reference model's own tests"
	@echo "make lock        compare the locked limits"

cases:
	$(PYTHON) model/make_cases.py
	$(PYTHON) model/solver_vectors.py
	$(PYTHON) model/code_vectors.py

model-test:
	$(PYTHON) -m pytest -q tests/model

lock:
	signoff lock

ci: tools-check model-test ci-signoff ci-flow ci-early
	@echo "ci: all checks passed"

ci-signoff:
	signoff run $(SIGNOFF_CONFIG) --only $(CI_SIGNOFF_CHECKS) --out build/signoff/ci-function

ci-flow: place check-floorplan check-floorplan-bad check-place-faults equiv-place

ci-early: place
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_BUILD)/place.def --out build/signoff/ci-early

# Full sign-off of the release: release 1.3's layout to GDS as the start, its metal-only change to GDS and its
# views, the sign-off command on the change, then the project's own checks of what the command does not judge,
# with the change's equivalence proof and the fault runs of the metal-only stage and of the tree stage's spare
# pattern. All run to the end before the verdict.
SIGNOFF_OUT ?= build/signoff/eliasite_srch
# Give SIGNOFF_FLAGS=--record to renew runs/signoff.csv after a change that moves the figures
SIGNOFF_FLAGS ?=
signoff: final views change-synth change-final change-views
	@status=0; \
	signoff run $(CHANGE_SIGNOFF_CONFIG) -j 8 $(SIGNOFF_FLAGS) --out $(CHANGE_SIGNOFF_OUT); \
	$(MAKE) -k --no-print-directory change-checks change-stage-faults check-spare-clock-faults THREADS=$(THREADS) || status=1; \
	grep -q '"verdict": "PASS"' $(CHANGE_SIGNOFF_OUT)/report.json || { echo "signoff: release $(CHANGE_RELEASE) is not signed off, see $(CHANGE_SIGNOFF_OUT)"; status=1; }; \
	[ $$status = 0 ] && echo "signoff: release $(CHANGE_RELEASE) signed off, and every own check passed"; \
	exit $$status

# Sign-off of release 1.3's own layout, the start of every metal-only change, with the same checks
.PHONY: signoff-base
signoff-base: final views
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -j 8 $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT); \
	$(MAKE) -k --no-print-directory checks SIGNOFF_OUT=$(SIGNOFF_OUT) || status=1; \
	grep -q '"verdict": "PASS"' $(SIGNOFF_OUT)/report.json || { echo "signoff: release 1.3 is not signed off, see $(SIGNOFF_OUT)"; status=1; }; \
	[ $$status = 0 ] && echo "signoff: release 1.3 signed off, and every own check passed"; \
	exit $$status
