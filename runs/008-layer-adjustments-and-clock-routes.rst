Layer adjustments for the detailed router, clock routes kept short
==================================================================

Why run 41 did not converge
---------------------------

The global router counts met1 as free wherever the rails leave it, but the
flops and the wide buffers carry met1 of their own, and most cell pins are
reached through a via to met1. With an adjustment of 0.2 on met1 the global
route of run 37 put 472,663 of its 993,309 units of demand on met1, and the
detailed router of run 41 left 87,158 met1 shorts after its first pass.

Layer adjustments (runs 42 to 44)
---------------------------------

All three ran in a copy of the repository on run 36's clock-tree database.

* Run 42: met1 0.6, met2 0.45, met3 0.2, met4 0.15. The overflow rounds ran
  for an hour and left 10,353 overflow after 30 rounds. Stopped.
* Run 43: met1 0.5, met2 0.35, met3 0.1, met4 0.1. 15,971 overflow before the
  rounds, none after 26 rounds (17 minutes)::

     Layer    Resource   Demand   Usage (%)
     met1      730916    356172   48.73%
     met2      873271    328225   37.59%
     met3      897095    292263   32.58%
     met4      410805     85866   20.90%

* Run 44: the detailed router on run 43's global routes, before repair and
  antenna repair, 12 threads. Violations after each pass::

     pass        0       1       2      3     4     5    6 ...   25
     violations  70,223  35,159  32,250 4,606 491   146  51 ...   0

  The first pass left 32,010 met1 shorts (87,158 in run 41). The route was
  clean after 25 passes, 71 minutes in all with pin access and track
  assignment. Antenna repair then found 968 nets over the ratio. The first
  pass after their diodes left 34,392 violations, and the round took about
  30 minutes; a second round was left with 26 nets, a third with 2.

Clock trunks detoured by the overflow rounds (run 43)
-----------------------------------------------------

The rounds rip up every net that crosses a full tile, clock nets too. The
guides of clknet_0_clk_regs grew from about 1 mm (before the rounds, and in
run 37) to 6.5 mm, those of net14209 from 1.8 to 3.4 mm. After repair on
those routes, clk insertion was 4.81 to 7.16 ns and skew 2.35 ns, setup
-1.15 ns (TNS -116.37 ns) and hold TNS -27.49 ns.

The clock nets alone are now routed once more at the end of the global step.
That replaces their guides and keeps those of all other nets (tested on run
43's database: 1,140,512 guides before, 1,139,012 after; clknet_0_clk_regs
0.95 mm and net14209 1.85 mm). The detailed router fits them with the real
geometry.

Repair moved out of the global step (run 45)
--------------------------------------------

Run 45 repaired on the routes before the overflow rounds (each net on its
shortest pattern, 15,971 overflow). Setup was -0.17 ns and hold +0.01 ns
before repair. The incremental route after repair_design then searched for
nets near the overflow (FastRouteCore::findNetsNearPosition, seen in a stack
trace) for over 30 minutes, and the run was stopped. The global step now has
no repair: the tree stage repairs on placement estimates, and the ECO stage on
the extracted parasitics of the routed database.

Antennas
--------

The global step now repairs with a ratio margin of 30 and five iterations
(10 and three before), since each net left over the ratio after detailed
routing costs another full pass of the detailed router. The route stage no
longer repairs antennas. The ECO stage repairs them before its own detailed
route, so that their diodes are routed in the same pass as its other changes.

Route stage in the flow (runs 46 and 47)
----------------------------------------

Run 46, the global step on run 36's clock tree, took 20 minutes. The global
route was the same as run 43's (no overflow, 17 minutes with its rounds).
Antenna repair inserted 4,185 diodes and 578 jumpers over its iterations
(1,741 violations before the first) and left 11. The 1,173 clock nets were
routed again on their own. On placement estimates (the router holds only
the clock routes by then) setup is -0.25 ns (TNS -1.09 ns) and hold +0.05 ns,
as after the tree.

Run 47, the detailed router on run 46, 12 threads, 66 minutes::

   pass        0       1       2       3      4    5    6   7 ...  24
   violations  80,589  39,067  36,063  5,717  648  260  98  31 ...   0

After extraction (ss_100C_1v60, maximum RC):

