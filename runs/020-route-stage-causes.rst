Causes of run 102's route-stage misses, and global route trials
===============================================================

Run 105, and readings of run 102's databases (flow at 1910dc7).

Run 102's route stage missed three targets: setup (-2.665 ns), the clock
skew at ss (0.955 ns against 0.6 ns) and rule 1 (6 departures). This record
reads each miss back to its cause. Only the global route change below was
tried; the other two are the next steps.

Setup: detours at the south edge
--------------------------------

The worst path of the route stage (ss, extracted) runs from
``u_kbest.u_llr.bit_index[1]_reg`` to ``u_kbest.u_llr.difference_1[0]_reg``.
One net on it, a buf_4 driving ten loads at the south edge, has its pins
within 318 um (half perimeter) and was routed with 0.684 pF of wire. Its
driver takes 1.606 ns and its wire 1.477 ns at 2.79 ns of slew::

    10    0.684    2.792    1.606    6.407 ^ _203330_/X (sky130_fd_sc_hd__buf_4)
                   3.883    1.477    7.884 ^ _203440_/A (sky130_fd_sc_hd__nand3_1)

The global route of run 102 left 312 overflow after its 50 rounds, and 144 of
the 199 congested boxes lie in x 1,250 to 1,500 um, y 0 to 250 um. The cell
area in 100 um bins there was 34 to 38% after global placement and 52 to 65%
after the place stage's repair (3_place.odb), where the rest of the core
stays near 45%. In the bins of x 1,200 to 1,500 um, y 100 to 300 um, the
repair's buffers (load_slew and wire) take 9,680 um2 of 60,000; their nets
are K-best control nets of high fanout (u_kbest.child_valid_reg alone roots
50 of them).

The ECO stage's repair brought the worst slack from -2.599 to -1.399 ns by
sizing (827 cells), and hold to +0.020 ns. Its route was not finished.

Global route trials (run 105)
-----------------------------

Both trials route run 102's tree database (4_cts.odb) again with the stage's
script, and report setup on the global route's own parasitics
(estimate_parasitics -global_routing), with 8 threads:

============================== ========= =============== ============ ==========
trial                          overflow  WNS ns (ss)     TNS ns       route time
============================== ========= =============== ============ ==========
as run 102                     149       -3.89           -437.52      7.7 min
10% critical nets first        312       -2.81           -397.09      16.2 min
============================== ========= =============== ============ ==========

The first trial repeats run 102's stage on the same database and ends at 149
overflow, where run 102 ended at 312. The overflow rounds do not repeat from one
session to the next, so one trial shows only that the rounds can end either way.
With the critical nets first, slack on the global route is 1.08 ns better.
The stage now routes that way (-critical_nets_percentage 10) and writes
grt_routed_slack.txt, so that the next run can be judged at the global route.
The placement estimate that grt_summary.txt reports (-0.18 ns on run 102)
does not show the detours.

Not yet tried: spreading the place stage's repair buffers over the K-best
area, which would remove the overflow at its cause.

Clock skew: the estimate overrates long trunk nets
--------------------------------------------------

The earliest clock pins at ss lie under clk_level1_277, 273, 275 and 276,
all fed by clk_trunk0_287, the arm east to bank 3. From the tree stage's
estimate to the route stage's extraction, clk_level1_277's output moved
0.37 ns earlier, while clk_level1_251 and 254, in the west, came 0.01 and
0.03 ns later. Net by net, the extracted capacitance is a smaller part of the
estimate on the east arm:

======================= ================== =============== =====
net                     estimate, pF       extracted, pF   ratio
======================= ================== =============== =====
clk_trunk0_287_net      0.598              0.366           0.61
clk_level1_275_net      0.157              0.091           0.58
clk_level1_277_net      0.049              0.033           0.67
clk_trunk0_282_net      0.215              0.164           0.76
clk_level1_251_net      0.164              0.137           0.83
clk_level1_254_net      0.099              0.085           0.86
======================= ================== =============== =====

The estimate charges every clock wire 0.185 fF/um (flow/open.tcl), the
median of run 88's routed tree. On the east arm the output of clk_trunk0_287
came 0.215 ns earlier than estimated, with its input only 0.05 ns earlier, so
most of the gain is in that clkinv_16 driving less load. Why the long east
nets keep a smaller part of their estimate was not measured: their routed
length and layers have not been compared with the estimate's trees. A wire
estimate with its own horizontal and vertical capacitance (set_wire_rc
-h_capacitance, -v_capacitance), fitted to run 102's routed trunk nets, is
one next step. It has not been tried.

Rule 1: the two pins of a clkbuf_2
----------------------------------

The six departures are three pairs. In each pair, a pad's output net and the
output net of the clkbuf_2 it feeds have met3 via pads 0.590 um apart, at that
clkbuf_2. The cell's A and X pins lie on tracks 0.92 um apart, so two via
stacks on those tracks leave 0.59 um between their 0.33 um pads, short of
the rule's 0.6 um. The router keeps a rule's spacing only outside a small
box round each pin. Pads feed only nodes that are at their smallest cell, a
clkbuf_2, which is why only pad nets depart.

Cells whose A and X pins stand further apart would keep the stacks apart:
clkbuf_8 and clkbuf_16 (A within 0.4 um of the west edge, X from 1.42 um),
or the delay buffers clkdlybuf4s15 to clkdlybuf4s50 (A at the west edge, X
past 3.0 um) as pads. Not yet tried.
