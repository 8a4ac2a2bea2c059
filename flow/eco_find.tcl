# Drivers over the slew or load limit

foreach lef $::env(ECO_LEFS) {
    read_lef $lef
}
foreach lib $::env(ECO_LIBS) {
    read_liberty $lib
}
read_def $::env(ECO_DEF)
set SIGNOFF_MODE func
read_sdc $::env(ECO_SDC)
set ::clock_tree_built 1
foreach clock [all_clocks] {
    set_propagated_clock $clock
}

# Extract as sign-off does, nominal rules with every capacitance 12% up at slow
set spef [file rootname $::env(ECO_LIST)].spef
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(ECO_RCX_RULES)
write_spef $spef
set file [open $spef]
set text [read $file]
close $file
if {![regsub {\n\*C_UNIT 1 PF\n} $text "\n*C_UNIT 1.12 PF\n" text]} {
    error "eco: no '*C_UNIT 1 PF' line in the extracted parasitics"
}
set file [open $spef w]
puts -nonewline $file $text
close $file
read_spef $spef

# Find the library's slew limit
set limit ""
set file [open [lindex $::env(ECO_LIBS) 0]]
while {[gets $file line] >= 0} {
    if {[regexp {default_max_transition\s*:\s*([0-9.]+)} $line -> limit]} {
        break
    }
}
close $file
if {$limit eq ""} {
    error "eco: no default_max_transition in [lindex $::env(ECO_LIBS) 0]"
}

# Check the cells' pins against the limit less the margin
# Macro pins keep their own, lower limits, which are checked as they stand:
# this extraction gives the sign-off figures.
set threshold [expr {$limit * (1.0 - $::env(ECO_SLEW_MARGIN))}]
set_max_transition $threshold [current_design]
sta::redirect_string_begin
report_check_types -max_slew -violators -digits 4
set text [sta::redirect_string_end]

# Pins over their load limit at this extraction, as sign-off reads them
sta::redirect_string_begin
report_check_types -max_capacitance -violators -digits 4
set cap_text [sta::redirect_string_end]

# Keep the drivers of the nets over a limit, with their output pins
set drivers {}
set driver_pin [dict create]
set count 0
set cap_count 0
set lines {}
foreach line [split $text \n] {
    lappend lines slew $line
}
foreach line [split $cap_text \n] {
    lappend lines load $line
}
foreach {kind line} $lines {
    if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+)} $line -> name pin_limit value slack]} {
        continue
    }
    if {$kind eq "slew"} {
        incr count
        puts "eco: $name $value ns"
    } else {
        incr cap_count
        puts "eco: $name $value pF, over its load limit of $pin_limit pF"
    }
    set pin [get_pins $name]
    foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
        set cell [get_full_name [get_cells -of_objects $driver]]
        if {[lsearch -exact $drivers $cell] < 0} {
            lappend drivers $cell
            dict set driver_pin $cell [get_property $driver lib_pin_name]
        }
    }
}
set file [open $::env(ECO_LIST) w]
foreach driver $drivers {
    puts $file "$driver\t[dict get $driver_pin $driver]"
}
close $file
puts [format "eco: %d pins over %.3f ns (%.4f ns less %.0f%%) or a macro's own limit, %d over their load limit, %d drivers" \
    $count $threshold $limit [expr {$::env(ECO_SLEW_MARGIN) * 100}] $cap_count [llength $drivers]]
