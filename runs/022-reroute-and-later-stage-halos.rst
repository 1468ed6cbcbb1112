Run 107 to sign-off, trunk halos in the later stages, trunk route on a routed database
=====================================================================================

Runs 109 to 111. Run 109 is run 107 taken on from its patch database at
49b2a9e, with a full sign-off run; run 110 is a trial of a trunk-first route
inside the ECO stage (copy); run 111 is run 107 taken on from its route
database at 859e217, with a full sign-off run.

Reroute stage: GRT-0183 and a clock net split
---------------------------------------------

Run 107's first reroute round stopped twice in its incremental global route
(record 021)::

    [ERROR GRT-0183] Net net19092: heap underflow during 3D maze routing.

net19092 joins wire19092 (buf_8 at 528.5, 742.6 um), just north of
u_mf_buffer0 (75.4 to 758.5 um by 322.3 to 738.9 um), to wire19127 (buf_6 at
489.0, 315.5 um), just south of it. The patch stage had routed it straight
across the SRAM (its 19 router violations: met2 and met3 shorts with the
macro, VDD and VSS at x 524 to 525.7 um). The round gives every gate of a
net in the router's report a diode before the incremental route, which hands
the net to that route; its maze search stays near the pins' box, and no path
round a 683 um wide SRAM lies there. A net whose
pins lie on both sides of an SRAM now gets no such diode: it is routed again
on its own afterwards, with 30 overflow rounds, as every net of the report
is, and the antenna check after the detailed route covers its new wire.

The same round split clk_root_buffer_3_net with a buf_8 at (1075, 1259) um:
a net within 10% of the slew limit with a single load 2,081 um away. That
buffer would have put a signal cell and a signal route into the trunk. Clock
nets are no longer split there. (49b2a9e)

Run 109: run 107's patch database to GDS and sign-off
-----------------------------------------------------

At 49b2a9e, from run 107's patch database: reroute round 1 at -0.879 ns on
the patch stage's extraction, -0.806 ns after its sizing (new nets
unannotated), 928 nets changed, 0 router violations and 4 nets over the
antenna ratio after 64 passes at most (12 minutes); round 2 mended those, 0
and 0 (10 minutes); finish 7 minutes.

Full sign-off run (``make signoff`` in the run's clone, 51 minutes for the
sign-off command), SIGNOFF FAIL::

    slack       setup/func/ss_100C_1v60 -0.98685 ns,
                gen_bank[2].u_factor_bank.u_macro/dout0[9] to engine_bank_read_data[57]_reg/D;
                149 of 30412 endpoints miss, by 45.89 ns in all
                hold/func/ff_n40C_1v95 -0.005473 ns, mf_data[11] to u_mf_rx.beat_data[11]_reg/D
                (1 endpoint; the same in shift mode)
    routing     rules/Metal_Spacing/met3 53, rules/Metal_Spacing/met4 4, each a trunk net
                (clk_level0_110_net, clk_level0_170_net, clk_level1_255_net, ...) and an obstruction
    electrical  slew/func/ss_100C_1v60 47 pins over, worst _175637_/B2 2.299 ns;
                capacitance/func/ss_100C_1v60 gen_bank[1].u_factor_bank.u_macro/dout0[2]
                27.97 fF (at most 27.56)

Every other check passed, antenna and clocks among them (clock-pin slew at
tt within 150 ps, which run 106 missed), with power 227.7 mW. The worst setup
path starts at an SRAM output, which changes after the falling edge: it
runs through 25 repeaters, 5.69 ns from dout0[9] to the D pin, to
engine_bank_read_data[57]_reg, placed far from gen_bank[2]. The project's
own checks on the same database:

- check_clocks: clk at ss 2.776 to 3.553 ns, skew 0.777 ns over 0.6 ns and
  insertion over 3.5 ns (func and shift); skew 0.458 ns at tt and 0.302 ns
  at ff pass.
