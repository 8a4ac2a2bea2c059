# The 150 MHz grade of release 2.0, laid out anew by the flow
#
# REV=base-150 and REV=final-150 carry the ECO 1 sources of their revision
# and go through every stage of flow.mk (gatesyn, laypnr driving
# OpenROAD-flow-scripts, eqcheck) with the grade's constraints and the
# grade's flow settings, flow/config_150.mk, which start from those of the
# 133 MHz revisions.

GRADE = $(if $(filter %-150,$(REV)),150)

ifneq ($(GRADE),)
SDC = flow/elgafar_cre_150.sdc
FLOW_CONFIG = $(CURDIR)/flow/config_150.mk
FLOORPLAN_INPUTS += flow/config_150.mk tools/grade.mk
PLACE_INPUTS += flow/critical_drivers.tcl
CTS_INPUTS += flow/critical_drivers.tcl
PLACE_INPUTS += flow/post_global_place_150.tcl flow/spare_cells/place_islands.tcl \
    flow/spare_cells/plan_islands.py flow/spare_cells/mix.txt
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(ORFS_WORK) FLOW_VARIANT=$(REV) \
    OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS) \
    SYNTH_NETLIST_FILES=$(abspath $(SYNTH_DIR))/elgafar_cre.v \
    -o $(ORFS_RESULTS)/1_2_yosys.v -o $(ORFS_RESULTS)/1_2_yosys.sdc
endif