* setup -2.60 ns, TNS -142.84 ns. The worst path runs from bank 3's dout0[23]
  through a chain of placement repair buffers to engine_bank_read_data[95]_reg;
  one of its nets (wire11128 to wire11124) carries 0.79 pF and takes 3.4 ns.
  Its route was detoured by the overflow rounds, as the clock trunks were in
  run 43, but signal nets keep those routes.
* hold +0.01 ns at ff_n40C_1v95.
* clk insertion 4.07 to 4.98 ns, skew 0.91 ns (4.03 to 4.92 and 0.89 ns on
  run 37's global routes): the clock routes are as short as before.
* 668 pins over a slew or capacitance limit, the worst at 5.78 ns.
* 129 nets over the antenna ratio, left to the ECO stage.

ECO stage (run 50 and a trial on run 44)
----------------------------------------

A trial of the ECO stage on run 44's routed database (copy, 3 threads) found
that locking the unchanged cells around detailed_placement let new and
resized cells be legalized against padded registers as if these had no
padding: check_placement then failed on 441 cells. The stage now legalizes
with every cell free, and routes again the nets of cells that moved. The
trial's second attempt moved cells on 1,990 nets, and its detailed route
left 48,315 violations after the first pass, about 40 minutes on 3 threads.
It was stopped there.

Run 50, the ECO stage on run 47 (8 threads), read the route stage's SPEF:
setup -2.604 ns, hold +0.009 ns. Antenna repair on the routed wires,
repair_design (76 cells resized, 4 buffers, 152 slew and 1 capacitance
violations) and repair_timing took setup to -2.426 ns with one endpoint
left, engine_bank_read_data[95]_reg/D, behind the detoured net, and hold to
+0.021 ns (3 buffers). 1,415 nets were to be routed again. Its detailed route left 46,526,
22,527 and 18,977 violations after its first three passes (about 75
minutes with pin access, 8 threads) and was stopped there, at the end of the
session.

Sign-off runs
-------------

Run 48 was a trial of the whole sign-off run on an unrouted finish of run
43's database, to learn its time and its tools' behaviour on this die. It
took about 68 minutes, most of it in the kit's DRC deck (4,055 s on 2
threads); LVS took 1,955 s. The routed checks failed for want of wires, as
expected.

Run 49 finished run 47's database without the ECO stage (fill, views,
extraction, GDS: 10 minutes) in a copy whose flow and constraints equal the
landed ones (its pending list was the one before these results), and ran ``signoff run signoff/mud.toml -j 8
--record`` on it. Results:

``SIGNOFF FAIL`` (18 passed; failed: routing, power, ir, lvs, corners,
parasitics, record; open: size, antenna, slack, clocks, electrical). The seven
failed checks passed every item of their own. What failed in each was a row of
the pending list under which nothing failed any more. Those rows, and the
rows for drc, gatesim, equiv, rtl, structure, crossings, placement, macros,
grid and goals, have been removed from the list. The run took about 95 minutes
on 8 cores, 4,922 s of it in the DRC deck.

* Pass: bench, coverage, mutants, gatesim, equiv, rtl, structure,
  crossings, placement, macros, grid, drc (236 rules, 0 markers), sdc,
  exceptions, constrained, goals. LVS: 724,746 instances, 143,359 nets and
  235 ports compared, no open or short. Routing: 0 of 142,607 nets open,
  0 shorts, 0 rule violations.
* Power 216.9 mW on the workload at tt_025C_1v80. Static drop 0.085% on VDD
  and VSS (1.53 mV at the matched-filter buffers' SRAMs), fed at the 46 met5
  pin shapes of each rail.
* Setup -2.61 ns at ss, 255 of 28,302 endpoints, TNS -143.8 ns. Hold
  met in func mode at every corner; in shift mode -1.67 ns (ss), -1.04 ns
  (tt), -0.73 ns (ff) on 90 endpoints, the data inputs of the clk/ring_clk
  synchronizers.
* Clock-pin slew at tt 312.67 ps against 150 ps on 34 pins.
* 665 pins over the 0.75 ns slew limit at ss (worst 5.79 ns), 5 over their
  capacitance limit.
* 129 nets over the antenna ratio.
* 119,970 logic cells against the limits' 111,000.

The figures are in runs/signoff.csv (cell area 1,212,340 um2, wire
7.42 m).
