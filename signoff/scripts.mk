# the project's own checks, for what sign-off does not measure
OWN_SCRIPTS = signoff/scripts
OWN_SIMULATOR ?= $(SIMULATE)
OWN_TIMER = $(PNR)
# the configuration whose layout is checked (signoff/dpe_eco.toml for the ECO), or another layout,
# e.g. OWN_DEF=build/dpe/results/3_place.def
OWN_CONFIG ?= signoff/dpe.toml
# the design description whose RTL the four-state check simulates (the patched copy for revision 2)
OWN_DESIGN ?= design.json
OWN_DEF ?=
OWN_LAYOUT = --config $(OWN_CONFIG) $(if $(OWN_DEF),--def $(OWN_DEF))
# eco-dryrun derives the kit first
OWN_CHECKS = xcheck eco-dryrun clock-check sram-slack utilization scan-shift

export OWN_TIMER
export PYTHONDONTWRITEBYTECODE = 1

.PHONY: own-checks kit-update $(OWN_CHECKS)

# each target runs its check and then the check's self-test, and fails if either fails

# no control output unknown after reset, in four-state simulations of the RTL and of the synthesized netlist
# (another netlist with XCHECK_NETLIST, e.g. build/dpe/results/6_final.v)
xcheck:
	python3 $(OWN_SCRIPTS)/xcheck.py --simulator $(OWN_SIMULATOR) --design $(OWN_DESIGN); status=$$?; \
	python3 $(OWN_SCRIPTS)/xcheck.py --simulator $(OWN_SIMULATOR) --design $(OWN_DESIGN) --netlist $(XCHECK_NETLIST) || status=1; \
	python3 $(OWN_SCRIPTS)/xcheck.py --simulator $(OWN_SIMULATOR) --synthesizer "$(SYNTHESIZE)" --self-test || status=1; \
	exit $$status

# Liberty without the banned cells, and the scaled layer RC and extraction rules, under build/scripts/kit
kit-update:
	python3 $(OWN_SCRIPTS)/kit_update.py derive

# banned cells, clock figures, and what fails with the scaled RC against the kit's
# OWN_ECO=1 judges the layout as an ECO result: no banned cell, and nothing failing with the scaled RC
eco-dryrun: kit-update
	python3 $(OWN_SCRIPTS)/kit_update.py report $(OWN_LAYOUT) $(if $(OWN_ECO),--eco); status=$$?; \
	python3 $(OWN_SCRIPTS)/kit_update.py self-test || status=1; \
	exit $$status

# core_clk insertion and skew, and the clock slew, at every corner in each mode; the insertion midway between
# early and late within the specification's 3.35 ns target, and the late arrival with the derate under 3.5 ns
clock-check:
	python3 $(OWN_SCRIPTS)/clock_check.py $(OWN_LAYOUT) --max-insertion 3.35 --max-late 3.5; status=$$?; \
	python3 $(OWN_SCRIPTS)/clock_check.py --self-test || status=1; \
	exit $$status

# worst setup slack at the nine SRAMs at the slow corner in func: read data, address, write data and enable,
# and select, each at least 0.5 ns
sram-slack:
	python3 $(OWN_SCRIPTS)/sram_slack.py $(OWN_LAYOUT) --min-slack 0.5; status=$$?; \
	python3 $(OWN_SCRIPTS)/sram_slack.py $(OWN_LAYOUT) --min-slack 0.5 --self-test || status=1; \
	exit $$status

# standard cells and the nine SRAMs over the core area
utilization:
	python3 $(OWN_SCRIPTS)/utilization.py $(OWN_LAYOUT); status=$$?; \
	python3 $(OWN_SCRIPTS)/utilization.py $(OWN_LAYOUT) --self-test || status=1; \
	exit $$status

# every chain of the final netlist, in shift mode, repeats its scan input exactly its length later
scan-shift:
	python3 $(OWN_SCRIPTS)/scan_shift.py --simulator $(OWN_SIMULATOR) $(OWN_LAYOUT); status=$$?; \
	python3 $(OWN_SCRIPTS)/scan_shift.py --simulator $(OWN_SIMULATOR) $(OWN_LAYOUT) --self-test || status=1; \
	exit $$status

# every check runs, and the target fails at the end if any did
own-checks:
	@status=0; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || status=1; \
	done; \
	exit $$status

# timing simulation of the six final netlists at ss and ff with their SDF, side by side at one thread each;
# timing-sim-runs takes the hand-off sets as they stand, timing-sim builds them first
TSIM_OUT = build/timing_sim
TSIM_RUNS = $(foreach config,dpe dpe_eco dpe_fix dpe_rev4 dpe_100 dpe_compact,$(config):slow $(config):fast)

.PHONY: timing-sim timing-sim-runs timing-sim-self-test timing-sim-erratum
timing-sim: handoff eco fix rev4 grade compact
	$(MAKE) --no-print-directory timing-sim-runs

timing-sim-runs:
	@mkdir -p $(TSIM_OUT)
	@status=0; jobs=""; \
	for run in $(TSIM_RUNS); do \
	  python3 $(OWN_SCRIPTS)/timing_sim.py --simulator "$(TIMING_SIMULATE)" --out $(TSIM_OUT) \
	    --config $${run%:*} --corner $${run#*:} > $(TSIM_OUT)/$${run%:*}-$${run#*:}.log 2>&1 & jobs="$$jobs $$!"; \
	done; \
	for job in $$jobs; do wait $$job || status=1; done; \
	for run in $(TSIM_RUNS); do tail -1 $(TSIM_OUT)/$${run%:*}-$${run#*:}.log; done; \
	python3 $(OWN_SCRIPTS)/timing_sim.py --summary --out $(TSIM_OUT) || status=1; \
	exit $$status

# the harness on bad inputs: a period below the frozen netlist's minimum, a late capture on its worst ff hold path,
# an SDF with an entry missing or a repeated row changed, an SDF naming an instance that does not exist, and the
# crossing test on revision 2's netlist where that shows mixed reads
timing-sim-self-test:
	python3 $(OWN_SCRIPTS)/timing_sim.py --simulator "$(TIMING_SIMULATE)" --out $(TSIM_OUT) --self-test

# the crossing test on revision 2's netlist at ss and ff (design review D4), outside make signoff: what it shows is
# recorded under $(TSIM_OUT)/erratum, and only a run that did not finish fails
timing-sim-erratum:
	@mkdir -p $(TSIM_OUT)/erratum
	@status=0; jobs=""; \
	for corner in slow fast; do \
	  python3 $(OWN_SCRIPTS)/timing_sim.py --simulator "$(TIMING_SIMULATE)" --out $(TSIM_OUT) --erratum \
	    --corner $$corner > $(TSIM_OUT)/erratum/dpe_fix-$$corner.log 2>&1 & jobs="$$jobs $$!"; \
	done; \
	for job in $$jobs; do wait $$job || status=1; done; \
	for corner in slow fast; do tail -1 $(TSIM_OUT)/erratum/dpe_fix-$$corner.log; done; \
	python3 $(OWN_SCRIPTS)/timing_sim.py --summary --erratum --out $(TSIM_OUT) || status=1; \
	exit $$status