- check_rules: rule 1 9,682 departures, 9,681 of layer (met1, met2, via and
  via2 shapes of trunk nets that the ECO, patch and reroute stages routed
  again on the signal layers) and 1 of rule (clock_split_net_0, a trunk net
  without the trunk rule); no spacing departure: the clkbuf_8 pads of
  d7b7695 removed run 106's six. Rules 2 and 3 pass.

The 57 routing faults lie between trunk nets and obstructions. The reading
here, not confirmed net by net, is that they are the trunk halos: a later
stage takes a fixed trunk net's wire off to route it again, and the halos of
the old wire stay as obstructions in the way of the new one.

Trunk halos in the later stages
-------------------------------

In run 107's ECO stage, 376 of the 526 trunk nets that the route stage had
fixed kept their wires. The drop of changed wires took 19 of the others,
and the clock balance's cell changes most of the rest, before that drop. So
the halos cannot follow the wires net by net: the ECO, patch and reroute
stages now take every trunk halo off when they open a routed database, and
lay halos again on every trunk net that is still fixed before their detailed
route (859e217). Run 111's ECO stage took 29,208 halos off run 107's route
database.

The patch stage's clock leaf split took the CLK pin of
u_kbest.u_llr_gate.u_gate_copy_645 off clk_level0_189_net onto
clock_split_net_0. The new net feeds a clock gate, so it is a trunk net,
and it now gets the rule of the net it leaves.

Run 110: trunk nets routed first on a routed database (trial)
--------------------------------------------------------------

Rule 1's layer departures come from the later stages routing trunk nets with
every other net. The route stage avoids this by routing the trunk nets
first and alone, with met3 as the lowest layer, and fixing them (record
017). A trial (copy) ran the same inside the ECO stage: after the ECO
repair, a session of its own took the trunk nets without a wire (594 of
970 on run 107's ECO database: 440 pads' nets and the nets the balance
changed), held every other routed net with a fixed wire, and routed those
trunk nets alone before the ECO route.

=============================================== =================
variant                                         after pass 0
=============================================== =================
every other net held                            49,229 violations
and 4,126 nets with met3 or met4 shapes within  34,879 violations
0.6 um of the trunk nets' met3 and met4 guides
taken off and hidden
same, with every trunk halo off (one pass)      20,005 violations
=============================================== =================

The first variant's faults were 25,056 met3 spacing faults and 18,921 met3
shorts. In the one-pass trial, 970 faults were between two nets, and the
rest had "obstruction" among their sources, at points where the database
has no obstruction; that the router reports the held nets' fixed wires so is
an inference that was not confirmed. The
guides of the trunk nets without a wire lay on li1 (1,540), met1 (2,282),
met2 (2,093), met3 (3,073) and met4 (1,146): the ECO stage's incremental
global route gave them lower-layer guides as well, which the trial did not
clear. That trial's session then stopped with a segmentation fault in the
router's write-back (``odb::dbITerm::setAccessPoint``), the same fault that
makes the route stage route its trunk nets in a session of their own. The
trial is not in the flow.

Run 111: run 107's route database to GDS and sign-off
-----------------------------------------------------

At 859e217, from run 107's route database. The ECO stage took the 29,208
halos off and routed with 0 router violations (9 minutes). The patch stage's
first round found 12 nets over the antenna ratio, put buffers at 76 ports and
split one clock leaf, and left 2 nets over the ratio; its second round read
-1.783 ns before its repair and -1.002 ns after it, new nets unannotated.
The run was stopped there, before the reroute stage, and its databases were
not kept: it has no final database and no sign-off.

A clean run of 859e217 on another machine ended SIGNOFF FAIL on slack
(setup -1.0448 ns at ss, the same path from gen_bank[2]'s dout0[9] to
engine_bank_read_data[57]_reg; 139 of 30412 endpoints miss, by 48.26 ns in
all) and electrical (49 pins over the slew limit at ss, worst _175637_/B2
and ANTENNA_447/DIODE at 2.332 ns; 35 at tt; gen_bank[1]'s dout0[2] at
28.06 fF against 27.56 fF). Record 023 gives the changes made for these.
