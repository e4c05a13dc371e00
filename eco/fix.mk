# revision 2 as a metal-only fix on the kit update's routed layout; the flow's own stages on the fix's
# folder run in a nested make, which leaves these rules out
ifeq ($(FIX_NESTED),)
FIX_BUILD ?= build/dpe_fix
FIX_SOURCE = $(FIX_BUILD)/src
FIX_RESULTS = $(abspath $(FIX_BUILD))/results
FIX_REPORTS = $(abspath $(FIX_BUILD))/reports
FIX_LOGS = $(abspath $(FIX_BUILD))/logs
FIX_PATCHES = $(wildcard eco/revision2/*.patch)
FIX_RTL = $(addprefix $(FIX_SOURCE)/,$(FLOW_RTL))
FIX_LIBERTY = sky130_fd_sc_hd__tt_025C_1v80.lib
FIX_ENV = FLOW_SETTINGS=$(ECO_SETTINGS) ECO_KIT=$(ECO_KIT) FLOW_RESULTS=$(FIX_RESULTS) FLOW_REPORTS=$(FIX_REPORTS) \
  FLOW_SRAM_LEF=$(FIX_RESULTS)/sram.lef

.PHONY: fix fix-sources fix-synth fix-route fix-handoff fix-equiv fix-bench fix-masks fix-picture fix-proofs

fix-sources: $(FIX_SOURCE)/design.json
fix-synth: $(FIX_RESULTS)/1_synth.v
fix-route: $(FIX_RESULTS)/5_3_fill.odb

# the kit update's set first, since the fix starts from its layout
fix: eco
	$(MAKE) --no-print-directory fix-handoff

# the frozen RTL, bench and model with the patches of revision 2, in a copy
$(FIX_SOURCE)/design.json: $(call flow_hash,$(FLOW_RTL) $(wildcard tb/*.sv tb/proofs/* model/*.py) design.json \
    $(FIX_PATCHES) eco/revision2/sources.py)
	python3 eco/revision2/sources.py --out $(FIX_SOURCE) $(FIX_PATCHES)

# the patched model's tests, and the patched bench on the patched RTL; the configuration's Liberty is the
# updated kit's
fix-bench: $(FIX_SOURCE)/design.json eco-kit
	$(PYTHON) -m pytest -q $(FIX_SOURCE)/model
	signoff run signoff/dpe_fix.toml --only design,bench -j 8 --out build/signoff/fix_bench

# the proofs of the patched copy: surviving mutants of release 1 and the INPUT_HELD rule
fix-proofs: $(FIX_SOURCE)/design.json
	$(PYTHON) $(FIX_SOURCE)/tb/proofs/prove.py --out $(FIX_BUILD)/proofs

# synthesis of the patched RTL: the reference of the fix's equivalence
$(FIX_RESULTS)/1_synth.v: $(FIX_SOURCE)/design.json
	$(MAKE) --no-print-directory FIX_NESTED=1 FLOW_BUILD=$(FIX_BUILD) FLOW_RTL="$(FIX_RTL)" synth

# the edits on spare cells, routed with every other net held, spliced into the start DEF
$(FIX_RESULTS)/5_3_fill.odb: $(call flow_hash,$(ECO_RESULTS)/6_final.def eco/fix.tcl eco/revision2/edits.tcl \
    eco/splice.py eco/fix_finish.tcl eco/settings.tcl eco/revision2/check_slot.py $(ECO_RESULTS)/sram.lef $(ECO_RESULTS)/sram.lib $(ECO_RESULTS)/scan_chains.tsv)
	@mkdir -p $(FIX_RESULTS) $(FIX_REPORTS) $(FIX_LOGS)
	cp $(ECO_RESULTS)/sram.lef $(ECO_RESULTS)/sram.lib $(FIX_RESULTS)/
	python3 eco/revision2/check_slot.py --netlist $(ECO_RESULTS)/6_final.v --liberty $(ECO_KIT)/lib/$(FIX_LIBERTY) \
	  --edits eco/revision2/edits.tcl
	python3 eco/revision2/check_slot.py --netlist $(ECO_RESULTS)/6_final.v --liberty $(ECO_KIT)/lib/$(FIX_LIBERTY) \
	  --edits eco/revision2/edits.tcl --self-test
	$(FIX_ENV) FIX_START=$(ECO_RESULTS)/6_final.def FIX_CHAINS=$(ECO_RESULTS)/scan_chains.tsv \
	  FIX_EDITS=$(abspath eco/revision2/edits.tcl) \
	  $(PNR) eco/fix.tcl > $(FIX_LOGS)/1_fix.log 2>&1 || { tail $(FIX_LOGS)/1_fix.log; exit 1; }
	grep '^fix:' $(FIX_LOGS)/1_fix.log
	python3 eco/splice.py --start $(ECO_RESULTS)/6_final.def --routed $(FIX_RESULTS)/1_fix_route.def \
	  --nets $(FIX_RESULTS)/1_fix_nets.tsv --drc $(FIX_REPORTS)/1_fix_route_drc.rpt --out $(FIX_RESULTS)/5_3_fill.def
	$(FIX_ENV) $(PNR) eco/fix_finish.tcl > $(FIX_LOGS)/2_finish.log 2>&1 || { tail $(FIX_LOGS)/2_finish.log; exit 1; }

# the flow's own last stages with the updated kit: netlist, extraction, GDS and views
fix-handoff: $(FIX_RESULTS)/5_3_fill.odb $(FIX_RESULTS)/1_synth.v
	$(MAKE) --no-print-directory FIX_NESTED=1 FLOW_BUILD=$(FIX_BUILD) FLOW_SETTINGS=$(ECO_SETTINGS) ECO_KIT=$(ECO_KIT) \
	  -o $(FIX_RESULTS)/5_3_fill.odb handoff

# the masks whose drawing the fix changes, against the kit update's stream; base layers, via3, met4, via4 and met5
# must not change, and the self-test moves one met4 shape
FIX_UNCHANGED = nwell,diff,tap,poly,licon1,li1,nsdm,psdm,npc,hvtp,via3,met4,via4,met5
fix-masks: $(FIX_RESULTS)/5_3_fill.odb
	@mkdir -p $(FIX_BUILD)/masks
	$(PYTHON_EXE) eco/masks.py --start $(ECO_RESULTS)/6_final.gds --fix $(FIX_RESULTS)/6_final.gds \
	  --unchanged $(FIX_UNCHANGED) | tee $(FIX_REPORTS)/masks.txt; status=$${PIPESTATUS[0]}; \
	$(PYTHON_EXE) eco/masks.py --start $(ECO_RESULTS)/6_final.gds --fix $(FIX_RESULTS)/6_final.gds \
	  --self-test $(FIX_BUILD)/masks > $(FIX_BUILD)/masks/self_test.log || { cat $(FIX_BUILD)/masks/self_test.log; status=1; }; \
	tail -1 $(FIX_BUILD)/masks/self_test.log; exit $$status

# pictures of the fix's layout, the last with its changed nets highlighted
fix-picture: $(FIX_RESULTS)/5_3_fill.odb
	FLOW_RESULTS=$(FIX_RESULTS) FLOW_REPORTS=$(FIX_REPORTS) FLOW_SRAM_LEF=$(FIX_RESULTS)/sram.lef \
	  FLOW_PICTURE_NETS=$(FIX_RESULTS)/1_fix_nets.tsv FLOW_PICTURE_STAGE=6_final QT_QPA_PLATFORM=offscreen \
	  openroad -exit flow/picture.tcl < /dev/null > $(FIX_LOGS)/6_picture.log 2>&1
	convert $(FIX_REPORTS)/6_final_fix.png -resize 1200x -colors 256 $(FIX_REPORTS)/6_final_fix_small.png

# the fix's netlist against the patched RTL, with the scan enable held low
fix-equiv: $(FIX_RESULTS)/5_3_fill.odb $(FIX_RESULTS)/1_synth.v
	FLOW_RESULTS=$(FIX_RESULTS) FLOW_SRAM_LIB=$(FIX_RESULTS)/sram.lib \
	  $(EQUIVALENCE) $(FLOW_TOP) $(FIX_RESULTS)/6_final.v $(abspath $(FIX_BUILD))/equivalence $(abspath $(FIX_RTL))
endif
