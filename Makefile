# Eliasite-SRCH build

.DEFAULT_GOAL := help

# Tool settings
-include tools/tools.mk

# Stages by area
-include flow/flow.mk
-include tb/bench.mk
-include tests/unit/unit.mk
-include tests/unit/unit_r1.mk
-include tests/unit/unit_r2.mk
-include tests/unit/unit_r2b.mk

PYTHON ?= python3

.PHONY: help cases model-test lock

help:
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
