# Scan flop swap ahead of placement; the chains are stitched after it
source [file join [file dirname [info script]] setup.tcl]

set db [ord::get_db]
set block [ord::get_db_block]

# scan enable
set enable_port [$block findBTerm scan_en]
set scan_enable [$enable_port getNet]
if {$scan_enable == "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    $enable_port connect $scan_enable
}

# Until the chains are stitched, each flop's SI takes its own QN, so that no
# input floats and the later stitch only moves SI connections.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match "DFF*" [$master getName]]} {
        continue
    }
    set name [$inst getName]
    set excluded 0
    foreach pattern $::sdu_nonscan_flops {
        if {[regexp $pattern [sdu_name $inst]]} {
            set excluded 1
        }
    }
    if {$excluded} {
        lappend kept "$name [$master getName]"
        continue
    }
    if {![dict exists $::sdu_scan_map [$master getName]]} {
        error "flop $name is a [$master getName], which has no scan twin"
    }
    # swapMaster refuses a master with more pins, so the scan flop is a new
    # instance under the old name that takes over the old one's nets
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    if {[dict get $nets QN] == "NULL"} {
        dict set nets QN [odb::dbNet_create $block "${name}_qn"]
    }
    $inst rename "${name}_plain"
    set scan [odb::dbInst_create $block [$db findMaster [dict get $::sdu_scan_map [$master getName]]] $name]
    odb::dbInst_destroy $inst
    dict for {pin net} $nets {
        [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $scan_enable
    [$scan findITerm SI] connect [dict get $nets QN]
    incr swapped
}

utl::info FLW 901 "Scan: $swapped flops swapped, [llength $kept] kept out of the chains."
set report [open $::env(REPORTS_DIR)/2_scan_nonscan.txt w]
puts $report [join [lsort $kept] \n]
close $report
