# SLVT share of the standard cells and utilization of the core, on SDU_ODB
# Usage: SDU_ODB=file.odb openroad -exit -no_splash scripts/vt_share.tcl

# Fill, tap and decap cells are physical only: they are counted on their own
# lines and left out of the share, which is taken over the logic cells. The
# decaps are CORE SPACER in the kit's LEF like the fillers, so they are told
# apart by name.
set slvt_limit 0.25

proc um2 {master} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
}

proc check_all {} {
    if {![info exists ::env(SDU_ODB)] || ![file readable $::env(SDU_ODB)]} {
        error "SDU_ODB names no readable database"
    }
    read_db $::env(SDU_ODB)
    set block [ord::get_db_block]
    if {$block == "NULL"} {
        error "no block in $::env(SDU_ODB)"
    }

    # count by kind and flavour
    set count [dict create]
    set area [dict create]
    foreach key {SL L R SRAM fill tap decap macro} {
        dict set count $key 0
        dict set area $key 0.0
    }
    set unplaced 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        set type [$master getType]
        if {$type == "BLOCK"} {
            set key macro
        } elseif {$type == "CORE_WELLTAP"} {
            set key tap
        } elseif {$type == "CORE_SPACER" && [string match "DECAP*" $name]} {
            set key decap
        } elseif {$type == "CORE_SPACER"} {
            set key fill
        } elseif {[regexp {_ASAP7_75t_(SL|L|R|SRAM)$} $name -> flavour]} {
            set key $flavour
        } else {
            error "cell [$inst getName] is a $name ($type), of no known flavour"
        }
        dict incr count $key
        dict set area $key [expr {[dict get $area $key] + [um2 $master]}]
        if {![$inst isPlaced]} {
            incr unplaced
        }
    }

    # SLVT share
    set logic 0
    foreach key {SL L R SRAM} {
        incr logic [dict get $count $key]
    }
    if {$logic == 0} {
        error "no logic cells in the database"
    }
    puts [format "%-8s %8s %10s" kind cells um2]
    foreach {key label} {SL SLVT L LVT R RVT SRAM SRAM fill fill tap tap decap decap macro macro} {
        puts [format "%-8s %8d %10.1f" $label [dict get $count $key] [dict get $area $key]]
    }
    set share [expr {[dict get $count SL] / double($logic)}]
    set physical [expr {[dict get $count fill] + [dict get $count tap] + [dict get $count decap]}]
    set share_all [expr {[dict get $count SL] / double($logic + $physical)}]
    puts [format "SLVT share: %.1f%% of %d logic cells (%.1f%% counting fill, tap and decap), limit %.0f%%" \
        [expr {100 * $share}] $logic [expr {100 * $share_all}] [expr {100 * $::slvt_limit}]]

    # utilization: logic cells, taps and macros over the core
    set core [$block getCoreArea]
    set dbu [$block getDbUnitsPerMicron]
    set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
    if {$core_area <= 0} {
        error "the database has no core area"
    }
    set used [dict get $area macro]
    foreach key {SL L R SRAM tap} {
        set used [expr {$used + [dict get $area $key]}]
    }
    puts [format "utilization: %.1f%% (cells, taps and macros %.1f um2 over the core %.1f um2)" \
        [expr {100 * $used / $core_area}] $used $core_area]
    if {$unplaced} {
        puts "note: $unplaced instances are not placed"
    }
    return $share
}

if {[catch {check_all} result]} {
    puts "vt_share: FAIL, could not run: $result"
    exit 1
}
if {$result > $slvt_limit} {
    puts "vt_share: FAIL, SLVT share over the limit"
    exit 1
}
puts "vt_share: PASS"
exit 0
