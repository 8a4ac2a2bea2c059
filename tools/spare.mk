# Spare cell islands of release 1.2

SPARE_PARENT = $(patsubst %-spare,%-eco1,$(filter %-spare,$(REV)))

ifneq ($(SPARE_PARENT),)
SPARE_PARENT_RESULTS = $(ORFS_WORK)/results/ihp-sg13g2/elgafar_cre/$(SPARE_PARENT)
SPARE_SCRIPTS = flow/spare_cells
SPARE_DONE = $(STAMPS)/spare-gds.done
SPARE_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
    $(foreach m,1P_256x64 1P_256x16 1P_64x64 2P_256x32 2P_256x16,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_$(m)_c2_bm_bist.lef)
SPARE_DENSE_UNITS = u_ring u_cdc u_seq u_status
SPARE_ENV = SPARE_PLAN=spare_plan.tcl SPARE_PLACED_CELLS=spare_cells.txt SPARE_TIE_NETS=spare_tie_nets.txt \
    SPARE_DECAP=spare_decap.txt ECO_PLACED_TOUCHED=spare_tie_nets.txt ECO_FASTROUTE_TCL=$(CURDIR)/flow/fastroute.tcl \
    ECO_FILL_CELLS="sg13g2_fill_1 sg13g2_fill_2"
SPARE_RUN = cd $(ORFS_RESULTS) && $(SPARE_ENV)
SPARE_LAYPNR = $(LAYPNR) -exit -threads $(THREADS)

# The parent must be built first, by make eco1 REV=base-eco1 or REV=final-eco1
$(SPARE_PARENT_RESULTS)/5_route.odb $(SPARE_PARENT_RESULTS)/5_route.sdc $(SPARE_PARENT_RESULTS)/6_final.def:
	@echo "spare: $@ is missing; build the $(SPARE_PARENT) revision first (make eco1 REV=$(SPARE_PARENT))"; exit 1

# Plan: islands and their cells in the spacers of the routed DEF
$(STAMPS)/spare-plan.sum: $(SPARE_PARENT_RESULTS)/6_final.def FORCE
	@mkdir -p $(STAMPS)
	@flow/stamp.sh $@ $(SPARE_PARENT_RESULTS)/6_final.def $(SPARE_SCRIPTS)/plan_islands.py $(SPARE_SCRIPTS)/mix.txt tools/spare.mk

$(ORFS_RESULTS)/spare_plan.tcl: $(STAMPS)/spare-plan.sum
	@mkdir -p $(ORFS_RESULTS) $(ORFS_LOGS) $(ORFS_REPORTS)
	@echo "spare: island plan of $(REV)"
	@python3 $(SPARE_SCRIPTS)/plan_islands.py $(SPARE_PARENT_RESULTS)/6_final.def --lef $(SPARE_LEFS) \
	    --mix $(SPARE_SCRIPTS)/mix.txt --dense-units $(SPARE_DENSE_UNITS) \
	    --tcl $@ --table $(ORFS_RESULTS)/spare_islands.tsv > $(ORFS_LOGS)/spare_0_plan.log 2>&1 \
	    || { tail -20 $(ORFS_LOGS)/spare_0_plan.log; rm -f $@; exit 1; }
	@cat $(ORFS_LOGS)/spare_0_plan.log

# Insert: spacers out, islands in, inputs on their ties
$(STAMPS)/spare-insert.sum: $(ORFS_RESULTS)/spare_plan.tcl $(SPARE_PARENT_RESULTS)/5_route.odb $(STAMPS)/tools.txt FORCE
	@flow/stamp.sh $@ $(STAMPS)/spare-plan.sum $(SPARE_PARENT_RESULTS)/5_route.odb $(SPARE_SCRIPTS)/insert.tcl \
	    $(STAMPS)/tools.txt

