# Functional ECO of release 1.1

ECO1_PARENT = $(patsubst %-eco1,%,$(filter %-eco1,$(REV)))

ifneq ($(ECO1_PARENT),)
ECO1_PARENT_RESULTS = $(ORFS_WORK)/results/ihp-sg13g2/elgafar_cre/$(ECO1_PARENT)
ECO1_PARENT_STAMPS = $(BUILD)/stamps/$(ECO1_PARENT)
ECO1_PARENT_SYNTH = $(BUILD)/synth/$(ECO1_PARENT)/elgafar_cre.v
ECO1_SCRIPTS = flow/functional_eco
ECO1_DONE = $(STAMPS)/eco1-gds.done
ECO1_ENV = ECO_PREFIX=eco1 ECO_PATCH=eco1_patch.tcl ECO_NEW_CELLS=eco1_new_cells.txt \
    ECO_REMOVED=eco1_removed.txt ECO_TOUCHED=eco1_touched.txt ECO_DECAP=eco1_decap.txt \
    ECO_PLACED_CELLS=eco1_placed_cells.txt ECO_PLACED_TOUCHED=eco1_placed_touched.txt \
    ECO_LIBS="$(CELL_LIB) $(MACRO_LIBS)" ECO_SDC=$(CURDIR)/$(SDC) \
    ECO_RC_TCL=$(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl ECO_SLEW_MARGIN_PCT=60 ECO_CAP_MARGIN_PCT=60 ECO_FAR_UM=40 \
    ECO_FASTROUTE_TCL=$(CURDIR)/flow/fastroute.tcl ECO_FILL_CELLS="sg13g2_fill_1 sg13g2_fill_2"
ECO1_RUN = cd $(ORFS_RESULTS) && $(ECO1_ENV)
ECO1_LAYPNR = $(LAYPNR) -exit -threads $(THREADS)

# The parent must be routed first, by make gds REV=base or REV=final
$(ECO1_PARENT_RESULTS)/5_route.odb $(ECO1_PARENT_RESULTS)/5_route.sdc $(ECO1_PARENT_RESULTS)/6_final.v $(ECO1_PARENT_SYNTH):
	@echo "eco1: $@ is missing; build the $(ECO1_PARENT) revision first (make gds REV=$(ECO1_PARENT))"; exit 1

# Patch: the changed endpoints' cones in the ECO netlist
$(STAMPS)/eco1-patch.sum: $(SYNTH_DIR)/elgafar_cre.v $(ECO1_PARENT_SYNTH) $(ECO1_PARENT_RESULTS)/6_final.v FORCE
	@flow/stamp.sh $@ $(ECO1_PARENT_SYNTH) $(SYNTH_DIR)/elgafar_cre.v $(ECO1_PARENT_RESULTS)/6_final.v \
	    $(ECO1_SCRIPTS)/find_patch.py $(ECO1_SCRIPTS)/patch_data.py

$(ORFS_RESULTS)/eco1_patch.tcl: $(STAMPS)/eco1-patch.sum
	@mkdir -p $(ORFS_RESULTS) $(ORFS_LOGS) $(ORFS_REPORTS)
	python3 $(ECO1_SCRIPTS)/find_patch.py $(ECO1_PARENT_SYNTH) $(SYNTH_DIR)/elgafar_cre.v \
	    --routed $(ECO1_PARENT_RESULTS)/6_final.v \
	    --liberty $(CELL_LIB) $(foreach lib,$(MACRO_LIBS),--macro-liberty $(lib)) --jobs $(THREADS) \
	    --work $(ORFS_RESULTS)/eco1_patch --output $(ORFS_RESULTS)/eco1_patch.json \
	    > $(ORFS_LOGS)/eco1_0_patch.log 2>&1 || { tail -20 $(ORFS_LOGS)/eco1_0_patch.log; exit 1; }
	python3 $(ECO1_SCRIPTS)/patch_data.py $(ORFS_RESULTS)/eco1_patch.json $@
	@tail -5 $(ORFS_LOGS)/eco1_0_patch.log

# Edit: cones in, endpoints rewired, dead gates swept
$(STAMPS)/eco1-edit.sum: $(ORFS_RESULTS)/eco1_patch.tcl $(ECO1_PARENT_RESULTS)/5_route.odb FORCE
	@flow/stamp.sh $@ $(STAMPS)/eco1-patch.sum $(ECO1_PARENT_RESULTS)/5_route.odb $(ECO1_SCRIPTS)/edit.tcl \
	    tools/eco1.mk $(STAMPS)/tools.txt

$(ORFS_RESULTS)/eco1_1_edit.odb: $(STAMPS)/eco1-edit.sum
	@echo "eco1: edit of $(REV)"
	@$(ECO1_RUN) ECO_IN=$(ECO1_PARENT_RESULTS)/5_route.odb ECO_OUT=$@ \
	    $(ECO1_LAYPNR) $(CURDIR)/$(ECO1_SCRIPTS)/edit.tcl > $(ORFS_LOGS)/eco1_1_edit.log 2>&1 \
	    || { tail -20 $(ORFS_LOGS)/eco1_1_edit.log; rm -f $@; exit 1; }
	@grep "^eco:" $(ORFS_LOGS)/eco1_1_edit.log

# Place: the new cells in fill, and in decap where no fill is near
$(STAMPS)/eco1-place.sum: $(ORFS_RESULTS)/eco1_1_edit.odb FORCE
	@flow/stamp.sh $@ $(STAMPS)/eco1-edit.sum $(ECO1_SCRIPTS)/place.tcl

$(ORFS_RESULTS)/eco1_2_place.odb: $(STAMPS)/eco1-place.sum
	@echo "eco1: placement of $(REV)"
	@$(ECO1_RUN) ECO_IN=eco1_1_edit.odb ECO_OUT=$@ \
	    $(ECO1_LAYPNR) $(CURDIR)/$(ECO1_SCRIPTS)/place.tcl > $(ORFS_LOGS)/eco1_2_place.log 2>&1 \
	    || { tail -20 $(ORFS_LOGS)/eco1_2_place.log; rm -f $@; exit 1; }
	@grep "^eco: .* placed\|DPL" $(ORFS_LOGS)/eco1_2_place.log

# Route: incremental global route and detailed route of the touched nets
$(STAMPS)/eco1-route.sum: $(ORFS_RESULTS)/eco1_2_place.odb FORCE
	@flow/stamp.sh $@ $(STAMPS)/eco1-place.sum $(ECO1_SCRIPTS)/route.tcl flow/fastroute.tcl

$(ORFS_RESULTS)/eco1_3_route.odb: $(STAMPS)/eco1-route.sum
	@echo "eco1: routing of $(REV)"
	@$(ECO1_RUN) ECO_IN=eco1_2_place.odb ECO_OUT=$@ ECO_DRC_REPORT=$(ORFS_REPORTS)/eco1_3_drc.rpt \
	    $(ECO1_LAYPNR) $(CURDIR)/$(ECO1_SCRIPTS)/route.tcl > $(ORFS_LOGS)/eco1_3_route.log 2>&1 \
	    || { tail -20 $(ORFS_LOGS)/eco1_3_route.log; rm -f $@; exit 1; }
	@grep -h "^eco:\|Number of violations\|GRT-0096" $(ORFS_LOGS)/eco1_3_route.log | tail -4

# Finish: antennas and fill, then the routed database of the variant
$(STAMPS)/eco1-finish.sum: $(ORFS_RESULTS)/eco1_3_route.odb FORCE
	@flow/stamp.sh $@ $(STAMPS)/eco1-route.sum $(ECO1_SCRIPTS)/finish.tcl

$(ORFS_RESULTS)/eco1_4_finish.odb: $(STAMPS)/eco1-finish.sum
	@echo "eco1: antennas and fill of $(REV)"
	@mkdir -p $(ORFS_REPORTS)
	@$(ECO1_RUN) ECO_IN=eco1_3_route.odb ECO_OUT=$@ ECO_DRC_REPORT=$(ORFS_REPORTS)/eco1_4_drc.rpt \
	    ECO_ANTENNA_REPORT=$(ORFS_REPORTS)/eco1_4_antennas.log \
	    $(ECO1_LAYPNR) $(CURDIR)/$(ECO1_SCRIPTS)/finish.tcl > $(ORFS_LOGS)/eco1_4_finish.log 2>&1 \
	    || { tail -20 $(ORFS_LOGS)/eco1_4_finish.log; rm -f $@; exit 1; }
	@grep -h "ANT-\|violations" $(ORFS_LOGS)/eco1_4_finish.log | tail -3

# Slew and capacitance check, and upsizing, in up to three rounds
ECO1_ROUTED = $(ORFS_RESULTS)/5_route.odb

$(STAMPS)/eco1-slew.sum: $(ORFS_RESULTS)/eco1_4_finish.odb FORCE
	@flow/stamp.sh $@ $(STAMPS)/eco1-finish.sum flow/write_def.tcl flow/eco.tcl $(ECO1_SCRIPTS)/electrical_find.tcl

$(STAMPS)/eco1-slew.done: $(STAMPS)/eco1-slew.sum
	@echo "eco1: slew check of $(REV)"
	@rm -f $(ORFS_RESULTS)/5_4_* $(ECO1_ROUTED) $(ECO_LOG)
	@cd $(ORFS_RESULTS) && cp eco1_4_finish.odb 5_4_round0.odb && round=0; \
	while :; do \
	    DEF_FROM=5_4_round$$round.odb DEF_TO=5_4_round$$round.def \
	        $(LAYPNR) -exit -threads $(THREADS) $(CURDIR)/flow/write_def.tcl >> $(ECO_LOG) 2>&1 \
	        || { tail -20 $(ECO_LOG); exit 1; }; \
	    $(ECO_ENV) ECO_CAP_MARGIN=0 ECO_DEF=5_4_round$$round.def ECO_LIST=5_4_drivers$$round.txt \
	        openroad -no_init -no_splash -exit -threads $(THREADS) $(CURDIR)/$(ECO1_SCRIPTS)/electrical_find.tcl >> $(ECO_LOG) 2>&1 \
	        || { tail -20 $(ECO_LOG); exit 1; }; \
	    grep -h "^eco: .*, [0-9]* pins over" $(ECO_LOG) | tail -2 | sed "s/^eco:/eco: round $$round,/"; \
	    [ -s 5_4_drivers$$round.txt ] || break; \
	    [ $$round -lt 3 ] || { echo "eco1: slew still over the limit after $$round rounds"; exit 1; }; \
	    $(ECO_ENV) ECO_IN=5_4_round$$round.odb ECO_OUT=5_4_round$$((round + 1)).odb ECO_LIST=5_4_drivers$$round.txt \
	        $(LAYPNR) -exit -threads $(THREADS) $(CURDIR)/flow/eco.tcl >> $(ECO_LOG) 2>&1 \
	        || { tail -20 $(ECO_LOG); exit 1; }; \
	    round=$$((round + 1)); \
	done; \
	grep -h "^eco: .* -> \|no larger\|no room" $(ECO_LOG); \
	cp 5_4_round$$round.odb 5_route.odb
	@touch $@

# Final database, DEF, netlist, parasitics and GDS of the variant
$(STAMPS)/eco1-final.done: $(STAMPS)/eco1-slew.done $(ECO1_PARENT_RESULTS)/5_route.sdc
	rm -f $(ORFS_RESULTS)/6_* $(ORFS_LOGS)/6_* $(ORFS_REPORTS)/6_*
	cp $(ECO1_PARENT_RESULTS)/5_route.sdc $(ORFS_RESULTS)/5_route.sdc
	$(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	@test -s $(FINAL_DEF) || { echo "eco1: no $(FINAL_DEF)"; exit 1; }
	@touch $@

$(ECO1_DONE): $(STAMPS)/eco1-final.done
	$(ORFS) do-gds
	@test -s $(FINAL_GDS) || { echo "eco1: no $(FINAL_GDS)"; exit 1; }
	@touch $@

endif
