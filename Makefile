SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF_CONFIG := signoff/dpe.toml

.PHONY: all test ci vectors model-check bench signoff clean

all: handoff

test: model-check bench

model-check:
	$(PYTHON) model/check_mapping.py
	$(PYTHON) model/check_mapping.py --self-test
	$(PYTHON) -m pytest -q model

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j 8 --out build/signoff/bench

vectors:
	$(PYTHON) model/gen_cases.py

clean:
	rm -rf build/dpe build/signoff

include flow/flow.mk
include signoff/scripts.mk

# the test command of continuous integration
.PHONY: early
early: $(FLOW_RESULTS)/3_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_RESULTS)/3_place.def --out build/signoff/early

ci: test ci-flow equiv early

# the whole sign-off: every stage to GDS and the views, the sign-off command and the own checks
signoff: handoff
	signoff run $(SIGNOFF_CONFIG) -j 8; status=$$?; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status
