# Opens a routed stage's input database for a session: the constraints with the built tree, the flow's
# parasitics settings, the routing layers and the rule padding. A trial run (MUD_RUN_DIR) keeps its
# databases and reports in a folder of its own.
proc open_routed_stage {database} {
    global build_dir report_dir
    if {[info exists ::env(MUD_RUN_DIR)]} {
        set build_dir [file normalize $::env(MUD_RUN_DIR)]
        set report_dir $build_dir/reports
    }
    file mkdir $report_dir
    read_db $build_dir/$database
    routed_stage_settings
}

proc routed_stage_settings {} {
    global dont_use signal_layers clock_layers root block
    set_dont_use $dont_use
    set ::clock_tree_built 1
    read_flow_sdc
    set_flow_rc
    set block [ord::get_db_block]
    set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
    uplevel #0 [list source [file join $root flow rule_padding.tcl]]
}
