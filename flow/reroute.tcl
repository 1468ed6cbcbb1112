source [file join [file dirname [info script]] open.tcl]
set_thread_count 8
# A trial run keeps its databases and reports in a folder of its own.
if {[info exists ::env(MUD_RUN_DIR)]} {
    set build_dir [file normalize $::env(MUD_RUN_DIR)]
    set report_dir $build_dir/reports
}
file mkdir $report_dir

# REROUTE STAGE
# The patch stage's second round checks for nets across an SRAM before its repair, so the nets that its
# repair makes are not checked, and its detailed router may leave faults on them: in run 68 it ran its
# straight wires over u_sm_buffer0 for two nets of new slew buffers and one other net (five met1 and met2
# shorts after 64 passes). The nets named in the router's report lose their wires and are routed again on
# their own, globally with overflow rounds enough to take them round the macros, then in detail with every
# other net fixed. With no router violation and no net over the antenna ratio, the stage writes its input
# unchanged.
read_db $build_dir/5_patch.odb
set block [ord::get_db_block]
proc reroute_note {message} {
    puts "reroute: [expr {[clock seconds] - $::stage_start}] s: $message"
}

# Every line of the router's report must be understood.
set nets {}
set violations 0
set handle [open $report_dir/patch_2_drc.rpt r]
foreach line [split [read $handle] \n] {
    if {[regexp {^violation type: \S+$} $line]} {
        incr violations
    } elseif {[regexp {^\s*srcs: (.*)$} $line -> sources]} {
        foreach source $sources {
            if {[regexp {^net:(.+)$} $source -> name]} {
                lappend nets $name
            } elseif {![regexp {^(obs|pin|blkg|inst):} $source]} {
                error "reroute: unparsed source '$source' in patch_2_drc.rpt"
            }
        }
    } elseif {![regexp {^\s*bbox = \([0-9.]+, [0-9.]+\) - \([0-9.]+, [0-9.]+\) on Layer \S+$|^\s*$} $line]} {
        error "reroute: unparsed line in patch_2_drc.rpt: $line"
    }
}
close $handle
set nets [lsort -unique $nets]
reroute_note "$violations router violations in patch_2_drc.rpt on [llength $nets] nets: $nets"
if {$violations > 0 && [llength $nets] == 0} {
    error "reroute: the router's violations name no net"
}

# The second round puts its diodes in before its detailed route, so new nets of its repair may end over the
# antenna ratio (run 68: two, on met3). The router's antenna repair takes them, as in the first round; it
# passes over nets that have diodes already (GRT-0243), which these have not.
set antenna_before [check_antennas -report_file $report_dir/reroute_antennas_before.txt]
reroute_note "$antenna_before nets over the antenna ratio before"

if {$violations + $antenna_before == 0} {
    file copy -force $report_dir/patch_2_drc.rpt $report_dir/reroute_drc.rpt
} else {
    set_dont_use $dont_use
    set ::clock_tree_built 1
    read_flow_sdc
    set_flow_rc
    set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
    source [file join $root flow rule_padding.tcl]
    source [file join $root flow changed_nets.tcl]
    set touched 0
    if {$antenna_before > 0} {
        set snapshot [layout_snapshot $block]
        global_route -start_incremental -allow_congestion -congestion_iterations 3
        repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1 -ratio_margin 30 -allow_congestion
        detailed_placement
        check_placement -verbose
        set touched [drop_changed_wires $block $snapshot]
        global_route -end_incremental -allow_congestion -congestion_iterations 3
        global_connect
        reroute_note "antenna repair: $touched nets changed"
    }
    # The antenna repair must come first: it crashes after a partial global route (run 53).
    foreach name $nets {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "reroute: net $name is not in the database"
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        grt::add_net_to_route $net
    }
    if {[llength $nets] > 0} {
        global_route -allow_congestion -congestion_iterations 30 \
            -congestion_report_file $report_dir/reroute_congestion.rpt
    }
    stage_done global
    set_thread_count 12
    detailed_route -output_drc $report_dir/reroute_drc.rpt -droute_end_iter 64 -verbose 1
}
set left 0
set handle [open $report_dir/reroute_drc.rpt r]
foreach line [split [read $handle] \n] {
    incr left [regexp {^violation type: } $line]
}
close $handle
set antennas [check_antennas -report_file $report_dir/reroute_antennas.txt]
reroute_note "$left router violations and $antennas nets over the antenna ratio after"
global_connect
write_db $build_dir/5_reroute.odb
stage_done reroute