$(ORFS_RESULTS)/spare_1_insert.odb: $(STAMPS)/spare-insert.sum
	@echo "spare: islands of $(REV)"
	@$(SPARE_RUN) SPARE_IN=$(SPARE_PARENT_RESULTS)/5_route.odb SPARE_OUT=$@ \
	    $(SPARE_LAYPNR) $(CURDIR)/$(SPARE_SCRIPTS)/insert.tcl > $(ORFS_LOGS)/spare_1_insert.log 2>&1 \
	    || { tail -20 $(ORFS_LOGS)/spare_1_insert.log; rm -f $@; exit 1; }
	@grep "^spare:\|DPL" $(ORFS_LOGS)/spare_1_insert.log

# Route: incremental global route and detailed route of the tie nets
$(STAMPS)/spare-route.sum: $(ORFS_RESULTS)/spare_1_insert.odb FORCE
	@flow/stamp.sh $@ $(STAMPS)/spare-insert.sum flow/functional_eco/route.tcl flow/fastroute.tcl

$(ORFS_RESULTS)/spare_2_route.odb: $(STAMPS)/spare-route.sum
	@echo "spare: routing of $(REV)"
	@$(SPARE_RUN) ECO_IN=spare_1_insert.odb ECO_OUT=$@ ECO_DRC_REPORT=$(ORFS_REPORTS)/spare_2_drc.rpt \
	    $(SPARE_LAYPNR) $(CURDIR)/flow/functional_eco/route.tcl > $(ORFS_LOGS)/spare_2_route.log 2>&1 \
	    || { tail -20 $(ORFS_LOGS)/spare_2_route.log; rm -f $@; exit 1; }
	@grep -h "^eco:\|Number of violations\|GRT-0096" $(ORFS_LOGS)/spare_2_route.log | tail -4

# Finish: antennas and fill, then the routed database of the variant
$(STAMPS)/spare-finish.sum: $(ORFS_RESULTS)/spare_2_route.odb FORCE
	@flow/stamp.sh $@ $(STAMPS)/spare-route.sum flow/functional_eco/finish.tcl

$(ORFS_RESULTS)/spare_3_finish.odb: $(STAMPS)/spare-finish.sum
	@echo "spare: antennas and fill of $(REV)"
	@$(SPARE_RUN) ECO_IN=spare_2_route.odb ECO_OUT=$@ ECO_DRC_REPORT=$(ORFS_REPORTS)/spare_3_drc.rpt \
	    ECO_ANTENNA_REPORT=$(ORFS_REPORTS)/spare_3_antennas.log \
	    $(SPARE_LAYPNR) $(CURDIR)/flow/functional_eco/finish.tcl > $(ORFS_LOGS)/spare_3_finish.log 2>&1 \
	    || { tail -20 $(ORFS_LOGS)/spare_3_finish.log; rm -f $@; exit 1; }
	@grep -h "ANT-\|violations" $(ORFS_LOGS)/spare_3_finish.log | tail -3

# Final database, DEF, netlist, parasitics and GDS of the variant
$(STAMPS)/spare-final.done: $(ORFS_RESULTS)/spare_3_finish.odb $(SPARE_PARENT_RESULTS)/5_route.sdc
	rm -f $(ORFS_RESULTS)/5_route.* $(ORFS_RESULTS)/6_* $(ORFS_LOGS)/6_* $(ORFS_REPORTS)/6_*
	cp $(ORFS_RESULTS)/spare_3_finish.odb $(ORFS_RESULTS)/5_route.odb
	cp $(SPARE_PARENT_RESULTS)/5_route.sdc $(ORFS_RESULTS)/5_route.sdc
	$(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	@test -s $(FINAL_DEF) || { echo "spare: no $(FINAL_DEF)"; exit 1; }
	@touch $@

$(SPARE_DONE): $(STAMPS)/spare-final.done
	$(ORFS) do-gds
	@test -s $(FINAL_GDS) || { echo "spare: no $(FINAL_GDS)"; exit 1; }
	@touch $@

endif
