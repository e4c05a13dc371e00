# the compact derivative: revision 4's RTL at 80 MHz, laid out by the flow's stages on the updated kit in the
# second SoC's 2:1 slot; the flow's stages on the derivative's folder run in a nested make, which leaves these
# rules out
ifeq ($(COMPACT_NESTED),)
COMPACT_BUILD ?= build/dpe_compact
COMPACT_SOURCE = $(COMPACT_BUILD)/src
COMPACT_RESULTS = $(abspath $(COMPACT_BUILD))/results
COMPACT_REPORTS = $(abspath $(COMPACT_BUILD))/reports
COMPACT_RTL = $(addprefix $(COMPACT_SOURCE)/,$(FLOW_RTL))
COMPACT_CONFIG = signoff/dpe_compact.toml
COMPACT_SETTINGS = $(abspath compact/settings.tcl)
COMPACT_MAKE = $(MAKE) --no-print-directory COMPACT_NESTED=1 GRADE_NESTED=1 FIX_NESTED=1 REV3_NESTED=1 REV4_NESTED=1 FLOW_BUILD=$(COMPACT_BUILD) \
  FLOW_RTL="$(COMPACT_RTL)" FLOW_SETTINGS=$(COMPACT_SETTINGS) FLOW_SETTINGS_SOURCES="eco/settings.tcl" \
  ECO_KIT=$(ECO_KIT)

.PHONY: compact compact-sources compact-synth compact-place compact-global-route compact-route compact-handoff \
  compact-bench compact-ci-flow compact-equiv compact-early compact-final-equiv compact-place-picture compact-picture \
  compact-own-checks

compact: compact-handoff

# revision 4's copy of the sources
compact-sources: $(COMPACT_SOURCE)/design.json

$(COMPACT_SOURCE)/design.json: $(call flow_hash,$(FLOW_RTL) $(wildcard tb/*.sv tb/proofs/* model/*.py) design.json \
    $(REV4_PATCHES) eco/revision2/sources.py)
	python3 eco/revision2/sources.py --out $(COMPACT_SOURCE) $(REV4_PATCHES)

# the flow's stages on the updated kit, each of them once the kit is derived
compact-synth: $(COMPACT_SOURCE)/design.json eco-kit
	$(COMPACT_MAKE) synth

compact-place: $(COMPACT_SOURCE)/design.json eco-kit
	$(COMPACT_MAKE) place

compact-global-route: $(COMPACT_SOURCE)/design.json eco-kit
	$(COMPACT_MAKE) global-route

compact-route: $(COMPACT_SOURCE)/design.json eco-kit
	$(COMPACT_MAKE) route

compact-handoff: $(COMPACT_SOURCE)/design.json eco-kit
	$(COMPACT_MAKE) handoff

compact-place-picture: $(COMPACT_SOURCE)/design.json eco-kit
	$(COMPACT_MAKE) place-picture

compact-picture: $(COMPACT_SOURCE)/design.json eco-kit
	$(COMPACT_MAKE) route-picture

# the floorplan and chain checks on the stitched design, and its equivalence with revision 2's RTL
compact-ci-flow: $(COMPACT_SOURCE)/design.json eco-kit
	$(COMPACT_MAKE) ci-flow

compact-equiv: $(COMPACT_SOURCE)/design.json eco-kit
	$(COMPACT_MAKE) equiv

# the final netlist against revision 2's RTL
compact-final-equiv: compact-handoff
	FLOW_RESULTS=$(COMPACT_RESULTS) FLOW_SRAM_LIB=$(COMPACT_RESULTS)/sram.lib \
	  $(EQUIVALENCE) $(FLOW_TOP) $(COMPACT_RESULTS)/6_final.v $(abspath $(COMPACT_BUILD))/final_equivalence \
	  $(abspath $(COMPACT_RTL))

# the derivative's placed design, early
compact-early: compact-place
	signoff run $(COMPACT_CONFIG) --early $(COMPACT_RESULTS)/3_place.def --out build/signoff/compact_early

# the locked bench on revision 2's RTL
compact-bench: $(COMPACT_SOURCE)/design.json eco-kit
	signoff run $(COMPACT_CONFIG) --only lock,design,bench -j 8 --out build/signoff/compact_bench

# the own checks on the derivative's layout and netlist, on the updated kit
compact-own-checks: compact-handoff
	$(MAKE) --no-print-directory own-checks OWN_CONFIG=$(COMPACT_CONFIG) OWN_ECO=1 OWN_DESIGN=$(COMPACT_SOURCE)/design.json \
	  XCHECK_NETLIST=$(COMPACT_RESULTS)/6_final.v
endif
