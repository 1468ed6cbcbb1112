ECO stage: detoured nets, clock-pin slew and bounded incremental routes
=======================================================================

Runs 51 to 55. All ran in build/ with the committed flow of their time, on
the route stage's database of run 47 (5_route.odb and its three SPEF files).

Where run 50's hour went
------------------------

Run 50's repair stage took 3,686 s. Run 51 printed the time of each step:
the repair itself (repair_design, sizing-only repair_timing, hold repair,
legalization) took 8 minutes, and the incremental global route of the
changed nets was then still running 25 minutes later. A stack taken with
gdb showed it in FastRouteCore's maze routing under updateDirtyRoutes. Each
global_route call sets its own overflow rounds, 50 unless given, and the
ECO's -end_incremental call gave none. Run 51 was stopped there.

The stage now gives three rounds to each incremental route. In run 52 the
antenna repair's own incremental route then stopped with GRT-0232, since
repair_antennas sets its own congestion flag; it now passes
-allow_congestion.

Detoured signal nets
--------------------

The overflow rounds of the route stage's global route detour signal nets as
they did the clock trunks (record 008). On run 47's database, 684 signal
nets had guides longer than twice their half-perimeter plus 300 um, up to
6.6 mm of guides for 0.36 mm; the worst setup path of run 49 crossed one of
them. After the repair, the stage takes their wires off and routes them again
on their own (grt::add_net_to_route, then global_route), which keeps the
other nets' guides; the other nets' wires count as blockages. With three
overflow rounds the 684 nets came out with 35% less guide length (887 to
574 mm in a trial). With 30 rounds their guides went back to 886 mm.

In run 53, 11 of those nets were routed across three SRAMs, whose
obstructions cover met1 to met4. The detailed router left 164 shorts with
the macros after 64 passes (76 minutes on 12 threads), 149 of them at the
two system-matrix buffers. A second global_route call with 30 rounds for
those nets alone did not serve: the router keeps every net ever added to its
list, so the call routed all of them again with 30 rounds. Nets whose pins
lie on both sides of an SRAM are therefore no longer taken as detoured.

The antenna round after the detailed route crashed in run 53 (signal 11 in
GlobalRouter::addDirtyNet under RepairAntennas::insertDiode): after the
partial global route, the router knows only the nets that it took up. The
stage no longer repairs after its detailed route, and repairs before it at
the route stage's ratio margin of 30 (run 53 had 35 nets over the ratio
after its route at a margin of 10).

Clock-pin slew
--------------

Sign-off holds the registers' clock pins to 150 ps at tt. Run 49 missed on
34 pins of five clock nets (312.67 ps at most). On run 47's database the
tt slews were 0.65 times the ss ones. The ECO stage now puts a clkbuf_8 at
the centre of each clock net's sinks over 0.215 ns at ss: six nets, 54
registers (two ring_clk leaves, two trunk tap nets that carry ten and
twelve antenna diodes, two K-best leaves).

The buffers lengthen those registers' clock. The repair after them works on
the route stage's parasitics, in which the new nets have none, and sign-off
then found hold misses into the ring node's input registers (below).

Run 54: the ECO stage to its end
--------------------------------

Repair stage, 379 s: 438 diodes at a ratio margin of 30; six clock buffers;
repair_design resized 76 cells and added 4 buffers; the setup repair sized
253 cells and cloned 7 (-2.437 to -2.426 ns on the route stage's
parasitics, one endpoint left, on the detoured net); 8 hold buffers. 669
detoured nets (668 chosen and one changed net across an SRAM) routed again:
guides 801 mm before, 535 mm after, 422 still over the bound. One net to
route still had guides across an SRAM.

Detailed route on 12 threads, 68 minutes, violations after each pass::

   pass        0       1      2      3      4    5    10   20   30   40  63
   violations  22,296  5,554  4,868  1,541  832  600  114  68   23   6   4

The four left are met2 shorts of two nets with two SRAMs: net9484 across
u_sm_buffer1 (415 um) and net9301 across u_mf_buffer0 (415 um). 43 nets
were over the antenna ratio after the route. The stage took 4,705 s in all.
Finish took 515 s.

The flow's own report after extraction: setup -0.61 ns at ss (TNS -0.63 ns),
clk insertion 4.05 to 5.45 ns and skew 1.39 ns at ss (run 47: 4.07 to 4.98
ns, 0.91 ns). The latest clk registers are those behind the new clkbuf_8 on
the K-best leaves.

Run 55: sign-off on run 54's GDS
--------------------------------

Two runs side by side: every check but the function checks that the RTL
alone decides (bench, coverage, mutants, rtl), the two decks (drc, lvs) and
record, with -j 8; and drc with lvs, with -j 3. The first gave:

* setup -0.61 ns at ss on 2 of 28,302 endpoints, TNS -0.63 ns (run 49:
  -2.61 ns on 255, TNS -143.8 ns), from gen_bank[2]'s dout0[11] to
  engine_bank_read_data[59]_reg;
* hold -0.36 ns at ss, -0.25 ns at tt, -0.16 ns at ff on 5 to 9 endpoints
  from ring_in_data into the ring node's input registers, in both modes (run
  49: met in func mode; in shift mode 90 synchronizer inputs missed, which the
  shift SDC's new hold exception between the clocks answers);
* 95 pins over the slew limit at ss (worst 1.596 ns), 2 at tt, none at ff
  (run 49: 665, 270 and 184; worst 5.79 ns); 1 pin over its capacitance limit
  (run 49: 5); 66 ports with no buffer, as in run 49;
* 43 nets over the antenna ratio (run 49: 129);
* clock-pin slew at tt 391.01 ps on 54 pins (run 49: 312.67 ps on 34), and
  port skew 0.80 ns against 0.5 ns at ss on 3 port registers behind the new
  K-best clock buffers;
* routing fails on the router's four met2 shorts with the SRAMs (run 49
  passed);
* goals could not be judged: its figure comes from the bench, which this run
  left out;
* size as before; lock, design, structure, equiv, crossings, gatesim,
  placement, power (216.2 mW), grid, ir, macros, parasitics, corners,
  exceptions, constrained and sdc pass. Verdict: SIGNOFF FAIL.

The second run's lvs failed on the same two nets: 923 faults at the SRAMs'
edges, where their met2 wires cross u_sm_buffer1 and u_mf_buffer0 and touch
the macros' inner met2; its other 9 items passed. Its drc had not ended when
the session had to land, and the run was stopped: DRC of run 54's GDS is not
known.

The clock buffers made the clock checks and hold worse, and the ECO stage
no longer adds them.

Own checks on run 54's database: check_scan passes (nine chains, 13,969
flops) and rejects its bad case. check_rules: rules 2 and 3 have no
departure; rule 1 has 3,060 (run 49: 2,218): 2,719 met1/met2 shapes, 335
spacing departures and 6 nets without the trunk rule, the nets above the new
clock buffers. check_clocks fails at ss (clk 4.05 to 5.45 ns, skew 1.39 ns;
ring_clk skew 1.01 ns) and at tt (clk skew 0.77 ns), and passes at ff.

What is next
------------

* Route the two nets across the SRAMs again in a scripted step on the ECO
  database, in a session of its own, so that the router's list holds only
  them.
* Repair antennas after the ECO's detailed route in a session of its own.
* Build the far clock sinks in the clock tree stage, not in the ECO stage.
