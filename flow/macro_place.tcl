# Macro placement

source [file join [file dirname [info script]] geometry.tcl]

# Find each macro by its wrapper instance and check its master
set expected {
    u_store_l0_e0_data RM_IHPSG13_1P_256x64_c2_bm_bist
    u_store_l0_e1_data RM_IHPSG13_1P_256x64_c2_bm_bist
    u_store_l1_e0_data RM_IHPSG13_1P_256x64_c2_bm_bist
    u_store_l1_e1_data RM_IHPSG13_1P_256x64_c2_bm_bist
    u_store_l0_e0_check RM_IHPSG13_1P_256x16_c2_bm_bist
    u_store_l0_e1_check RM_IHPSG13_1P_256x16_c2_bm_bist
    u_store_l1_e0_check RM_IHPSG13_1P_256x16_c2_bm_bist
    u_store_l1_e1_check RM_IHPSG13_1P_256x16_c2_bm_bist
    u_index_e0 RM_IHPSG13_1P_64x64_c2_bm_bist
    u_index_e1 RM_IHPSG13_1P_64x64_c2_bm_bist
    u_log_e0_sample RM_IHPSG13_2P_256x32_c2_bm_bist
    u_log_e1_sample RM_IHPSG13_2P_256x32_c2_bm_bist
    u_log_e0_tag RM_IHPSG13_2P_256x16_c2_bm_bist
    u_log_e1_tag RM_IHPSG13_2P_256x16_c2_bm_bist
}
set macro_of {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    regexp {^(u_[a-z0-9_]+)[./]u_sram$} [$inst getName] -> wrapper
    if {![dict exists $expected $wrapper]} {
        error "macro [$inst getName] is not one of the planned instances"
    }
    if {[[$inst getMaster] getName] ne [dict get $expected $wrapper]} {
        error "macro [$inst getName] is a [[$inst getMaster] getName]"
    }
    dict set macro_of $wrapper [$inst getName]
}
if {[dict size $macro_of] != [dict size $expected]} {
    error "found [dict size $macro_of] of the [dict size $expected] macros"
}

