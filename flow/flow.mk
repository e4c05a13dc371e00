include tools/tools.mk

FLOW_DESIGN ?= dpe
FLOW_BUILD ?= build/$(FLOW_DESIGN)
FLOW_TOP ?= $(shell python3 -c 'import json; print(json.load(open("design.json"))["top"])' 2>/dev/null || echo $(FLOW_DESIGN))
FLOW_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null || ls rtl/*.sv)
FLOW_TOP := $(FLOW_TOP)
FLOW_RTL := $(FLOW_RTL)
FLOW_SDC ?= constraints/func.sdc
FLOW_MODES ?= func shift
FLOW_MODE_SDCS = $(foreach mode,$(FLOW_MODES),constraints/$(mode).sdc)

FLOW_RESULTS = $(abspath $(FLOW_BUILD))/results
FLOW_REPORTS = $(abspath $(FLOW_BUILD))/reports
FLOW_LOGS = $(abspath $(FLOW_BUILD))/logs
FLOW_HASHES = $(abspath $(FLOW_BUILD))/hashes
FLOW_SRAM_VIEWS = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
FLOW_SRAM_CELL = sky130_sram_1kbyte_1rw1r_32x256_8
FLOW_PLATFORM = $(FLOW_HOME)/platforms/sky130hd
FLOW_LEF = $(FLOW_PLATFORM)/lef/sky130_fd_sc_hd.tlef $(FLOW_PLATFORM)/lef/sky130_fd_sc_hd_merged.lef $(FLOW_SRAM_LEF)

export FLOW_TOP FLOW_RESULTS FLOW_REPORTS
# the core_clk period of a faster grade, which the functional constraints read
ifdef CORE_PERIOD
export CORE_PERIOD
endif
export FLOW_SETTINGS = $(abspath flow/settings.tcl)
export FLOW_DIR = $(abspath flow)
export FLOW_SRAM_LEF = $(FLOW_RESULTS)/sram.lef
export FLOW_SRAM_LIB = $(FLOW_RESULTS)/sram.lib
export FLOW_NETLIST = $(FLOW_RESULTS)/1_synth.v
export FLOW_PLAN = $(FLOW_RESULTS)/2_0_plan.tcl
export FLOW_SDC_FILE = $(abspath $(FLOW_SDC))

# a stage depends on the content of its inputs, not on their times
flow_hash = $(addprefix $(FLOW_HASHES),$(addsuffix .sha256,$(abspath $(1))))
# settings files that FLOW_SETTINGS sources besides flow/settings.tcl
FLOW_SETTINGS_SOURCES ?=
FLOW_COMMON = $(call flow_hash,$(FLOW_SETTINGS) flow/settings.tcl $(FLOW_SETTINGS_SOURCES) flow/common.tcl $(FLOW_SRAM_LEF) $(FLOW_SRAM_LIB))

$(FLOW_HASHES)/%.sha256: /% flow_force
	@mkdir -p $(@D)
	@sha256sum /$* | cmp -s - $@ || sha256sum /$* > $@

.PRECIOUS: $(FLOW_HASHES)/%.sha256
.PHONY: flow_force synth floorplan place stitch cts repair global-route route gds handoff ci-flow equiv place-picture route-picture
flow_force:

synth: $(FLOW_NETLIST)
floorplan: $(FLOW_RESULTS)/2_5_spares.odb
place: $(FLOW_RESULTS)/3_place.odb
stitch: $(FLOW_RESULTS)/3_2_stitch.odb
cts: $(FLOW_RESULTS)/4_1_cts.odb $(FLOW_REPORTS)/4_1_cts_clock_power.txt
repair: $(FLOW_RESULTS)/4_2_repair.odb
global-route: $(FLOW_RESULTS)/5_1_grt.odb
route: $(FLOW_RESULTS)/6_final.odb $(FLOW_SPEFS) $(FLOW_REPORTS)/6_final_summary.txt $(FLOW_REPORTS)/6_final_clock_power.txt
gds: $(FLOW_RESULTS)/6_final.gds

# synthesis, also after a change of the file list alone
$(FLOW_RESULTS)/1_synth.files: flow_force
	@mkdir -p $(@D)
	@echo $(FLOW_TOP) $(FLOW_RTL) | cmp -s - $@ || echo $(FLOW_TOP) $(FLOW_RTL) > $@

$(FLOW_NETLIST): $(FLOW_RESULTS)/1_synth.files $(call flow_hash,$(FLOW_RTL) $(FLOW_SDC) $(FLOW_SETTINGS) flow/settings.tcl $(FLOW_SETTINGS_SOURCES) tools/synth.tcl)
	@mkdir -p $(FLOW_RESULTS)/1_synth $(FLOW_LOGS)
	FLOW_SYNTH_DIR=$(FLOW_RESULTS)/1_synth FLOW_RTL_FILES="$(abspath $(FLOW_RTL))" \
	  $(SYNTHESIZE) > $(FLOW_LOGS)/1_synth.log 2>&1
	cp $(FLOW_RESULTS)/1_synth/synth.v $@

# run-time SRAM views: no 0.04 ns input slew limit, which no cell meets, and an antenna gate area on each input
$(FLOW_SRAM_LIB): $(call flow_hash,$(FLOW_SRAM_VIEWS)/lib/$(FLOW_SRAM_CELL)_TT_1p8V_25C.lib)
	@mkdir -p $(@D)
	sed '/max_transition *: *0.04 *;/d' $(FLOW_SRAM_VIEWS)/lib/$(FLOW_SRAM_CELL)_TT_1p8V_25C.lib > $@

$(FLOW_SRAM_LEF): $(call flow_hash,$(FLOW_SRAM_VIEWS)/lef/$(FLOW_SRAM_CELL).lef)
	@mkdir -p $(@D)
	sed '/DIRECTION INPUT ;/a\      ANTENNAGATEAREA 0.06 ;' $(FLOW_SRAM_VIEWS)/lef/$(FLOW_SRAM_CELL).lef > $@

# floorplan
$(FLOW_PLAN): $(call flow_hash,$(FLOW_NETLIST) flow/floorplan.py $(FLOW_SETTINGS) flow/settings.tcl $(FLOW_SETTINGS_SOURCES) $(FLOW_SRAM_LEF))
	@mkdir -p $(FLOW_LOGS)
	python3 flow/floorplan.py --settings $(FLOW_SETTINGS) --netlist $(FLOW_NETLIST) \
	  $(addprefix --lef ,$(FLOW_LEF)) --tracks $(FLOW_PLATFORM)/make_tracks.tcl \
	  --tcl $@ --json $(@:.tcl=.json) > $(FLOW_LOGS)/2_0_plan.log
	cat $(FLOW_LOGS)/2_0_plan.log

$(FLOW_RESULTS)/2_1_floorplan.odb: $(call flow_hash,$(FLOW_NETLIST) $(FLOW_PLAN) flow/floorplan.tcl) $(FLOW_COMMON)
	$(PNR) flow/floorplan.tcl > $(FLOW_LOGS)/2_1_floorplan.log 2>&1

$(FLOW_RESULTS)/2_2_scan.odb: $(call flow_hash,$(FLOW_RESULTS)/2_1_floorplan.odb flow/scan.tcl) $(FLOW_COMMON)
	$(PNR) flow/scan.tcl > $(FLOW_LOGS)/2_2_scan.log 2>&1

$(FLOW_RESULTS)/2_3_taps.odb: $(call flow_hash,$(FLOW_RESULTS)/2_2_scan.odb flow/taps.tcl) $(FLOW_COMMON)
	$(PNR) flow/taps.tcl > $(FLOW_LOGS)/2_3_taps.log 2>&1

$(FLOW_RESULTS)/2_4_power.odb: $(call flow_hash,$(FLOW_RESULTS)/2_3_taps.odb flow/power.tcl) $(FLOW_COMMON)
	$(PNR) flow/power.tcl > $(FLOW_LOGS)/2_4_power.log 2>&1

# spare cell modules, fixed and tied off
$(FLOW_RESULTS)/2_5_spares.odb: $(call flow_hash,$(FLOW_RESULTS)/2_4_power.odb flow/spares.tcl) $(FLOW_COMMON)
	$(PNR) flow/spares.tcl > $(FLOW_LOGS)/2_5_spares.log 2>&1 || { tail $(FLOW_LOGS)/2_5_spares.log; exit 1; }
	grep '^spares:' $(FLOW_LOGS)/2_5_spares.log

# global placement, then legal sites
$(FLOW_RESULTS)/3_place.odb: $(call flow_hash,$(FLOW_RESULTS)/2_5_spares.odb flow/place.tcl $(FLOW_SDC)) $(FLOW_COMMON)
	$(PNR) flow/place.tcl > $(FLOW_LOGS)/3_place.log 2>&1

# scan chains stitched by location
$(FLOW_RESULTS)/3_2_stitch.odb: $(call flow_hash,$(FLOW_RESULTS)/3_place.odb flow/stitch.tcl $(FLOW_SDC)) $(FLOW_COMMON)
	$(PNR) flow/stitch.tcl > $(FLOW_LOGS)/3_2_stitch.log 2>&1

# clock trees: a trunk to the centre, the clock gates there, and below them a tree of halvings for every branch
# over the box of its own sinks in each region
$(FLOW_RESULTS)/4_1_cts.odb: $(call flow_hash,$(FLOW_RESULTS)/3_2_stitch.odb flow/cts.tcl $(FLOW_SDC)) $(FLOW_COMMON)
	$(PNR) flow/cts.tcl > $(FLOW_LOGS)/4_1_cts.log 2>&1

# the flow's estimate of clock power by part of the tree, at the typical corner on the workload's gate shares
$(FLOW_REPORTS)/%_clock_power.txt: $(call flow_hash,$(FLOW_RESULTS)/%.odb flow/clock_power.tcl $(FLOW_SDC)) $(FLOW_COMMON)
	@mkdir -p $(FLOW_REPORTS)
	FLOW_STAGE=$* $(PNR) flow/clock_power.tcl > $(FLOW_LOGS)/$*_clock_power.log 2>&1 || { tail $(FLOW_LOGS)/$*_clock_power.log; exit 1; }
	cat $@

# timing repair in every mode at both corners
$(FLOW_RESULTS)/4_2_repair.odb: $(call flow_hash,$(FLOW_RESULTS)/4_1_cts.odb flow/repair.tcl $(FLOW_MODE_SDCS)) $(FLOW_COMMON)
	$(PNR) flow/repair.tcl > $(FLOW_LOGS)/4_2_repair.log 2>&1

# global route with repair and antennas, detailed route, fill
$(FLOW_RESULTS)/5_1_grt.odb: $(call flow_hash,$(FLOW_RESULTS)/4_2_repair.odb flow/global_route.tcl $(FLOW_MODE_SDCS)) $(FLOW_COMMON)
	$(PNR) flow/global_route.tcl > $(FLOW_LOGS)/5_1_grt.log 2>&1

$(FLOW_RESULTS)/5_2_route.odb: $(call flow_hash,$(FLOW_RESULTS)/5_1_grt.odb flow/detail_route.tcl) $(FLOW_COMMON)
	$(PNR) flow/detail_route.tcl > $(FLOW_LOGS)/5_2_route.log 2>&1

$(FLOW_RESULTS)/5_3_fill.odb: $(call flow_hash,$(FLOW_RESULTS)/5_2_route.odb flow/fill.tcl) $(FLOW_COMMON)
	$(PNR) flow/fill.tcl > $(FLOW_LOGS)/5_3_fill.log 2>&1

# netlist, constraints and abstract
$(FLOW_RESULTS)/6_final.odb: $(call flow_hash,$(FLOW_RESULTS)/5_3_fill.odb flow/final.tcl $(FLOW_MODE_SDCS)) $(FLOW_COMMON)
	$(PNR) flow/final.tcl > $(FLOW_LOGS)/6_final.log 2>&1

# parasitics by the extractor that sign-off runs, since the router's own reads about 10% more
# capacitance on long nets; then routed timing in every mode at both corners
FLOW_EXTRACT = openroad -exit -no_splash -threads 1
FLOW_SPEFS = $(foreach rc,min nom max,$(FLOW_RESULTS)/6_final_$(rc).spef)
$(FLOW_RESULTS)/6_final_%.spef: $(call flow_hash,$(FLOW_RESULTS)/6_final.def flow/extract.tcl $(FLOW_SETTINGS) flow/settings.tcl)
	FLOW_RC=$* $(FLOW_EXTRACT) flow/extract.tcl > $(FLOW_LOGS)/6_extract_$*.log 2>&1 || { tail $(FLOW_LOGS)/6_extract_$*.log; exit 1; }

$(FLOW_REPORTS)/6_final_summary.txt: $(FLOW_SPEFS) $(call flow_hash,$(FLOW_RESULTS)/6_final.odb flow/final_report.tcl) $(FLOW_COMMON)
	$(PNR) flow/final_report.tcl > $(FLOW_LOGS)/6_final_report.log 2>&1
	cat $@

# layout stream with the cells' and the SRAM's own GDS
FLOW_GDS_FILES = $(FLOW_PLATFORM)/gds/sky130_fd_sc_hd.gds $(FLOW_SRAM_VIEWS)/gds/$(FLOW_SRAM_CELL).gds
$(FLOW_RESULTS)/6_final.gds: $(call flow_hash,$(FLOW_RESULTS)/6_final.odb flow/gds.py)
	klayout -zz -rd top=$(FLOW_TOP) -rd def_file=$(FLOW_RESULTS)/6_final.def -rd lef_files="$(abspath $(FLOW_LEF))" \
	  -rd gds_files="$(FLOW_GDS_FILES)" -rd tech_file=$(FLOW_PLATFORM)/sky130hd.lyt -rd out_file=$@ \
	  -r flow/gds.py > $(FLOW_LOGS)/6_gds.log 2>&1 || { cat $(FLOW_LOGS)/6_gds.log; rm -f $@; exit 1; }
	tail -1 $(FLOW_LOGS)/6_gds.log

# hand-off views: layout, abstract, netlist, constraints, timing and parasitics by corner, and the spare cells
FLOW_HANDOFF = $(abspath $(FLOW_BUILD))/handoff
FLOW_VIEW_CORNERS = ss_100C_1v60:max tt_025C_1v80:nom ff_n40C_1v95:min
FLOW_VIEW_SDC = $(FLOW_HANDOFF)/views.sdc
FLOW_VIEWS = $(foreach pair,$(FLOW_VIEW_CORNERS),$(FLOW_HANDOFF)/$(FLOW_TOP)_$(firstword $(subst :, ,$(pair))).lib)

# the views carry the block's own drive, so the constraints for them name no driving cell; a grade's period is
# written in
$(FLOW_VIEW_SDC): $(FLOW_SDC) flow_force
	@mkdir -p $(@D)
	sed -e '/set_driving_cell/d' $(if $(CORE_PERIOD),-e 's/^set core_period 12.5$$/set core_period $(CORE_PERIOD)/') $< > $@.new
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(FLOW_HANDOFF)/$(FLOW_TOP)_%.lib: $(call flow_hash,$(FLOW_RESULTS)/6_final.odb flow/handoff.tcl) $(FLOW_SPEFS) $(FLOW_VIEW_SDC) $(FLOW_COMMON)
	FLOW_CORNER=$* FLOW_HANDOFF=$(FLOW_HANDOFF) FLOW_VIEW_SDC=$(FLOW_VIEW_SDC) $(PNR) flow/handoff.tcl > $(FLOW_LOGS)/7_handoff_$*.log 2>&1

# SDF of the slow and the fast corner, and beside the results the mean clock arrivals and the synchronizers' first
# stages, which the timing simulation reads
FLOW_SDF_CORNERS = ss_100C_1v60 ff_n40C_1v95
FLOW_SDFS = $(foreach corner,$(FLOW_SDF_CORNERS),$(FLOW_HANDOFF)/$(FLOW_TOP)_$(corner).sdf)
$(FLOW_HANDOFF)/$(FLOW_TOP)_%.sdf: $(call flow_hash,$(FLOW_RESULTS)/6_final.odb flow/sdf.tcl) $(FLOW_SPEFS) $(FLOW_VIEW_SDC) $(FLOW_COMMON)
	FLOW_CORNER=$* FLOW_HANDOFF=$(FLOW_HANDOFF) FLOW_VIEW_SDC=$(FLOW_VIEW_SDC) FLOW_SDF_INFO=$(FLOW_RESULTS)/6_final_$*_sdf.txt \
	  $(PNR) flow/sdf.tcl > $(FLOW_LOGS)/7_sdf_$*.log 2>&1 || { tail $(FLOW_LOGS)/7_sdf_$*.log; exit 1; }
	tail -1 $(FLOW_LOGS)/7_sdf_$*.log

handoff: $(FLOW_VIEWS) $(FLOW_SDFS) $(FLOW_RESULTS)/6_final.gds $(FLOW_REPORTS)/6_final_summary.txt $(FLOW_REPORTS)/6_final_clock_power.txt
	cp $(FLOW_RESULTS)/6_final.odb $(FLOW_HANDOFF)/$(FLOW_TOP).odb
	cp $(FLOW_RESULTS)/6_final.def $(FLOW_HANDOFF)/$(FLOW_TOP).def
	cp $(FLOW_RESULTS)/6_final.gds $(FLOW_HANDOFF)/$(FLOW_TOP).gds
	cp $(FLOW_RESULTS)/6_final.lef $(FLOW_HANDOFF)/$(FLOW_TOP).lef
	cp $(FLOW_RESULTS)/6_final.v $(FLOW_HANDOFF)/$(FLOW_TOP).v
	$(foreach mode,$(FLOW_MODES),cp $(FLOW_RESULTS)/6_final_$(mode).sdc $(FLOW_HANDOFF)/$(FLOW_TOP)_$(mode).sdc;)
	$(foreach pair,$(FLOW_VIEW_CORNERS),cp $(FLOW_RESULTS)/6_final_$(lastword $(subst :, ,$(pair))).spef $(FLOW_HANDOFF)/$(FLOW_TOP)_$(firstword $(subst :, ,$(pair))).spef;)
	FLOW_ABSTRACT=$(FLOW_HANDOFF)/$(FLOW_TOP).lef $(FLOW_EXTRACT) flow/read_abstract.tcl > $(FLOW_LOGS)/7_abstract.log 2>&1 \
	  || { tail $(FLOW_LOGS)/7_abstract.log; exit 1; }
	tail -1 $(FLOW_LOGS)/7_abstract.log
	FLOW_HANDOFF=$(FLOW_HANDOFF) $(PNR) flow/spare_list.tcl > $(FLOW_LOGS)/7_spares.log 2>&1 \
	  || { tail $(FLOW_LOGS)/7_spares.log; exit 1; }
	tail -1 $(FLOW_LOGS)/7_spares.log
	ls -l $(FLOW_HANDOFF)

# checks on the placed design, one session a mode
$(FLOW_REPORTS)/summary_%.txt: $(call flow_hash,$(FLOW_RESULTS)/3_place.odb flow/report.tcl constraints/%.sdc) $(FLOW_COMMON)
	@mkdir -p $(FLOW_REPORTS)
	FLOW_MODE=$* FLOW_SDC_FILE=$(abspath constraints/$*.sdc) $(PNR) flow/report.tcl > $(FLOW_LOGS)/3_report_$*.log 2>&1 \
	  || { grep '^failure' $@; rm -f $@; exit 1; }
	cat $@

# floorplan and scan chains on the stitched design
ci-flow: $(foreach mode,$(FLOW_MODES),$(FLOW_REPORTS)/summary_$(mode).txt) $(FLOW_RESULTS)/3_2_stitch.odb
	python3 flow/check_floorplan.py --settings $(FLOW_SETTINGS) --def $(FLOW_RESULTS)/3_2_stitch.def $(addprefix --lef ,$(FLOW_LEF))
	python3 flow/check_floorplan.py --settings $(FLOW_SETTINGS) --def $(FLOW_RESULTS)/3_2_stitch.def $(addprefix --lef ,$(FLOW_LEF)) --self-test

# equivalence of the stitched netlist with the RTL, with the scan enable held low
equiv: $(FLOW_RESULTS)/3_2_stitch.odb
	$(EQUIVALENCE) $(FLOW_TOP) $(FLOW_RESULTS)/3_2_stitch.v $(abspath $(FLOW_BUILD))/equivalence $(abspath $(FLOW_RTL))

# pictures of the placed and the routed design, the latter also with the clock tree and the spares alone, and
# copies 1200 pixels wide for runs/
place-picture: $(FLOW_RESULTS)/3_place.odb
	FLOW_PICTURE_STAGE=3_place QT_QPA_PLATFORM=offscreen openroad -exit flow/picture.tcl < /dev/null > $(FLOW_LOGS)/3_picture.log 2>&1

route-picture: $(FLOW_RESULTS)/6_final.odb
	FLOW_PICTURE_STAGE=6_final QT_QPA_PLATFORM=offscreen openroad -exit flow/picture.tcl < /dev/null > $(FLOW_LOGS)/6_picture.log 2>&1
	$(foreach view,6_final 6_final_clock 6_final_spares,convert $(FLOW_REPORTS)/$(view).png -resize 1200x -colors 256 $(FLOW_REPORTS)/$(view)_small.png;)
