# Spare cell islands: placement and tie nets

read_db $::env(SPARE_IN)
set block [ord::get_db_block]
set db [ord::get_db]
set micron [expr {double([$block getDbUnitsPerMicron])}]

set decap_taken {}
set fill_taken 0
set placed {}
set tie_nets [dict create]

# Take out a spacer cell under a spare
proc spare_remove {name} {
    global block decap_taken fill_taken
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "spare: no spacer $name"
    }
    set master [$inst getMaster]
    if {[$master getType] ne "CORE_SPACER"} {
        error "spare: $name is no spacer but [$master getName]"
    }
    if {[string match "*decap*" [$master getName]]} {
        lappend decap_taken "$name [$master getName]"
    } else {
        incr fill_taken
    }
    odb::dbInst_destroy $inst
}

# Place a spare cell where the spacers were
proc spare_place {name master_name x y orient} {
    global block db placed
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "spare: no cell $master_name"
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient [dict get {N R0 FS MX S R180 FN MY} $orient]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend placed $name
}

# Tie one spare input to a tie cell of its island
proc spare_tie {net_name tie_name inst_name pin} {
    global block tie_nets
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $net_name]
        $net setSigType SIGNAL
        set tie [$block findInst $tie_name]
        foreach iterm [$tie getITerms] {
            if {[$iterm isOutputSignal]} {
                $iterm connect $net
            }
        }
        dict set tie_nets $net_name 1
    }
    set iterm [[$block findInst $inst_name] findITerm $pin]
    if {$iterm eq "NULL"} {
        error "spare: no pin $pin on $inst_name"
    }
    $iterm connect $net
}

source $::env(SPARE_PLAN)

check_placement -verbose

# Lists for routing and for the run record
set file [open $::env(SPARE_PLACED_CELLS) w]
puts $file [join $placed \n]
close $file
set file [open $::env(SPARE_TIE_NETS) w]
puts $file [join [dict keys $tie_nets] \n]
close $file
set decap_area 0.0
foreach item $decap_taken {
    set master [$db findMaster [lindex $item 1]]
    set decap_area [expr {$decap_area + [$master getWidth] * double([$master getHeight]) / ($micron * $micron)}]
}
set file [open $::env(SPARE_DECAP) w]
puts -nonewline $file [join $decap_taken \n]
close $file
puts [format "spare: %d spare cells placed, %d tie nets" [llength $placed] [dict size $tie_nets]]
puts [format "spare: %d fill and %d decap cells (%.1f um2) taken out" $fill_taken [llength $decap_taken] $decap_area]
write_db $::env(SPARE_OUT)
