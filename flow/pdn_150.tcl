# Power grid, 150 MHz grade
#
# The grid of flow/pdn.tcl, with narrower stacks from the rails to the
# TopMetal1 straps. There each stack took the strap's whole 4 um on Metal2
# to Metal5 at every rail, so that no vertical track of Metal2 or Metal4
# passed under a strap: the gcell columns under the straps kept about a
# third of their neighbours' capacity (10 tracks against 29), and where a
# strap crosses the mouth of row 3's channel that left 78 to 80 tracks of
# global-route overflow before detailed routing in the release 2.0 layouts.
# A stack of two cuts a layer, centred on the strap, leaves the rest of its
# width to the vertical tracks (36 and 10 tracks left, run 025a). Every
# stack narrows alike; a stack carries a few tens of microamperes, and the
# static IR drop at sign-off rose from 0.12% to 0.17% (base) and from
# 0.11% to 0.21% (final), against 2%.

# Connect the cells' and the SRAMs' supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Standard-cell grid
# The block's supply pins are its TopMetal1 straps, which the chip joins
# from TopMetal2. TopMetal2 itself is left to the chip. The rails join the
# TopMetal1 straps by stacked vias. Metal5 runs parallel to the rails, so
# its straps serve only the SRAMs below.
# The offset keeps every TopMetal1 strap at least 4 um clear of each macro
# edge. At 20 um a VDD strap crossed the west edge of the south check macros,
# the SRAM grid ran its Metal5 straps out under it, and their vias met the
# stacked vias of the rails there (TopVia1 cuts and Metal5 spacing).
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 75.6 -offset 13.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 2

# SRAM grid
# Each SRAM has upright Metal4 supply pins, VDD! near its pin edge and
# VDDARRAY! beyond it. Metal5 straps every 15 um cross both zones of every
# macro height, in either orientation, and TopMetal1 joins them to the core.
define_pdn_grid -name sram -macro -cells {
    RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist
    RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
    RM_IHPSG13_2P_256x16_c2_bm_bist
} -grid_over_boundary -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid sram -layer Metal5 -width 2.2 -pitch 15.0 -offset 3.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

