# Floorplan geometry

# Derive the regions from the outline and the macro sizes
# The pin, macro and fence scripts read these numbers, so the floorplan
# follows the outline in the flow settings. All values are in um. Each macro
# row is placed by its pin edge, which faces a logic band, and the bands
# take the height that the rows leave.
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
    variable site_width 0.48
    variable row_height 3.78

    proc master_size {name} {
        set master [[ord::get_db] findMaster $name]
        set scale $geometry::micron
        return [list [expr {[$master getWidth] / $scale}] [expr {[$master getHeight] / $scale}]]
    }

    # Snap to the rows and sites of the core
    proc row_up {y} {
        set rows [expr {ceil(($y - $geometry::core_bottom) / $geometry::row_height - 1e-6)}]
        return [expr {$geometry::core_bottom + $rows * $geometry::row_height}]
    }
    proc row_down {y} {
        set rows [expr {floor(($y - $geometry::core_bottom) / $geometry::row_height + 1e-6)}]
        return [expr {$geometry::core_bottom + $rows * $geometry::row_height}]
    }
    proc site_up {x} {
        set sites [expr {ceil(($x - $geometry::core_left) / $geometry::site_width - 1e-6)}]
        return [expr {$geometry::core_left + $sites * $geometry::site_width}]
    }
    proc site_down {x} {
        set sites [expr {floor(($x - $geometry::core_left) / $geometry::site_width + 1e-6)}]
        return [expr {$geometry::core_left + $sites * $geometry::site_width}]
    }

    # Macro sizes
    variable data_width
    variable data_height
    variable check_width
    variable check_height
    variable index_width
    variable index_height
    variable sample_width
    variable log_height
    variable tag_width
    lassign [master_size RM_IHPSG13_1P_256x64_c2_bm_bist] data_width data_height
    lassign [master_size RM_IHPSG13_1P_256x16_c2_bm_bist] check_width check_height
    lassign [master_size RM_IHPSG13_1P_64x64_c2_bm_bist] index_width index_height
    lassign [master_size RM_IHPSG13_2P_256x32_c2_bm_bist] sample_width log_height
    lassign [master_size RM_IHPSG13_2P_256x16_c2_bm_bist] tag_width

    # Spacing between macros
    variable back_gap 20.0
    variable end_gap 40.0
    variable keepout_gap 5.0

    # Columns: data at the west edge, log macros flush with the east edge
    variable data_x $core_left
    variable check_x [site_up [expr {$data_x + $data_width + $end_gap}]]
    variable sample_x [site_down [expr {$core_right - $sample_width}]]
    variable tag_x [site_down [expr {$core_right - $tag_width}]]
    variable index_x [site_up [expr {$keepout_width + $end_gap}]]
    variable south_check_x [site_down [expr {$core_right - $check_width}]]

    # Rows above the keep-out, by the pin edge that faces each band
    # Lane 0 rows hold data and sample macros, lane 1 rows data, check and
    # tag macros. The taller log macros set each row's height.
    variable row_height_max [expr {max($data_height, $log_height)}]
    variable lane0_low [row_up [expr {$keepout_height + $keepout_gap + $row_height_max}]]
    variable lane1_high [row_down [expr {$core_top - $row_height_max}]]
    variable band_total [expr {$lane1_high - $lane0_low - 2 * $row_height_max - $back_gap}]
    variable lane0_high [row_down [expr {$lane0_low + $band_total / 2.0}]]
    variable lane1_low [row_up [expr {$lane0_high + 2 * $row_height_max + $back_gap}]]
    variable band0 [expr {$lane0_high - $lane0_low}]
    variable band1 [expr {$lane1_high - $lane1_low}]

    # South of the lanes, east of the keep-out: index and lane 0 check pairs
    variable south_top [expr {$lane0_low - $row_height_max - $back_gap}]
    variable index_e0_y [expr {$south_top - $index_height}]
    variable south_check_e0_y [expr {$south_top - $check_height}]
    variable index_band [expr {$index_e0_y - $core_bottom - $index_height}]
    variable check_band [expr {$south_check_e0_y - $core_bottom - $check_height}]

    # Gaps that the pins pass through
    variable north_gap_left [expr {$check_x + $check_width}]
    variable north_gap_right $tag_x
    variable south_gap_left [expr {$index_x + $index_width}]
    variable south_gap_right $south_check_x
}
