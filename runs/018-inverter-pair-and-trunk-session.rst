An inverter pair in the trunk, a slew-bounded balance, and the trunk route in a session of its own
===================================================================================================

Runs 99 and 100, and the tree stage of run 97 again at 8785001.

Where the latest path's time went
---------------------------------

Run 97's tree stage put clk's latest clock pin (``u_kbest.summary_metric[106]_reg``)
at 3.566 ns on the placement estimate at ss. Its path, stage by stage
(arrival at the output, load on the output net)::

    port and root buffer clk_root_buffer (2,091, 1,251)   0.841 ns   0.327 pF wire to one trunk cell
    trunk clk_trunk0_252 (902, 680)                       1.789 ns   0.400 pF wire, five taps
    region tap clk_level1_212 (593, 316)                  2.534 ns   0.216 pF wire, three branches
    branch clk_level0_2 (735, 237)                        3.065 ns   0.127 pF wire
    gate copy u_kbest.u_search_gate.u_gate (799, 117)     3.566 ns   eight registers

The trunk cell and the tap took 0.95 and 0.75 ns, the trunk cell for its
0.4 pF star net and the tap for the 0.66 ns slew that it received. From the ss
Liberty at 0.4 ns of input slew, clkbuf_16 takes 0.77 ns (rise) at 0.4 pF,
buf_16 0.70 ns and clkinv_16 0.49 ns; clkinv_16's input is 0.038 pF against
clkbuf_16's 0.0075 pF.

Run 99: tree stage trials on run 97's placement
-----------------------------------------------

Trials of the tree on run 97's ``3_place.odb`` at ss, with the flow's tree,
rules, legalizing and balance (placement estimate), in a scratch folder:

=======================================  ==================  ==================  =========
tree                                     before balance      after balance       skew
=======================================  ==================  ==================  =========
run 97 (clkbuf_16 throughout)            2.428 to 3.745      3.095 to 3.566      0.472
buf_16 above the leaves (screen only)    2.416 to 3.675
clkinv_16 trunk cells and taps           2.086 to 3.363      2.757 to 3.160      0.403
the same, leaf loads under 0.040 pF      2.122 to 3.241      2.688 to 3.136      0.448
=======================================  ==================  ==================  =========

The buf_16 row is a screen without legalizing, where the same screen with
clkbuf_16 gave 2.366 to 3.688 ns: buf_16 gained little, since its heavier
input slowed the root buffers and the clusters changed with it. The inverter pair took 0.38 ns off the latest pin
before the balance. With leaf loads under 0.040 pF (was 0.045) the tree has
2,504 leaf drivers (was 2,180), and 14 clock pins over 0.15 ns of slew at tt
before repair (7 drivers, all with two registers some 250 um apart), against
36 at 0.045 pF. The flow takes the last row (f5668e4).

The balance and the slew limit
------------------------------

The balance swaps early buffers for smaller cells. In run 97 it left the
root and trunk outputs at 0.83 ns of slew at ss, and in the trial above at
0.81 ns, over the constraints' 0.75 ns. No later repair resizes a clock
net's driver, so those pins would stay over the limit. A first guard
(76fe605) took back any swap that put its output over 0.6 ns. It undid swaps
in half of the twelve rounds, and the balance stopped at 2.530 to 3.126 ns,
a skew of 0.596 ns. The guard now also keeps a buffer's cell where half the
drive would give 1.8 times its present slew over 0.6 ns, and rounds that
only undo swaps no longer count against the twelve (8785001). In run 97's
tree stage at 8785001 the balance ended after nine rounds::

    clock_balance: clk round 9, latest 3.127 ns, 0 buffers made smaller
    clock_tree_report: clk      13722 clock pins, insertion 2.699 to 3.127 ns, skew 0.428 ns
    clock_tree_report: ring_clk   263 clock pins, insertion 1.697 to 1.985 ns, skew 0.287 ns

Run 100: the trunk-first route on run 97's first global route
-------------------------------------------------------------

Run 97's global route with the clkbuf_16 tree (46 minutes on a shared
machine, 0 nets across an SRAM) was routed in a scratch folder with the
flow's route stage at 8 threads.

The trunk route (279 nets, met3 and met4) ended after its 16 passes with 14,
then 11 met3 spacing markers, each on one net's own shapes::

    trunk_first: 279 trunk nets, 276 fixed, 3 left to the full route (clk_level1_250_net clk_level1_226_net clk_level0_179_net), 0 without a wire

The full detailed route in the same session stopped at once::

    [WARNING DRT-0215] Pin _222733_/Y not covered by guide.
    [ERROR DRT-0218] Guide is not connected to design for net _107553_

