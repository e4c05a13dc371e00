SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF_CONFIG := signoff/dpe.toml

.PHONY: all test ci vectors model-check bench signoff clean

all: place

test: model-check bench

model-check:
	$(PYTHON) model/check_mapping.py
	$(PYTHON) model/check_mapping.py --self-test
	$(PYTHON) -m pytest -q model

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench

vectors:
	$(PYTHON) model/gen_cases.py

clean:
	rm -rf build/dpe build/signoff

include flow/flow.mk
