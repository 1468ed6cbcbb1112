The first layout of the new RTL, the frozen outline, and pads in the clock balance
=================================================================================

Runs 102 to 104.

The RTL and the outline
-----------------------

Two RTL changes came after the freeze, each for a bench run that failed: the
pairing rule with 8-bit slot numbers and a status snapshot that holds through
a core reset. Run 102 is the first layout with them (8ee5261 and 813687f),
from an empty build folder. Synthesis gave 126,472 cells with the macros,
577 more than the frozen netlist's 125,895.

The floorplan sized the L from the netlist's area, so the first floorplan of
run 102 came out one site pitch wider::

    outline: cells 899627 um2, macros 2276308 um2, die 3792.24 x 2529.60 um, L core 7061360 um2, utilization 0.4498

That is 9,592,850 um2 of bounding box, over the specification's 9,588,196.
The outline is now fixed at the frozen 3,790.40 x 2,529.60 um (89210f2), at
45.00% utilization with this netlist.

Placement
---------

Global placement took 251 s and the place stage's repair 969 s, with 8
threads. The placed design reads -0.13 ns of setup at ss (TNS -1.14 ns) with
ideal clocks.

Run 103: a spread placement, not taken
--------------------------------------

Run 97 had left setup at -8.3 ns after the detailed route, from nets that the
global route detoured around congestion at the south edge of the logic column
and at the notch corner. We compared global placements of run 102's
floorplan, each followed by a global route without overflow rounds on the
unrepaired netlist (4 threads, in a scratch folder). Overflow is counted in
gcells with capacity; the rest lies in gcells of no capacity, over the SRAMs
and the notch, which the overflow rounds clear:

==================================  ========  =========  ==========  ==========  =============
global placement                    overflow  south      corner      wirelength  no capacity
                                              edge (1)   (2)
==================================  ========  =========  ==========  ==========  =============
density 0.40 (the flow)             9,713     4,954      3,824       7.86 m      10,566
0.40, routability-driven            8,282     4,176      3,196       8.03 m      9,731
0.33                                7,734     3,352      2,701       8.59 m      7,590
0.33, routability-driven            6,836     2,659      2,272       8.67 m      8,423
==================================  ========  =========  ==========  ==========  =============

(1) x 800 to 1,600 um, y 0 to 400 um. (2) x 1,200 to 2,000 um, y 800 to
1,600 um.

Run 103 took the last row through the flow's gpl and place stages: 541 s of
global placement, and the placed design read -0.64 ns of setup (TNS
-178.5 ns) against run 102's -0.13 ns (-1.14 ns), because every net grew with
the spread. It was stopped before the tree stage, and the flow keeps 0.40.

Run 104: pads in the clock balance
----------------------------------

Run 102's first tree stage ended the balance at 2.446 to 3.225 ns, a skew of
0.778 ns on the placement estimate at ss. The 50 earliest clock pins all lay
under one region tap, ``clk_level1_274`` at (2,185, 1,006), which the balance
had already taken down to clkinv_2, beside its trunk inverter
``clk_trunk0_286`` (2,125, 933)::

    2.446 engine_bank_read_data[19]_reg/CLK <- clkbuf_4 (clk_leaf_582_buffer 2183,892)
          <- clkbuf_4 (clk_level0_226 2185,1009) <- clkinv_2 (clk_level1_274 2185,1006)
          <- clkinv_16 (clk_trunk0_286 2125,933)

No smaller cell was left, and leaf drivers and clock gate copies are never
resized, so nothing in the balance could make these pins later. The balance
now puts a pad, a clkbuf_2 on a new trunk net, ahead of a subtree that is
still early by more than the 0.2 ns target plus 0.28 ns. Trials of the tree
stage on run 102's placement, in a scratch folder (6 threads):

