# revision 3 as a metal-only fix on revision 2's routed layout; the flow's own stages on its folder run in a nested
# make, which leaves these rules out
ifeq ($(REV3_NESTED),)
REV3_BUILD ?= build/dpe_rev3
REV3_SOURCE = $(REV3_BUILD)/src
REV3_RESULTS = $(abspath $(REV3_BUILD))/results
REV3_REPORTS = $(abspath $(REV3_BUILD))/reports
REV3_LOGS = $(abspath $(REV3_BUILD))/logs
REV3_PATCHES = $(FIX_PATCHES) eco/revision3/rtl.patch $(wildcard eco/revision3/bench.patch)
REV3_RTL = $(addprefix $(REV3_SOURCE)/,$(FLOW_RTL))
REV3_CONFIG = signoff/dpe_rev3.toml
REV3_ENV = FLOW_SETTINGS=$(ECO_SETTINGS) ECO_KIT=$(ECO_KIT) FLOW_RESULTS=$(REV3_RESULTS) FLOW_REPORTS=$(REV3_REPORTS) \
  FLOW_SRAM_LEF=$(REV3_RESULTS)/sram.lef

.PHONY: rev3 rev3-sources rev3-synth rev3-route rev3-handoff rev3-equiv rev3-bench rev3-masks rev3-picture rev3-proofs

rev3-sources: $(REV3_SOURCE)/design.json
rev3-synth: $(REV3_RESULTS)/1_synth.v
rev3-route: $(REV3_RESULTS)/5_3_fill.odb

# revision 2's set first, since revision 3 starts from its layout
rev3: fix
	$(MAKE) --no-print-directory rev3-handoff

