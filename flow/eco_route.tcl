source [file join [file dirname [info script]] open.tcl]
source [file join $root flow routed_stage.tcl]
set_thread_count 12
open_routed_stage 5_eco_repaired.odb

# PINS WITHOUT ACCESS
# The router can stop on a pin without an access point (DRT-1231), on a net that the repair left alone (the
# ECO stage at 8785001: u_ring_node.status[16]_reg/RESET_B). The nets of the pins that an earlier session
# named lose their wires and keep their guides, so that the router takes them up again.
set no_access_file $report_dir/eco_no_access.txt
set no_access {}
if {[file exists $no_access_file]} {
    set handle [open $no_access_file r]
    set no_access [lsort -unique [split [string trim [read $handle]] \n]]
    close $handle
}
set dropped 0
foreach name $no_access {
    set slash [string last / $name]
    set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL" || [$inst findITerm [string range $name [expr {$slash + 1}] end]] eq "NULL"} {
        error "eco_route: no pin $name"
    }
    set net [[$inst findITerm [string range $name [expr {$slash + 1}] end]] getNet]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr dropped
    }
}
puts "eco: [llength $no_access] pins without access named before, $dropped nets taken up again"

# DETAILED ROUTE
# Even a small change costs a full pass of the detailed router, so it runs only when a net changed.
# Passes stop at 24: the ECO stage after run 76 spent passes 12 to 61 (50 minutes) on eight shorts of three
# nets routed across SRAMs, which no pass can mend. What is left goes to the patch stage, which routes such
# nets again round the macros.
set handle [open $report_dir/eco_touched.txt r]
set touched [string trim [read $handle]]
close $handle
if {$touched + $dropped > 0} {
    set route_args [list -output_drc $report_dir/eco_drc.rpt -droute_end_iter 24 -verbose 1]
    if {[catch {detailed_route {*}$route_args} message]} {
        # The router's messages are in this session's log (ECO_LOG), whose pins the next session takes up.
        set found {}
        if {[info exists ::env(ECO_LOG)] && [file exists $::env(ECO_LOG)]} {
            set handle [open $::env(ECO_LOG) r]
            foreach {- pin} [regexp -all -inline -line {\[ERROR DRT-1231\] Pin (\S+) does not have access point} [read $handle]] {
                lappend found $pin
            }
            close $handle
        }
        if {[llength $found] == 0} {
            error $message
        }
        set handle [open $no_access_file a]
        foreach pin $found {
            puts $handle $pin
        }
        close $handle
        puts "eco: pins without access, for the next session: $found"
        exit 3
    }
}
# No antenna round follows the detailed route here. After the partial global routes of the repair session,
# the router knows only the nets that they took up, and its antenna repair crashed in insertDiode on another
# net (run 53, signal 11 in addDirtyNet). The margin of the repair before the route is wide instead.
check_antennas -report_file $report_dir/eco_antennas.txt
global_connect
write_db $build_dir/5_eco.odb
stage_done eco
