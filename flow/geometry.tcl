# Floorplan geometry

# Derive the regions from the outline and the macro sizes
# The pin, macro and grid scripts read these numbers, so the floorplan
# follows the outline in the flow settings. All values are in um.
namespace eval geometry {
    variable block [ord::get_db_block]
    variable micron [expr {double([$block getDbUnitsPerMicron])}]
    variable die [$block getDieArea]
    variable core [$block getCoreArea]
    variable die_width [expr {[$die xMax] / $micron}]
    variable die_height [expr {[$die yMax] / $micron}]
    variable core_left [expr {[$core xMin] / $micron}]
    variable core_bottom [expr {[$core yMin] / $micron}]
    variable core_right [expr {[$core xMax] / $micron}]
    variable core_top [expr {[$core yMax] / $micron}]
    variable keepout_width [expr {[$die xMax] / 4 / $micron}]
    variable keepout_height [expr {[$die yMax] / 4 / $micron}]

    proc master_size {name} {
        set master [[ord::get_db] findMaster $name]
        set scale $geometry::micron
        return [list [expr {[$master getWidth] / $scale}] [expr {[$master getHeight] / $scale}]]
    }

    # Macro sizes
    variable store_data_width
    variable store_height
    variable store_check_width
    variable index_width
    variable index_height
    variable sample_width
    variable log_height
    variable tag_width
    lassign [master_size RM_IHPSG13_1P_256x64_c2_bm_bist] store_data_width store_height
    lassign [master_size RM_IHPSG13_1P_256x16_c2_bm_bist] store_check_width
    lassign [master_size RM_IHPSG13_1P_64x64_c2_bm_bist] index_width index_height
    lassign [master_size RM_IHPSG13_2P_256x32_c2_bm_bist] sample_width log_height
    lassign [master_size RM_IHPSG13_2P_256x16_c2_bm_bist] tag_width

    # Spacing between macros
    variable back_gap 20.0
    variable end_gap 40.0
    variable keepout_gap 5.0
    variable row_height 3.78

    # Snap a height to the rows of the core, up or down
    proc row_up {y} {
        set rows [expr {ceil(($y - $geometry::core_bottom) / $geometry::row_height - 1e-6)}]
        return [expr {$geometry::core_bottom + $rows * $geometry::row_height}]
    }
    proc row_down {y} {
        set rows [expr {floor(($y - $geometry::core_bottom) / $geometry::row_height + 1e-6)}]
        return [expr {$geometry::core_bottom + $rows * $geometry::row_height}]
    }

    # West: two store sandwiches above the keep-out, lane 1 at the top edge
    variable store_bottom [row_up [expr {$keepout_height + $keepout_gap}]]
    variable lane0_e1_y $store_bottom
    variable lane0_band_y [expr {$lane0_e1_y + $store_height}]
    variable lane1_e0_y [row_down [expr {$core_top - $store_height}]]
    variable store_free [expr {$lane1_e0_y - $store_bottom - 3 * $store_height - $back_gap}]
    variable lane0_e0_y [row_down [expr {$lane0_band_y + $store_free / 2.0}]]
    variable lane1_e1_y [row_up [expr {$lane0_e0_y + $store_height + $back_gap}]]
    variable lane1_band_y [expr {$lane1_e1_y + $store_height}]
    variable store_band [expr {min($lane0_e0_y - $lane0_band_y, $lane1_e0_y - $lane1_band_y)}]
    variable store_data_x $core_left
    variable store_check_x [expr {$core_left + $store_data_width + $end_gap}]
    variable store_right [expr {$store_check_x + $store_check_width}]

    # South: the index sandwich east of the keep-out
    variable index_x [expr {$keepout_width + $end_gap}]
    variable index_e1_y $core_bottom
    variable index_e0_y [row_down [expr {$store_bottom - $back_gap - $index_height}]]
    variable index_band [expr {$index_e0_y - $index_e1_y - $index_height}]

    # East: the sample sandwich above the tag sandwich, then the control region
    variable log_x [expr {$core_right - $sample_width}]
    variable tag_x [expr {$core_right - $tag_width}]
    variable control_height 200.0
    variable tag_e1_y $store_bottom
    variable tag_band_y [expr {$tag_e1_y + $log_height}]
    variable sample_e0_y [row_down [expr {$core_top - $control_height - $log_height}]]
    variable log_free [expr {$sample_e0_y - $tag_e1_y - 3 * $log_height - $back_gap}]
    variable tag_e0_y [row_down [expr {$tag_band_y + $log_free / 2.0}]]
    variable sample_e1_y [row_up [expr {$tag_e0_y + $log_height + $back_gap}]]
    variable sample_band_y [expr {$sample_e1_y + $log_height}]
    variable log_band [expr {min($tag_e0_y - $tag_band_y, $sample_e0_y - $sample_band_y)}]
    variable control_y [expr {$sample_e0_y + $log_height}]
    variable channel [expr {$log_x - $store_right}]
}
