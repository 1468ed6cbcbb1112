A clean rebuild with make signoff
=================================

Runs 82 to 87 are one ``make signoff`` in a fresh clone of the repository,
with an empty build/. It started at commit 4a99c8b, was stopped in the
global placement and started again at 8ca1d2c (a change of the Makefile),
took the commits up to 57dc1d0 by a pull before the tree stage (they change
the clock rule, CI, the ECO stage and the views), and was stopped again in
the detailed route of run 85 and started at e3b09dc from the global route.
Every stage ran from the committed files at pinned thread counts, and the
stamps decided what ran: each restart kept every finished stage whose inputs
had not changed.

Changes before the run
----------------------

* Placement is two stages. The global placement stage (``make gpl``) ends
  with the scan stitch and the scan-enable tree and writes its own database;
  CI stops there. The place stage repairs and legalizes.
* The stitch buffers scan_out where a chain's last flop drives an output
  port. Chains 6 and 7 end on soft_data[29]_reg and soft_data[60]_reg, and
  each gets a buf_2. ``scripts/check_scan.tcl`` on the global placement
  database: 9 chains, 13,969 flops, the 14,993-cycle pattern intact through
  each (PASS).
* The detoured signal nets were routed again in the global route stage, before
  the first detailed route, and no longer in the ECO stage after it (runs 84
  and 85, then withdrawn, below). Nets with guides across an SRAM are routed
  again in the global route stage with 30 overflow rounds, and the stage stops
  if one is left.
* The ECO stage and the patch stage's rounds stop the detailed router at 24
  passes. After run 76 the ECO stage spent passes 12 to 61 (50 minutes) on
  eight shorts of three nets across SRAMs, which no pass could mend::

      violation type: Short
          srcs: inst:u_sm_buffer1.u_macro net:net9484
          bbox = (314.8000, 2235.5300) - (314.9400, 2332.1300) on Layer met2

* The clk and ring_clk port nets carry the trunk rule (run 81: "clk has no
  non-default rule").

Stages
------

=====  ==========================  ===========  ==========================================
run    stage                       wall time    result
=====  ==========================  ===========  ==========================================
82     synthesis                   6 min        125,895 cells (CI ran beside it)
82     floorplan                   45 s         utilization 44.96%
82     global placement            6.4 min      chains of 1,712 to 1,715 flops, and 263
82     place                       25 min       setup -0.19 ns, TNS -1.69 ns
83     clock tree                  18.6 min     clk 2.968 to 3.472 ns, skew 0.504 ns (estimate)
84     global route                23.3 min     0 overflow, 9.97 m
85     detailed route              162 min      stopped: 1,533 violations after 10 passes
86     global route again          29.4 min     0 overflow, no guide across an SRAM
87     detailed route              unfinished   80,417 and 38,489 violations after passes 1 and 2
=====  ==========================  ===========  ==========================================

Wall times are those of the stage's own log (STAGE lines). Synthesis, the
global placement and run 86 shared the machine with a CI run.

Run 83: the clock tree stage
----------------------------

The tree is that of run 79 with the trunk placement of commit 4fe9fa9::

    clock_tree_report: clk      13722 clock pins, insertion 2.968 to 3.472 ns, skew 0.504 ns
    clock_tree_report: ring_clk   263 clock pins, insertion 1.507 to 1.874 ns, skew 0.367 ns

After the repair, setup is -0.20 ns (TNS -1.15 ns) and hold is met on the
placement estimate. 125 clk pins are over 0.15 ns of typical slew by the
estimate (worst 0.210 ns), which took the leaf nets at two to three times
their routed capacitance in run 81.

Run 84: global route
--------------------

The main route took 14 minutes (run 80: 20) and left no overflow. The
detoured nets were then routed again on their own::

    detoured nets: 796 routed again, guides 1015935 um before and 507944 um after, 408 still detoured
    nets across an SRAM: 0 routed again, 0 still across:

The three overflow rounds of that route left 61 tiles one track over. On the
placement estimate setup is -0.20 ns (TNS -1.52 ns) and clk 2.972 to
3.483 ns.

Run 85: detailed route, stopped
-------------------------------

The router's passes converged far more slowly than run 81's on the same tree
and placement:

=====  ================  ==========  ================  ==========
pass   run 85            time (min)  run 81            time (min)
=====  ================  ==========  ================  ==========
1      85,796            23.7        81,374            14.2
2      49,966            22.3        39,302            12.1
3      45,870            18.9        36,080            11.6
4      12,096            22.9        5,303             9.3
5      5,083             11.0        507               2.1
6      3,622             9.3         50                0.9
7      2,589             8.4         16                0.1
8      2,303             8.7         16                0.0
9      1,813             16.1        0                 1.1
10     1,533             13.7
=====  ================  ==========  ================  ==========

From the ninth pass on the router kept two or three of its twelve threads
busy (37 minutes of CPU time in 16 minutes), which points to a few hard
regions. The run was stopped after 2.7 hours, before the router wrote its
report, so where the violations lay was not read. Passes 1 and 2 shared
the machine with four threads of other work, but their CPU time was also 1.5
times run 81's. Against run 81 the placement is new (with the two scan_out
buffers) and the port nets carry the trunk rule, and the detoured nets were
routed again: their guides went back through tiles that the 50 rounds of the
main route had taken them out of. The global router counted 61 tiles one track over after
it. The same nets routed again in the ECO stage after run 81 gave that
stage's router similar trouble (31,657 violations after the first pass and
133 after the eleventh). The flow goes back to routing them in the ECO
stage, where the router now stops at 24 passes and the patch stage takes up
what is left.

