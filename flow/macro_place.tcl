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

# Place one macro on the site and row grid of the core, and fix it
# Heights are on the rows already. Macros snap away from the channel
# between the store rows and the log column, which keeps it whole.
proc put_macro {wrapper x y orientation} {
    upvar macro_of macro_of
    set sites [expr {($x - $geometry::core_left) / 0.48}]
    set sites [expr {$x < $geometry::store_right ? ceil($sites - 1e-6) : floor($sites + 1e-6)}]
    set x [expr {$geometry::core_left + $sites * 0.48}]
    set y [expr {$geometry::core_bottom + round(($y - $geometry::core_bottom) / 3.78) * 3.78}]
    place_macro -macro_name [dict get $macro_of $wrapper] -location [list $x $y] -orientation $orientation -exact
    puts [format "macro %-20s %-3s at %8.2f %8.2f" $wrapper $orientation $x $y]
}

# Stores: per lane, epoch 1 pins up below the band, epoch 0 pins down above it
foreach lane {0 1} {
    set lower [set geometry::lane${lane}_e1_y]
    set upper [set geometry::lane${lane}_e0_y]
    put_macro u_store_l${lane}_e1_data $geometry::store_data_x $lower MX
    put_macro u_store_l${lane}_e1_check $geometry::store_check_x $lower MX
    put_macro u_store_l${lane}_e0_data $geometry::store_data_x $upper R0
    put_macro u_store_l${lane}_e0_check $geometry::store_check_x $upper R0
}

# Index: epoch 1 pins up at the core edge, epoch 0 pins down above the band
put_macro u_index_e1 $geometry::index_x $geometry::index_e1_y MX
put_macro u_index_e0 $geometry::index_x $geometry::index_e0_y R0

# Log: tag pair below the sample pair, both flush with the east edge
put_macro u_log_e1_tag $geometry::tag_x $geometry::tag_e1_y MX
put_macro u_log_e0_tag $geometry::tag_x $geometry::tag_e0_y R0
put_macro u_log_e1_sample $geometry::log_x $geometry::sample_e1_y MX
put_macro u_log_e0_sample $geometry::log_x $geometry::sample_e0_y R0

puts [format "bands: store %.1f um, index %.1f um, log %.1f um; channel between store and log %.1f um" \
    $geometry::store_band $geometry::index_band $geometry::log_band $geometry::channel]
if {$geometry::channel < $geometry::end_gap} {
    error "the store rows and the log column are [format %.1f $geometry::channel] um apart"
}