on over 1,000 nets. The second detailed_route did not read the design again:
the log has no second "Reading design", and its pin access counted 6,860
cell pins, as for the trunk's 279 nets, where the full design has 469,835.
The router had kept its view of the trunk session, with every other net
special. Runs 93 and 94 had routed the trunk and the other nets in sessions
of their own, and so had not met this. The route stage now writes the trunk
route to ``5_2_trunk.odb`` in a session of its own and routes every net in
the next (e548868). Run again that way, the full route read 144,000 nets,
found access for 469,835 pins and started its passes without a guide
warning. Its first pass ended at 84,713 violations (run 88: 80,417), and it
was stopped there to give the rebuild's route stage the cores.

Run 97's route stage at e548868
-------------------------------

The rebuild went on from the tree stage at 8785001: global route 29 minutes,
0 nets across an SRAM; trunk route 8.4 minutes, 305 trunk nets, 304 fixed and
one (``clk_level0_194_net``) left to the full route; full detailed route 53
minutes at 12 threads, clean after 13 passes (86,227, 33,237, 24,793, 4,751,
722 ... 1, 0 violations), 88 nets over the antenna ratio left to the ECO
stage.

The own checks on the route stage's database and SPEF:

===========  ==================  =========  ==========  ======
corner       clk (ns)            skew (ns)  tree slew   result
===========  ==================  =========  ==========  ======
ss           2.446 to 3.260      0.814      0.645       FAIL
tt           1.372 to 1.799      0.426      0.406       PASS
ff           0.917 to 1.200      0.283      0.290       PASS
===========  ==================  =========  ==========  ======

ring_clk reads 1.742 to 2.039 ns at ss (skew 0.297 ns). The latest clock pin
meets 3.5 ns with 0.24 ns to spare, but the skew at ss is 0.21 ns over its
limit::

    FAIL   clk: skew 0.814 ns between gen_bank\[3\].u_factor_bank.u_macro/clk0 and u_engine.gen_lane\[0\].u_lane.delay_item\[3\]\[12\]_reg/CLK, limit 0.600

Only 16 of 13,722 clock pins arrive more than 0.6 ns before the latest, all
under one root arm in the east (factor bank 3 and the engine's bank read
registers). Against the tree stage's estimate, the root and trunk cells
arrive within 0.06 ns of their routed times, and the delay of a tree cell
differs by 0.02 ns on average. The spread comes from the cells that the
balance made small: a clkinv_4 tap or a clkbuf_4 branch is up to 0.16 ns off
its estimate (standard deviation 0.035 to 0.041 ns, against 0.017 to 0.019 ns
for the _16 cells), and those errors add along a path. On the earliest path
the tap clkinv_4 and the branch clkbuf_8 each came 0.11 ns early; on the
latest, a clkinv_4 tap and a clkbuf_4 branch each came 0.10 to 0.14 ns late.
A tree stage trial that allowed no swap below clkbuf_8 and clkinv_8 (run
101) could not slow the early subtrees enough: 2.198 to 3.145 ns, a skew of
0.946 ns on the estimate. It is not taken.

check_rules on the same database::

    RULE 1 clock routing: FAIL, 378 departures (2857 clock nets, 305 above the leaf buffers, 12834 trunk wires on met3 and met4)
        layer      3
        spacing    375
    RULE 2 padding: PASS, 0 departures
    RULE 3 reserved tracks: PASS, 0 departures

So the trunk-first route keeps the fixed trunk on met3 and met4 (the three
layer departures are the one net left to the full route), and rule 3 holds.
The 375 spacing departures are shapes of other nets at 0.37 to 0.55 um from
the trunk's met3 and met4 shapes, 98 trunk nets among them: the router keeps
a FIXED wire's own layer spacing from it, not its rule's. Obstructions over
the fixed trunk's met3 and met4 shapes, 0.3 um wider on each side, now hold
other nets off in every later route (23,876 of them on this tree), and the
finish stage removes them (05fc1e5).

Setup at ss after the route stage is -8.322 ns (TNS -418.20 ns), hold
+0.03 ns. The worst paths run through nets that the global route detoured:
``net6182`` (buffer ``load_slew6183``) has pins 298 um apart and 8,728 um of
guides, and 1.1 pF of routed wire gives its o21ai_0 load 5.36 ns. Of the
route stage's 953 detoured nets, the 30 with the longest guides (6.5 to
9.8 mm, against 0.16 to 0.66 mm between their pins) all lie within 150 um of
the notch's inner corner (1,895, 1,265), where the upper and lower arms of
the L meet.

The ECO stage repaired setup to -1.170 ns on these parasitics by resizing
(693 cells) and then stopped 2.5 minutes into its detailed route::

    [ERROR DRT-1231] Pin u_ring_node.status\[16\]_reg/RESET_B does not have access point

