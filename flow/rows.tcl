# Rows

# Cut the rows under the macros
# IHP needs no taps. Rows shorter than 14 um beside a macro are dropped too.
cut_rows -halo_width_x 2.0 -halo_width_y 4.0 -row_min_width 14.0

# Cut the rows out of the keep-out, so that it gets no followpins either
set block [ord::get_db_block]
set die [$block getDieArea]
set keepout_x [expr {[$die xMax] / 4}]
set keepout_y [expr {[$die yMax] / 4}]
set cut 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] >= $keepout_x || [$box yMin] >= $keepout_y} {
        continue
    }
    set site [$row getSite]
    set site_width [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set y [$box yMin]
    set x_end [$box xMax]
    odb::dbRow_destroy $row
    incr cut
    set x_start [expr {[$box xMin] + int(ceil(($keepout_x - [$box xMin]) / double($site_width))) * $site_width}]
    set sites [expr {($x_end - $x_start) / $site_width}]
    if {$sites * $site_width >= 14000} {
        odb::dbRow_create $block $name $site $x_start $y $orient HORIZONTAL $sites $site_width
    }
}
puts "rows: $cut rows cut back to the east edge of the keep-out"

# Check that no row is left in the keep-out
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] < $keepout_x && [$box yMin] < $keepout_y} {
        error "row [$row getName] still reaches into the keep-out"
    }
}
