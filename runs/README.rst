Runs
====

Each row is one run of the flow on the full design (LANES = 4). Timing is at
ss_100C_1v60 with 5% OCV and 0.37 ns setup uncertainty, hold at ff_n40C_1v95.
Placement figures are with ideal clocks. ``runs/layout.png`` is drawn by
``make picture``; the README names the run that it shows. Runs marked (copy)
ran in a copy of the repository with the change named, which is not in the
flow unless a later row carries it.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - GR overflow
     - DRC
     - cell area (um2)
     - wall time (min)
     - record
   * - 1
     - synthesis
     -
     -
     -
     -
     -
     - 809,000
     -
     - 001-first-synthesis.rst
   * - 2
     - placement (plain ABC mapping, stopped in repair)
     - -12.234 before repair
     - -6,470 before repair
     -
     -
     -
     - 792,645
     -
     - 002-placement.rst
   * - 3
     - placement
     - -0.163
     - -0.16
     -
     -
     -
     - 896,230 at the floorplan
     -
     - 002-placement.rst
   * - 4
     - placement at density 0.40 (scratch tree), global route before the tree
     - +0.01
     - 0.00
     -
     - 3,203
     -
     - 882,396 at the floorplan
     -
     - 003-global-route-density.rst
   * - 5
     - clock tree on a placement at density 0.55 (after the scan fix)
     - +0.03
     - 0.00
     - +0.05
     - about 23,000 at global route, stopped
     -
     -
     -
     - 003-global-route-density.rst
   * - 6
     - placement at density 0.40 (make place)
     - +0.01
     - 0.00
     -
     -
     -
     - 882,396 at the floorplan
     -
     - this table; the picture
   * - 7
     - global route of run 6 before the tree, with channel blockages
     - -0.07 (placed)
     - -0.07 (placed)
     -
     - 0
     -
     - 882,396 at the floorplan
     -
     - 004-channel-blockages.rst
   * - 8
     - clock tree on run 7's placement, global route with the tree
     - -0.19 (placement estimate)
     - -0.84
     - +0.05
     - 0
     -
     -
     -
     - 004-channel-blockages.rst
   * - 9
     - global route of run 8, no repair (diagnosis)
     - -3.86
     - -3,222
     - +0.03
     - 0
     -
     -
     -
     - 005-wire-load-and-merged-registers.rst
   * - 10
     - placement at the calibrated wire load (make place)
     - -2.47
     - -2,113
     -
     -
     -
     - 882,396 at the floorplan
     -
     - 005-wire-load-and-merged-registers.rst
   * - 11
     - sign-off's logic checks on run 8's netlist (scratch configuration)
     -
     -
     -
     -
     -
     -
     -
     - 005-wire-load-and-merged-registers.rst
   * - 12
     - clock tree on run 10 (make cts), calibrated wire load; global route stopped unconverged
     - -0.97
     - -1,086
     - +0.05
     - not converged after 100 rounds
     -
     -
     -
     - 005-wire-load-and-merged-registers.rst
   * - 13
     - placement, lane registers kept apart and -nofsm (scratch tree)
     - -0.83
     - -229
     -
     -
     -
     - 902,836 at the floorplan
     -
     - 005-wire-load-and-merged-registers.rst
   * - 14
     - clock tree on run 13 (scratch tree)
     - -0.74
     - -44.6
     - +0.05
     -
     -
     -
     -
     - 005-wire-load-and-merged-registers.rst
   * - 15
     - sign-off's structure, equiv, crossings and rtl checks on run 13's placed netlist (scratch configuration)
     -
     -
     -
     -
     -
     -
     -
     - 005-wire-load-and-merged-registers.rst
   * - 16
     - global route of run 14, blocks of 20 congestion rounds (diagnosis, stopped)
     -
     -
     -
     - not converged after five blocks
     -
     -
     -
     - 005-wire-load-and-merged-registers.rst
   * - 17
     - global route of run 14 with the trunk rule off during routing, 30 rounds (diagnosis)
     - -1.40 (global route, before repair)
     - -113
     - -0.13 (before repair)
     - 1,020
     -
     -
     -
     - 006-lane-stages-and-route-overflow.rst
   * - 18
     - global placement variants on run 13's floorplan (diagnosis, judged by a CUGR route)
     -
     -
     -
     - relative only
     -
     -
     -
     - 006-lane-stages-and-route-overflow.rst
   * - 19
     - placement with the lane register stages and max_phi_coef 1.03 (scratch tree)
     - -0.59
     - -67
     -
     -
     -
     - 896,929 at the floorplan
     -
     - 006-lane-stages-and-route-overflow.rst
   * - 20
     - route stage (global step) on run 14; stopped in the first incremental route
     - -1.40 (global route, before repair)
     - -113
     -
     - 1,020
     -
     -
     -
     - 006-lane-stages-and-route-overflow.rst
   * - 21
     - clock tree on run 19 (make cts)
     - -0.83
     - -134
     - +0.05
     -
     -
     -
     -
     - 006-lane-stages-and-route-overflow.rst
   * - 22
     - global route (30 rounds) of run 18's max_phi_coef placement before repair, with and without the strip under the notch kept free of logic (diagnosis)
     -
     -
     -
     - 0 in both
     -
     -
     -
     - 006-lane-stages-and-route-overflow.rst
   * - 23
     - route stage (global step) on run 21; stopped in the repair step
     -
     -
     -
     - 3,590
     -
     -
     -
     - 006-lane-stages-and-route-overflow.rst
   * - 24
     - placement with the corr receiver's settings registered at its pins (clean clone, not landed)
     - -3.26
     - -1,244
     -
     -
     -
     - 896,790 at the floorplan
     -
     - 006-lane-stages-and-route-overflow.rst
   * - 25
     - placement: SRAM data and control faces on the routing tiles, strip under the notch blocked in global placement (reproduced by CI)
     - -0.17
     - -0.75
     -
     -
     -
     - 896,929 at the floorplan
     -
     - 007-routing-tiles-and-strip.rst
   * - 26
     - placement of run 25 with the corr receiver fix (copy, not landed)
     - -0.76
     - -57.93
     -
     -
     -
     - 896,790 at the floorplan
     -
     - 007-routing-tiles-and-strip.rst
   * - 27
     - clock tree on run 25 (the same with -balance_levels)
     - -0.16
     - -1.34
     - +0.05
     -
     -
     -
     -
     - 007-routing-tiles-and-strip.rst
   * - 28
     - route stage (global step) on run 27; incremental route stopped with GRT-0232
     - -0.13 on global routes
     -
     - +0.02
     - 112
     -
     -
     -
     - 007-routing-tiles-and-strip.rst
   * - 29
     - placement: north faces 0.4 to 0.9 um into their tiles (copy)
     - -0.17
     - -0.99
     -
     -
     -
     - 896,929 at the floorplan
     -
     - 007-routing-tiles-and-strip.rst
   * - 30
     - clock tree on run 29 (copy)
     - -0.11
     - -0.36
     - +0.05
     -
     -
     -
     -
     - 007-routing-tiles-and-strip.rst
   * - 31
     - route stage (global step) on run 30; incremental route stopped with GRT-0232 (copy)
     - -0.25 on global routes
     -
     - +0.01
     - 78
     -
     -
     -
     - 007-routing-tiles-and-strip.rst
   * - 32
     - placement of run 29 with the bank address registers moved onto their drivers (copy)
     - -0.15
     - -0.59
     -
     -
     -
     - 896,929 at the floorplan
     -
     - 007-routing-tiles-and-strip.rst
   * - 33
     - clock tree on run 32 (copy)
     - -0.27
     - -1.50
     - +0.05
     -
     -
     -
     -
     - 007-routing-tiles-and-strip.rst
   * - 34
     - route stage (global step) on run 33; stopped after the global route (copy)
     - -1.01 on global routes
     -
     - -0.03
     - 80
     -
     -
     -
     - 007-routing-tiles-and-strip.rst
   * - 35
     - placement: north faces 0.54 to 0.61 um into their tiles, with the bank address registers of run 32
     - -0.32
     - -35.61
     -
     -
     -
     - 896,929 at the floorplan
     -
     - 007-routing-tiles-and-strip.rst
   * - 36
     - clock tree on run 35
     - -0.24
     - -0.64
     - +0.05
     -
     -
     -
     -
     - 007-routing-tiles-and-strip.rst
   * - 37
     - route stage (global step) on run 36: repair, antennas, 5_1_grt.odb
     - -0.02
     - -0.02
     - +0.03
     - 0
     -
     -
     -
     - 007-routing-tiles-and-strip.rst
   * - 38
     - placement of run 35 with the SRAM read registers moved onto their pins as well (copy, not landed)
     - -0.30
     - -3.10
     -
     -
     -
     - 896,929 at the floorplan
     -
     - 007-routing-tiles-and-strip.rst
   * - 39
     - clock tree on run 38 (copy)
     - -0.41
     - -33.69
     - +0.05
     -
     -
     -
     -
     - 007-routing-tiles-and-strip.rst
   * - 40
     - route stage (global step) on run 39 (copy)
     - -0.11
     - -0.49
     - +0.04
     - 0
     -
     -
     -
     - 007-routing-tiles-and-strip.rst
   * - 41
     - detailed route of run 37, stopped in its third pass
     -
     -
     -
     -
     - 102,504 after two passes
     -
     -
     - 007-routing-tiles-and-strip.rst
   * - 42
     - global route of run 36, met1 0.6, met2 0.45, met3 0.2, met4 0.15 (copy), stopped
     -
     -
     -
     - 10,353 after 30 rounds
     -
     -
     -
     - 008-layer-adjustments-and-clock-routes.rst
   * - 43
     - route stage (global step) of run 36, met1 0.5, met2 0.35 (copy)
     - -1.15
     - -116.37
     - TNS -27.49
     - 0
     -
     -
     -
     - 008-layer-adjustments-and-clock-routes.rst
   * - 44
     - detailed route of run 43's global routes, before repair (copy)
     -
     -
     -
     -
     - 0 after 25 passes
     -
     -
     - 008-layer-adjustments-and-clock-routes.rst
   * - 45
     - route stage (global step) with repair on the first routes, stopped in repair
     - -0.17 before repair
     -
     - +0.01 before repair
     - 15,971 before the rounds
     -
     -
     -
     - 008-layer-adjustments-and-clock-routes.rst
   * - 46
     - route stage (global step), clock nets routed again (placement estimates)
     - -0.25
     - -1.09
     - +0.05
     - 0
     -
     -
     -
     - 008-layer-adjustments-and-clock-routes.rst
   * - 47
     - detailed route of run 46 (route stage), extracted
     - -2.60
     - -142.84
     - +0.01
     -
     - 0 after 25 passes; 129 antenna nets
     -
     -
     - 008-layer-adjustments-and-clock-routes.rst
   * - 48
     - finish and full sign-off run on run 43's global routes, unrouted (copy)
     -
     -
     -
     -
     -
     -
     -
     - 008-layer-adjustments-and-clock-routes.rst
   * - 49
     - finish of run 47 without the ECO stage, full sign-off run (copy)
     - -2.61
     - -143.8
     - -1.67 (shift mode)
     -
     - 0; 129 antenna nets
     - 1,212,340
     -
     - 008-layer-adjustments-and-clock-routes.rst
   * - 50
     - ECO stage on run 47, not ended in the session
     - -2.43 before its route
     - -2.4 before its route
     - +0.02 before its route
     -
     -
     -
     -
     - 008-layer-adjustments-and-clock-routes.rst
   * - 51
     - ECO stage on run 47: detoured nets, clock-pin slew buffers, sizing-only repair; stopped in the incremental route's 50 overflow rounds
     - -2.43 before its route
     - -2.4 before its route
     - +0.02 before its route
     -
     -
     -
     -
     - 009-eco-detours-and-clock-slew.rst
   * - 52
     - ECO stage as run 51 with three overflow rounds: stopped by GRT-0232 in the antenna repair's incremental route
     -
     -
     -
     -
     -
     -
     -
     - 009-eco-detours-and-clock-slew.rst
   * - 53
     - ECO stage on run 47, antenna repair allowing congestion: detailed route stuck at 164 shorts with three SRAMs (11 rerouted nets across them); the antenna round after it crashed
     -
     -
     -
     -
     - 164 after 64 passes
     -
     -
     - 009-eco-detours-and-clock-slew.rst
   * - 54
     - ECO stage on run 47 (nets across an SRAM not rerouted, antenna margin 30, no round after the route), then finish
     - -0.61 (flow's report)
     - -0.63 (flow's report)
     - -0.07 (flow's report)
     -
     - 4 shorts after 64 passes (two nets across two SRAMs); 43 antenna nets
     -
     -
     - 009-eco-detours-and-clock-slew.rst
   * - 55
     - sign-off on run 54's GDS: every check but drc, record and the RTL function checks (lvs fails on the shorts; the drc run was stopped unfinished)
     - -0.61
     - -0.63
     - -0.36 (ss, func and shift)
     -
     - 4 router shorts, LVS faults at two SRAMs (DRC deck not ended); 43 antenna nets
     -
     -
     - 009-eco-detours-and-clock-slew.rst
   * - 56
     - ECO stage as landed (no clock buffers) on run 47
     -
     -
     -
     -
     - 8 shorts after 64 passes (the same two nets across two SRAMs); 39 antenna nets
     -
     -
     - 010-patch-stage.rst
   * - 57
     - patch stage, two rounds, on run 54's ECO database (own folder), then finish; sign-off's antenna, routing, lvs and drc on its GDS
     -
     -
     -
     -
     - 0 after both rounds; 0 antenna nets; drc, lvs, routing and antenna pass
     -
     -
     - 010-patch-stage.rst
   * - 58
     - patch round 1 with port buffers on run 54's ECO database (own folder)
     -
     -
     -
     -
     - 0; 4 antenna nets; 72 port buffers
     -
     -
     - 010-patch-stage.rst
   * - 59
     - patch stage on run 56 (72 port buffers, two nets routed again, diodes), then finish
     - -0.62 (flow's report)
     - -1.23 (flow's report)
     - 0.01 (flow's report)
     -
     - 0 after both rounds; 0 antenna nets
     -
     -
     - 010-patch-stage.rst
   * - 60
     - full sign-off on run 59's GDS, with --record: SIGNOFF OPEN (size, slack, clocks, electrical open; 25 checks pass)
     - -0.618
     - -1.237
     - 0.012
     -
     - drc, lvs, routing and antenna pass
     - 1,215,710
     -
     - 010-patch-stage.rst
   * - 61
     - clock tree stage with 30-sink clusters within 150 um (probe, own folder): clk 4.54 to 5.54 ns, skew 0.99 ns, 5,906 pins over 0.15 ns at tt; not taken
     -
     -
     -
     -
     -
     -
     -
     - 010-patch-stage.rst
   * - 62
     - patch round 2 with a timing repair on the first round's extracted parasitics (probe, own folder, flow not committed), then finish; not taken
     - -0.88 (flow's report)
     -
     -
     -
     - 0; 0 antenna nets
     -
     -
     - 010-patch-stage.rst
   * - 63
     - as run 62 without the 1x and 2x buffers in the repair (now the flow's round 2), then finish; sign-off on its GDS without drc (stopped at landing) and the RTL checks
     - +0.026
     - 0
     - 0.020
     -
     - 0; 0 antenna nets; lvs, routing and antenna pass; DRC not known
     - about 1,215,800
     -
     - 010-patch-stage.rst
   * - 64
     - patch stage with clock leaf splits (11 buffers) and a 30% slew margin for every net in round 2 (probe, own folder, on run 56's ECO database): 18,348 nets changed, stopped in round 2's route; not taken
     -
     -
     -
     -
     - round 1: 0
     -
     -
     - 011-clock-leaves-slew-and-reroute.rst
   * - 65
     - sign-off drc on run 63's GDS
     -
     -
     -
     -
     - drc passes
     -
     -
     - 011-clock-leaves-slew-and-reroute.rst
   * - 66
     - ECO stage again (its stamp changed with the shared procedures): database byte for byte run 56's
     -
     -
     -
     -
     - 8 shorts, as run 56
     -
     -
     - 011-clock-leaves-slew-and-reroute.rst
   * - 67
     - patch round 2 with the margin for the nets still over the slew limit only (probe, own folder): 23 nets; stopped at 5 violations after 57 passes, where run 68 stood pass for pass
     - +0.033 before routing (flow's estimate)
     -
     - 0.021 (flow's estimate)
     -
     -
     -
     -
     - 011-clock-leaves-slew-and-reroute.rst
   * - 68
     - patch stage in build/ (round 1 byte for byte run 64's): round 2 left 5 shorts of 3 nets with u_sm_buffer0 and 2 antenna nets; finish stopped at its picture
     -
     -
     -
     -
     - 5 shorts; 2 antenna nets
     -
     -
     - 011-clock-leaves-slew-and-reroute.rst
   * - 69
     - new reroute stage on run 68, then finish
     - -0.097 (flow's report)
     - -0.21
     - 0.02
     -
     - 1 short (net9484 across u_sm_buffer1); 3 antenna nets
     - 1,216,200
     -
     - 011-clock-leaves-slew-and-reroute.rst
   * - 70
     - full sign-off on run 69's GDS (-j 8, --record): SIGNOFF FAIL, 21 pass; routing, antenna, drc, lvs, slack fail; size, clocks (163.67 ps on 13 pins), electrical (1 pin) open
     - -0.098
     - -0.22
     - 0.018
     -
     - drc, lvs, routing fail on net9484's short; 3 antenna nets
     - 1,216,200
     -
     - 011-clock-leaves-slew-and-reroute.rst
   * - 71
     - reroute stage in rounds (clock leaf tidy, sizing on extracted parasitics, nets across an SRAM found after the incremental route), then finish
     - +0.05 (flow's report)
     - 0.00
     - 0.02
     -
     - 0
     -
     -
     - 012-reroute-rounds.rst
   * - 72
     - reroute round 1 with a 10% slew margin for every net: 306 nets, stopped before its repair
     -
     -
     -
     -
     -
     -
     -
     - 012-reroute-rounds.rst
   * - 73
     - (copy) full sign-off on run 71's GDS: every check that run 70 failed passes; electrical open (scan_out[5] 0.843 ns at ss)
     - +0.053
     - 0.00
     - 0.017
     -
     - 0
     -
     -
     - 012-reroute-rounds.rst
   * - 74
     - reroute stage with halfway buffers on nets near the slew limit (16), then finish: 2 slew pins at 0.78 ns in the flow's report
     - +0.05 (flow's report)
     - 0.00
     - 0.02
     -
     - 0 (round 2)
     -
     -
     - 012-reroute-rounds.rst
   * - 75
     - full sign-off on run 74's GDS (-j 8, --record): SIGNOFF OPEN, 27 pass; size and electrical (2 slew pins at ss) open
     - +0.053
     - 0.00
     - 0.016
     -
     - 0 (drc, lvs, routing, antenna pass)
     - 1,216,300
     -
     - 012-reroute-rounds.rst
   * - 76
     - (copy) reroute stage with buffers on the routed wire of single-load nets of 1,000 um or more (49) and hand-placed diodes in round 2, then finish: no slew pin over in the flow's report
     - +0.05 (flow's report)
     - 0.00
     - 0.02
     -
     - 0
     -
     -
     - 012-reroute-rounds.rst
   * - 77
     - (copy, flow of commit 2471065) full sign-off on run 76's GDS (-j 8, --record): SIGNOFF OPEN, 28 pass; size open
     - +0.053
     - 0.00
     - 0.016
     -
     - 0 (drc, lvs, routing, antenna pass)
     - 1,216,800
     -
     - 012-reroute-rounds.rst
   * - 78
     - synthesis, floorplan and placement in an empty build/ (clk on the notch's south edge, scan pins at their chains' ends)
     - -0.19
     - -1.69
     -
     -
     -
     - 896,929 at the floorplan
     - 4 + 0.6 + 23
     - 013-designed-clock-tree.rst
   * - 79
     - clock tree stage with the tree by script: clk 3.140 to 3.644 ns, skew 0.504 ns at ss (placement estimate)
     - -0.22
     - -1.28
     - met
     -
     -
     -
     - 15
     - 013-designed-clock-tree.rst
   * - 80
     - global route (50 overflow rounds; 30 left 105 overflow and stopped the stage)
     - -0.23 (placement estimate)
     - -1.67
     -
     - 0
     -
     -
     - 29
     - 013-designed-clock-tree.rst
   * - 81
     - detailed route of run 80: 0 violations after 8 passes; clk 2.027 to 2.443 ns, skew 0.416 ns at ss routed (without the tree's wire, withdrawn: record 016); rule 1: 4,811 departures, rule 3: 4
     - -2.17
     - -155.2
     - +0.07
     -
     - 0
     -
     - 63
     - 013-designed-clock-tree.rst
   * - 82
     - make signoff from a fresh clone, build/ empty: synthesis (125,895 cells, 6 min), floorplan (45 s), global placement with the scan stitch (6.4 min), place (25 min)
     - -0.19
     - -1.69
     -
     -
     -
     -
     - 38
     - 014-clean-rebuild.rst
   * - 83
     - clock tree stage: clk 2.968 to 3.472 ns, skew 0.504 ns at ss (placement estimate)
     - -0.20
     - -1.15
     - met
     -
     -
     -
     - 18.6
     - 014-clean-rebuild.rst
   * - 84
     - global route with the detoured nets routed again (796 nets, guides 1,016 to 508 mm)
     - -0.20 (placement estimate)
     - -1.52
     -
     - 0
     -
     -
     - 23.3
     - 014-clean-rebuild.rst
   * - 85
     - detailed route of run 84, stopped: 1,533 violations after 10 passes (run 81: 0 after 9)
     -
     -
     -
     -
     - 1,533
     -
     - 162
     - 014-clean-rebuild.rst
   * - 86
     - global route again, detoured nets left to the ECO stage: 0 overflow, no guide across an SRAM
     - -0.20 (placement estimate)
     - -1.52
     -
     - 0
     -
     -
     - 29.4
     - 014-clean-rebuild.rst
   * - 87
     - detailed route of run 86, stopped in pass 3: 80,417 and 38,489 violations after passes 1 and 2 (run 81: 81,374 and 39,302)
     -
     -
     -
     -
     -
     -
     -
     - 014-clean-rebuild.rst
   * - 88
     - detailed route of run 86 again (make signoff resumed at 19317d4, beside runs 89 to 94 and CI): 0 violations after 16 passes; clk 2.941 to 3.822 ns, skew 0.881 ns at ss routed
     - -3.496
     - -401.75
     - -0.026
     -
     - 0
     -
     - 124
     - 016-clock-parasitics.rst
   * - 89
     - trunk nets routed again alone on run 81's routed database, other nets made special (3 threads): 2 violations after 9 passes, then the write-back stopped (DRT-0300); withdrawn
     -
     -
     -
     -
     - 2
     -
     - 17
     - 015-trunk-first-route.rst
   * - 90
     - trunk-only route on run 81's global route, met3 as the lowest layer (4 threads): no met1 or met2 wire, 2 violations left on clk at the notch's edge
     -
     -
     -
     -
     - 2
     -
     - 13
     - 015-trunk-first-route.rst
   * - 91
     - 300 nets routed against trunk nets made special: 685 overlaps, trunk wires erased; withdrawn
     -
     -
     -
     -
     -
     -
     - 12
     - 015-trunk-first-route.rst
   * - 92
     - full route against run 90's fixed trunk (6 threads), stopped in pass 1 to give run 88 the cores
     -
     -
     -
     -
     -
     -
     - 35
     - 015-trunk-first-route.rst
   * - 93
     - trunk-only route with 2 um clock pins, as committed (3 threads): clean after 8 passes, 208 trunk nets fixed
     -
     -
     -
     -
     - 0
     -
     - 12
     - 015-trunk-first-route.rst
   * - 94
     - 300 nets routed against run 93's fixed trunk: clean after 4 passes, no overlap, trunk wires unchanged
     -
     -
     -
     -
     - 0
     -
     - 13
     - 015-trunk-first-route.rst
   * - 95
     - tree stage on run 88's placement with the clock wire estimate at 0.185 fF/um, stopped in the repair after the balance: clk 3.001 to 3.853 ns, skew 0.851 ns (estimate)
     -
     -
     -
     -
     -
     -
     - 11
     - 016-clock-parasitics.rst
   * - 96
     - tree stage trials on run 88's placement, stopped after the balance: one trunk level with a root buffer per arm at the pin, lighter taps and branches, a balance that undoes late swaps: clk 2.973 to 3.363 ns, skew 0.390 ns (estimate)
     -
     -
     -
     -
     -
     -
     - 5
     - 016-clock-parasitics.rst
   * - 97
     - clean rebuild at 4de172b (trunk-first route, rule 3 obstruction, 2 um clock pins; new trunk pulled in at ac3b869), through the tree stage: clk 3.095 to 3.566 ns, skew 0.472 ns (estimate, ss); its first global route (46 min) went to run 100. The tree stage ran again at 8785001 (inverter pair, slew-bounded balance): clk 2.699 to 3.127 ns, skew 0.428 ns, ring_clk 1.697 to 1.985 ns, 12 clock pins over 0.15 ns at tt (estimate). Route stage at e548868 (trunk in a session of its own): clean after 13 passes; clk 2.446 to 3.260 ns, skew 0.814 ns at ss (check_clocks FAIL; tt, ff PASS); rule 1: 375 spacing and 3 layer departures, rules 2 and 3 PASS. ECO stage: repair to -1.170 ns, then DRT-1231 in its detailed route. Route stage again at 05fc1e5 (trunk halos): rule 1 down to 3 layer departures (one trunk net that the trunk route left), rules 2 and 3 PASS, 15 met4 router markers under sm_buffer1's pins, clock figures as before. ECO stage again at 71d66fa: repair to -1.017 ns (hold +0.035 ns); its first route session stopped on DRT-1231 and named the pin, the second took the pin's net up and ended at 119 violations after 24 passes (56 on nets routed into the notch); the patch stage then stopped on the router report's parser
     - -8.322 (route stage); -0.25 (tree stage at 8785001; -0.15 at 4de172b)
     - -418.20
     - +0.03
     - 0
     - 0
     -
     - 91 to the first tree stage; tree stage again 24, global route 29, route 67 (trunk 8.4, detailed 53), ECO repair 9; route again 74 (trunk 7.9, detailed 67); ECO again 47 (repair 9, route sessions 8 and 30)
     - 017-rebuild-trunk-first.rst, 018-inverter-pair-and-trunk-session.rst
   * - 98
     - ECO stage of run 88's rebuild (19317d4), stopped in pass 12 after 2.6 hours: repair to -1.933 ns (one endpoint), 1,978 changed and 796 detoured nets routed again, 843 violations after 11 passes
     - -1.933 (repair estimate)
     -
     -
     -
     - 843
     -
     - 157
     - 014-clean-rebuild.rst
   * - 99
     - tree stage trials on run 97's placement, stopped after the balance: buf_16 above the leaves (screen), clkinv_16 trunk cells and region taps (2.757 to 3.160 ns, skew 0.403 ns), the same with leaf loads under 0.040 pF (2.688 to 3.136 ns, skew 0.448 ns; estimate, ss)
     -
     -
     -
     -
     -
     -
     - 17 each
     - 018-inverter-pair-and-trunk-session.rst
   * - 100
     - trunk-first route of run 97's first global route (clkbuf_16 tree), in a scratch folder at 8 threads: trunk route 279 nets, 276 fixed, 11 met3 markers; the full route in the same session stopped on guides (DRT-0218); run again in a session of its own, its first pass at 84,713 violations (run 88: 80,417), then stopped to give the rebuild the cores
     -
     -
     -
     -
     - 84,713 after pass 1
     -
     - trunk route 15, full route 31 (stopped)
     - 018-inverter-pair-and-trunk-session.rst
   * - 101
     - tree stage trial on run 97's placement with no balance swap below clkbuf_8 and clkinv_8: clk 2.198 to 3.145 ns, skew 0.946 ns (estimate, ss); not taken
     -
     -
     -
     -
     -
     -
     - 4
     - 018-inverter-pair-and-trunk-session.rst
   * - 102
     - first layout of the RTL with the pairing and snapshot changes (8ee5261, 813687f), from an empty build folder, frozen outline (89210f2): placed; tree stage without pads (skew 0.778 ns, estimate) and its global route (135 overflow) stopped; tree stage again at c481050 with pads: clk 2.745 to 3.225 ns, skew 0.479 ns (estimate, ss); global route 312 overflow, antenna repair and its incremental route stopped on it until c1f33a5 and 1910dc7; route stage clean, 415 of 415 trunk nets fixed; check_clocks at ss 2.384 to 3.339 ns, skew 0.955 ns (FAIL; tt, ff PASS); check_rules rule 1 6 departures (pad via pads at 0.590 um), rules 2 and 3 PASS; stopped in the ECO stage
     - -2.665 (route stage); -0.13 (placed); -0.20 (tree stage)
     - -369.47
     - -0.078
     - 312
     - 0
     -
     - placement 25, tree stage 18, global route 28, route 65
     - 019-new-rtl-and-clock-pads.rst
   * - 103
     - (copy) global placement at density 0.33, routability-driven, on run 102's floorplan: placed WNS -0.64 ns, TNS -178.52 ns; stopped at the tree stage; not taken
     - -0.64 (placed)
     - -178.52
     -
     -
     -
     -
     - gpl 9, place 18
     - 019-new-rtl-and-clock-pads.rst
   * - 104
     - tree stage trials with pads on run 102's placement: skew 0.669, 0.612, 0.563 and 0.479 ns (estimate, ss) as pads reach smallest cells, leaf buffers and gate copies; a target of 0.1 ns stopped
     -
     -
     -
     -
     -
     -
     - 8 to 10 each
     - 019-new-rtl-and-clock-pads.rst
   * - 105
     - global route trials on run 102's tree database, slack on the global route's parasitics: as run 102, 149 overflow, WNS -3.89 ns, TNS -437.52 ns; with the 10% most critical nets first (dff9472), 312 overflow, WNS -2.81 ns, TNS -397.09 ns; taken
     - -2.81 (global route parasitics)
     - -397.09
     -
     - 312
     -
     -
     - 9 and 17 (global route 7.7 and 16.2)
     - 020-route-stage-causes.rst
   * - 106
     - run 102's route database through the ECO, patch, reroute and finish stages (d109695; reroute stage with the report fix of 536ff04, after it stopped on an escaped net name); final database: clk skew 1.036 ns at ss; two nets over the antenna ratio after the reroute stage; full sign-off run (-j 8, 51 min): SIGNOFF FAIL; slack, routing (38 spacing faults of clk_level0 trunk nets against obstructions), antenna (2 nets), clocks (clock-pin slew 158.17 ps at tt) and electrical (304 pins over the slew limit at ss) fail, the rest pass, DRC and LVS among them; check_clocks skew 1.036 ns (FAIL); check_rules rule 1 4,189 departures (FAIL), rules 2 and 3 pass
     - -0.382 (sign-off); -0.061 (patch stage, after repair)
     - -3.21 (final)
     - +0.022 (sign-off)
     -
     - 0 (KLayout deck); 38 router spacing faults
     -
     - ECO 35, patch 69, reroute 54, finish 6
     - 021-spread-and-routed-balance.rst
   * - 107
     - layout of the current flow (d7b7695, 536ff04) from run 102's global placement: repair buffers spread (highest 100 um bin 44%), tree stage skew 0.521 ns (estimate, 202 pads), route stage clk skew 0.824 ns, ECO balance to 0.521 ns (timer, 440 pads); patch stage -1.804 ns before and -0.863 ns after its second repair; stopped in the reroute stage's first round (GRT-0183 on net19092, twice)
     - -1.09 (route stage); -0.98 (placed); -1.03 (tree stage); -1.112 (global route parasitics)
     - -72.80 (route stage)
     - +0.003 (route stage)
     - 0
     - 0 (route stage)
     -
     - place 22, tree stage 26, global route 7, route 39, ECO 16, patch 26
     - 021-spread-and-routed-balance.rst
   * - 108
     - trials: place stage with -incremental on a fully placed netlist (the placer skipped it); global placement -skip_initial_place on the repaired netlist at init_density_penalty 0.01 and 1 (WNS -6.70 and -6.41 ns before timing repair, from -3.30 ns; not taken); ECO balance on run 102's routed database (skew 0.955 to 0.520 ns on the timer, 121 pads; with cell swaps alone 0.955 ns); tree stage of the current tree on run 102's placement (skew 0.520 ns estimate; its global route stopped for run 107's)
     -
     -
     -
     -
     -
     -
     - 5 to 25 each
     - 021-spread-and-routed-balance.rst
   * - 109
     - run 107's patch database through the reroute and finish stages (49b2a9e); reroute round 1 -0.879 ns before and -0.806 ns after its sizing, 928 nets changed, 4 nets over the antenna ratio, mended in round 2; full sign-off run (-j 8, 51 min): SIGNOFF FAIL; slack (setup -0.98685 ns, 149 endpoints; hold -0.005473 ns at mf_data[11]), routing (57 spacing faults of trunk nets against obstructions) and electrical (47 pins over the slew limit at ss, worst 2.299 ns; gen_bank[1] dout0[2] 27.97 fF) fail; antenna and clocks pass, with the rest; check_clocks skew 0.777 ns at ss (FAIL), 0.458 ns at tt and 0.302 ns at ff; check_rules rule 1 9,682 departures (FAIL), rules 2 and 3 pass
     - -0.98685 (sign-off); -0.99 (final)
     - -45.89 (sign-off)
     - -0.005473 (sign-off)
     -
     - 0 (KLayout deck); 57 router spacing faults
     -
     - reroute 22, finish 7
     - 022-reroute-and-later-stage-halos.rst
   * - 110
     - trial (copy): trunk nets without a wire routed first and alone on run 107's ECO database, every other net held fixed: 49,229 violations after pass 0; 34,879 with 4,126 nets near the trunk guides taken off; 20,005 with the trunk halos off as well, then a segmentation fault in the router's write-back; not taken
     -
     -
     -
     -
     - 20,005 to 49,229 router violations (pass 0)
     -
     -
     - 022-reroute-and-later-stage-halos.rst
   * - 111
     - run 107's route database through the ECO and patch stages (859e217): ECO with the trunk halos lifted, 0 router violations; patch round 2 -1.783 ns before and -1.002 ns after its repair; stopped before the reroute stage, databases not kept
     - -1.002 (patch stage, after repair, new nets unannotated)
     -
     -
     -
     - 0 (ECO stage)
     -
     - ECO 9
     - 022-reroute-and-later-stage-halos.rst
   * - 112
     - clean run of the whole flow at 92a4c1c on a new machine: read data registers on their SRAM pins (288), reroute stage with a second repair round on its first round's parasitics; placed -0.42 ns, tree stage -0.64 ns, route stage -1.497 ns (TNS -12.40 ns, 0 router violations); the patch stage's net repair put two buf_6 into clk_trunk1_307_net; final database (flow's report): -0.31 ns, TNS -3.84 ns, hold +0.02 ns, clk skew 1.772 ns, 32 pins over the slew limit, none over a capacitance limit; no sign-off run
     - -0.31 (final, flow's report); -1.497 (route stage); -0.42 (placed)
     - -3.84 (final); -12.40 (route stage)
     - +0.02 (final)
     - 0
     - 0 (route, ECO, reroute stages)
     -
     - synthesis 3, floorplan 0.5, global placement 3, place 16, tree stage 19, global route 8, route 34, ECO 10, patch 22, reroute 24, finish 6
     - 023-read-registers-and-electrical-stage.rst
   * - 113
     - run 112's reroute database through the electrical stage (round 1 at fa5830b, without setup sizing; round 2 at cc5a701) and the finish stage: 6 nets split; round 1 left 5 met1 shorts of net12609 across u_mf_buffer0, round 2 routed it again: 0 router violations, 0 nets over the antenna ratio; final (flow's report): -0.47 ns, clk skew 1.773 ns, 24 pins over the slew limit (worst 0.86 ns, from 1.80 ns)
     - -0.47 (final, flow's report)
     -
     -
     -
     - 0 (electrical stage)
     -
     - electrical 2 + 16 + 7, finish 6
     - 023-read-registers-and-electrical-stage.rst
   * - 114
     - run 112's ECO database through the patch (clock nets out of its net repair), reroute, electrical and finish stages at 3e81acd: electrical stage split 6 nets with 10 buffers; final database: clk skew 0.841 ns at ss; full sign-off run (-j 8, 51 min): SIGNOFF FAIL; slack (setup -0.46796 ns, 16 endpoints, TNS -2.088 ns) and electrical (4 pins over the slew limit at ss, 1.095 ns, all on clk_trunk1_307_net) fail; routing, antenna, clocks, DRC, LVS, IR, power (219.08 mW) and the rest pass; check_clocks skew 0.841 ns at ss (FAIL), 0.495 ns at tt and 0.306 ns at ff; check_rules rule 1 4,925 departures, all of layer (FAIL), rules 2 and 3 pass
     - -0.46796 (sign-off); -0.47 (final, flow's report)
     - -2.088 (sign-off)
     - +0.020974 (sign-off)
     -
     - 0 (KLayout deck); 0 router violations
     - 1,293,670
     - patch 25, reroute 26, electrical 21, finish 8
     - 023-read-registers-and-electrical-stage.rst
   * - 115
     - full sign-off run on run 114's final database at c81337b, with the pending rows keyed mud:CHECK:ITEM: SIGNOFF OPEN, 27 passed (lock among them); slack and electrical open with run 114's figures
     - -0.46796 (sign-off)
     - -2.088 (sign-off)
     - +0.020974 (sign-off)
     -
     -
     - 1,293,670
     - sign-off command 51
     - 024-pending-keys-detour-splits-and-trunk-arm.rst
   * - 116
     - run 114's reroute database through the electrical stage at fd01893 (4 detoured nets split on the straight way, clk_trunk1_307_net routed again on its own on met3 and met4, 0 router violations) and the finish stage; full sign-off run: SIGNOFF OPEN, 26 passed; slack (setup -0.081642 ns, 7 endpoints, TNS -0.2226 ns) and electrical (4 pins over the slew limit at ss, 0.8188 ns, all on clk_trunk1_307_net) open; check_clocks skew 0.784 ns at ss (FAIL), tt and ff pass; check_rules rule 1 4,889 departures, all of layer (FAIL), rules 2 and 3 pass
     - -0.081642 (sign-off); -0.08 (final, flow's report)
     - -0.2226 (sign-off)
     - +0.020974 (sign-off)
     -
     - 0 (KLayout deck); 0 router violations
     - 1.2936e+06 (sign-off record)
     - electrical 2.4 + 9.4 + 0.2, finish 6.2, sign-off command 54
     - 024-pending-keys-detour-splits-and-trunk-arm.rst
