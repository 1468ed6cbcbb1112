The reroute stage in rounds
===========================

Runs 71 to 77. Runs 71, 72, 74 and 75 ran in build/ with the committed flow
of their time; runs 73 and 76 ran in a copy of the repository (run 73 on run
71's GDS, run 76 with the change that it names), and run 77 in a copy on
run 76's GDS.

All start from the patch stage's database of run 68, which no later change
touched. The reroute stage of run 69 had left one short (net9484 across
u_sm_buffer1), three antenna nets, setup at -0.098 ns and clock-pin slew
over the limit on 13 pins (run 70).

What changed in the stage (flow/reroute.tcl)
--------------------------------------------

The stage now runs in three sessions: one extracts the patch stage's
database (REROUTE_ROUND=parasitics), round 1 mends and routes, round 2
mends what round 1's route left. Shared procedures are in
flow/routed_faults.tcl (the router report, nets across an SRAM, the
partial global route, the slew report) and flow/clock_orphans.tcl.

* **Clock leaves.** The patch stage's splits move far registers to a leaf
  buffer of their own, but the antenna diodes beside those registers stayed
  on the old leaf net, and its wire still ran out to them: on leaf 13 of
  llr_clk two diodes lay 300 um west of its registers, which gave the 163.67
  ps of clock-pin slew at tt in run 70. Round 1 moves each diode that lies
  more than 30 um from every clock pin of its net to the net of the nearest
  clock pin within 30 um (13 diodes: 2 from that leaf, 11 from trunk_leaf_5
  to the split net of u_core_reset.third_stage_reg), and removes the leaf
  buffers that drive no clock pin, with their diodes and load cells
  (trunk_leaf_buffer_20, trunk_leaf_buffer_3, clkbuf_4_15__f_ring_clk_regs).
* **Setup.** Sizing only (repair_timing without buffering, cloning or
  buffer removal, 0.06 ns margin) on the patch stage's extracted
  parasitics: -0.104 ns before (sign-off had -0.098), +0.064 ns after, two
  cells sized up and two pin swaps.
* **Antennas first.** The router's antenna repair runs straight after the
  incremental global route starts. Run after round 1's other changes, its
  own route stopped on net9484 with a heap underflow in the maze router
  (GRT-0183), twice.
* **Diodes for the nets routed again.** A net that the router's report
  names gets a diode beside each gate before it is routed round the SRAMs,
  unless it has diodes already: in run 69 two such nets ended over the
  ratio.
* **Nets across an SRAM after the incremental route.** After the
  incremental global route ends, every net whose guides cross an SRAM is
  routed again with the report's nets (30 overflow rounds). In run 71 this
  found net9484, which the antenna repair had again sent across
  u_sm_buffer1.
* **Slew** (run 71): the nets over the 0.75 ns limit with a single load get
  a buffer halfway between driver and load; the others are repaired again
  with a 30% margin, as in the patch stage.

Run 71: the reroute stage, then finish
--------------------------------------

``make finish`` on commit f29e474. Round 1: 2 antenna nets before, 10
diodes; 13 diodes moved and 3 empty leaf buffers removed; scan_out[6]
split (buffer at (1078, 6) um); 3 guard diodes; 29 nets changed; 4 nets
across an SRAM routed again (net9466, net9484, net9537, net9758); the
router was clean after 64 passes and no net was over the antenna ratio
(950 s). Round 2 had nothing to mend.

Finish, the flow's own report at ss: setup +0.05 ns, hold +0.02 ns; clk
insertion 4.057 to 5.004 ns, skew 0.946 ns; ring_clk 2.193 to 2.656 ns;
one pin over the slew limit, scan_out[5] at 0.84 ns. scan_out[5],
scan_out[6] and scan_out[7] each run 1,300 um of met1 along the die's
south edge from a buf_16 at x = 1,720 um to their ports at x = 430 um;
their slews sat near the limit before, and the route round the new buffer
took scan_out[5] over it.

Run 72: a 10% slew margin for every net (stopped)
-------------------------------------------------

Round 1 with every net within 10% of the limit (0.675 ns) taken: 306 nets
on the patch stage's parasitics, one of them a clock leaf. The splits and
repairs that this would make were too many for a margin, so the run was
stopped before its repair, and the rule was narrowed (run 74).

Run 73: full sign-off on run 71's GDS (copy)
--------------------------------------------

``signoff run signoff/mud.toml -j 8`` in a copy of commit f29e474 holding
run 71's netlist, database and GDS, with the pending rows of run 70 (5,007
s). The copy has no lock beside it, so lock was not applicable. Every check
that run 70 failed passes on its own items: the only failing items of
slack, clocks, antenna, routing, drc and lvs are their pending rows, with
nothing failing under them.

