# revision 4 as a metal-only fix on revision 3's routed layout; the flow's own stages on its folder run in a nested
# make, which leaves these rules out
ifeq ($(REV4_NESTED),)
REV4_BUILD ?= build/dpe_rev4
REV4_SOURCE = $(REV4_BUILD)/src
REV4_RESULTS = $(abspath $(REV4_BUILD))/results
REV4_REPORTS = $(abspath $(REV4_BUILD))/reports
REV4_LOGS = $(abspath $(REV4_BUILD))/logs
REV4_PATCHES = $(REV3_PATCHES) eco/revision4/rtl.patch $(wildcard eco/revision4/bench.patch)
REV4_RTL = $(addprefix $(REV4_SOURCE)/,$(FLOW_RTL))
REV4_CONFIG = signoff/dpe_rev4.toml
REV4_ENV = FLOW_SETTINGS=$(ECO_SETTINGS) ECO_KIT=$(ECO_KIT) FLOW_RESULTS=$(REV4_RESULTS) FLOW_REPORTS=$(REV4_REPORTS) \
  FLOW_SRAM_LEF=$(REV4_RESULTS)/sram.lef

.PHONY: rev4 rev4-sources rev4-synth rev4-route rev4-handoff rev4-equiv rev4-bench rev4-masks rev4-picture rev4-proofs

rev4-sources: $(REV4_SOURCE)/design.json
rev4-synth: $(REV4_RESULTS)/1_synth.v
rev4-route: $(REV4_RESULTS)/5_3_fill.odb

# revision 3's layout first, since revision 4 starts from it
rev4: rev3
	$(MAKE) --no-print-directory rev4-handoff

