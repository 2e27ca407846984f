# ----------------------------------------------------------------------------
# resize_post.tcl  Ports freed for the placement repair, held again
# ----------------------------------------------------------------------------

# See resize_pre.tcl.
foreach port $::env(WRF_REPAIR_HELD_PORTS) {
    set_case_analysis 0 [get_ports $port]
    set net [[ord::get_db_block] findNet $port]
    puts [format "resize_post: %s held at 0 again; its port net has %d loads" \
        $port [expr {[llength [$net getITerms]]}]]
}
