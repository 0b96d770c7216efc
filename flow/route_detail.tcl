# Ahead of detailed routing

# trunk rule on M6 and M7 only
# Global routing keeps the clock trunk on M6 and M7, but detailed routing
# also drew the rule's double width on the M4 and M5 stubs and vias at the
# tree buffers' pins, and the kit allows only rectangles there: 1,017 of the
# 1,023 markers after iteration 5 of the first final route were Rect Only
# markers on trunk nets. The rule keeps the default width and spacing on M4
# and M5.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set rule [$block findNonDefaultRule sdu_trunk]
if {$rule == "NULL"} {
    error "no trunk rule sdu_trunk in the design"
}
foreach name {M4 M5} {
    set layer [$tech findLayer $name]
    set layer_rule [$rule getLayerRule $layer]
    if {$layer_rule != "NULL"} {
        $layer_rule setWidth [$layer getWidth]
        $layer_rule setSpacing [$layer getSpacing]
    }
}
utl::info FLW 942 "Trunk rule at the default width and spacing on M4 and M5."

# repairs on the global route
source [file join [file dirname [info script]] eco.tcl]