# the frozen RTL, bench and model with the patches of revisions 2, 3 and 4, in a copy
$(REV4_SOURCE)/design.json: $(call flow_hash,$(FLOW_RTL) $(wildcard tb/*.sv tb/proofs/* model/*.py) design.json \
    $(REV4_PATCHES) eco/revision2/sources.py)
	python3 eco/revision2/sources.py --out $(REV4_SOURCE) $(REV4_PATCHES)

# the patched bench on the patched RTL, with the updated kit's Liberty
rev4-bench: $(REV4_SOURCE)/design.json eco-kit
	signoff run $(REV4_CONFIG) --only design,bench -j 8 --out build/signoff/rev4_bench

# the register crossing's proof on revision 4, which keeps revision 3's crossing: proved on revision 4, failing
# with design review D4's case on revision 2 and on revision 4 with the core reset put back on cross_ack
rev4-proofs: $(REV4_SOURCE)/design.json $(FIX_SOURCE)/design.json
	@mkdir -p $(REV4_BUILD)/proofs
	@$(REV3_PROVE) --rtl $(REV4_SOURCE)/rtl --out $(REV4_BUILD)/proofs/rev4 > $(REV4_BUILD)/proofs/rev4.log 2>&1 & rev4=$$!; \
	$(REV3_PROVE) --rtl $(FIX_SOURCE)/rtl --out $(REV4_BUILD)/proofs/rev2 --expect fail \
	  > $(REV4_BUILD)/proofs/rev2.log 2>&1 & rev2=$$!; \
	$(REV3_PROVE) --rtl $(REV4_SOURCE)/rtl --out $(REV4_BUILD)/proofs/mutant --mutant --expect fail \
	  > $(REV4_BUILD)/proofs/mutant.log 2>&1 & mutant=$$!; \
	status=0; wait $$rev4 || status=1; wait $$rev2 || status=1; wait $$mutant || status=1; \
	cat $(REV4_BUILD)/proofs/rev4.log $(REV4_BUILD)/proofs/rev2.log $(REV4_BUILD)/proofs/mutant.log; exit $$status

# synthesis of the patched RTL: the reference of the fix's equivalence
$(REV4_RESULTS)/1_synth.v: $(REV4_SOURCE)/design.json
	$(MAKE) --no-print-directory REV4_NESTED=1 REV3_NESTED=1 FIX_NESTED=1 FLOW_BUILD=$(REV4_BUILD) FLOW_RTL="$(REV4_RTL)" synth

# the edits on spare cells, in two passes as for revision 3: the wiring that served only a pin leaving its net is
# cut back in the start DEF, then the edits are made again on that DEF and routed with every other net held
REV4_FIX = $(REV4_ENV) FIX_CHAINS=$(REV3_RESULTS)/scan_chains.tsv FIX_EDITS=$(abspath eco/revision4/edits.tcl)
$(REV4_RESULTS)/5_3_fill.odb: $(call flow_hash,$(REV3_RESULTS)/6_final.def eco/fix.tcl eco/revision4/edits.tcl \
    eco/splice.py eco/trim.py eco/fix_finish.tcl eco/settings.tcl $(REV3_RESULTS)/sram.lef $(REV3_RESULTS)/sram.lib \
    $(REV3_RESULTS)/scan_chains.tsv)
	@mkdir -p $(REV4_RESULTS) $(REV4_REPORTS) $(REV4_LOGS)
	cp $(REV3_RESULTS)/sram.lef $(REV3_RESULTS)/sram.lib $(REV4_RESULTS)/
	$(REV4_FIX) FIX_START=$(REV3_RESULTS)/6_final.def FIX_PHASE=edits \
	  $(PNR) eco/fix.tcl > $(REV4_LOGS)/1_fix_edits.log 2>&1 || { tail $(REV4_LOGS)/1_fix_edits.log; exit 1; }
	python3 eco/trim.py --def $(REV3_RESULTS)/6_final.def --detach $(REV4_RESULTS)/1_fix_detach.tsv \
	  --keep $(REV4_RESULTS)/1_fix_keep.tsv --out $(REV4_RESULTS)/1_fix_start.def --nets $(REV4_RESULTS)/1_fix_trimmed.tsv
	$(REV4_FIX) FIX_START=$(REV4_RESULTS)/1_fix_start.def FIX_TRIMMED=$(REV4_RESULTS)/1_fix_trimmed.tsv \
	  $(PNR) eco/fix.tcl > $(REV4_LOGS)/1_fix.log 2>&1 || { tail $(REV4_LOGS)/1_fix.log; exit 1; }
	grep '^fix:' $(REV4_LOGS)/1_fix.log
	python3 eco/splice.py --start $(REV4_RESULTS)/1_fix_start.def --routed $(REV4_RESULTS)/1_fix_route.def \
	  --nets $(REV4_RESULTS)/1_fix_nets.tsv --drc $(REV4_REPORTS)/1_fix_route_drc.rpt --out $(REV4_RESULTS)/5_3_fill.def
	$(REV4_ENV) $(PNR) eco/fix_finish.tcl > $(REV4_LOGS)/2_finish.log 2>&1 || { tail $(REV4_LOGS)/2_finish.log; exit 1; }

# the flow's own last stages with the updated kit: netlist, extraction, GDS and views
rev4-handoff: $(REV4_RESULTS)/5_3_fill.odb $(REV4_RESULTS)/1_synth.v
	$(MAKE) --no-print-directory REV4_NESTED=1 REV3_NESTED=1 FIX_NESTED=1 FLOW_BUILD=$(REV4_BUILD) \
	  FLOW_SETTINGS=$(ECO_SETTINGS) ECO_KIT=$(ECO_KIT) -o $(REV4_RESULTS)/5_3_fill.odb handoff

# the masks that the fix changes, against revision 3's stream, with the same unchanged layers
rev4-masks: $(REV4_RESULTS)/5_3_fill.odb
	@mkdir -p $(REV4_BUILD)/masks
	$(PYTHON_EXE) eco/masks.py --start $(REV3_RESULTS)/6_final.gds --fix $(REV4_RESULTS)/6_final.gds \
	  --unchanged $(FIX_UNCHANGED) | tee $(REV4_REPORTS)/masks.txt; status=$${PIPESTATUS[0]}; \
	$(PYTHON_EXE) eco/masks.py --start $(REV3_RESULTS)/6_final.gds --fix $(REV4_RESULTS)/6_final.gds \
	  --self-test $(REV4_BUILD)/masks > $(REV4_BUILD)/masks/self_test.log || { cat $(REV4_BUILD)/masks/self_test.log; status=1; }; \
	tail -1 $(REV4_BUILD)/masks/self_test.log; exit $$status

# pictures of the layout, the last with the changed nets highlighted
rev4-picture: $(REV4_RESULTS)/5_3_fill.odb
	FLOW_RESULTS=$(REV4_RESULTS) FLOW_REPORTS=$(REV4_REPORTS) FLOW_SRAM_LEF=$(REV4_RESULTS)/sram.lef \
	  FLOW_PICTURE_NETS=$(REV4_RESULTS)/1_fix_nets.tsv FLOW_PICTURE_STAGE=6_final QT_QPA_PLATFORM=offscreen \
	  openroad -exit flow/picture.tcl < /dev/null > $(REV4_LOGS)/6_picture.log 2>&1
	convert $(REV4_REPORTS)/6_final_fix.png -resize 1200x -colors 256 $(REV4_REPORTS)/6_final_fix_small.png

# the final netlist against revision 4's RTL, with the scan enable held low
rev4-equiv: $(REV4_RESULTS)/5_3_fill.odb $(REV4_RESULTS)/1_synth.v
	FLOW_RESULTS=$(REV4_RESULTS) FLOW_SRAM_LIB=$(REV4_RESULTS)/sram.lib \
	  $(EQUIVALENCE) $(FLOW_TOP) $(REV4_RESULTS)/6_final.v $(abspath $(REV4_BUILD))/equivalence $(abspath $(REV4_RTL))
endif
