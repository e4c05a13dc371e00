# the 100 MHz grade: revision 4's RTL with the grade's own patch, laid out by the flow's stages on the updated
# kit at a 10 ns core_clk; the flow's stages on the grade's folder run in a nested make, which leaves these rules out
ifeq ($(GRADE_NESTED),)
GRADE_BUILD ?= build/dpe_100
GRADE_SOURCE = $(GRADE_BUILD)/src
GRADE_RESULTS = $(abspath $(GRADE_BUILD))/results
GRADE_REPORTS = $(abspath $(GRADE_BUILD))/reports
GRADE_PATCHES = $(REV4_PATCHES) grade/rtl.patch
GRADE_RTL = $(addprefix $(GRADE_SOURCE)/,$(FLOW_RTL))
GRADE_PERIOD = 10.0
GRADE_CONFIG = signoff/dpe_100.toml
GRADE_SETTINGS = $(abspath grade/settings.tcl)
GRADE_MAKE = $(MAKE) --no-print-directory GRADE_NESTED=1 FIX_NESTED=1 REV3_NESTED=1 REV4_NESTED=1 FLOW_BUILD=$(GRADE_BUILD) \
  FLOW_RTL="$(GRADE_RTL)" FLOW_SETTINGS=$(GRADE_SETTINGS) FLOW_SETTINGS_SOURCES="eco/settings.tcl" \
  ECO_KIT=$(ECO_KIT) CORE_PERIOD=$(GRADE_PERIOD)

.PHONY: grade grade-sources grade-synth grade-place grade-global-route grade-route grade-handoff grade-bench grade-proofs \
  grade-ci-flow grade-equiv grade-early grade-final-equiv grade-picture grade-own-checks

grade: grade-handoff

# revision 4's copy of the sources with the grade's RTL patch on top, and its design description at 10 ns
grade-sources: $(GRADE_SOURCE)/design.json

$(GRADE_SOURCE)/design.json: $(call flow_hash,$(FLOW_RTL) $(wildcard tb/*.sv tb/proofs/* model/*.py) design.json \
    $(GRADE_PATCHES) eco/revision2/sources.py)
	python3 eco/revision2/sources.py --out $(GRADE_SOURCE) --period core_clk=$(GRADE_PERIOD) $(GRADE_PATCHES)

# the flow's stages on the updated kit, each of them once the kit is derived
grade-synth: $(GRADE_SOURCE)/design.json eco-kit
	$(GRADE_MAKE) synth

grade-place: $(GRADE_SOURCE)/design.json eco-kit
	$(GRADE_MAKE) place

grade-global-route: $(GRADE_SOURCE)/design.json eco-kit
	$(GRADE_MAKE) global-route

grade-route: $(GRADE_SOURCE)/design.json eco-kit
	$(GRADE_MAKE) route

grade-handoff: $(GRADE_SOURCE)/design.json eco-kit
	$(GRADE_MAKE) handoff

grade-picture: $(GRADE_SOURCE)/design.json eco-kit
	$(GRADE_MAKE) route-picture

# the floorplan and chain checks on the stitched design, and its equivalence with the grade's RTL
grade-ci-flow: $(GRADE_SOURCE)/design.json eco-kit
	$(GRADE_MAKE) ci-flow

grade-equiv: $(GRADE_SOURCE)/design.json eco-kit
	$(GRADE_MAKE) equiv

# the final netlist against the grade's RTL
grade-final-equiv: grade-handoff
	FLOW_RESULTS=$(GRADE_RESULTS) FLOW_SRAM_LIB=$(GRADE_RESULTS)/sram.lib \
	  $(EQUIVALENCE) $(FLOW_TOP) $(GRADE_RESULTS)/6_final.v $(abspath $(GRADE_BUILD))/final_equivalence $(abspath $(GRADE_RTL))

# the grade's placed design, early
grade-early: grade-place
	CORE_PERIOD=$(GRADE_PERIOD) signoff run $(GRADE_CONFIG) --early $(GRADE_RESULTS)/3_place.def --out build/signoff/grade_early

# the locked bench on the grade's RTL, with mutants and coverage
grade-bench: $(GRADE_SOURCE)/design.json eco-kit
	signoff run $(GRADE_CONFIG) --only design,bench -j 8 --out build/signoff/grade_bench

# the own checks on the grade's layout and netlist, on the updated kit at 10 ns
grade-own-checks: grade-handoff
	$(MAKE) --no-print-directory own-checks OWN_CONFIG=$(GRADE_CONFIG) OWN_ECO=1 OWN_DESIGN=$(GRADE_SOURCE)/design.json \
	  XCHECK_NETLIST=$(GRADE_RESULTS)/6_final.v CORE_PERIOD=$(GRADE_PERIOD)

grade-proofs: $(GRADE_SOURCE)/design.json
	$(PYTHON) $(GRADE_SOURCE)/tb/proofs/prove.py --out $(GRADE_BUILD)/proofs
endif