===========================================  ==============  =========  =====
balance                                      clk (ns)        skew (ns)  pads
===========================================  ==============  =========  =====
no pads (run 102's first tree stage)         2.446 to 3.225  0.778      0
pads on buffers at their smallest cell       2.556 to 3.225  0.669      3
the same with a margin of 0.28 ns            2.612 to 3.225  0.612      4
and on leaf buffers                          2.661 to 3.225  0.563      31
and on clock gate copies (c481050)           2.746 to 3.225  0.479      106
the same at a target of 0.1 ns               rounds undo swaps and add pads in turn, latest 3.33 ns; stopped
===========================================  ==============  =========  =====

The first trial used a margin of 0.35 ns. Its three pads took 0.16 to 0.26 ns
each at ss, so the margin became 0.28 ns.

The global route stage
----------------------

Run 102's tree stage at c481050 read clk at 2.745 to 3.225 ns (skew
0.479 ns) and ring_clk at 1.641 to 1.887 ns, with setup at -0.20 ns (TNS
-1.06 ns) and hold met, in 18 minutes. The global route's 50 rounds left 312
overflow (met1 14, met2 68, met3 152, met4 78), where run 97's had left none
(the first tree of run 102 gave 135). Two steps after it had never met
overflow and stopped on it:

- The antenna repair routes the nets that it changes again, and without
  -allow_congestion it kept routing them while overflow was left. It was still
  in its first iteration's maze route 40 minutes later (stack in
  ``FastRouteCore::mazeRouteMSMD`` under ``repairAntennas``). With the flag
  (c1f33a5) its five iterations took 1,767 violations to 1, with 515 jumpers
  and 4,442 diodes.
- The incremental route that legalizes the diodes stopped the stage with
  GRT-0116. It allows congestion now, in three rounds as in the later
  stages (1910dc7).

The stage then took 28 minutes. No net had a guide across an SRAM or into the
notch, so none was routed again.

The route stage
---------------

The trunk route fixed all 415 trunk nets (309 of the tree and 106 pad
nets) in 200 s, and none was left to the full route. The detailed route
started at 83,977 violations and ended clean (59 minutes, 12 threads). After
extraction, setup reads -2.665 ns at ss (TNS -369.5 ns) and hold -0.078 ns.

check_clocks on the route stage's database and SPEF, func mode:

=============  ==============  =========  ======
corner         clk (ns)        skew (ns)  result
=============  ==============  =========  ======
ss_100C_1v60   2.384 to 3.339  0.955      FAIL
tt_025C_1v80   1.346 to 1.911  0.565      PASS
ff_n40C_1v95   0.897 to 1.280  0.383      PASS
=============  ==============  =========  ======

The estimate's 0.479 ns became 0.955 ns once routed. The earliest pins hang
on the east arm, ``clk_trunk0_287`` (2,607, 1,197) to ``clk_level1_277``
(3,543, 1,202), 940 um along the notch's south edge to bank 3, which routes
faster than the estimate; the latest lie under the K-best's gate copies at
the south edge (``u_kbest.summary_rival[73]_reg``, 3.339 ns)::

    2.384 gen_bank[3].u_factor_bank.address0[2]_reg/CLK <- clkbuf_4 (clk_leaf_619_buffer)
          <- clkbuf_2 (clk_level0_230) <- clkinv_2 (clk_level1_277) <- clkinv_16 (clk_trunk0_287)

check_rules, which now measures via pads and patches::

    RULE 1 clock routing: FAIL, 6 departures (2969 clock nets, 415 above the leaf buffers, 13316 wires, 11140 via pads and 1712 patches of theirs on met3 and met4)
        spacing: clk_pad_103_net: met3 via pad (2172.645 488.585) (2172.975 488.915) is 0.590 um from clk_level1_271_net
    RULE 2 padding: PASS, 0 departures
    RULE 3 reserved tracks: PASS, 0 departures

The three pads stand beside the cell they feed, and the via stacks of the
pad's input and of its own output pin come 0.590 um apart, 10 nm under the
rule. The pads need placement room of their own; open.

The ECO stage's repair was running when the run was stopped.

What failed or went unchecked
-----------------------------

- Run 102 has not reached the ECO stage, so nothing after the route stage
  (ECO, patch, reroute, finish, sign-off, views) has run on this RTL, and
  every sign-off figure of the layout is open.
- The global route's 312 overflow is unresolved. Run 103's spread placement
  lowered the overflow without rounds by 30% but cost 0.5 ns of placed setup,
  and no other placement was tried.
- The pads were judged on the placement estimate only. Routed skew at ss is
  the figure that the requirement sets, and run 97 showed the routed skew
  0.39 ns above its estimate.
