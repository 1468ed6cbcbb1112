Patch stage: nets across SRAMs, antennas and port buffers
=========================================================

Runs 56 to 63. Runs 56, 59 and 60 ran in build/ with the committed flow of
their time; runs 57, 58, 61, 62 and 63 ran in folders of their own (MUD_RUN_DIR),
the first two on a copy of run 54's ECO database. After run 59 the ECO and
patch stages took their loop over changed nets from one shared file
(flow/changed_nets.tcl); a probe on run 59's database gave the same
selection (no change: no net; one buffer moved: its two nets).

Run 56: the ECO stage as landed
-------------------------------

The ECO stage without the clock buffers of run 54, on run 47's database.
Repair stage 443 s: setup slack -2.604 ns before on the route stage's
parasitics (232 endpoints), sizing left some misses (RSZ-0062), 3 hold
buffers; 1,559 nets to route again; 669 detoured nets routed again (guides
801 to 533 mm, 421 still over the bound); one net to route had guides across
an SRAM. The detailed router ended after 64 passes with 8 met2 shorts of the
same two nets as in run 54 (net9301 across u_mf_buffer0, net9484 across
u_sm_buffer1). The stage took 5,980 s, with run 57 beside it for most of the
route.

The patch stage
---------------

The ECO stage cannot mend its own last faults. In its session the global
router knows only the nets that its partial routes took up: a second partial
route there routes every net ever added again, and the antenna repair after
one crashed (run 53). The patch stage (flow/patch.tcl) therefore runs in two
sessions of its own, each reading the previous database, in which the router
loads every net's guides from the database:

* Nets shorted with an SRAM in the previous router report, and nets whose
  met1 to met4 guides run more than 5 um into an SRAM that they have no pin
  on, lose their wires and are routed again on their own with 30 overflow
  rounds. Every line of the router report must parse.
* Round 1 repairs antennas from the routed wires (repair_antennas, ratio
  margin 30). The router's repair passes over a net that has diodes
  (GRT-0243), so round 2 puts a diode beside each gate that is still over
  the ratio, from the antenna report, whose every line must parse.
* Round 1 puts a buffer (buf_4) beside each port that meets logic with no
  buffer between: sign-off's electrical check wants one at every digital
  port, and the flow had none (66 ports in run 55). Those ports had 4.4 ns or
  more of setup slack at ss and 0.24 ns or more of hold slack at ff in run
  54's final timing (an own STA probe), so the buffers get no repair. The
  port keeps its net and its name; the cells move to a new net.
* Changed nets lose their wires, cells are legalized, and the detailed
  router runs when anything changed or the previous report had violations.

Run 57: the two rounds on run 54's database, without port buffers::

   round  shorts  antenna nets  changed nets  router passes  violations  time
   1      4 -> 0  43 -> 4       80            8              0           1,749 s
   2      0       4 -> 0        4             6              0           827 s

Both rounds shared the machine with run 56's detailed route. After finish,
sign-off's antenna, routing and lvs checks passed on that GDS (each item
passes; the run fails only since the pending rows mud:antenna, mud:routing
and mud:lvs have nothing left to cover).

Run 58: round 1 with the port buffers on run 54's database: 72 port buffers
(the other inputs have hold buffers at their pins), 260 changed nets, router
clean after its passes, 4 antenna nets left, 1,420 s.

Run 59: the patch stage on run 56, then finish
----------------------------------------------

Round 1, 1,180 s: the 8 shorts of the same two nets; both routed again on
their own, with no guide across an SRAM afterwards; 39 nets over the
antenna ratio before, 97 diodes; 72 port buffers; 253 changed nets; the
router was clean after 8 passes, 2 antenna nets left. Round 2, 596 s: 4
diodes beside the gates still over the ratio, 2 changed nets, clean after 5
passes, no antenna net left. Finish took 492 s.

The flow's own report after extraction: setup -0.62 ns at ss on
engine_bank_read_data[59]_reg (TNS -1.23 ns), hold met (+0.01 ns at ff).

Run 60: full sign-off on run 59's GDS
-------------------------------------

`signoff run signoff/mud.toml -j 8 --record`, every check, 3,814 s in the
DRC deck. Verdict SIGNOFF OPEN: 25 checks pass, four are open (size, slack,
clocks, electrical), and frozen, rebuilt, levels, faults and record do not
apply (record wrote the figures to runs/signoff.csv).

* drc, lvs, routing and antenna pass, for the first time together on one
  GDS with the ECO stage's changes (run 49 had DRC and LVS, not antenna).
* Setup -0.618 ns at ss on 8 of 28,302 endpoints, 1.237 ns in all, from
  gen_bank[2]'s dout0[11] to engine_bank_read_data[59]_reg (run 55: -0.61 ns
  on 2). Hold is met at every corner in both modes (+0.012 ns): the misses of
  run 55 went with the clock buffers of run 54.
* Electrical: every port now meets a buffer first (the port-buffer item
  passes). Still over: 97 pins over the 0.75 ns slew limit at ss (worst
  wire12375/A 1.596 ns, on the net of wire14720), 2 at tt, none at ff;
  wire14720/X 87.18 fF against 81.49 at ss.
* Clocks: clock-pin slew at tt 315.22 ps against 150 ps on 34 of 13,969 pins
  (u_ring_reset.u_sync.first_stage_reg/CLK the worst), in both modes. Port
  skew now passes.
