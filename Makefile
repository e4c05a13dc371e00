SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF_CONFIG := signoff/dpe.toml

.PHONY: all test ci vectors model-check bench proofs signoff clean

all: handoff

test: model-check bench proofs

model-check:
	$(PYTHON) model/check_mapping.py
	$(PYTHON) model/check_mapping.py --self-test
	$(PYTHON) -m pytest -q model

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j 8 --out build/signoff/bench

# mutants that no legal input can show, proved equal to the design under the interface's input limits
proofs:
	$(PYTHON) tb/proofs/prove.py --out build/proofs

vectors:
	$(PYTHON) model/gen_cases.py

clean:
	rm -rf build/dpe build/dpe_eco build/dpe_fix build/dpe_rev3 build/dpe_rev4 build/dpe_100 build/dpe_compact build/signoff build/timing_sim

include flow/flow.mk
include signoff/scripts.mk
include eco/eco.mk
include eco/fix.mk
include eco/rev3.mk
include eco/rev4.mk
include grade/grade.mk
include compact/compact.mk

# the test command of continuous integration
.PHONY: early
early: $(FLOW_RESULTS)/3_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_RESULTS)/3_place.def --out build/signoff/early

ci: test fix-bench fix-proofs rev4-bench rev4-proofs ci-flow equiv early grade-bench grade-ci-flow grade-equiv \
  grade-early compact-ci-flow compact-early

# the whole sign-off of the six configurations, the frozen design, the kit update's ECO, revision 2's and
# revision 4's metal-only fixes, the 100 MHz grade and the compact derivative: every stage to GDS and the views,
# the sign-off command on the six, the own checks and the twelve timing simulations; SIGNOFF_OPTIONS=--release
# for a release. Revision 3's layout is built as revision 4's start. At most three sign-off runs go side by side,
# since each holds several GB, so the grade's starts when the frozen design's ends, the derivative's when the kit
# update's ends and revision 4's when revision 2's ends. The timing simulations run beside the own checks
SIGNOFF_ECO_CONFIG := signoff/dpe_eco.toml
SIGNOFF_FIX_CONFIG := signoff/dpe_fix.toml
SIGNOFF_OPTIONS ?=
SIGNOFF_LOGS = build/signoff_logs
signoff: handoff eco fix rev4 grade compact
	@mkdir -p $(SIGNOFF_LOGS)
	signoff run $(SIGNOFF_CONFIG) -j 5 $(SIGNOFF_OPTIONS) > $(SIGNOFF_LOGS)/dpe.log 2>&1 & frozen=$$!; \
	signoff run $(SIGNOFF_ECO_CONFIG) -j 5 $(SIGNOFF_OPTIONS) > $(SIGNOFF_LOGS)/dpe_eco.log 2>&1 & kit=$$!; \
	signoff run $(SIGNOFF_FIX_CONFIG) -j 5 $(SIGNOFF_OPTIONS) > $(SIGNOFF_LOGS)/dpe_fix.log 2>&1 & fix=$$!; \
	wait $$frozen; status=$$?; \
	signoff run $(GRADE_CONFIG) -j 5 $(SIGNOFF_OPTIONS) > $(SIGNOFF_LOGS)/dpe_100.log 2>&1 & grade=$$!; \
	wait $$kit || status=1; \
	signoff run $(COMPACT_CONFIG) -j 5 $(SIGNOFF_OPTIONS) > $(SIGNOFF_LOGS)/dpe_compact.log 2>&1 & compact=$$!; \
	wait $$fix || status=1; \
	signoff run $(REV4_CONFIG) -j 5 $(SIGNOFF_OPTIONS) > $(SIGNOFF_LOGS)/dpe_rev4.log 2>&1 & rev4=$$!; \
	wait $$grade || status=1; wait $$compact || status=1; wait $$rev4 || status=1; \
	cat $(foreach name,dpe dpe_eco dpe_fix dpe_rev4 dpe_100 dpe_compact,$(SIGNOFF_LOGS)/$(name).log); \
	$(MAKE) --no-print-directory timing-sim-runs > $(SIGNOFF_LOGS)/timing_sim.log 2>&1 & timing=$$!; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(MAKE) --no-print-directory own-checks OWN_CONFIG=$(SIGNOFF_ECO_CONFIG) OWN_ECO=1 \
	  XCHECK_NETLIST=$(ECO_RESULTS)/6_final.v || status=1; \
	$(MAKE) --no-print-directory own-checks OWN_CONFIG=$(SIGNOFF_FIX_CONFIG) OWN_ECO=1 \
	  OWN_DESIGN=$(FIX_SOURCE)/design.json XCHECK_NETLIST=$(FIX_RESULTS)/6_final.v || status=1; \
	$(MAKE) --no-print-directory eco-changes || status=1; \
	$(MAKE) --no-print-directory eco-equiv || status=1; \
	$(MAKE) --no-print-directory fix-equiv || status=1; \
	$(MAKE) --no-print-directory fix-masks || status=1; \
	$(MAKE) --no-print-directory own-checks OWN_CONFIG=$(REV4_CONFIG) OWN_ECO=1 \
	  OWN_DESIGN=$(REV4_SOURCE)/design.json XCHECK_NETLIST=$(REV4_RESULTS)/6_final.v || status=1; \
	$(MAKE) --no-print-directory rev4-equiv || status=1; \
	$(MAKE) --no-print-directory rev4-masks || status=1; \
	$(MAKE) --no-print-directory grade-own-checks || status=1; \
	$(MAKE) --no-print-directory grade-final-equiv || status=1; \
	$(MAKE) --no-print-directory compact-own-checks || status=1; \
	$(MAKE) --no-print-directory compact-final-equiv || status=1; \
	wait $$timing || status=1; \
	cat $(SIGNOFF_LOGS)/timing_sim.log; \
	$(MAKE) --no-print-directory timing-sim-self-test || status=1; \
	exit $$status
