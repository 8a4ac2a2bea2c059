# Keep-out and scan flops

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]

# Block the south-west corner for the chip's dose and process monitor
# A quarter of each adjacent edge, with placement and routing blockages on
# every layer, so that neither cells nor wires nor the grid enter it.
set keepout_x [expr {[$die xMax] / 4}]
set keepout_y [expr {[$die yMax] / 4}]
odb::dbBlockage_create $block 0 0 $keepout_x $keepout_y
foreach layer [$tech getLayers] {
    if {[$layer getType] in {ROUTING CUT}} {
        odb::dbObstruction_create $block $layer 0 0 $keepout_x $keepout_y
    }
}
puts "keep-out: 0 0 [expr {$keepout_x / 1000.0}] [expr {$keepout_y / 1000.0}] um on every layer"

# Swap every flop for its scan twin
# The flow's own scan replacement crashes once the grid exists, so the swap is
# done here in the database. SCE goes to scan_en now, SCD when the chains are
# stitched after global placement.
set scan_twin {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}
set scan_enable [$block findNet scan_en]
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $scan_twin $master_name]} {
        continue
    }
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            dict set nets [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [[ord::get_db] findMaster [dict get $scan_twin $master_name]] $name]
    dict for {pin net} $nets {
        [$twin findITerm $pin] connect $net
    }
    [$twin findITerm SCE] connect $scan_enable
    incr swapped
}
puts "scan: $swapped flops swapped for scan flops"

# Read the constraints again
# The exceptions named the replaced flops and went with them. The scan flops
# carry the same names, so the same file finds them again.
read_sdc $::env(ELGAFAR_SDC)

# Check that no plain flop is left and every scan flop is wired
foreach inst [$block getInsts] {
    if {[string match sg13g2_df* [[$inst getMaster] getName]]} {
        error "scan: [$inst getName] is still a plain flop"
    }
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        foreach pin {CLK D Q SCE} {
            if {[[$inst findITerm $pin] getNet] eq "NULL"} {
                error "scan: pin $pin of [$inst getName] is unconnected"
            }
        }
    }
}

# Fence the three sequencer copies apart
source [file join [file dirname [info script]] fences.tcl]
