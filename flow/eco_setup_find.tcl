# Slow drivers on setup paths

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
set spef [file rootname $::env(ECO_SETUP_LIST)].spef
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

set margin $::env(ECO_SETUP_MARGIN)
set stage_limit $::env(ECO_SETUP_STAGE_NS)
sta::redirect_string_begin
report_worst_slack -max -digits 4
set worst [string trim [sta::redirect_string_end]]
puts "eco: $worst"

# Report every endpoint below the margin, one path each
sta::redirect_string_begin
report_checks -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $margin -fields {cap slew} -digits 4
set text [sta::redirect_string_end]

# Keep the cells on those paths whose own stage is slower than the limit:
# a weak gate or buffer on a long wire, which a larger size speeds up most.
# Registers, latches, clock gates and macros are left as they are.
set drivers {}
set seen [dict create]
set paths 0
foreach line [split $text \n] {
    if {[regexp {^Startpoint:} $line]} {
        incr paths
        set in_data 0
        continue
    }
    if {[regexp {data arrival time} $line]} {
        set in_data 0
        continue
    }
    if {![regexp {^\s+(?:\d+\s+)?(?:[0-9.]+\s+)?[0-9.]+\s+(-?[0-9.]+)\s+-?[0-9.]+\s+[\^v]\s+(\S+)/(\S+)\s+\((\S+)\)} $line -> delay name pin master]} {
        continue
    }
    if {[regexp {^sg13g2_(s?df|dl|s?lgcp)|^RM_} $master]} {
        continue
    }
    set pin_object [get_pins -quiet $name/$pin]
    if {$pin_object eq "" || [get_property $pin_object direction] ne "output"} {
        continue
    }
    if {$delay >= $stage_limit && ![dict exists $seen $name]} {
        dict set seen $name 1
        lappend drivers "$name\t$pin\t$delay"
        puts "eco: $name ($master) $pin stage [format %.3f $delay] ns on a path below [format %.3f $margin] ns"
    }
}

set file [open $::env(ECO_SETUP_LIST) w]
foreach driver $drivers {
    puts $file $driver
}
close $file
puts [format "eco: %d setup paths below %.3f ns, %d drivers with a stage of %.3f ns or more" \
    $paths $margin [llength $drivers] $stage_limit]
