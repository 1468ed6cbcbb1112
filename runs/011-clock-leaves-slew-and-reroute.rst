Clock leaves, slew repair and the reroute stage
================================================

Runs 64 to 70. Runs 66, 68, 69 and 70 ran in build/ with the committed flow
of their time; runs 64 and 67 ran in a folder of their own (MUD_RUN_DIR) on
a copy of run 56's ECO database, and run 65 in a copy of the repository
holding run 63's GDS.

Run 65: DRC of run 63's GDS
---------------------------

``signoff run --only drc -j 3`` on run 63's GDS, whose DRC run had been
stopped at the last landing: drc passes (3 of 3 items, 3,955 s). The patch
stage with its timing repair, as landed then, gives a GDS that the DRC deck
passes.

Run 66: the ECO stage again
---------------------------

The ECO stage's stamp had changed with the shared procedures for changed
nets (flow/changed_nets.tcl), so ``make`` ran it again on run 47's route:
5,262 s, 8 router violations as in run 56, and a database byte for byte the
same as run 56's (``cmp``). The shared procedures select as the two copies
did.

Clock-pin slew: where it came from
----------------------------------

Sign-off held 34 register clock pins over 150 ps at tt in runs 60 and 63
(315.22 ps at most). They lie on five leaf nets, each with a few registers
far from its leaf buffer, and the detailed router took those wires on met1
and met2 (leaf nets keep the default rule so that pin access stays free):

* clknet_4_7__leaf_ring_clk_regs: buffer at (1069, 1098) um,
  u_ring_reset.u_sync.first_stage_reg at (1874, 1278); 806 um of met1;
* clknet_4_15__leaf_ring_clk_regs: ring_out_frame_reg,
  u_ring_node.in_frame_reg and in_data[4], in_data[5] at the east edge,
  645 um of met1;
* trunk_leaf_3 and trunk_leaf_5: one or two registers 400 to 520 um from
  the buffer;
* clknet_leaf_13_u_kbest.llr_clk: 25 sinks along the south edge over 530
  um, 549 um of met1.

A product of each leaf net's routed resistance and capacitance, from the
LEF's per-square resistance and area and edge capacitance at minimum width
(flow/clock_split.tcl), gave 55 to 161 ps for those five on run 56's
database; of the nets that met the limit, the highest were trunk_leaf_20
(80 ps) and two K-best leaves (50 to 56 ps on run 63's final database).

Run 54 had put a clkbuf_8 at the centre of each such net's sinks; that
left the long wire in place and sign-off then found 391 ps on 54 pins. The
patch stage's first round now splits instead: on a leaf net whose routed
RC is 40 ps or more, the registers more than 150 um from the leaf buffer,
in groups of pins within 100 um of each other, get a clkbuf_8 at the
group's centre, fed from the net that feeds the leaf buffer. That net is
a trunk net, routed on met3 and met4 under the clock rule, so the long
run moves to the trunk layers.

Run 64: the patch stage with the splits, and a slew margin for every net (probe)
--------------------------------------------------------------------------------

Round 1 on run 56's database: 72 port buffers and 11 clock leaf buffers
(two on the K-best leaf, one and two on the ring_clk leaves, two each on
trunk_leaf_3, trunk_leaf_5 and trunk_leaf_20); 282 nets changed; the
router was clean; 5 nets over the antenna ratio after (1,693 s).

In run 63, the flow's own report read the 44 slew pins of sign-off at the
same slews before and after round 2's repair_design (1.025 and 1.026 ns on
_223304_/B): the repair finds them on the extracted parasitics, but places
buffers by its own wire estimate, which saw no need. Round 2 of this probe
gave repair_design a 30% slew margin: it found 4,375 nets, resized 4,150
cells and put 232 buffers on 276 nets, and 18,348 nets changed. It was
stopped in its detailed route.

Run 67: a margin for the slow nets only (probe)
-----------------------------------------------

Round 2 as landed: after repair_design, the pins still over the SDC's 0.75
ns at any corner are read from the timing report (every line parsed), and
their 23 nets are repaired again one by one with the 30% margin: 9 got
buffers and 14 a larger driver. Setup read -0.615 ns before and +0.033 ns
after the repair, hold +0.021 ns (4 hold buffers), on the first round's
parasitics; 6 diodes; 140 nets changed. The router stood at 5 violations
after 57 passes when the probe was stopped: run 68, the same stage in
build/, had reached the same counts pass for pass.

Run 68: the patch stage in build/
---------------------------------

``make finish``. Round 1 took 1,889 s and wrote a database byte for byte the
same as run 64's first round. Round 2 took 2,830 s and ended with five
shorts after 64 passes, all with u_sm_buffer0 (met1 and met2, 415 um long):
net9537 and net9758, nets of two of the new slew buffers, and net9466. The
round looks for nets across an SRAM before its repair, so the nets that the
repair makes are never looked at. Two new nets were over the antenna
ratio (met3 side area): the round puts its diodes in before its route.

The finish stage then stopped at its picture: save_image failed with a Tcl
error about an ambiguous command name "s". The same call passed in a
session of its own on the patch database, and the finish stage passed when
run again with its standard input from /dev/null. The cause is not known.

Run 69: the reroute stage
-------------------------

A new stage between patch and finish (flow/reroute.tcl). It reads the
patch stage's router report (every line parsed), repairs antennas with the
router's repair in an incremental global route, routes the nets of the
report again globally on their own with 30 overflow rounds, and runs the
detailed router; with no fault in the report and no antenna net it passes
the database on unchanged.

