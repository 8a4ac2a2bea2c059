# Elgafar-CRE flow settings of the 150 MHz grade

# Settings of the 133 MHz revisions
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Constraints of the grade
export SDC_FILE = $(FLOW_DIR)/elgafar_cre_150.sdc
export ELGAFAR_SDC = $(SDC_FILE)

# Timing at the grade's period
# The steps time and repair the layout as sign-off will read it (its
# extraction corner and derates, set in tools/grade.mk), and setup repair
# keeps 1% of the period in hand.
export SETUP_SLACK_MARGIN = 0.07

# Slew and load rule on setup-critical drivers (flow/critical_drivers.tcl)
# At 133 MHz the final revision's worst path ran through single-drive AOIs
# on 100 to 145 fF with slews up to 1.86 ns at the slow corner. Every driver
# on a path with under 0.5 ns of slack drives at most 35 fF per unit of
# drive, and data paths of clk keep their slews under 0.75 ns.
export CRITICAL_SLACK_NS = 0.5
export CRITICAL_LOAD_FF = 35
export CRITICAL_SLEW_NS = 0.75
export FLOW_DIR_ELGAFAR = $(FLOW_DIR)

# Clock tree
# The tree's skew is bounded in tools/grade.mk, with its reasons. After the
# tree, each SRAM clock pin that moves ahead of the registers gets a buffer
# of its own on the earlier net, so that the wire to the macro no longer
# slows the registers below that net, and the weak stages above the latest
# registers are sized up (flow/post_cts_150.tcl).
export POST_CTS_TCL = $(FLOW_DIR)/post_cts_150.tcl

# Power grid
# Narrower stacks from the rails to the TopMetal1 straps, which leave the
# vertical tracks under the straps to routing (flow/pdn_150.tcl).
export PDN_TCL = $(FLOW_DIR)/pdn_150.tcl

# Floorplan
# The data macros of rows 1 and 2 stand 6.72 um (14 sites) east of the core
# edge, which widens the west margin beside them from 10 to 17 um; a larger
# step would bring their edges within 4 um of a TopMetal1 strap until 28 um.
# Row 3 keeps its data macro at the edge, since its channel to the south
# band carries more nets than the margin. The gap between the keep-out and
# the index pair is kept for routing.
export DATA_COLUMN_OFFSET = 6.72
export SOUTH_GAP_CHANNEL = 1

# Spare islands
# The islands go in right after global placement and scan stitching, as
# fixed blocks, so that repair, the clock tree and legalization work around
# them and each island stays compact (flow/spare_cells/README.rst).
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/post_global_place_150.tcl

# Global route
# Row 3 is the one passage between the south band and the lanes: its channel
# of 149 um and the two die margins carried 810 of the 951 tracks of
# overflow of the base grade's layout with spares, about 50 tracks of each
# cut across the row. Metal2 keeps 20% in hand for pin access, in place of
# 30%, which gives each cut through the channel about 30 tracks more. That
# left 136 tracks (base) and 84 (final), 97 of the base's still in row 3's
# channel, about 5 tracks a cut; Metal4 and Metal5, which reach no pin,
# keep 5% in hand in place of 10%, about 15 tracks more a cut.
export METAL2_ADJUSTMENT = 0.2
export UPPER_ADJUSTMENT = 0.05
# At 30 rounds the router of the first layouts still took 3% off the
# overflow each round when it stopped (876 tracks on the final revision of
# release 1.0, 514 on the grade's first layout). It gets 100.
# Metal3 keeps 20% in hand in place of 30% (flow/global_route_150.tcl).
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route_150.tcl
# Two more incremental passes round the congestion before antenna repair
# (flow/post_global_route_150.tcl).
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/post_global_route_150.tcl
export GLOBAL_ROUTE_ARGS = -congestion_iterations 100 -congestion_report_iter_step 10 -verbose \
    $(if $(filter 1,$(ALLOW_CONGESTION)),-allow_congestion)
