# Setup path classes of a routed layout

package require json

set check_dir [file dirname [file normalize [info script]]]
set project_dir [file dirname [file dirname $check_dir]]
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set path_count 100

proc stop {message} {
    puts "path classes: FAIL $message"
    exit 1
}

# Check the inputs before reading anything
foreach name {DEF SPEF SDC MODE OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        stop "$name is not set"
    }
}
foreach name {DEF SPEF SDC} {
    set $name [file normalize $::env($name)]
    if {![file readable [set $name]]} {
        stop "$name [set $name] is missing"
    }
}
set mode $::env(MODE)
if {$mode ni {func scan_capture}} {
    stop "MODE $mode is neither func nor scan_capture"
}
set out [file normalize $::env(OUT)]
if {![file isdirectory [file dirname $out]]} {
    stop "no folder for $out"
}
if {[info exists ::env(THREADS)] && $::env(THREADS) ne ""} {
    set_thread_count $::env(THREADS)
} else {
    set_thread_count 4
}

# Read the layout at the slow corner
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach macro {1P_256x64 1P_256x16 1P_64x64 2P_256x32 2P_256x16} {
    read_lef $sram_dir/lef/RM_IHPSG13_${macro}_c2_bm_bist.lef
    read_liberty $sram_dir/lib/RM_IHPSG13_${macro}_c2_bm_bist_slow_1p08V_125C.lib
}
read_liberty $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_def $DEF

# Read the constraints of the mode with the tree in place
# The SDC sources the sign-off port budgets by an absolute path and its own
# files relative to the project, so it is read from the project folder.
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
cd $project_dir
read_sdc $SDC
set_propagated_clock [all_clocks]
read_spef $SPEF
puts "path classes: $DEF, $mode mode, [file tail $SDC], slow corner"
if {[llength [get_clocks -quiet clk]] == 0} {
    stop "no clock clk in $SDC"
}
set period [get_property [get_clocks clk] period]

# Sum the negative slack of every endpoint captured by clk
# One endpoint can head paths in several groups (a setup check and a
# max_delay exception), so each endpoint keeps its worst slack only.
set worst_by_endpoint [dict create]
foreach end [find_timing_paths -path_delay max -to [get_clocks clk] -group_path_count 1000000 \
        -endpoint_path_count 1 -slack_max 0.0] {
    set pin [get_full_name [get_property $end endpoint]]
    set slack [get_property $end slack]
    if {![dict exists $worst_by_endpoint $pin] || $slack < [dict get $worst_by_endpoint $pin]} {
        dict set worst_by_endpoint $pin $slack
    }
}
set tns 0.0
dict for {pin slack} $worst_by_endpoint {
    set tns [expr {$tns + $slack}]
}
set failing [dict size $worst_by_endpoint]

# Report the worst paths in full
# The JSON report carries the clock paths and the slew and load of every
# point, in seconds and farads.
set listed [expr {$path_count + 50}]
set json_file $out.json
report_checks -path_delay max -to [get_clocks clk] -group_path_count $listed \
    -endpoint_path_count 1 -fields {slew cap} -format json > $json_file
set file [open $json_file]
set text [read $file]
close $file
file delete $json_file
if {[catch {json::json2dict $text} report]} {
    stop "unreadable path report: $report"
}
set checks {}
if {[dict exists $report checks]} {
    set checks [dict get $report checks]
}
if {![llength $checks]} {
    stop "no setup path captured by clk"
}

proc ns {seconds} {
    format %.4f [expr {$seconds * 1e9}]
}

proc latency {points} {
    if {![llength $points]} {
        return -
    }
    ns [expr {[dict get [lindex $points end] arrival] - [dict get [lindex $points 0] arrival]}]
}

# Measure each path
set rows {}
foreach check $checks {
    set points [dict get $check source_path]
    set endpoint [dict get $check endpoint]
    set slack [dict get $check slack]

    # Count the cells and find the worst input slew and driver load
    set cells 0
    set slew 0.0
    set slew_pin -
    set slew_driver -
    set load 0.0
    set load_driver -
    set driver_cell -
    foreach point $points {
        set cell [dict get $point cell]
        if {[dict exists $point capacitance]} {
            if {[dict get $point instance] ne ""} {
                incr cells
            }
            set driver_cell $cell
            if {[dict get $point capacitance] > $load} {
                set load [dict get $point capacitance]
                set load_driver $cell
            }
        } elseif {[dict get $point slew] > $slew} {
            set slew [dict get $point slew]
            set slew_pin [dict get $point pin]
            set slew_driver $driver_cell
        }
    }

    # Mark SRAM reads and writes
    set start_cell [dict get [lindex $points 0] cell]
    set end_cell [dict get [lindex $points end] cell]
    set read [expr {[string match RM_IHPSG13_* $start_cell] ? $start_cell : "-"}]
    set write [expr {[string match RM_IHPSG13_* $end_cell] ? $end_cell : "-"}]

    set source_clock_path {}
    if {[dict exists $check source_clock_path]} {
        set source_clock_path [dict get $check source_clock_path]
    }
    set target_clock_path {}
    if {[dict exists $check target_clock_path]} {
        set target_clock_path [dict get $check target_clock_path]
    }
    lappend rows [list [ns $slack] [dict get $check startpoint] $endpoint \
        [latency $source_clock_path] [latency $target_clock_path] \
        [ns [dict get $check data_arrival_time]] [ns [dict get $check required_time]] \
        $cells [ns $slew] $slew_pin $slew_driver [format %.2f [expr {$load * 1e15}]] $load_driver \
        $read $write [dict get $check path_group]]
}

# Find the worst slack of each path group
set group_worst [dict create]
foreach row $rows {
    set group [lindex $row end]
    if {![dict exists $group_worst $group] || [lindex $row 0] < [dict get $group_worst $group]} {
        dict set group_worst $group [lindex $row 0]
    }
}
set groups [join [lmap {group slack} $group_worst {format "%s %s" [string map {" " _} $group] $slack}] ", "]

# Keep the worst path of each endpoint
set kept {}
set seen [dict create]
foreach row [lsort -real -index 0 $rows] {
    set endpoint [lindex $row 2]
    if {[dict exists $seen $endpoint]} {
        continue
    }
    dict set seen $endpoint 1
    lappend kept $row
    if {[llength $kept] == $path_count} {
        break
    }
}
set wns [lindex $kept 0 0]

# Write the table
set file [open $out w]
puts $file "# mode $mode"
puts $file "# sdc $SDC"
puts $file "# def $DEF"
puts $file "# groups: $groups"
puts $file [format "# paths: WNS %.4f TNS %.4f failing %d period %.6f" $wns $tns $failing $period]
puts $file [join {slack startpoint endpoint start_latency end_latency arrival required cells
    max_slew max_slew_pin max_slew_driver max_load_ff max_load_driver sram_read sram_write group} \t]
foreach row $kept {
    puts $file [join $row \t]
}
close $file

puts "path classes: worst slack by group: $groups"
puts [format "paths: WNS %.4f TNS %.4f failing %d" $wns $tns $failing]
puts "path classes: [llength $kept] paths written to $out"
