# Tool commands of the flow

GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr
EQCHECK ?= eqcheck
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
export FLOW_HOME PDK_ROOT

BUILD ?= build
THREADS ?= 8
REV ?= base
EQCHECK_SECONDS ?= 900

SYNTH_DIR = $(BUILD)/synth/$(REV)
STAMPS = $(BUILD)/stamps/$(REV)
ORFS_WORK = $(abspath $(BUILD))/orfs
ORFS_RESULTS = $(ORFS_WORK)/results/ihp-sg13g2/elgafar_cre/$(REV)
ORFS_LOGS = $(ORFS_WORK)/logs/ihp-sg13g2/elgafar_cre/$(REV)
ORFS_REPORTS = $(ORFS_WORK)/reports/ihp-sg13g2/elgafar_cre/$(REV)
ORFS_OBJECTS = $(ORFS_WORK)/objects/ihp-sg13g2/elgafar_cre/$(REV)
PLACED_DEF = $(ORFS_RESULTS)/3_place.def
PLACED_NETLIST = $(ORFS_RESULTS)/3_place.v

# The final revision synthesizes the copy that the final drop was applied to
ifeq ($(REV),base)
RTL_FILES = $(sort $(wildcard rtl/*.v))
REV_SOURCES =
else
RTL_FILES = $(addprefix $(BUILD)/$(REV)/src/,$(sort $(wildcard rtl/*.v)))
REV_SOURCES = rev-sources
endif
SDC = flow/elgafar_cre.sdc
CELL_LIB = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
MACRO_LIBS = $(foreach m,1P_256x64 1P_256x16 1P_64x64 2P_256x32 2P_256x16,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_$(m)_c2_bm_bist_slow_1p08V_125C.lib)

FLOORPLAN_INPUTS = flow/config.mk flow/geometry.tcl flow/pins.tcl flow/tracks.tcl \
    flow/fastroute.tcl flow/floorplan.tcl flow/macro_place.tcl flow/rows.tcl flow/pdn.tcl \
    flow/fences.tcl \
    tools/flow.mk
PLACE_INPUTS = flow/scan_stitch.tcl flow/place_repair.tcl flow/report_place.tcl tools/views.tcl

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(ORFS_WORK) FLOW_VARIANT=$(REV) \
    OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS) \
    SYNTH_NETLIST_FILES=$(abspath $(SYNTH_DIR))/elgafar_cre.v \
    -o $(ORFS_RESULTS)/1_2_yosys.v -o $(ORFS_RESULTS)/1_2_yosys.sdc

.PHONY: FORCE
FORCE:

# Versions of the tools, part of every stage's stamp
$(STAMPS)/tools.txt: FORCE
	@mkdir -p $(STAMPS)
	@{ $(GATESYN) --version; $(LAYPNR) -version; $(EQCHECK) --version; } > $@.new 2>&1
	@cmp -s $@.new $@ || mv $@.new $@
	@rm -f $@.new

# Synthesis
$(STAMPS)/synth.sum: FORCE $(STAMPS)/tools.txt $(REV_SOURCES)
	@flow/stamp.sh $@ $(RTL_FILES) tools/synth.tcl $(SDC) $(STAMPS)/tools.txt $(SYNTH_INPUTS)

$(SYNTH_DIR)/elgafar_cre.v: $(STAMPS)/synth.sum
	@echo "synth: $(words $(RTL_FILES)) RTL files, $(THREADS) threads"
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR)
	$(SYNTH_ENV) $(GATESYN) tools/synth.tcl $(SYNTH_DIR) $(SDC) $(THREADS) $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -40 $(SYNTH_DIR)/synth.log; rm -f $@; exit 1; }
	cp $(SDC) $(SYNTH_DIR)/elgafar_cre.sdc
	@grep -h "FLOW-040\|Chip area for top" $(SYNTH_DIR)/synth.log

# Floorplan, macros, rows and grid
$(STAMPS)/floorplan.sum: $(SYNTH_DIR)/elgafar_cre.v FORCE
	@flow/stamp.sh $@ $(SYNTH_DIR)/elgafar_cre.v $(SDC) $(FLOORPLAN_INPUTS) $(STAMPS)/tools.txt

$(ORFS_RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan.sum
	@[ -z "$(ECO1_PARENT)$(SPARE_PARENT)" ] || { echo "flow: $(REV) starts from a routed revision, build it with make $(LAYOUT_TARGET)"; exit 1; }
	rm -rf $(ORFS_RESULTS) $(ORFS_LOGS) $(ORFS_REPORTS) $(ORFS_OBJECTS)
	mkdir -p $(ORFS_RESULTS)
	cp $(SYNTH_DIR)/elgafar_cre.v $(ORFS_RESULTS)/1_2_yosys.v
	cp $(SDC) $(ORFS_RESULTS)/1_2_yosys.sdc
	$(ORFS) floorplan || { rm -f $@; exit 1; }

# Global placement, scan stitching, repair and detailed placement
$(STAMPS)/place.sum: $(ORFS_RESULTS)/2_floorplan.odb FORCE
	@flow/stamp.sh $@ $(STAMPS)/floorplan.sum $(PLACE_INPUTS)

$(PLACED_DEF): $(STAMPS)/place.sum
	rm -f $(ORFS_RESULTS)/3_* $(ORFS_LOGS)/3_* $(ORFS_REPORTS)/3_*
	$(ORFS) place || { rm -f $(ORFS_RESULTS)/3_place.odb; exit 1; }
	cd $(ORFS_RESULTS) && $(LAYPNR) -exit -threads $(THREADS) $(CURDIR)/tools/views.tcl > $(ORFS_LOGS)/3_7_views.log 2>&1 \
	    || { tail -20 $(ORFS_LOGS)/3_7_views.log; exit 1; }
	@cat $(ORFS_REPORTS)/3_place_summary.txt

# Equivalence of the placed netlist with the RTL
EQCHECK_DIR = $(realpath $(BUILD))/eqcheck/$(REV)

EQUIVALENCE_PASS = $(BUILD)/eqcheck/$(REV)/pass

$(EQUIVALENCE_PASS): $(PLACED_DEF) $(STAMPS)/synth.sum
	rm -rf $(EQCHECK_DIR)
	mkdir -p $(EQCHECK_DIR)/in
	$(GATESYN) ref --top elgafar_cre --lib $(CELL_LIB) $(foreach lib,$(MACRO_LIBS),--lib $(lib)) \
	    --remove-port scan_out --findings $(EQCHECK_DIR)/in/ref.found -o $(EQCHECK_DIR)/in/ref.v $(RTL_FILES) \
	    > $(EQCHECK_DIR)/ref.log 2>&1 || { tail -20 $(EQCHECK_DIR)/ref.log; exit 1; }
	cp $(ORFS_RESULTS)/3_place_eq.v $(EQCHECK_DIR)/in/net.v
	cp -r $(SYNTH_DIR)/stages $(EQCHECK_DIR)/in/stages
	sed -e "s|@LIBS@|$(foreach lib,$(CELL_LIB) $(MACRO_LIBS),'$(lib)',)|; s|,]|]|" -e 's|@SECONDS@|$(EQCHECK_SECONDS)|' -e 's|@THREADS@|$(THREADS)|' \
	    tools/eqcheck.yaml > $(EQCHECK_DIR)/job.yaml
	cd $(EQCHECK_DIR) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; status=$$?; \
	    tail -15 eqcheck.log; \
	    if [ $$status -ne 0 ]; then echo "eqcheck: exit $$status, not proved"; exit 1; fi
	touch $@

# Clock tree, repair after the tree and detailed placement
CTS_INPUTS = flow/post_cts.tcl

$(STAMPS)/cts.sum: $(PLACED_DEF) FORCE
	@flow/stamp.sh $@ $(STAMPS)/place.sum $(CTS_INPUTS)

$(ORFS_RESULTS)/4_cts.odb: $(STAMPS)/cts.sum
	rm -f $(ORFS_RESULTS)/4_* $(ORFS_LOGS)/4_* $(ORFS_REPORTS)/4_*
	$(ORFS) cts || { rm -f $@ $(ORFS_RESULTS)/4_1_cts.odb; exit 1; }
	@grep -h "^worst slack\|^tns\|skew" $(ORFS_LOGS)/4_1_cts.log | tail -8

# Global route with repair and antenna repair
GRT_INPUTS = flow/global_route.tcl flow/antennas.tcl

$(STAMPS)/grt.sum: $(ORFS_RESULTS)/4_cts.odb FORCE
	@flow/stamp.sh $@ $(STAMPS)/cts.sum $(GRT_INPUTS)

$(ORFS_RESULTS)/5_1_grt.odb: $(STAMPS)/grt.sum
	rm -f $(ORFS_RESULTS)/5_* $(ORFS_RESULTS)/route.guide $(ORFS_LOGS)/5_* $(ORFS_REPORTS)/5_*
	$(ORFS) grt || { rm -f $@; exit 1; }
	@grep -h "^worst slack\|^tns\|GRT-0096\|overflow" $(ORFS_LOGS)/5_1_grt.log | tail -8

# Decap, detailed route and fill cells
ROUTE_INPUTS = flow/decap.tcl

$(STAMPS)/route.sum: $(ORFS_RESULTS)/5_1_grt.odb FORCE
	@flow/stamp.sh $@ $(STAMPS)/grt.sum $(ROUTE_INPUTS)

# The routed database is kept as 5_3_routed.odb, since the ECO below
# writes the 5_route.odb that the final stage reads.
ROUTED_ODB = $(ORFS_RESULTS)/5_3_routed.odb

$(ROUTED_ODB): $(STAMPS)/route.sum
	rm -f $(ORFS_RESULTS)/5_2_* $(ORFS_RESULTS)/5_3_* $(ORFS_RESULTS)/5_route.* $(ORFS_LOGS)/5_2_* $(ORFS_LOGS)/5_3_*
	$(ORFS) route || { rm -f $(ORFS_RESULTS)/5_route.odb; exit 1; }
	cp $(ORFS_RESULTS)/5_route.odb $@
	@grep -h "^decap:" $(ORFS_LOGS)/5_2_route.log | tail -3
	@grep -h "DRT-0199\|Number of violations\|violations" $(ORFS_LOGS)/5_2_route.log | tail -3

# ECO on the routed database
# OpenROAD finds the drivers of pins over the slew limit less a margin,
# with the sign-off extraction on a DEF of the routed database, and the
# router upsizes them and routes their nets again. A layout with none is
# passed on unchanged.
ECO_INPUTS = flow/write_def.tcl flow/eco_find.tcl flow/eco.tcl
ECO_SLEW_MARGIN = 0.05
ECO_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
    $(foreach m,1P_256x64 1P_256x16 1P_64x64 2P_256x32 2P_256x16,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_$(m)_c2_bm_bist.lef)
ECO_ENV = ECO_LEFS="$(ECO_LEFS)" ECO_LIBS="$(CELL_LIB) $(MACRO_LIBS)" ECO_SDC=$(CURDIR)/$(SDC) \
    ECO_RCX_RULES=$(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) \
    ECO_FILL_CELLS="sg13g2_fill_1 sg13g2_fill_2"
ECO_LOG = $(ORFS_LOGS)/5_4_eco.log

# Setup repair in the same ECO, where a revision sets ECO_SETUP_MARGIN:
# OpenROAD lists the slow stages of every path below the margin at the
# sign-off extraction, and they are upsized with the slew drivers. One that
# has no larger size gets a buffer where its stage takes ECO_BUFFER_STAGE_NS
# or more.
ECO_SETUP_MARGIN ?=
ECO_SETUP_STAGE_NS ?= 0.25
ECO_BUFFER_STAGE_NS ?= 0.5
ECO_SETUP_ENV = ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_SETUP_STAGE_NS=$(ECO_SETUP_STAGE_NS) \
    ECO_BUFFER_STAGE_NS=$(ECO_BUFFER_STAGE_NS)

$(STAMPS)/eco.sum: $(ROUTED_ODB) FORCE
	@flow/stamp.sh $@ $(STAMPS)/route.sum $(ECO_INPUTS)

$(ORFS_RESULTS)/5_route.odb: $(STAMPS)/eco.sum
	@echo "eco: slew repair of $(REV)"
	@rm -f $(ORFS_RESULTS)/5_4_*
	@cd $(ORFS_RESULTS) && DEF_FROM=5_3_routed.odb DEF_TO=5_4_routed.def \
	    $(LAYPNR) -exit -threads $(THREADS) $(CURDIR)/flow/write_def.tcl > $(ECO_LOG) 2>&1 \
	    || { tail -20 $(ECO_LOG); exit 1; }
	@cd $(ORFS_RESULTS) && $(ECO_ENV) ECO_DEF=5_4_routed.def ECO_LIST=5_4_eco_drivers.txt \
	    openroad -no_init -no_splash -exit -threads $(THREADS) $(CURDIR)/flow/eco_find.tcl >> $(ECO_LOG) 2>&1 \
	    || { tail -20 $(ECO_LOG); exit 1; }
	@grep -h "^eco: .* drivers" $(ECO_LOG)
	@if [ -n "$(ECO_SETUP_MARGIN)" ]; then \
	    cd $(ORFS_RESULTS) && $(ECO_ENV) $(ECO_SETUP_ENV) ECO_DEF=5_4_routed.def ECO_SETUP_LIST=5_4_eco_setup.txt \
	        openroad -no_init -no_splash -exit -threads $(THREADS) $(CURDIR)/flow/eco_setup_find.tcl >> $(ECO_LOG) 2>&1 \
	        || { tail -20 $(ECO_LOG); exit 1; }; \
	    cat 5_4_eco_setup.txt >> 5_4_eco_drivers.txt; \
	    awk -F '\t' '!seen[$$1]++' 5_4_eco_drivers.txt > 5_4_eco_drivers.new && mv 5_4_eco_drivers.new 5_4_eco_drivers.txt; \
	    grep -h "^eco: worst slack\|^eco: .* setup paths below" $(ECO_LOG); \
	fi
	@if [ -s $(ORFS_RESULTS)/5_4_eco_drivers.txt ]; then \
	    cd $(ORFS_RESULTS) && $(ECO_ENV) $(if $(ECO_SETUP_MARGIN),$(ECO_SETUP_ENV)) ECO_IN=5_3_routed.odb ECO_OUT=5_4_eco.odb ECO_LIST=5_4_eco_drivers.txt \
	        $(LAYPNR) -exit -threads $(THREADS) $(CURDIR)/flow/eco.tcl >> $(ECO_LOG) 2>&1 \
	        || { tail -20 $(ECO_LOG); exit 1; }; \
	    DEF_FROM=5_4_eco.odb DEF_TO=5_4_eco.def $(LAYPNR) -exit -threads $(THREADS) $(CURDIR)/flow/write_def.tcl >> $(ECO_LOG) 2>&1 \
	        || { tail -20 $(ECO_LOG); exit 1; }; \
	    $(ECO_ENV) ECO_DEF=5_4_eco.def ECO_LIST=5_4_eco_left.txt \
	        openroad -no_init -no_splash -exit -threads $(THREADS) $(CURDIR)/flow/eco_find.tcl > $(ORFS_LOGS)/5_4_eco_check.log 2>&1 \
	        || { tail -20 $(ORFS_LOGS)/5_4_eco_check.log; exit 1; }; \
	    grep -h "^eco: .*routed again\|^eco: .* -> \|buffered by\|no larger\|no room" $(ECO_LOG); \
	    grep -h "^eco: .* drivers" $(ORFS_LOGS)/5_4_eco_check.log | sed 's/^eco:/eco: after the repair,/'; \
	    if [ -n "$(ECO_SETUP_MARGIN)" ]; then \
	        $(ECO_ENV) $(ECO_SETUP_ENV) ECO_DEF=5_4_eco.def ECO_SETUP_LIST=5_4_eco_setup_left.txt \
	            openroad -no_init -no_splash -exit -threads $(THREADS) $(CURDIR)/flow/eco_setup_find.tcl > $(ORFS_LOGS)/5_4_eco_setup_check.log 2>&1 \
	            || { tail -20 $(ORFS_LOGS)/5_4_eco_setup_check.log; exit 1; }; \
	        grep -h "^eco: worst slack\|^eco: .* setup paths below" $(ORFS_LOGS)/5_4_eco_setup_check.log | sed 's/^eco:/eco: after the repair,/'; \
	    fi; \
	    cp 5_4_eco.odb 5_route.odb; \
	else \
	    cp $(ROUTED_ODB) $@; echo "eco: nothing to repair, the routed database is passed on"; \
	fi

# Final database, DEF, netlist, parasitics and GDS
$(STAMPS)/final.sum: $(ORFS_RESULTS)/5_route.odb FORCE
	@flow/stamp.sh $@ $(STAMPS)/eco.sum

FINAL_DEF = $(ORFS_RESULTS)/6_final.def
FINAL_GDS = $(ORFS_RESULTS)/6_final.gds

# laypnr's extraction refuses a layout with shorts, and the final report
# stops before its DEF. With ALLOW_CONGESTION=1 the DEF is then written from
# the final database, without parasitics, so that sign-off can judge it.
$(FINAL_DEF): $(STAMPS)/final.sum
	rm -f $(ORFS_RESULTS)/6_* $(ORFS_LOGS)/6_* $(ORFS_REPORTS)/6_*
	$(ORFS) $(ORFS_LOGS)/6_report.log || { \
	    if [ "$(ALLOW_CONGESTION)" = 1 ] && [ -f $(ORFS_RESULTS)/6_final.odb ]; then \
	        echo "final: the report stopped, DEF written from 6_final.odb without parasitics"; \
	        cd $(ORFS_RESULTS) && $(LAYPNR) -exit -threads $(THREADS) $(CURDIR)/tools/final_def.tcl > $(ORFS_LOGS)/6_final_def.log 2>&1 \
	            || { tail -20 $(ORFS_LOGS)/6_final_def.log; exit 1; }; \
	    else rm -f $@; exit 1; fi; }

$(FINAL_GDS): $(FINAL_DEF)
	$(ORFS) do-gds || { rm -f $@; exit 1; }
