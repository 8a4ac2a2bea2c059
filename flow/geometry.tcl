# Floorplan geometry

# Derive the outline and the macro positions from one planned cell area
# The flow settings call this file from tclsh for the die and the core, and
# the pin, macro and fence scripts source it inside the flow. All values are
# in um. Each macro row is placed by its pin edge, which faces a logic band.
namespace eval geometry {
    variable site_width 0.48
    variable row_height 3.78
    variable aspect 1.3
    variable target_utilization 0.47
    variable margin_x [expr {21 * 0.48}]
    variable margin_y [expr {3 * 3.78}]
    variable planned_cell_area 480000.0
    if {[info exists ::env(PLANNED_CELL_AREA)]} {
        set planned_cell_area [expr {double($::env(PLANNED_CELL_AREA))}]
    }

    # Read the macro sizes from their abstracts
    variable lef_dir [file join $::env(PDK_ROOT) ihp-sg13g2 libs.ref sg13g2_sram lef]
    variable size {}
    foreach {kind master} {
        data RM_IHPSG13_1P_256x64_c2_bm_bist
        check RM_IHPSG13_1P_256x16_c2_bm_bist
        index RM_IHPSG13_1P_64x64_c2_bm_bist
        sample RM_IHPSG13_2P_256x32_c2_bm_bist
        tag RM_IHPSG13_2P_256x16_c2_bm_bist
    } {
        set file [open [file join $lef_dir $master.lef]]
        set text [read $file]
        close $file
        if {![regexp {SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $text -> width height]} {
            error "geometry: no SIZE in $master.lef"
        }
        dict set size $kind [list $width $height]
    }
    proc width {kind} { lindex [dict get $geometry::size $kind] 0 }
    proc height {kind} { lindex [dict get $geometry::size $kind] 1 }

    # Find the smallest die of the aspect that holds the cells at the target
    # Utilization is the cell area over the core less macros and keep-out.
    variable macro_area [expr {4 * [width data] * [height data] + 4 * [width check] * [height check]
        + 2 * [width index] * [height index] + 2 * [width sample] * [height sample]
        + 2 * [width tag] * [height tag]}]
    variable die_width 1000.32
    variable die_height
    while 1 {
        set die_height [expr {ceil($die_width / $aspect / $row_height) * $row_height}]
        set core_area [expr {($die_width - 2 * $margin_x) * ($die_height - 2 * $margin_y)}]
        set free [expr {$core_area - $macro_area - $die_width * $die_height / 16.0}]
        if {$free > 0 && $planned_cell_area / $free <= $target_utilization} {
            break
        }
        set die_width [expr {$die_width + $site_width}]
    }
    set die_width [format %.2f $die_width]
    set die_height [format %.2f $die_height]
    variable core_left [format %.2f $margin_x]
    variable core_bottom [format %.2f $margin_y]
    variable core_right [format %.2f [expr {$die_width - $margin_x}]]
    variable core_top [format %.2f [expr {$die_height - $margin_y}]]
    variable keepout_width [expr {$die_width / 4.0}]
    variable keepout_height [expr {$die_height / 4.0}]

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

    # Spacing between macros
    variable back_gap 20.0
    variable end_gap 40.0
    variable keepout_gap 5.0

    # Columns
    # Data macros sit at the west edge, the sample macros flush with the east
    # edge. The gap between them (west channel) runs through every lane row.
    # In the middle rows the check and tag macros leave the same gap and a
    # second one of 40 um between them (east channel).
    variable data_x $core_left
    variable west_channel_left [expr {$data_x + [width data]}]
    variable sample_x [site_down [expr {$core_right - [width sample]}]]
    variable tag_x [site_down [expr {$core_right - [width tag]}]]
    variable middle_check_x [site_down [expr {$tag_x - $end_gap - [width check]}]]
    variable west_channel_right [expr {min($sample_x, $middle_check_x)}]
    variable east_channel_left [expr {$middle_check_x + [width check]}]
    variable east_channel_right $tag_x
    variable index_x [site_up [expr {$keepout_width + $end_gap}]]
    variable south_check_x [site_up [expr {$index_x + [width index] + $end_gap}]]

    # Rows from the north edge down, and the lane 0 row above the keep-out
    # Lane 1 lies between the north row (pins down) and row 1 (pins up),
    # lane 0 between row 2 (pins down) and row 3 (pins up). Rows 1 and 2 stand
    # back to back. Each row is as tall as its tallest macro.
    variable tall [expr {max([height data], [height sample])}]
    variable north_y [row_down [expr {$core_top - $tall}]]
    variable row3_y [row_up [expr {$keepout_height + $keepout_gap}]]
    variable row3_top [expr {$row3_y + $tall}]
    variable band_total [expr {$north_y - $row3_top - 2 * $tall - $back_gap}]
    variable row2_y [row_down [expr {$row3_top + $band_total / 2.0}]]
    variable row1_y [row_up [expr {$row2_y + $tall + $back_gap}]]
    variable row1_top [expr {$row1_y + $tall}]
    variable band0_low $row3_top
    variable band0_high $row2_y
    variable band1_low $row1_top
    variable band1_high $north_y

    # South of the lanes, east of the keep-out: the index pair around its band
    variable index_e1_y $core_bottom
    variable index_e0_y [row_down [expr {$row3_y - $back_gap - [height index]}]]
    variable index_band_low [expr {$core_bottom + [height index]}]
    variable index_band_high $index_e0_y
    variable south_gap_left [expr {$south_check_x + [width check]}]
    variable south_gap_right $core_right
}

# Print the die or the core for the flow settings
if {[info exists argv0] && [file tail $argv0] eq "geometry.tcl"} {
    switch -- [lindex $argv 0] {
        die { puts "0 0 $geometry::die_width $geometry::die_height" }
        core { puts "$geometry::core_left $geometry::core_bottom $geometry::core_right $geometry::core_top" }
        default { puts stderr "usage: tclsh geometry.tcl die|core"; exit 1 }
    }
}
