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

# Place one macro and fix it
# Pins up is MX, pins down R0. No macro is rotated, so the SRAMs' upright
# Metal4 supply pins cross the Metal5 straps.
proc put_macro {wrapper x y orientation} {
    upvar macro_of macro_of
    place_macro -macro_name [dict get $macro_of $wrapper] -location [list $x $y] -orientation $orientation -exact
    puts [format "macro %-20s %-3s at %8.2f %8.2f" $wrapper $orientation $x $y]
}

# Lane 0: data and sample macros around band 0
put_macro u_store_l0_e1_data $geometry::data_x [expr {$geometry::lane0_low - $geometry::data_height}] MX
put_macro u_log_e1_sample $geometry::sample_x [expr {$geometry::lane0_low - $geometry::log_height}] MX
put_macro u_store_l0_e0_data $geometry::data_x $geometry::lane0_high R0
put_macro u_log_e0_sample $geometry::sample_x $geometry::lane0_high R0

# Lane 1: data, check and tag macros around band 1
put_macro u_store_l1_e1_data $geometry::data_x [expr {$geometry::lane1_low - $geometry::data_height}] MX
put_macro u_store_l1_e1_check $geometry::check_x [expr {$geometry::lane1_low - $geometry::check_height}] MX
put_macro u_log_e1_tag $geometry::tag_x [expr {$geometry::lane1_low - $geometry::log_height}] MX
put_macro u_store_l1_e0_data $geometry::data_x $geometry::lane1_high R0
put_macro u_store_l1_e0_check $geometry::check_x $geometry::lane1_high R0
put_macro u_log_e0_tag $geometry::tag_x $geometry::lane1_high R0

# South: index pair beside the keep-out, lane 0 check pair at the east edge
put_macro u_index_e1 $geometry::index_x $geometry::core_bottom MX
put_macro u_index_e0 $geometry::index_x $geometry::index_e0_y R0
put_macro u_store_l0_e1_check $geometry::south_check_x $geometry::core_bottom MX
put_macro u_store_l0_e0_check $geometry::south_check_x $geometry::south_check_e0_y R0

puts [format "bands: lane 0 %.1f um, lane 1 %.1f um, index %.1f um, check %.1f um" \
    $geometry::band0 $geometry::band1 $geometry::index_band $geometry::check_band]
foreach {name value} [list "lane 0 band" $geometry::band0 "lane 1 band" $geometry::band1 \
        "index band" $geometry::index_band "check band" $geometry::check_band] {
    if {$value < 30.0} {
        error "the $name is only [format %.1f $value] um high"
    }
}