The cause is not settled. Run 87, the detailed route of run 86 without the
second route of the detoured nets, took 18.9 minutes and 3.6 hours of CPU
time for its first pass (80,417 violations), against run 81's 14.2 minutes
and 2.5 hours. So part of run 85's slowness comes from the new placement or
from the machine. Run 87's second pass left 38,489 violations (run 81:
39,302; run 85: 49,966). Only its later passes will show whether the
detoured nets caused run 85's slow convergence. They had not run when these
records were written, and the run was stopped there. The detours themselves come from congestion in the K-best
area, which is a placement matter and remains open.

Rule 1: where the jogs come from
--------------------------------

Run 81's route stage had 4,811 departures from rule 1, 4,315 of them on the
branch nets (clk_level0), which drive the leaf drivers. The global router
keeps these nets on met3 and met4 but for the pins' own tiles. On run 80's
database the 154 branch nets have 5,746 guides on met3 and met4 and 5,171 on
met1 and met2, and all but 18 of the latter lie in a tile with one of the
net's pins.

The met2 departures are mostly vertical: 940 of them run 1 to 6 um, and 328
run 7 to 38 um. The wires of clk_level0_22 show the pattern. The net's met3
runs are horizontal segments that the track assignment puts anywhere in
their 6.9 um tile row, and each pin reaches its segment by a vertical met2
jog::

    pin u_kbest.u_search_gate.u_gate_copy_124/CLK (1340.09 82.67)-(1341.32 82.91)
    seg met2 (1340.21 82.79)-(1340.21 90.10)
    seg met3 (1304.33 90.10)-(1340.21 90.10)

The pin sits at the foot of its tile and the segment 7.3 um above it, in the
next tile row. Where the pin lies near its segment the jog stays within the
2 um that the rule allows (gate copy 116: met3 at y = 64.26 um over a pin at
64.0 to 64.2 um). Where the detailed router leaves the guides it also runs
met2 for longer, as in 10.5 um of met2 from gate copy 37 up to gate copy 48.

So the cause is the detailed router's connection from a pin to the met3
segment, which the track assignment places without regard to the pin, and
for which a met2 jog is the cheapest path. detailed_route offers no per-net layer
cost or layer range, and its guides are whole tiles. Fixes still to try are a
smaller routing tile under the clock pins, which bounds the jog, and pin
stubs up to met3 laid before the detailed route. Neither has been tried yet,
so rule 1 stays open.

Rule 3: tracks on an SRAM's edge
--------------------------------

Run 81's four rule 3 departures lie on two reserved tracks whose centre lines
fall exactly on an SRAM's side::

    rule 3 wire: gen_bank\[0\].u_factor_bank.write_data0\[16\] (2248.790 89.270) (2249.090 102.490) on the reserved track at x 2248.940 um
    rule 3 wire: net9867 (757.470 739.350) (761.450 739.650) on the reserved track at x 758.540 um

Factor bank 0 starts at x = 2,248.94 um and the input buffers end at
x = 758.54 um. The flow's obstruction counts a track as over an SRAM when
the track's wire would overlap it, so these two tracks are left open along
the SRAM's span and its 2 um escape bands. The check counts a shape as the
SRAM's only when it lies wholly over the SRAM, and a wire centred on the
edge is half outside. The fix is to obstruct a track that is not wholly over
an SRAM along its full length. It changes the floorplan stage
(``flow/rule_tracks.tcl``), so it waits for the next change there.