* slack: setup +0.053 ns at ss (u_kbest.entry_metric[27]_reg to
  u_kbest.u_list.payload[309]_reg), hold +0.017 ns at ff; shift mode met;
* clocks: clock-pin slew at tt 142.8 ps at most, 0 of 13,969 pins over;
* antenna, routing (0 shorts), drc and lvs (0 shorts) pass;
* electrical: one pin over the slew limit at ss, scan_out[5] at 0.8431 ns,
  in func and shift mode;
* size open as before; the other checks pass.

Run 74: the reroute stage with the narrowed slew rule, then finish
------------------------------------------------------------------

``make finish`` on commit 15ae7d1. A net within 10% of the limit at some
corner whose single load lies 400 um or more from its driver gets a buffer
halfway; other nets over the limit are repaired again; clock nets are left
to the tree stage. Round 1: 1 net over 0.75 ns, 306 over 0.675 ns, 16
buffers (scan_out[5] and scan_out[6], wire buffers' nets beside
u_sm_buffer0 and u_sm_buffer1, and five nets on the east arm); 139 nets
changed; 14 nets across an SRAM routed again; setup +0.064 ns and hold
+0.021 ns before the route. The router left one short after 64 passes
(2,518 s): slew_split_net_2, from wire13018 below gen_bank[0]'s SRAM to
its new buffer, which the straight midpoint had put inside that SRAM's
outline and legalization moved to its top edge; the net's guides ran
along the SRAM's edge, inside the 5 um that the crossing test allows.
Round 2 routed it again with a guard diode: 0 violations, 0 antenna nets
(737 s).

Finish, the flow's own report at ss: setup +0.05 ns, hold +0.02 ns; clk
insertion 4.066 to 5.011 ns, skew 0.945 ns; ring_clk 2.193 to 2.658 ns,
0.465 ns; two pins over the slew limit at 0.78 ns: scan_out[7], the third
of the south-edge port nets, which the rule did not take (under 0.675 ns
before the route), and wire9672/A on net9664, 1,053 um of wire round
u_sm_buffer1 after round 1 routed it again.

Run 75: full sign-off on run 74's GDS
-------------------------------------

``signoff run signoff/mud.toml -j 8 --record`` in build/, on the flow as
committed in 15ae7d1, with the pending rows for size, electrical (the
flow's report of run 74) and the two own checks (5,106 s): **SIGNOFF
OPEN**, 27 checks pass, size and electrical are open.

* slack passes: setup +0.053 ns at ss (u_kbest.entry_metric[27]_reg to
  u_kbest.u_list.payload[309]_reg), hold +0.016 ns at ff (scan_in[2] to
  u_kbest.u_llr.clip_1[0]_reg/SCD), shift mode met;
* clocks passes: clock-pin slew at tt 142.85 ps at most, 0 of 13,969 pins
  over (run 70: 163.67 ps on 13);
* antenna (0 nets), routing (0 shorts), drc (236 rules of the deck) and
  lvs pass (run 70: all four failed);
* electrical is open: two pins over the 0.75 ns slew limit at ss,
  scan_out[7] at 0.7836 ns and wire9672/A at 0.7796 ns, in func and shift
  mode; tt, ff and capacitance pass;
* size is open as before (119,970 cells against 111,000);
* IR drop 0.085% on each rail; lock, design, structure, equiv, crossings,
  placement, gatesim, bench, coverage, mutants, rtl, grid, macros,
  parasitics, corners, power, ir, exceptions, constrained, sdc and goals
  pass.

runs/signoff.csv now holds run 75's figures.

The project's own checks on run 74's database (``make check-scan
check-scan-bad check-rules check-rules-bad check-clocks check-clocks-bad
-k``):

* check_scan passes: 9 chains, 13,969 flops, a 14,993-cycle pattern intact
  through each; the cut chain is rejected;
* check_rules: rules 2 and 3 have 0 departures, rule 1 has 3,053 (run 69:
  3,347), with the three leaf buffers that drove no register gone; the bad
  case is rejected on all three rules;
* check_clocks fails at ss: clk 4.066 to 5.011 ns, skew 0.945 ns, in func
  and shift mode; ring_clk 2.193 to 2.658 ns, 0.465 ns; tt and ff pass. The
  1 ps skew limit and the detached clock pin are rejected.

Run 76: buffers on the routed wire of long single-load nets (copy)
------------------------------------------------------------------

In a copy, with MUD_RUN_DIR, from the same patch database and run 74's
extracted parasitics of it. The slew rule of round 1 takes, besides the
nets within 10% of the limit whose single load lies 400 um or more away,
every net with a single load and 1,000 um or more of routed wire (48 on the
patch database: scan_out[5] to scan_out[8], wire buffers' nets round the
SRAMs, nets of the east arm). The buffer goes to the point of the net's
routed wire, sampled every 5 um, whose distances to driver and load differ
least, so it lies where the wire runs and not inside an SRAM.

Round 1: 49 buffers, 2 cells sized up, 128 nets changed, 4 nets across an
SRAM routed again (net9466, net9484, net9537, net9758, as in run 71); the
router was clean, 4 nets over the antenna ratio after (1,452 s). Round 2's
router repair then stopped with a segmentation fault inside its diode
placement (grt::RepairAntennas::setDiodeLoc). Round 2 now puts a diode
beside each gate over the ratio, from check_antennas' report (every line
parsed), as the patch stage's second round does: 4 diodes, 4 nets changed,
0 violations and 0 antenna nets after (655 s).