# Check that the flow settings gave the die that the geometry derives
set die [[ord::get_db_block] getDieArea]
set micron [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
if {abs([$die xMax] / $micron - $geometry::die_width) > 0.01 || abs([$die yMax] / $micron - $geometry::die_height) > 0.01} {
    error "die is [expr {[$die xMax] / $micron}] x [expr {[$die yMax] / $micron}] um, the geometry derives $geometry::die_width x $geometry::die_height"
}

# Place one macro and fix it
# Pins down is R0 and the macro stands on y, pins up is MX and its top
# (the pin edge) lies at y. No macro is rotated, so the SRAMs' upright
# Metal4 supply pins cross the Metal5 straps.
proc put_macro {wrapper kind x y orientation} {
    upvar macro_of macro_of
    if {$orientation eq "MX"} {
        set y [expr {$y - [geometry::height $kind]}]
    }
    set y [expr {round($y / 0.005) * 0.005}]
    set x [expr {round($x / 0.005) * 0.005}]
    place_macro -macro_name [dict get $macro_of $wrapper] -location [list $x $y] -orientation $orientation -exact
    puts [format "macro %-20s %-3s at %8.2f %8.2f" $wrapper $orientation $x $y]
}

# Data column of the lane rows
# DATA_COLUMN_OFFSET moves the data macros of rows 1 and 2 east of the core
# edge, for routing in the west margin beside the two rows back to back (0
# where unset). The north row, row 3 and the pins keep their places.
set data_offset 0.0
if {[info exists ::env(DATA_COLUMN_OFFSET)]} {
    set data_offset $::env(DATA_COLUMN_OFFSET)
}
set lane_data_x [geometry::site_up [expr {$geometry::data_x + $data_offset}]]
set west_channel_left [expr {$lane_data_x + [geometry::width data]}]

# North row: lane 1 epoch 0 data and the epoch 0 samples, pins down
put_macro u_store_l1_e0_data data $geometry::data_x $geometry::north_y R0
put_macro u_log_e0_sample sample $geometry::sample_x $geometry::north_y R0

# Row 1: lane 1 epoch 1 data and check, epoch 0 tags, pins up
put_macro u_store_l1_e1_data data $lane_data_x $geometry::row1_top MX
put_macro u_store_l1_e1_check check $geometry::middle_check_x $geometry::row1_top MX
put_macro u_log_e0_tag tag $geometry::tag_x $geometry::row1_top MX

# Row 2: lane 0 epoch 0 data and check, epoch 1 tags, pins down
put_macro u_store_l0_e0_data data $lane_data_x $geometry::row2_y R0
put_macro u_store_l0_e0_check check $geometry::middle_check_x $geometry::row2_y R0
put_macro u_log_e1_tag tag $geometry::tag_x $geometry::row2_y R0

# Row 3: lane 0 epoch 1 data and the epoch 1 samples, pins up
put_macro u_store_l0_e1_data data $geometry::data_x $geometry::row3_top MX
put_macro u_log_e1_sample sample $geometry::sample_x $geometry::row3_top MX

# South: index pair around its band, the remaining check macros beside it
# The upper index macro stands 96 um below row 3, because the nets from
# the strip to lane 0 run west under row 3. A 23 um channel there held
# about 900 tracks of overflow, and 64 um still held about 1,700 on the
# current netlist. The index band keeps 87 um. The check macros are taller
# than the index macros, so the upper one stands with its top level with the
# index macro beside it, or higher where that would bring it within 20 um of
# the lower.
set index_channel 96.0
set index_e0_y [geometry::row_down [expr {$geometry::row3_y - $index_channel - [geometry::height index]}]]
set lower_check_top [expr {$geometry::core_bottom + [geometry::height check]}]
set upper_check_y [expr {max($index_e0_y + [geometry::height index] - [geometry::height check],
    [geometry::row_up [expr {$lower_check_top + $geometry::back_gap}]])}]
put_macro u_index_e1 index $geometry::index_x $geometry::index_band_low MX
put_macro u_index_e0 index $geometry::index_x $index_e0_y R0
put_macro u_store_l0_e1_check check $geometry::south_check_x $lower_check_top MX
put_macro u_store_l1_e0_check check $geometry::south_check_x $upper_check_y R0

puts [format "bands: lane 1 %.1f um, lane 0 %.1f um, index %.1f um; channels %.1f and %.1f um" \
    [expr {$geometry::band1_high - $geometry::band1_low}] [expr {$geometry::band0_high - $geometry::band0_low}] \
    [expr {$index_e0_y - $geometry::index_band_low}] \
    [expr {$geometry::west_channel_right - $west_channel_left}] \
    [expr {$geometry::east_channel_right - $geometry::east_channel_left}]]

# Keep the channels through the macro rows for routing
# Soft blockages keep global placement out of them, so that the placer does
# not fill the only vertical tracks across a row. Legalization may still use
# them for buffers.
proc soft_blockage {x1 y1 x2 y2} {
    set micron [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
    set blockage [odb::dbBlockage_create [ord::get_db_block] [expr {int($x1 * $micron)}] [expr {int($y1 * $micron)}] \
        [expr {int($x2 * $micron)}] [expr {int($y2 * $micron)}]]
    $blockage setSoft
    puts [format "channel %.1f %.1f %.1f %.1f kept for routing" $x1 $y1 $x2 $y2]
}
soft_blockage $west_channel_left $geometry::row2_y $geometry::west_channel_right $geometry::row1_top
soft_blockage $geometry::east_channel_left $geometry::row2_y $geometry::east_channel_right $geometry::row1_top
soft_blockage $geometry::west_channel_left $geometry::row3_y $geometry::west_channel_right $geometry::row3_top
if {$lane_data_x > $geometry::data_x} {
    soft_blockage $geometry::core_left $geometry::row2_y $lane_data_x $geometry::row1_top
}

# The gap between the keep-out and the index pair, the west entrance of the
# index band, is kept for routing where SOUTH_GAP_CHANNEL is 1
if {[info exists ::env(SOUTH_GAP_CHANNEL)] && $::env(SOUTH_GAP_CHANNEL)} {
    soft_blockage [expr {$geometry::keepout_width + $geometry::keepout_gap}] $geometry::core_bottom $geometry::index_x \
        [expr {$index_e0_y + [geometry::height index]}]
}
