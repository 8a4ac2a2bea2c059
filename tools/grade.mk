# The 150 MHz grade

GRADE = $(if $(filter %-150,$(REV)),150)

ifneq ($(GRADE),)
SDC = flow/elgafar_cre_150.sdc
FLOW_CONFIG = $(CURDIR)/flow/config_150.mk
FLOORPLAN_INPUTS += flow/config_150.mk tools/grade.mk
FLOORPLAN_INPUTS += flow/pdn_150.tcl
PLACE_INPUTS += flow/critical_drivers.tcl
CTS_INPUTS += flow/critical_drivers.tcl flow/post_cts_150.tcl
GRT_INPUTS += flow/global_route_150.tcl flow/post_global_route_150.tcl
PLACE_INPUTS += flow/post_global_place_150.tcl flow/spare_cells/place_islands.tcl \
    flow/spare_cells/plan_islands.py flow/spare_cells/mix.txt
# laypnr's own settings of the grade
# PNR_AIM=1 has every step time, repair and report the layout as sign-off
# will read it (its extraction corner and derates): the flow's own parasitics
# had read 0.4 ns more slack than sign-off on the 1.2 layouts (run 022).
# Timed that way, the tree builder spent skew on data paths of its own
# choosing: 0.83 to 0.89 ns between the earliest and the latest register of
# clk, against 13 to 18 ps without, and over the 0.3 ns of the project's
# own clock check. -max_skew bounds it to 0.15 ns; at 0.08 ns the tree's
# insertion grew from 2.1 to 3.2 ns and setup failed by 0.7 ns. The SRAM
# clocks still move ahead of the register leaves after the tree
# (flow/post_cts.tcl). CTS_ARGS replaces the cluster size and buffer
# distance of flow/config.mk, so it repeats them.
GRADE_CTS_ARGS = -sink_clustering_size 8 -distance_between_buffers 100 -max_skew 0.15
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(ORFS_WORK) FLOW_VARIANT=$(REV) \
    PNR_AIM=1 CTS_ARGS="$(GRADE_CTS_ARGS)" \
    OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS) \
    SYNTH_NETLIST_FILES=$(abspath $(SYNTH_DIR))/elgafar_cre.v \
    -o $(ORFS_RESULTS)/1_2_yosys.v -o $(ORFS_RESULTS)/1_2_yosys.sdc
endif
