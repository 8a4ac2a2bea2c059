# Global placement hook of the 150 MHz grade

# Stitch the scan chains, then place the spare islands
source [file join [file dirname [info script]] scan_stitch.tcl]
source [file join [file dirname [info script]] spare_cells place_islands.tcl]
