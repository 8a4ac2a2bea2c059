# Power grid, 150 MHz grade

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
# Stack two cuts a layer from the rails to the straps, centred on the strap
# A stack across the strap's whole 4 um left no vertical track of Metal2 or
# Metal4 under it (10 tracks against 29 beside it, run 025). A stack carries
# a few tens of microamperes.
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

