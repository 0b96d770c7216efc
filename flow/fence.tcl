# clk_cfg registers beside the clock mux, ahead of global placement
source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# members: the flops and clock gates of the clk_cfg units
set members {}
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp $::sdu_cfg_cells [sdu_name $inst]] || ![regexp {^(SDF|DFF|ICG)} [$master getName]]} {
        continue
    }
    lappend members [list [sdu_name $inst] $inst]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
if {[llength $members] < 100} {
    error "clk_cfg fence: only [llength $members] flops and clock gates match $::sdu_cfg_cells"
}
set members [lmap member [lsort -dictionary -index 0 $members] {lindex $member 1}]

# box against the north edge
lassign $::sdu_cfg_fence x0 x1 depth
lassign [sdu_core] cx0 cy0 cx1 cy1
set box [lmap value [list [expr {$cx0 + $x0}] [expr {$cy1 - $depth}] [expr {$cx0 + $x1}] $cy1] {
    expr {round($value * $dbu)}
}]
lassign $box bx0 by0 bx1 by1

# The global placer's fences count every macro of the core against the
# fence's own area and diverge, so the members are set out in the box here
# and held FIRM through global placement, which draws their logic to them.
# flow/place_release.tcl frees them before legalization.
set spread [expr {1.0 / $::sdu_cfg_fence_density}]
set fixed {}
foreach inst [$block getInsts] {
    if {[$inst isFixed] && ![sdu_is_macro $inst]} {
        set fixed_box [$inst getBBox]
        if {[$fixed_box xMax] > $bx0 && [$fixed_box xMin] < $bx1 && [$fixed_box yMax] > $by0} {
            lappend fixed [list [$fixed_box xMin] [$fixed_box yMin] [$fixed_box xMax]]
        }
    }
}
set queue $members
set rows [lmap row [$block getRows] {list [[$row getBBox] yMin] $row}]
foreach entry [lsort -integer -decreasing -index 0 $rows] {
    set row [lindex $entry 1]
    set row_box [$row getBBox]
    if {[$row_box yMin] < $by0 || [$row_box yMax] > $by1 || [$row_box xMax] <= $bx0 || [$row_box xMin] >= $bx1} {
        continue
    }
    set site [$row getSpacing]
    set origin [lindex [$row getOrigin] 0]
    set x [expr {$origin + int(ceil(double(max($bx0, [$row_box xMin]) - $origin) / $site)) * $site}]
    set x_end [expr {min($bx1, [$row_box xMax])}]
    while {[llength $queue]} {
        set inst [lindex $queue 0]
        set width [[$inst getMaster] getWidth]
        foreach cell $fixed {
            lassign $cell fx0 fy0 fx1
            if {$fy0 == [$row_box yMin] && $x < $fx1 && $x + $width > $fx0} {
                set x [expr {$origin + int(ceil(double($fx1 - $origin) / $site)) * $site}]
            }
        }
        if {$x + $width > $x_end} {
            break
        }
        $inst setOrient [$row getOrient]
        $inst setLocation $x [$row_box yMin]
        $inst setPlacementStatus FIRM
        set queue [lrange $queue 1 end]
        set x [expr {$x + int(ceil($width * $spread / $site)) * $site}]
    }
}
if {[llength $queue]} {
    error "clk_cfg fence: [llength $queue] of [llength $members] cells did not fit in the box"
}
utl::info FLW 950 [format "clk_cfg fence: %d flops and clock gates, %.1f um2, held in (%.2f %.2f) (%.2f %.2f)" \
    [llength $members] $area {*}[lmap value $box {expr {$value / double($dbu)}}]]
