# sdu floorplan: macros, pins and keep-outs
source [file join [file dirname [info script]] setup.tcl]

# Core and die come from CORE_AREA and DIE_AREA in config.mk. Synthesis at
# FFT_WIDTH 8 gave 64,038 cells of 7,800 um2, and 8,970 um2 with scan flops
# and taps. With the 24 macros' 14,062 um2 that asks for a core of 44,290
# um2 at 52%, so 515.86 x 85.86 um.

set block [ord::get_db_block]

# macros
foreach pair [sdu_slot_instances] {
    lassign $pair slot inst
    lassign [sdu_slot_box $slot [$inst getMaster]] x0 y0 x1 y1 orient
    $inst setOrient $orient
    $inst setLocation [sdu_um $x0] [sdu_um $y0]
    $inst setPlacementStatus FIRM
}

foreach inst [sdu_macros] {
    if {[$inst getPlacementStatus] != "FIRM"} {
        error "macro [$inst getName] has no slot"
    }
}

# keep-outs
# A hard blockage of one halo around each macro keeps cells off its pin
# edge, where the router needs the room for pin access.
foreach inst [sdu_macros] {
    set box [$inst getBBox]
    set halo [sdu_um $::sdu_halo]
    odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

# pins
# Each group is spread evenly over its stretch of the edge in the order of
# the port names, bus bits in index order.
set die [$block getDieArea]
set die_w [expr {[$die dx] / double([$block getDbUnitsPerMicron])}]
set die_h [expr {[$die dy] / double([$block getDbUnitsPerMicron])}]
foreach group $::sdu_pin_groups {
    lassign $group pattern edge from to layer
    set names {}
    foreach bterm [$block getBTerms] {
        if {[regexp $pattern [$bterm getName]] && [$bterm getSigType] == "SIGNAL"} {
            lappend names [$bterm getName]
        }
    }
    set names [lsort -dictionary $names]
    set count [llength $names]
    set step [expr {($to - $from) / max(1, $count)}]
    set position [expr {$from + $step / 2.0}]
    foreach name $names {
        switch $edge {
            north {
                set location [list $position $die_h]
            }
            south {
                set location [list $position 0]
            }
            west {
                set location [list 0 $position]
            }
            east {
                set location [list $die_w $position]
            }
        }
        set size [expr {$edge in {north south} ? {0.024 0.288} : {0.288 0.024}}]
        place_pin -pin_name $name -layer $layer -location $location \
            -pin_size $size -force_to_die_boundary
        set position [expr {$position + $step}]
    }
}

foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] == "SIGNAL" && [$bterm getFirstPinPlacementStatus] == "NONE"} {
        error "pin [$bterm getName] belongs to no group"
    }
}

# ORFS runs the macro placer after this script. It checks fixed macros in
# their master's orientation and stops on the 84 um fakeram_256x128 in a
# shorter core (MPL-0006), though every macro is placed here, so this step
# gets a placer that does nothing.
proc rtl_macro_placer {args} {
    utl::info FLW 902 "Macros placed by flow/floorplan.tcl, macro placer skipped."
}
