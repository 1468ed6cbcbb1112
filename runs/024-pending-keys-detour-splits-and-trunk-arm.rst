Pending keys, splits on detoured nets and the trunk arm's layers
=================================================================

Runs 115 and 116 and one trial. Run 115 is the full sign-off run on run
114's final database with the pending list keyed as the sign-off run reads
it; run 116 takes run 114's reroute database through the electrical stage
at fd01893 and the finish stage, with a full sign-off run.

Run 115: the pending keys
-------------------------

The sign-off run reads a row of the pending list only when its key is
NAME:CHECK or NAME:CHECK:ITEM, with NAME the configuration's name (mud).
The rows for run 114's setup and slew misses were keyed ``slack`` and
``electrical``, so they counted as rows of the project's own checks, and
run 114's sign-off run ended SIGNOFF FAIL with neither item open (record
023). The rows are now keyed as narrowly as each miss:
``mud:slack:setup/func/ss_100C_1v60``, and for slew
``mud:electrical:slew/*/ss_100C_1v60`` and ``mud:electrical:slew/*/tt_025C_1v80``,
each of which covers the func and shift items of its corner. The rows of
the own checks (check_rules, check_clocks, views) keep their keys.

Run 115 (``signoff run signoff/mud.toml -j 8 --record`` at c81337b on run
114's final database, with the locked limits beside the repository)::

    PASS  lock         2 of 2 items passed
    OPEN  electrical   15 of 19 items passed
          fail slew/func/ss_100C_1v60: 4 pins over; worst ANTENNA_4624/DIODE 1.095 ns
          fail slew/func/tt_025C_1v80: 2 pins over; worst ANTENNA_4624/DIODE 0.759 ns
          fail slew/shift/ss_100C_1v60, slew/shift/tt_025C_1v80: the same
    OPEN  slack        41 of 42 items passed
          fail setup/func/ss_100C_1v60: -0.46796 ns, u_kbest.child_metric[4]_reg/Q to
               u_kbest.entry_symbols[223]_reg/D; 16 of 30409 endpoints miss, by 2.088 ns in all
    SIGNOFF OPEN mud (not signed off): 27 passed; open: slack, electrical;
          not applicable: frozen, rebuilt, levels, faults, record

Each failing item is printed with its row's reason as open. The figures
equal run 114's; its record in ``runs/signoff.csv`` is unchanged.

The detoured nets
-----------------

Run 114's worst setup path crossed net2251 behind two buffers of the
electrical stage. On the reroute stage's database net2251 had 2,485 um of
routed wire from wire2252 (a clkbuf_16 at 823, 106 um) to three loads at
most 358 um away: the wire ran north round u_mf_buffer0 (75 to 759 um by
322 to 739 um) and back. net12609, net12891 and net15371 were alike (2.4
to 2.7 mm to loads 418 to 681 um away, drivers at y 29 to 106 um). The
electrical stage put each net's buffers at the middle of its routed wire,
so they stood on the detour, at y 744 to 768 um north of the SRAM and at x
48 to 72 um west of it, and the rerouted nets ran up and back through
them: in run 114's final database net2251's path from wire2252 to its loads
still took 2,186 um of wire, its last net through the die's margin south of
the core rows (met1 at y 0.5 to 1.2 um). Why the reroute stage's route took
the four nets round the SRAM has not been read.

The stage now puts the buffers of a detoured net (routed wire longer than
twice the way to its farthest load and 300 um more, pins not on both sides
of an SRAM) on the straight way from the driver to that load, as many as
that way needs (fd01893). Run 116's final database:

=========== ================== ==================== ====================
net         run 114 (reroute)  run 116 buffer       run 116 wire, driver
                                                    to loads
=========== ================== ==================== ====================
net2251     2,485 um           (650, 106) um        242 + 655 um
net12609    2,437 um           (523, 71) um         284 + 225 um
net12891    2,684 um           (695, 24) um         320 + 366 um
net15371    2,378 um           (505, 27) um         410 + 359 um
=========== ================== ==================== ====================

The trunk arm clk_trunk1_307_net
--------------------------------

clk_trunk1_307_net joins clk_trunk1_307 (clkbuf_16 at 1,659, 870 um) to
three trunk inverters up to 1.8 mm away (clk_trunk0_316 at 402, 307 um).
The route stage routed it first and alone on met3 and met4 (1,252 and
726 um). The ECO stage's balance on extracted parasitics swapped
clk_trunk0_316 from clkinv_16 to clkinv_8, so that stage routed the net
again with every other net (the global router dropped its rule under
congestion, GRT-0273); the patch stage's antenna repair then gave it a
diode (ANTENNA_4624, beside clk_trunk0_316) and routed it again: 515 um of
met1 and 357 um of met2 in run 114's final database, and the far load at
1.095 ns at ss. The electrical stage left clock nets alone.

A trunk net over the slew limit now keeps its cells and is routed again on
its own, with guides on met3 and met4 only, after the stage's other changed
nets (fd01893). A trial (copy) of that route on run 114's electrical
database: 1,861 of 2,037 um on met3 and met4, 0 router violations, 0 nets
over the antenna ratio; on its extracted parasitics the flow's timer read
setup -0.38 ns (TNS -1.45 ns), hold +0.02 ns, and the far load still at
0.81 ns at ss. The layers were not the whole cause: the clkbuf_16 drives
about 0.48 pF of 2 mm of wire, and its own output reads 0.74 ns at ss. The
tree stage gives no trunk arm a repeater under 5,000 um; an arm this long
needs one, which means a new layout from the tree stage on.

Run 116
-------

Run 114's reroute database (run 112's layout) through the electrical stage
at fd01893 and the finish stage, in a clone of the repository with run
114's build copied and only those two stages run again. Electrical stage:
7 nets over the slew limit on the reroute stage's parasitics; 4 detoured
nets split on the straight way (one buffer each), 2 short nets split as
before, clk_trunk1_307_net routed again on its own (guides: 41 on met3 and
met4, 10 at its pins below); round 1's detailed route ended with 0 router
violations and 0 nets over the antenna ratio, so round 2 wrote its input
unchanged. Times: electrical 2.4 + 9.4 + 0.2 min, finish 6.2 min.

