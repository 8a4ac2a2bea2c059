# Pin placement by edge

source [file join [file dirname [info script]] geometry.tcl]

# Spread pins evenly over one stretch of an edge, on the routing tracks
proc spread_pins {names edge from to} {
    set die [[ord::get_db_block] getDieArea]
    set micron [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
    set count [llength $names]
    set step [expr {($to - $from) / $count}]
    set index 0
    foreach name $names {
        set along [expr {$from + ($index + 0.5) * $step}]
        if {$edge eq "west" || $edge eq "east"} {
            set along [expr {round($along / 0.42) * 0.42}]
            set x [expr {$edge eq "west" ? 0.0 : [$die xMax] / $micron}]
            place_pin -pin_name $name -layer Metal3 -location [list $x $along] \
                -pin_size {0.8 0.2} -force_to_die_boundary
        } else {
            set along [expr {round($along / 0.48) * 0.48}]
            set y [expr {$edge eq "south" ? 0.0 : [$die yMax] / $micron}]
            place_pin -pin_name $name -layer Metal2 -location [list $along $y] \
                -pin_size {0.2 0.8} -force_to_die_boundary
        }
        incr index
    }
}

proc bus {name low high} {
    set bits {}
    for {set bit $low} {$bit <= $high} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

# Interleave capture and restore bits of one lane
proc lane_pins {lane} {
    set names {}
    for {set bit [expr {$lane * 64}]} {$bit < ($lane + 1) * 64} {incr bit} {
        lappend names "acc_cap_data\[$bit\]" "acc_restore_data\[$bit\]"
    }
    return $names
}

# West edge: each lane's streams face its own band, samples above lane 1's
set lane0_from [expr {$geometry::band0_low + 5.0}]
set lane0_to [expr {$geometry::band0_high - 5.0}]
set lane1_from [expr {$geometry::band1_low + 5.0}]
set lane1_to [expr {$geometry::band1_high - 5.0}]
set lane1_split [expr {$lane1_from + 0.74 * ($lane1_to - $lane1_from)}]
spread_pins [concat {acc_cap_valid acc_cap_ready acc_cap_last} [lane_pins 0]] west $lane0_from $lane0_to
spread_pins [concat [lane_pins 1] {acc_restore_valid acc_restore_last acc_restore_error}] west $lane1_from $lane1_split
set sample_pins [concat {acc_sample_valid acc_sample_replay acc_sample_error} \
    [bus acc_sample_data 0 31] [bus acc_sample_tag 0 8] {acc_ckpt_request acc_rollback}]
spread_pins $sample_pins west $lane1_split $lane1_to

# North edge: the west channel between the lane 1 data and the sample macro
set north_pins [concat [bus upset 0 3] {fe_valid} [bus fe_data 0 31] [bus fe_tag 0 8]]
spread_pins $north_pins north [expr {$geometry::west_channel_left + 5.0}] [expr {$geometry::west_channel_right - 5.0}]

# South edge: east of the south check macros
set south_pins [concat {ring_clk ring_rst_n ring_in_valid} [bus ring_in_data 0 47] \
    {ring_out_valid} [bus ring_out_data 0 47]]
spread_pins $south_pins south [expr {$geometry::south_gap_left + 5.0}] [expr {$geometry::south_gap_right - 5.0}]

# East edge: clock in the middle of band 0, test and scan around it
# Band 0 is the free stretch of the east edge nearest its middle.
set middle [expr {($geometry::band0_low + $geometry::band0_high) / 2.0}]
spread_pins [concat [bus scan_in 0 7] {scan_en test_mode rst_n}] east [expr {$middle - 50.0}] [expr {$middle - 4.0}]
spread_pins {clk} east [expr {$middle - 2.0}] [expr {$middle + 2.0}]
spread_pins [bus scan_out 0 7] east [expr {$middle + 4.0}] [expr {$middle + 40.0}]
