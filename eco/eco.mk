# kit update by ECO on the frozen routed database
ECO_BUILD ?= build/dpe_eco
ECO_START = $(abspath $(ECO_BUILD))/start
ECO_RESULTS = $(abspath $(ECO_BUILD))/results
ECO_REPORTS = $(abspath $(ECO_BUILD))/reports
ECO_LOGS = $(abspath $(ECO_BUILD))/logs
ECO_KIT = $(abspath $(ECO_BUILD))/kit
ECO_SETTINGS = $(abspath eco/settings.tcl)
export ECO_KIT
ECO_ENV = ECO_KIT=$(ECO_KIT) ECO_RESULTS=$(ECO_RESULTS) FLOW_SETTINGS=$(ECO_SETTINGS) FLOW_RESULTS=$(ECO_START) \
  FLOW_REPORTS=$(ECO_REPORTS) FLOW_SRAM_LEF=$(FLOW_SRAM_LEF) FLOW_SRAM_LIB=$(FLOW_SRAM_LIB)
ECO_HASHES = $(call flow_hash,eco/settings.tcl flow/settings.tcl flow/common.tcl $(ECO_KIT)/manifest.json)

.PHONY: eco eco-kit eco-route eco-handoff eco-changes eco-equiv

eco-kit: $(ECO_KIT)/manifest.json
eco-route: $(ECO_RESULTS)/5_3_fill.odb
eco: eco-handoff

# the updated kit: Liberty without the banned families, scaled layer RC and extraction rules
$(ECO_KIT)/manifest.json: $(call flow_hash,signoff/scripts/kit_update.py)
	@mkdir -p $(ECO_BUILD)
	python3 signoff/scripts/kit_update.py derive --kit $(ECO_BUILD)/kit > $(ECO_BUILD)/kit_update.log 2>&1 \
	  || { cat $(ECO_BUILD)/kit_update.log; exit 1; }
	tail -1 $(ECO_BUILD)/kit_update.log

# a copy of the frozen routed database, and its extraction with the scaled rules
$(ECO_START)/6_final.def: $(call flow_hash,$(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/6_final.def)
	@mkdir -p $(ECO_START) $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_LOGS)
	cp $(FLOW_RESULTS)/6_final.odb $(ECO_START)/6_final.odb
	cp $(FLOW_RESULTS)/scan_chains.tsv $(ECO_RESULTS)/scan_chains.tsv
	cp $(FLOW_RESULTS)/6_final.def $@

$(ECO_START)/6_final_%.spef: $(call flow_hash,$(ECO_START)/6_final.def flow/extract.tcl) $(ECO_HASHES)
	$(ECO_ENV) FLOW_RC=$* $(FLOW_EXTRACT) flow/extract.tcl > $(ECO_LOGS)/0_extract_$*.log 2>&1 \
	  || { tail $(ECO_LOGS)/0_extract_$*.log; exit 1; }

# sizing and buffering on the scaled extraction, with only new and resized cells placed again
$(ECO_RESULTS)/1_repair.odb: $(ECO_START)/6_final_max.spef $(ECO_START)/6_final_min.spef $(call flow_hash,eco/repair.tcl) $(ECO_HASHES)
	$(ECO_ENV) $(PNR) eco/repair.tcl > $(ECO_LOGS)/1_repair.log 2>&1 || { tail $(ECO_LOGS)/1_repair.log; exit 1; }
	cat $(ECO_REPORTS)/0_start_summary.txt $(ECO_REPORTS)/1_repair_summary.txt
	grep -h "^banned instances swapped\|^cells new" $(ECO_LOGS)/1_repair.log

# routes of the touched nets, antennas and fill
$(ECO_RESULTS)/5_3_fill.odb: $(call flow_hash,$(ECO_RESULTS)/1_repair.odb eco/route.tcl) $(ECO_HASHES)
	$(ECO_ENV) $(PNR) eco/route.tcl > $(ECO_LOGS)/2_route.log 2>&1 || { tail $(ECO_LOGS)/2_route.log; exit 1; }

# the flow's own last stages on the ECO database, with the updated kit: netlist, extraction, GDS and views
eco-handoff: $(ECO_RESULTS)/5_3_fill.odb
	$(MAKE) --no-print-directory FLOW_BUILD=$(ECO_BUILD) FLOW_SETTINGS=$(ECO_SETTINGS) ECO_KIT=$(ECO_KIT) \
	  -o $(ECO_RESULTS)/5_3_fill.odb handoff
	$(MAKE) --no-print-directory eco-changes

# banned instances and changed cells against the frozen layout, written into the hand-off set, and the self-test
eco-changes:
	python3 eco/changes.py --start $(FLOW_RESULTS)/6_final.def --eco $(ECO_RESULTS)/6_final.def \
	  --netlist $(ECO_RESULTS)/6_final.v --out $(abspath $(ECO_BUILD))/handoff/$(FLOW_TOP)_changes.txt; status=$$?; \
	python3 eco/changes.py --start $(FLOW_RESULTS)/6_final.def --self-test $(ECO_BUILD)/self_test || status=1; \
	exit $$status

# the ECO's netlist against the RTL, with the scan enable held low
eco-equiv: $(ECO_RESULTS)/5_3_fill.odb
	$(EQUIVALENCE) $(FLOW_TOP) $(ECO_RESULTS)/6_final.v $(abspath $(ECO_BUILD))/equivalence $(abspath $(FLOW_RTL))

# a copy of the frozen layout with instances of the banned families planted, and the ECO on that copy;
# a record of the swap, never part of the release
PLANT_BUILD ?= build/dpe_planted
PLANT_DIR = $(abspath $(PLANT_BUILD))/frozen
PLANT_ENV = FLOW_RESULTS=$(PLANT_DIR)/results FLOW_REPORTS=$(PLANT_DIR)/reports PLANT_FROZEN=$(FLOW_RESULTS) \
  FLOW_SRAM_LEF=$(PLANT_DIR)/results/sram.lef FLOW_SRAM_LIB=$(PLANT_DIR)/results/sram.lib

.PHONY: eco-plant eco-planted
eco-plant: $(PLANT_DIR)/results/6_final.def

$(PLANT_DIR)/results/6_final.def: $(call flow_hash,$(FLOW_RESULTS)/6_final.odb eco/plant.tcl flow/settings.tcl flow/common.tcl)
	@mkdir -p $(PLANT_DIR)/results $(PLANT_DIR)/reports $(PLANT_DIR)/logs
	cp $(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/scan_chains.tsv $(FLOW_SRAM_LEF) $(FLOW_SRAM_LIB) $(PLANT_DIR)/results/
	$(PLANT_ENV) $(PNR) eco/plant.tcl > $(PLANT_DIR)/logs/plant.log 2>&1 || { tail $(PLANT_DIR)/logs/plant.log; exit 1; }
	grep -h "^planted\|^cells changed" $(PLANT_DIR)/logs/plant.log
	cat $(PLANT_DIR)/reports/0_frozen_summary.txt $(PLANT_DIR)/reports/0_planted_summary.txt

# the planted copy stands in for the frozen layout, which its own folder must not rebuild
eco-planted: eco-plant
	$(MAKE) --no-print-directory FLOW_BUILD=$(PLANT_BUILD)/frozen ECO_BUILD=$(PLANT_BUILD)/eco \
	  -o $(PLANT_DIR)/results/6_final.odb -o $(PLANT_DIR)/results/6_final.def eco-route