On run 68: 2 antenna nets before; the repair changed 10 nets; the three
shorted nets were routed round the SRAM. After 64 passes one short was
left, net9484 across u_sm_buffer1 (met2, 415 um), a net that the patch
stage's first round had routed round that SRAM. The antenna repair, with
its 30% ratio margin, put a diode on it (ANTENNA_4744, against the
databases before and after), so the net lost its wire, and the stage's
incremental global route, with 3 overflow rounds, took it straight across
the SRAM; the stage does not look for SRAM crossings after that route.
Three nets were over the antenna ratio after: the two nets routed round
u_sm_buffer0 (met1 and met2 side area) and net8027. The stage took 1,990 s.

Finish, the flow's own report at ss after extraction:

* setup -0.097 ns (TNS -0.21 ns) at u_kbest.u_list.payload[309]_reg/D,
  from u_kbest.entry_metric[27]_reg, both on reader clock leaves (run 63:
  +0.03 ns); hold +0.02 ns;
* one pin over the slew limit, scan_out[6] at 0.76 ns (run 63: 44 pins,
  1.028 ns at most);
* clk insertion 4.057 to 5.005 ns, skew 0.948 ns; ring_clk 2.194 to 2.628
  ns, 0.434 ns.

Run 70: full sign-off on run 69's GDS
-------------------------------------

``signoff run signoff/mud.toml -j 8 --record`` in build/, on the flow as
committed in be0135f, with the pending rows of the previous landing (size,
clocks, electrical): SIGNOFF FAIL, 21 checks pass; routing, antenna,
drc, lvs and slack fail; size, clocks and electrical are open (4,964 s).

* slack fails: setup -0.098 ns at ss in func mode on 5 of 28,302 endpoints
  (-0.22 ns in all), u_kbest.entry_metric[27]_reg to
  u_kbest.u_list.payload[309]_reg; shift mode and every hold check pass;
* antenna fails on 3 nets: net8027 (met2, ratio 412.76 against 400),
  net9537 and net9758 (met1, 467.00 and 495.18), the last two routed
  round u_sm_buffer0 by the reroute stage after its antenna repair;
* routing fails on the one short of net9484 with u_sm_buffer1, and lvs on
  461 faults where that wire touches the SRAM's inner met2;
* drc fails on two m2.2 spacings (0.14 um) at the two ends of that wire,
  (321.63, 1924.86) and (321.63, 2323.61) um; every other rule passes;
* electrical: one pin over the slew limit at ss, scan_out[6] at 0.7594 ns
  (run 63: 44); tt, ff and capacitance pass;
* clocks: clock-pin slew at tt 163.67 ps on 13 pins, all on the K-best
  leaf's near registers (runs 60 and 63: 315.22 ps on 34); every other
  item passes;
* lock, design, structure, equiv, crossings, placement, gatesim, bench,
  coverage, mutants, rtl, grid, macros, parasitics, corners, power, ir,
  exceptions, constrained and sdc pass; size is open as before.

runs/signoff.csv now holds run 70's figures.

The project's own checks on run 69's database (``make check-scan
check-scan-bad check-rules check-rules-bad check-clocks check-clocks-bad
-k``):

* check_scan passes: 9 chains, 13,969 flops, a 14,993-cycle pattern intact
  through each; the cut chain is rejected;
* check_rules: rules 2 and 3 have 0 departures, rule 1 has 3,347 (run 59:
  2,494). Three leaf buffers were left with no register by the splits
  (trunk_leaf_20 drives nothing, trunk_leaf_3 ten diodes,
  clkbuf_4_15__f_ring_clk_regs a clock load cell and a diode), so their
  nets now count as trunk nets with no clock rule. The most layer
  departures lie on the two ring_clk trunk nets that feed new buffers,
  clknet_2_1_0_ring_clk_regs (227) and clknet_2_3_0_ring_clk_regs (214);
  run 59's figures per net were not kept, so how many the new branches
  added is not known. The bad case is rejected on all three rules;
* check_clocks fails at ss: clk 4.057 to 5.005 ns, skew 0.948 ns (run 59:
  4.06 to 4.96 ns, 0.90 ns), in func and shift mode; ring_clk 2.194 to
  2.628 ns, 0.434 ns; tt and ff pass. The 1 ps skew limit and the detached
  clock pin are rejected.

The splits took the clock-pin slew at tt from 34 pins to 13 and moved the
worst off the ring_clk leaves, and the slew repair took the slew pins at
ss from 44 to 1. Against them: setup fell from +0.026 to -0.098 ns, rule 1
rose by 853 departures, and the reroute stage, added for the faults of the
second round's new nets, left one short and three antenna nets of its own.

What is next
------------

* The far-register splits: when every register of a leaf would move, move
  the leaf buffer instead of leaving it with none.
* The reroute stage: look for SRAM crossings after its incremental global
  route and route those nets with the shorted ones; put diodes beside the
  gates of nets still over the ratio after its detailed route, as the
  patch stage's second round does, which needs a session of its own after
  the route. Better still, the patch stage's second round looks for SRAM
  crossings after its repair, so the fault is not made.
* Setup: -0.097 ns on a K-best list register after the second round's
  repair and route; a sizing-only repair on the final parasitics would
  cover it.
* Clock tree stage: ten clkbuf_16 stages at ss from the pin to a register,
  and the gated branches not balanced against the register tree.
* Rule 1: met1 and met2 near the pins of trunk clock nets.