# the frozen RTL, bench and model with the patches of revisions 2 and 3, in a copy
$(REV3_SOURCE)/design.json: $(call flow_hash,$(FLOW_RTL) $(wildcard tb/*.sv tb/proofs/* model/*.py) design.json \
    $(REV3_PATCHES) eco/revision2/sources.py)
	python3 eco/revision2/sources.py --out $(REV3_SOURCE) $(REV3_PATCHES)

# the patched bench on the patched RTL, with the updated kit's Liberty
rev3-bench: $(REV3_SOURCE)/design.json eco-kit
	signoff run $(REV3_CONFIG) --only design,bench -j 8 --out build/signoff/rev3_bench

# the register crossing's proof across both resets: proved on revision 3, failing with design review D4's
# case on revision 2 and on revision 3 with the core reset put back on cross_ack; the three side by side
REV3_PROVE = $(PYTHON) eco/revision3/prove_crossing.py
rev3-proofs: $(REV3_SOURCE)/design.json $(FIX_SOURCE)/design.json
	@mkdir -p $(REV3_BUILD)/proofs
	@$(REV3_PROVE) --rtl $(REV3_SOURCE)/rtl --out $(REV3_BUILD)/proofs/rev3 > $(REV3_BUILD)/proofs/rev3.log 2>&1 & rev3=$$!; \
	$(REV3_PROVE) --rtl $(FIX_SOURCE)/rtl --out $(REV3_BUILD)/proofs/rev2 --expect fail \
	  > $(REV3_BUILD)/proofs/rev2.log 2>&1 & rev2=$$!; \
	$(REV3_PROVE) --rtl $(REV3_SOURCE)/rtl --out $(REV3_BUILD)/proofs/mutant --mutant --expect fail \
	  > $(REV3_BUILD)/proofs/mutant.log 2>&1 & mutant=$$!; \
	status=0; wait $$rev3 || status=1; wait $$rev2 || status=1; wait $$mutant || status=1; \
	cat $(REV3_BUILD)/proofs/rev3.log $(REV3_BUILD)/proofs/rev2.log $(REV3_BUILD)/proofs/mutant.log; exit $$status

# synthesis of the patched RTL: the reference of the fix's equivalence
$(REV3_RESULTS)/1_synth.v: $(REV3_SOURCE)/design.json
	$(MAKE) --no-print-directory REV3_NESTED=1 FIX_NESTED=1 FLOW_BUILD=$(REV3_BUILD) FLOW_RTL="$(REV3_RTL)" synth

# the edits on spare cells: a first pass lists the pins that leave their nets, whose wiring that serves only them is
# cut back in the start DEF, so that a net losing a pin keeps the rest of its wiring (met4 and via3 above all);
# then the edits again on that DEF, routed with every other net held, and spliced
REV3_FIX = $(REV3_ENV) FIX_CHAINS=$(FIX_RESULTS)/scan_chains.tsv FIX_EDITS=$(abspath eco/revision3/edits.tcl)
$(REV3_RESULTS)/5_3_fill.odb: $(call flow_hash,$(FIX_RESULTS)/6_final.def eco/fix.tcl eco/revision3/edits.tcl \
    eco/splice.py eco/trim.py eco/fix_finish.tcl eco/settings.tcl $(FIX_RESULTS)/sram.lef $(FIX_RESULTS)/sram.lib \
    $(FIX_RESULTS)/scan_chains.tsv)
	@mkdir -p $(REV3_RESULTS) $(REV3_REPORTS) $(REV3_LOGS)
	cp $(FIX_RESULTS)/sram.lef $(FIX_RESULTS)/sram.lib $(REV3_RESULTS)/
	$(REV3_FIX) FIX_START=$(FIX_RESULTS)/6_final.def FIX_PHASE=edits \
	  $(PNR) eco/fix.tcl > $(REV3_LOGS)/1_fix_edits.log 2>&1 || { tail $(REV3_LOGS)/1_fix_edits.log; exit 1; }
	python3 eco/trim.py --def $(FIX_RESULTS)/6_final.def --detach $(REV3_RESULTS)/1_fix_detach.tsv \
	  --keep $(REV3_RESULTS)/1_fix_keep.tsv --out $(REV3_RESULTS)/1_fix_start.def --nets $(REV3_RESULTS)/1_fix_trimmed.tsv
	$(REV3_FIX) FIX_START=$(REV3_RESULTS)/1_fix_start.def FIX_TRIMMED=$(REV3_RESULTS)/1_fix_trimmed.tsv \
	  $(PNR) eco/fix.tcl > $(REV3_LOGS)/1_fix.log 2>&1 || { tail $(REV3_LOGS)/1_fix.log; exit 1; }
	grep '^fix:' $(REV3_LOGS)/1_fix.log
	python3 eco/splice.py --start $(REV3_RESULTS)/1_fix_start.def --routed $(REV3_RESULTS)/1_fix_route.def \
	  --nets $(REV3_RESULTS)/1_fix_nets.tsv --drc $(REV3_REPORTS)/1_fix_route_drc.rpt --out $(REV3_RESULTS)/5_3_fill.def
	$(REV3_ENV) $(PNR) eco/fix_finish.tcl > $(REV3_LOGS)/2_finish.log 2>&1 || { tail $(REV3_LOGS)/2_finish.log; exit 1; }

# the flow's own last stages with the updated kit: netlist, extraction, GDS and views
rev3-handoff: $(REV3_RESULTS)/5_3_fill.odb $(REV3_RESULTS)/1_synth.v
	$(MAKE) --no-print-directory REV3_NESTED=1 FIX_NESTED=1 FLOW_BUILD=$(REV3_BUILD) FLOW_SETTINGS=$(ECO_SETTINGS) \
	  ECO_KIT=$(ECO_KIT) -o $(REV3_RESULTS)/5_3_fill.odb handoff

# the masks that the fix changes, against revision 2's stream, with the same unchanged layers
rev3-masks: $(REV3_RESULTS)/5_3_fill.odb
	@mkdir -p $(REV3_BUILD)/masks
	$(PYTHON_EXE) eco/masks.py --start $(FIX_RESULTS)/6_final.gds --fix $(REV3_RESULTS)/6_final.gds \
	  --unchanged $(FIX_UNCHANGED) | tee $(REV3_REPORTS)/masks.txt; status=$${PIPESTATUS[0]}; \
	$(PYTHON_EXE) eco/masks.py --start $(FIX_RESULTS)/6_final.gds --fix $(REV3_RESULTS)/6_final.gds \
	  --self-test $(REV3_BUILD)/masks > $(REV3_BUILD)/masks/self_test.log || { cat $(REV3_BUILD)/masks/self_test.log; status=1; }; \
	tail -1 $(REV3_BUILD)/masks/self_test.log; exit $$status

# pictures of the layout, the last with the changed nets highlighted
rev3-picture: $(REV3_RESULTS)/5_3_fill.odb
	FLOW_RESULTS=$(REV3_RESULTS) FLOW_REPORTS=$(REV3_REPORTS) FLOW_SRAM_LEF=$(REV3_RESULTS)/sram.lef \
	  FLOW_PICTURE_NETS=$(REV3_RESULTS)/1_fix_nets.tsv FLOW_PICTURE_STAGE=6_final QT_QPA_PLATFORM=offscreen \
	  openroad -exit flow/picture.tcl < /dev/null > $(REV3_LOGS)/6_picture.log 2>&1
	convert $(REV3_REPORTS)/6_final_fix.png -resize 1200x -colors 256 $(REV3_REPORTS)/6_final_fix_small.png

# the final netlist against revision 3's RTL, with the scan enable held low
rev3-equiv: $(REV3_RESULTS)/5_3_fill.odb $(REV3_RESULTS)/1_synth.v
	FLOW_RESULTS=$(REV3_RESULTS) FLOW_SRAM_LIB=$(REV3_RESULTS)/sram.lib \
	  $(EQUIVALENCE) $(FLOW_TOP) $(REV3_RESULTS)/6_final.v $(abspath $(REV3_BUILD))/equivalence $(abspath $(REV3_RTL))
endif