The finish stage's report: setup -0.08 ns at ss (TNS -0.22 ns,
u_kbest.u_expand.group_im_b[59]_reg), hold +0.02 ns, clk at 2.764 to
3.549 ns (skew 0.784 ns on the timer), 4 pins over the slew limit at ss,
all on clk_trunk1_307_net (0.81 ns); 0.53 ns at tt.

Full sign-off run (``make signoff`` in the run's clone at 1e0ca5a, whose
flow is fd01893's and whose pending rows carried run 116's figures from the
flow's timer, under the keys committed now, whose text has since taken the
sign-off figures; the clone has no locked limits beside it, so lock is N/A;
54 minutes for the sign-off command)::

    OPEN  electrical   17 of 19 items passed
          fail slew/func/ss_100C_1v60: 4 pins over; worst ANTENNA_4624/DIODE 0.8188 ns,
               clk_trunk0_316/A 0.8188 ns (at most 0.75)
          fail slew/shift/ss_100C_1v60: the same
    OPEN  slack        41 of 42 items passed
          fail setup/func/ss_100C_1v60: -0.081642 ns, u_kbest.parent_index[1]_reg/Q to
               u_kbest.u_expand.group_im_b[59]_reg/D; 7 of 30409 endpoints miss, by 0.2226 ns in all
    SIGNOFF OPEN mud (not signed off): 26 passed; open: slack, electrical;
          not applicable: lock, frozen, rebuilt, levels, faults, record

Hold +0.020974 ns, power 219.08 mW; routing, antenna, clocks, DRC, LVS, IR
and the function, logic and constraint checks pass. The slew items at tt
pass (their pending row came out before this run). The worst setup path
runs through 38 cells of K-best search logic and its buffers after the
register, launched and captured on the same trunk arm, with no detoured
wire.

The project's own checks on the same database (``make signoff``, after the
sign-off command):

- check_clocks: clk at ss 2.764 to 3.549 ns, skew 0.784 ns over 0.6 ns and
  insertion over 3.5 ns (func and shift, FAIL); tt (0.385 ns) and ff
  (0.233 ns) pass.
- check_rules: rule 1 4,889 departures, all of layer (run 114: 4,925);
  rules 2 and 3 pass. The bad case fails on all three rules.
- check_scan: 9 chains, 13,997 flops, a 15,021-cycle pattern intact
  through each (PASS).
- The model and four-state checks pass.
- ``make views``: check_lef passes; check_liberty fails at every corner on
  output timing at scan_out[7] (60.1 ps at ss, 34.2 ps at tt, 23.1 ps at
  ff, against 20 ps), as on run 114; input timing matches. Both bad cases
  fail.
