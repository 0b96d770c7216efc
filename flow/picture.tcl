# Layout picture of the placed design: cells, macros and pins, no wiring
set flow_dir [file dirname [file normalize [info script]]]
set odb_file [expr {[info exists ::env(SDU_ODB)] ? $::env(SDU_ODB) : \
    "$flow_dir/../build/flow/results/asap7/sdu/base/3_place.odb"}]
set image [expr {[info exists ::env(SDU_IMAGE)] ? $::env(SDU_IMAGE) : "$flow_dir/../runs/sdu_placed.png"}]

read_db $odb_file
save_image -resolution 0.4 \
    -display_option {Layers/* false} \
    -display_option {Nets/* false} \
    -display_option {Misc/Instances/Names false} \
    $image