The stage now routes in a session of its own, and a session that stops on
such pins names them for the next, which takes their nets up again
(71d66fa).

Where the global route overflows
--------------------------------

To see where the demand lies before the overflow rounds move it, run 97's
tree stage database was routed globally with the stage's layer adjustments
and no overflow rounds (a scratch session, ``-congestion_iterations 0``).
The first route overflows 11,562 gcell edges, 13,458 tracks vertically and
4,602 horizontally. 7,294 of the overflow lie in gcells of no capacity: guides
over the SRAMs, which the overflow rounds and the stage's reroute of nets
across an SRAM move off, and a few through the notch beside its west edge.
The other 10,766 lie in two places of the logic column, which the layout
picture shows between x = 800 and 2,200 um:

==========================================  ================
area (um)                                    overflow tracks
==========================================  ================
x 800 to 1,600, y 0 to 400 (south edge)      4,392
x 1,200 to 2,000, y 800 to 1,600 (corner)    5,270
elsewhere                                    1,104
==========================================  ================

The detours that cost the setup slack are where the corner's overflow was
resolved. The trunk nets are not the cause: in 500 by 115 um at the corner
they hold 3,200 um of met3 and 1,980 um of met4, about 8% of met3's tracks
there even at double spacing. What the placement does there (the column
packs at the global placement's density of 0.40, and the corner and the
south edge hold most of its ports and crossings) is to be measured in the
next run.

Run 97's route stage at 05fc1e5, with the halos
-----------------------------------------------

The route stage ran again with the halos (trunk route 7.9 minutes, 23,876
halos; full detailed route 67 minutes). check_rules on its database::

    RULE 1 clock routing: FAIL, 3 departures (2857 clock nets, 305 above the leaf buffers, 12834 trunk wires on met3 and met4)
        layer      3
    RULE 2 padding: PASS, 0 departures
    RULE 3 reserved tracks: PASS, 0 departures

The 375 spacing departures are gone. The three left are met2 and via2 shapes
of ``clk_level0_194_net``, the one trunk net that the trunk route could not
finish: its 16 passes left six met3 spacing markers between its own via pads
at (2,499, 28) um, near the south edge. The full route then routes that net
like any other, from met1 up. A second trunk session for such nets, at the
default rule and from met3 up, is the next step.

The clock figures are those of the first route (ss: 2.444 to 3.254 ns, skew
0.811 ns, FAIL; tt: 0.428 ns and ff: 0.282 ns of skew, PASS).

The route itself ended at 15 met4 spacing markers after 64 passes, all at
y = 1,916 um under sm_buffer1's pins: a trunk wire on met3 1.7 um below the
SRAM's edge, with its halo, left the pin nets no room to drop from met4, so
they jogged on met4 beside one another. The route without halos had been
clean there. The trunk route now keeps 4 um outside every SRAM on met3 and
met4, by obstructions that it removes once the trunk is routed (8190d25; a
one-pass trial on run 97's global route checked the obstructions in and
out). It has not been routed in full.

The ECO stage at 71d66fa
------------------------

On the route stage with the halos, the ECO stage's repair read -8.392 ns of
setup and reached -1.017 ns (TNS -19.1 ns, 56 endpoints) by resizing 688
cells, with hold at +0.035 ns; 3,065 nets were taken up again (9 minutes).
Its first route session stopped on the same pin as before, and named it::

    [ERROR DRT-1231] Pin u_ring_node.status\[16\]_reg/RESET_B does not have access point
    eco: pins without access, for the next session: {u_ring_node.status\[16\]_reg/RESET_B}

The second session took that pin's net up again and routed past the point
where the first had stopped (first pass: 23,131 violations). It was stopped
there, so the stage's result is open.

The second route session finished: 24 passes in 30 minutes, from 23,131 to
119 violations (98 shorts, 19 metal spacing, 2 cut shorts), the stage 47
minutes in all. Of the shorts, 56 lines name the notch's obstructions: nets
such as ``net9182`` and ``net1788``, detoured at the notch corner, have wires
inside the notch at x = 1,925 to 2,010 um, y = 1,285 to 1,315 um. The first
global route had already put guides of ``net9182`` there, in gcells of no
capacity. The patch stage then stopped at once, since the router report's
parser knew neither types of two words (Metal Spacing) nor obstruction
sources::

    Error: patch.tcl, 55 routed_faults: unparsed line in .../eco_drc.rpt: violation type: Metal Spacing

The parser reads both now. The report is read in full: 119 violations on 24
nets. Nets routed into the notch are the global route's doing, like the SRAM
crossings that the flow already routes again, and are open.
