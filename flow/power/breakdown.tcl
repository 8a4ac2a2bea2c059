# Power breakdown tables of a signed-off layout

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "power breakdown: $name is not set"
    }
    return $::env($name)
}

proc input_file {path} {
    if {![file readable $path]} {
        error "power breakdown: cannot read $path"
    }
    return $path
}

proc progress {text} {
    puts "power breakdown: $text"
    flush stdout
}

set signoff_dir [setting SIGNOFF_DIR]
set out_dir [setting OUT_DIR]
set step [setting POWER_STEP]
switch -- $step {
    power { set corner typ_1p20V_25C }
    slack { set corner slow_1p08V_125C }
    default { error "power breakdown: POWER_STEP is power or slack, not $step" }
}
file mkdir $out_dir

# Read the corner's libraries, with a view of every macro in the layout
progress "$step step at $corner, $signoff_dir"
read_liberty [input_file [setting FLOW_HOME]/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$corner.lib]
set netlist [open [input_file $signoff_dir/layout/final.v]]
set macros [lsort -unique [regexp -all -inline {\mRM_IHPSG13_\w+} [read $netlist]]]
close $netlist
if {![llength $macros]} {
    error "power breakdown: no SRAM macro in $signoff_dir/layout/final.v"
}
foreach macro $macros {
    read_liberty [input_file [setting PDK_ROOT]/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_$corner.lib]
}

# Read the routed layout and its parasitics
read_db [input_file $signoff_dir/layout/final.odb]
read_spef [input_file $signoff_dir/parasitics/$corner.spef]

# Constrain the functional mode with the built tree
set ::clock_tree_built 1
set SIGNOFF_MODE func
source [input_file [setting SDC_FILE]]
set_propagated_clock [all_clocks]
set scene [sta::cmd_scene]

# Write the worst setup slack of every cell, then stop
# Unconstrained pins report INF and are left out of the minimum.
if {$step eq "slack"} {
    report_worst_slack -max -digits 4
    set out [open $out_dir/slack.tsv w]
    puts $out "instance\tslack_ns"
    set count 0
    foreach inst [get_cells *] {
        set worst INF
        foreach pin [get_pins -of_objects $inst] {
            set slack [get_property $pin slack_max]
            if {$slack ne "INF" && ($worst eq "INF" || $slack < $worst)} {
                set worst $slack
            }
        }
        puts $out "[get_full_name $inst]\t$worst"
        if {[incr count] % 20000 == 0} {
            progress "slack of $count cells"
        }
    }
    close $out
    progress "wrote $out_dir/slack.tsv ($count cells)"
    exit
}

# Annotate the workload's activity
namespace eval ::so {}
source [input_file $signoff_dir/activity/activity.tcl]

# Walk each clock tree from its port
# A cell whose output carries the clock is a stage of the tree (buffer,
# inverter or clock gate); every other cell on a tree net is a sink.
proc is_macro {inst} {
    return [[[sta::sta_to_db_inst $inst] getMaster] isBlock]
}

set stages [open $out_dir/tree_stages.tsv w]
puts $stages "clock\tlevel\tinstance\tcell\tfanout\tgate\tenable_toggles\tenable_duty\tinput_net\toutput_net"
set sinks [open $out_dir/tree_sinks.tsv w]
puts $sinks "clock\tdepth\tinstance\tcell\tpin\tpin_cap_f\tgate\tnet\tregister"
set nets [open $out_dir/tree_nets.tsv w]
puts $nets "clock\tnet\tdriver\twire_cap_f\tpin_cap_f\tloads"
set registers {}
foreach reg [all_registers -cells] {
    dict set registers [get_full_name $reg] 1
}
set clock_pins {}

foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    set port [[ord::get_db_block] findBTerm $clock_name]
    if {$port eq "NULL"} {
        error "power breakdown: clock $clock_name has no port of its name"
    }
    progress "walking the $clock_name tree"
    set root [get_nets [string map {\\ {}} [[$port getNet] getName]]]
    set frontier [list [list $root 0 - $clock_name]]
    while {[llength $frontier]} {
        set next {}
        foreach item $frontier {
            lassign $item net level gate driver
            set loads [get_pins -of_objects $net -filter "direction == input"]
            puts $nets [join [list $clock_name [get_full_name $net] $driver \
                [$net wire_capacitance $scene max] [$net pin_capacitance $scene max] [llength $loads]] \t]
            foreach pin $loads {
                set inst [$pin instance]
                set name [get_full_name $inst]
                set cell [get_property $inst ref_name]
                set clocked {}
                foreach output [get_pins -of_objects $inst -filter "direction == output"] {
                    if {[sta::is_clock $output]} {
                        lappend clocked $output
                    }
                }
                if {[llength $clocked] == 1} {
                    set output_net [get_nets -of_objects [lindex $clocked 0]]
                    set fanout [llength [get_pins -of_objects $output_net -filter "direction == input"]]
                    set below $gate
                    set activity {- -}
                    foreach enable [get_pins -of_objects $inst] {
                        if {[$enable port_name] eq "GATE"} {
                            set below $name
                            set activity [lrange [get_property $enable activity] 0 1]
                        }
                    }
                    puts $stages [join [list $clock_name [expr {$level + 1}] $name $cell $fanout $gate \
                        {*}$activity [get_full_name $net] [get_full_name $output_net]] \t]
                    lappend next [list $output_net [expr {$level + 1}] $below $name]
                } elseif {[llength $clocked] > 1} {
                    error "power breakdown: $name drives the clock on more than one output"
                } else {
                    set lib_port [$pin liberty_port]
                    if {$lib_port eq "NULL"} {
                        error "power breakdown: [get_full_name $pin] on the $clock_name tree has no Liberty view"
                    }
                    set is_register [expr {[dict exists $registers $name] && ![is_macro $inst]}]
                    puts $sinks [join [list $clock_name $level $name $cell [$pin port_name] \
                        [$lib_port capacitance $scene max] $gate [get_full_name $net] $is_register] \t]
                    if {$is_register} {
                        lappend clock_pins $pin
                    }
                }
            }
        }
        set frontier $next
    }
}
close $stages
close $sinks
close $nets
progress "wrote the tree tables, [llength $clock_pins] register clock pins"

# Write the signal connections, for cells that carry no unit in their name
set block [ord::get_db_block]
set out [open $out_dir/connections.tsv w]
puts $out "net\tdrivers\tloads"
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set drivers {}
    set loads {}
    foreach iterm [$net getITerms] {
        set name [string map {\\ {}} [[$iterm getInst] getName]]
        if {[$iterm isOutputSignal]} {
            lappend drivers $name
        } elseif {[$iterm isInputSignal]} {
            lappend loads $name
        }
    }
    puts $out [join [list [string map {\\ {}} [$net getName]] [join $drivers " "] [join $loads " "]] \t]
}
close $out

# Write the area of each cell type
set dbu [$block getDbUnitsPerMicron]
set out [open $out_dir/cell_areas.tsv w]
puts $out "cell\tarea_um2"
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        puts $out "[$master getName]\t[expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]"
    }
}
close $out

# Write the activity of the macros' enables
set out [open $out_dir/macro_enables.tsv w]
puts $out "instance\tcell\tpin\ttoggles_per_s\tduty"
foreach inst [get_cells *] {
    if {![is_macro $inst]} {
        continue
    }
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
        if {[regexp {_(MEN|REN|WEN)$} [$pin port_name]]} {
            puts $out [join [list [get_full_name $inst] [get_property $inst ref_name] [$pin port_name] \
                {*}[lrange [get_property $pin activity] 0 1]] \t]
        }
    }
}
close $out

# Price the registers with their clock pins alone toggling
# Every other pin keeps its duty, which weighs the clock pin's conditional
# power, and gets no toggles. Quiet outputs also drop the clock-to-output arcs.
# All activities are read before the first is set, because reading one after
# a change propagates the activities again.
progress "pricing the register clock pins"
set full {}
set quiet {}
foreach pin $clock_pins {
    set inst [$pin instance]
    lappend full [lindex [sta::instance_power $inst $scene] 0]
    foreach other [get_pins -of_objects $inst] {
        if {$other ne $pin && [get_property $other direction] in {input output}} {
            lappend quiet $other [lindex [get_property $other activity] 1]
        }
    }
}
foreach {pin duty} $quiet {
    sta::set_power_pin_activity $pin 0 $duty
}
set out [open $out_dir/clock_pins.tsv w]
puts $out "instance\tpin\tclock_toggles\tinternal_w\tclock_only_internal_w"
foreach pin $clock_pins internal $full {
    set inst [$pin instance]
    puts $out [join [list [get_full_name $inst] [$pin port_name] [lindex [get_property $pin activity] 0] \
        $internal [lindex [sta::instance_power $inst $scene] 0]] \t]
}
close $out
progress "wrote $out_dir/clock_pins.tsv"