* Size as before: 119,970 cells against 111,000.
* Power 216.09 mW; setup and hold figures, wire length 7.20 m and cell area
  1,215,710 um2 are in runs/signoff.csv.

Own checks on run 59's database: check_scan passes (nine chains, 13,969
flops, a 14,993-cycle pattern through each) and rejects its bad case.
check_rules: rules 2 and 3 have no departure; rule 1 has 2,494 departures,
all of them met1 and met2 shapes of 229 trunk clock nets near their pins,
and no spacing departure (run 55: 3,060 with 335 spacing departures near the
clock buffers of run 54). check_clocks passes at tt (clk 2.28 to 2.77 ns,
skew 0.49 ns) and ff, and fails at ss in both modes: clk 4.06 to 4.96 ns,
skew 0.90 ns (latest sink u_kbest.u_llr.clip_1[3]_reg); ring_clk 2.19 to
2.59 ns, skew 0.40 ns. Each bad case is rejected.

Run 61: larger clock clusters (probe)
-------------------------------------

At ss the clk tree has ten clkbuf_16 stages of 0.40 to 0.54 ns each between
the pin and a register (run 59's worst recovery path): the root buffer at
the pin, the register tree's own root, six H-tree levels with two buffers on
one of them, and the leaf. A probe of the clock tree stage on the placement
that run 47 was routed from, in a folder of its own, clustered 30 sinks within 150 um in
place of 20 within 100, to remove a level. It made the tree worse at the
stage's own estimate: clk 4.54 to 5.54 ns and skew 0.99 ns (the stage's report of
run 47's tree: 4.30 to 5.25 ns, 0.95 ns), and 5,906 clock pins over 0.15 ns of slew at tt
against 87. It is not taken.

Run 62: a timing repair in round 2 (probe)
------------------------------------------

A probe of the repair round named below, on run 59's first-round database,
in a folder of its own and with a copy of the flow that is not committed: a
third session extracted the first round's parasitics, and round 2 read them
and ran repair_design, a sizing-only setup repair and a hold repair before
its diodes and detailed route. Before routing the repair read setup -0.615 to
+0.026 ns (8 cells resized and 4 buffers for slew, 5 cells sized for setup, 3
hold buffers); 48 nets changed, the router was clean after 6 passes, no
antenna net was left (1,270 s). After finish, the flow's own report read
setup -0.88 ns on the same endpoint and a worst slew of 1.51 ns: the repair
sized wire14720 up to buf_8 but put two new clkbuf_1 (wire14735, wire14736)
on the same long net, again with no parasitics for their nets. The path
itself runs from gen_bank[2]'s dout0[11], launched on the falling clock edge,
through 19 wire buffers (17 before this repair) across the die to engine_bank_read_data[59]_reg.
It is not taken.

Run 63: the timing repair without the smallest buffers
-------------------------------------------------------

Run 62 again, with buf_1, buf_2, clkbuf_1 and clkbuf_2 kept out of the
repair, since new nets have no parasitics there. Before routing: setup
-0.615 to +0.032 ns (8 cells resized and 3 buffers for slew, 1 cell sized
for setup, 3 hold buffers); 55 nets changed; the router was clean after its
passes and no antenna net was left (1,210 s). After finish, the flow's own
report read setup +0.03 ns with no endpoint missing, hold +0.02 ns, 44 slew
pins at ss (97 in run 59) and no capacitance miss. This is now the flow's
second round, after a session that extracts the first round's parasitics.

Sign-off on run 63's GDS, every check that the layout decides, in two runs
side by side (drc alone with -j 3, the rest with -j 8):

* setup +0.026 ns and hold +0.020 ns: slack passes at every corner in both
  modes (its only failure is that the pending row mud:slack has nothing
  left to cover);
* electrical: 44 pins over the 0.75 ns slew limit at ss (worst _223304_/B
  and the diodes ANTENNA_637 and ANTENNA_638 on its net, 1.028 ns); tt,
  ff and capacitance pass;
* clocks: clock-pin slew at tt 315.22 ps on 34 pins, as in run 60;
* lvs, routing, antenna, equiv, gatesim, crossings, structure, placement,
  grid, power (216.1 mW), ir, parasitics, corners, macros, sdc,
  constrained and exceptions pass.

The drc run had not ended when the session had to land, and the landing
stopped it: DRC of run 63's GDS is not known. The last DRC pass is run 60's,
on the GDS before this repair (55 nets apart). The figures of run 63 are not
recorded in runs/signoff.csv, which holds run 60's full run.

What is next
------------

* Clock tree stage: the ten stages at ss, and the gated branches (K-best
  LLR, lane, reader), which the tree builder starts from their gates and
  does not balance against the register tree.
* A full sign-off run on the flow as landed, DRC included (run 63's GDS
  has not been through the DRC deck).
* The remaining slew pins at ss (44 in run 63): nets with many antenna
  diodes (ANTENNA_626 to ANTENNA_638 on one net) and wire buffers of long
  nets. In run 60 the worst lay on wire14720, a clkbuf_1 that the ECO
  stage's repair_design put on a 614 um net without parasitics; run 63's
  second round answers that.
* Rule 1: met1 and met2 near the pins of trunk clock nets.
