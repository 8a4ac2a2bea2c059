# Low-power revisions of release 3.0, and the ECO 2 and ECO 3 revisions laid
# out by the same flow

LP = $(if $(filter %-lp %-eco2 %-eco3,$(REV)),lp)

ifneq ($(LP),)
SDC = flow/elgafar_cre.sdc
FLOW_CONFIG = $(CURDIR)/flow/config_lp.mk
FLOORPLAN_INPUTS += flow/config_150.mk flow/config_lp.mk tools/lp.mk flow/pdn_150.tcl
PLACE_INPUTS += flow/critical_drivers.tcl flow/post_global_place_150.tcl flow/spare_cells/place_islands.tcl \
    flow/spare_cells/plan_islands.py flow/spare_cells/mix.txt
CTS_INPUTS += flow/critical_drivers.tcl flow/post_cts_150.tcl
GRT_INPUTS += flow/global_route_150.tcl flow/post_global_route_150.tcl

# Workload test at the ports, which prices power in placement and repair
LP_PORT_VCD = $(abspath $(BUILD))/power/$(REV)/ports.vcd
PLACE_INPUTS += $(LP_PORT_VCD)

# Synthesis prices the same test's switching
SYNTH_INPUTS = $(LP_PORT_VCD)
SYNTH_ENV = SYNTH_ACTIVITY=$(LP_PORT_VCD) SYNTH_POWER=1

$(LP_PORT_VCD): $(REV_SOURCES) flow/activity/port_vcd.sh flow/activity/port_dump.sv
	flow/activity/port_vcd.sh $(BUILD)/$(REV)/src $(dir $@)

LP_AREA_PER_POWER ?= 1
LP_POWER_HOOK = $(CURDIR)/tools/power_test.tcl
LP_POWER_TEST ?= LP_PORT_VCD=$(LP_PORT_VCD) LP_AREA_PER_POWER=$(LP_AREA_PER_POWER) \
    PRE_GLOBAL_PLACE_TCL=$(LP_POWER_HOOK) PRE_RESIZE_TCL=$(LP_POWER_HOOK) PRE_CTS_TCL=$(LP_POWER_HOOK) \
    PRE_GLOBAL_ROUTE_TCL=$(CURDIR)/tools/power_test_global_route.tcl
PLACE_INPUTS += tools/power_test.tcl
GRT_INPUTS += tools/power_test_global_route.tcl

# Tree settings
LP_CTS_ARGS ?= -sink_clustering_size 8 -sink_clustering_max_diameter 100 -distance_between_buffers 300 \
    -max_skew 0.15 -max_slew 0.18

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(ORFS_WORK) FLOW_VARIANT=$(REV) \
    PNR_AIM=1 CTS_ARGS="$(LP_CTS_ARGS)" $(LP_POWER_TEST) $(LP_ORFS_ARGS) \
    OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS) \
    SYNTH_NETLIST_FILES=$(abspath $(SYNTH_DIR))/elgafar_cre.v \
    -o $(ORFS_RESULTS)/1_2_yosys.v -o $(ORFS_RESULTS)/1_2_yosys.sdc
endif

ifneq ($(LP),)
$(STAMPS)/synth.sum $(STAMPS)/place.sum: $(LP_PORT_VCD)
endif

# Power estimate of one stage on the workload test, for layouts compared
# among themselves: make power-estimate REV=base-lp POWER_STAGE=4_cts
POWER_STAGE ?= 4_cts
POWER_ESTIMATE = $(BUILD)/power/$(REV)/$(POWER_STAGE)

.PHONY: power-estimate
power-estimate: $(LP_PORT_VCD)
	@[ -n "$(LP)" ] || { echo "power-estimate: $(REV) is not a low-power revision"; exit 1; }
	ODB=$(ORFS_RESULTS)/$(POWER_STAGE).odb VCD=$(LP_PORT_VCD) SDC=$(CURDIR)/$(SDC) OUT=$(POWER_ESTIMATE).txt \
	    $(LAYPNR) -exit -threads $(THREADS) tools/power_estimate.tcl > $(POWER_ESTIMATE).log 2>&1 \
	    || { tail -20 $(POWER_ESTIMATE).log; exit 1; }
	@grep -A8 "^Group" $(POWER_ESTIMATE).txt