Run 86: global route again
--------------------------

make started again at e3b09dc from the global route, whose script had
changed, and kept the tree stage's database. The main route gave the same
figures as run 84 (0 overflow, 9.97 m, 36.92% of the resources in use). No
guide crossed an SRAM, and none had to be routed again. Setup on the
placement estimate is -0.20 ns (TNS -1.52 ns), clk 2.972 to 3.483 ns.

Run 88: detailed route
----------------------

Run 87 was stopped there. ``make signoff`` was started again in the
same clone at 19317d4 (commits after e3b09dc changed records and comments
only), and the stamps sent it straight to the detailed route of run 86's
database. The router's passes repeated run 87's exactly (80,417, 38,489) and
went on to a clean route:

=====  ==========  ==========  ==========
pass   run 88      run 85      run 81
=====  ==========  ==========  ==========
3      35,524      45,870      36,080
4      5,763       12,096      5,303
5      710         5,083       507
6      225         3,622       50
7      118         2,589       16
8      46          2,303       16
9      10          1,813       0
10     8           1,533
11     8
12     1
13-15  1
16     0
=====  ==========  ==========  ==========

So the second route of the detoured nets before the first detailed route was
the main cause of run 85's slow passes. This placement still needs seven more
passes than run 81's. The stage took 124 minutes (the router 111), beside
trials of up to ten threads (runs 89 to 95) and a CI run, so its time is no
measure of the flow's.

After the route, at ss on the extracted parasitics, setup is -3.496 ns
(TNS -401.75 ns) and hold -0.026 ns. The clock tree misses its targets with
its wire counted (record 016). Among the worst paths is a single-fanout net
of 0.408 pF with a 4.25 ns slew (``_174372_``), which the ECO stage's
repair_design takes up.

Run 98: ECO stage, stopped
--------------------------

The ECO stage repaired on the route stage's parasitics in 12 minutes:
repair_design, then repair_timing from -3.010 ns (357 endpoints) to
-1.933 ns with one endpoint left (``engine_bank_read_data[88]_reg/D``),
then hold at 37 endpoints. It routed 1,978 changed nets and the 796 detoured
nets again (guides 937 to 612 mm, 476 still detoured). Its detailed route then
converged slowly:

=====  ==========  ===========  ==========
pass   violations  wall (min)   CPU (h)
=====  ==========  ===========  ==========
1      28,863      10.3         1.8
2      8,915       8.5          1.5
3      7,504       6.4          0.9
4      3,930       11.5         1.4
5      2,262       10.4         0.6
6      1,616       7.4          0.4
7      1,411       7.7          0.3
8      1,256       7.4          0.2
9      1,155       16.9         0.5
10     1,006       23.8         0.6
11     843         22.7         0.5
=====  ==========  ===========  ==========

From the ninth pass one or two of the twelve threads were busy. At pass 8,
713 of the 1,256 violations were met1 shorts and 291 met2 shorts. The
pattern is that of run 85, whose route had also taken the detoured nets up
again, while run 88's route without them was clean after 16 passes. The
stage was stopped in pass 12 after 2.6 hours, to free the machine for the
next rebuild (record 017). The ECO stage no longer routes the detoured nets
again.

Time of make signoff
--------------------

The whole of ``make signoff`` does not fit in 5 hours yet. Measured in this
rebuild (partly beside CI and trials):

=========================  ==========  ==========================================
stage                      minutes     run
=========================  ==========  ==========================================
synthesis                  6           82
floorplan                  1           82
global placement           6.4         82
place                      25          82
clock tree                 18.6        83
global route               23 to 29    84, 86
detailed route             124         88 (run 81: 63)
ECO                        over 157    98, stopped in pass 12
patch, reroute, finish     not run     (after run 76: 80, 41 and 10)
sign-off run               not run     (run 77: 85, the DRC deck the longest)
=========================  ==========  ==========================================

The stages up to the global route take about 85 minutes, the detailed route
about an hour on a free machine. The ECO stage's router then took longer
than the first route, because the detoured nets were taken up again, and the
three later stages run the router over the whole die four more times. The
sign-off run's DRC deck alone took 85 minutes in run 77. Each stage ends with
its database, so ``make signoff`` resumes from the last finished stage in a
later session.