Finish, the flow's own report at ss: setup +0.05 ns, hold +0.02 ns; no
pin over the slew, capacitance or fanout limits; clk insertion 4.058 to
5.011 ns, skew 0.953 ns; ring_clk 2.193 to 2.656 ns, 0.463 ns.



Run 77: full sign-off on run 76's GDS (copy)
---------------------------------------------

``signoff run signoff/mud.toml -j 8 --record`` in a copy of the repository
beside the locked limits, whose flow/ and signoff/ folders are those of
commit 2471065 (the change of run 76 and the pending rows without
electrical), holding run 76's netlist, database and GDS (4,341 s):
**SIGNOFF OPEN**, 28 checks pass, size is open.

* electrical passes: no pin over the slew, capacitance or fanout limits at
  any corner (run 75: scan_out[7] and wire9672/A at 0.78 ns at ss);
* slack passes: setup +0.053 ns at ss (u_kbest.entry_metric[27]_reg to
  u_kbest.u_list.payload[309]_reg), hold +0.016 ns at ff (scan_in[2] to
  u_kbest.u_llr.clip_1[0]_reg/SCD), shift mode met;
* clocks passes: clock-pin slew at tt 142.84 ps at most, 0 of 13,969 pins
  over;
* drc (236 rules of the deck), routing (0 shorts), antenna (0 nets), lvs and IR drop (0.085% on each rail) pass;
* size is open as before (119,970 cells against 111,000).

runs/signoff.csv now holds run 77's figures. Run 76's databases, GDS and
reports were copied into build/, with the stamps of the reroute and finish
stages written from the committed inputs, so make takes them as built.

The project's own checks on run 76's database:

* check_scan passes (9 chains, 13,969 flops); the cut chain is rejected;
* check_rules: rules 2 and 3 have 0 departures, rule 1 has 3,053; the bad
  case is rejected on all three rules;
* check_clocks fails at ss: clk 4.058 to 5.011 ns, skew 0.953 ns, in func
  and shift mode; ring_clk 2.193 to 2.656 ns, 0.463 ns; tt and ff pass.

What is next
------------

* The clock tree stage: insertion 4.06 to 5.01 ns and skew 0.95 ns at ss
  against 3.5 and 0.6 ns. The clk tree has ten clkbuf_16 stages from the
  pin to a register, and the gated branches start unbalanced against the
  register tree. It needs the tree stage and every stage after it run
  again.
* Rule 1: 3,053 departures, met1 and met2 shapes near the pins of trunk
  clock nets, which the detailed router takes from the guides only.
* The patch stage holds copies of procedures now shared in
  flow/routed_faults.tcl (the router report, crosses_macro, the slew
  report); they move there when that stage runs again. The walk along a
  routed wire stands three times (flow/clock_split.tcl, routed_wire_length
  and wire_midpoint) and is to be one procedure. Its far-register
  splits should move the diodes with the registers and drop a leaf buffer
  left with none, which the reroute stage now tidies after the fact.
* The 1,000 um rule of the slew buffers is a length, not a slew: nets near
  0.7 ns at ss that it does not take stay close to the limit, and a later
  route round them can take them over it, as run 74 showed.
* size: 119,970 cells against the locked 111,000; the requirements plan
  about 37,000.
