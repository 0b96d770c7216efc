# After detailed routing
# A route with markers left fails the stage; its database is kept for a look.
set category [[ord::get_db_block] findMarkerCategory DRC]
set markers [expr {$category == "NULL" ? 0 : [$category getMarkerCount]}]
utl::info FLW 961 "Detailed route: $markers router markers left."
if {$markers > 0} {
    orfs_write_db $::env(RESULTS_DIR)/5_2_route-failed.odb
    error "detailed route: $markers router markers left"
}
