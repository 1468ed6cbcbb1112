Read data registers at the SRAMs, clock nets out of the net repair, and the electrical stage
=============================================================================================

Runs 112 to 114. Run 112 is a clean run of the whole flow at 92a4c1c, on a
new machine with an empty build; run 113 takes its reroute database through
the first version of the electrical stage (fa5830b and cc5a701); run 114
takes its ECO database through the patch, reroute, electrical and finish
stages at cc5a701, with a full sign-off run.

A clean run of 859e217 on another machine ended SIGNOFF FAIL on two items
that the pending list did not cover (record 022): setup at ss -1.0448 ns
(139 of 30412 endpoints, TNS -48.26 ns), with the worst path from
gen_bank[2]'s dout0[9] to engine_bank_read_data[57]_reg, and electrical: 49
pins over the slew limit at ss (worst _175637_/B2 and ANTENNA_447/DIODE,
2.332 ns), 35 at tt, and gen_bank[1]'s dout0[2] at 28.06 fF against the
macro's 27.56 fF.

Setup and the SRAM pin: the read data registers
-----------------------------------------------

An SRAM drives its read data after the falling edge, and the register
behind each read data pin (rtl, mud_sram, "OUTPUT REGISTERS AT THE MACRO")
captures it on the next rising edge, so the wire between them has half a
cycle after the access time. Placement by wirelength put each register near
the logic that its output feeds: in run 109 engine_bank_read_data[57]_reg
sat 25 repeaters (5.69 ns at ss) from factor bank 2's dout0[9]. The
placement now moves each register whose D pin is the only load of an SRAM
output pin onto that pin before legalization, once after the global
placement and again after the place stage's incremental spread (534bcc3):
288 registers, both ports of the four factor banks and port 1 of the four
input buffers; no SRAM output net had another load. The long wire is then
on the register's output, which has the whole cycle.

========================================= ================== ==================
stage (ss)                                run 107            run 112
========================================= ================== ==================
placed                                    -0.98 / -461.68    -0.42 / -70.85
tree stage                                -1.03              -0.64 / -92.80
global route parasitics                   -1.112             -1.268 / -56.04
route stage (extracted)                   -1.09 / -72.80     -1.497 / -12.40
final database (flow's report)            (not reached)      -0.31 / -3.84
========================================= ================== ==================

Figures are WNS / TNS in ns. No SRAM read path is among the worst paths of
run 112 at any stage. The route stage's worst paths run inside the K-best
search (u_kbest.child_metric[61]_reg to u_kbest.entry_metric[123]_reg,
-1.497 ns, through rebuffer15084, a buf_12 driving 0.518 pF), and the later
stages' repairs took them to -0.31 ns. The SRAM pin's capacitance: no pin
over a capacitance limit in run 112's final report.

Run 112's figures: place 16 min (placed -0.42 ns), tree stage 19 min (skew
0.513 ns on the estimate), global route 8 min with no overflow, route stage
34 min (0 router violations, 89 nets over the antenna ratio, repaired in the
ECO stage; clk skew 0.818 ns, 0.517 ns after the ECO stage's balance on the
timer), ECO 10 min, patch 22 min, reroute 24 min (two extractions and two rounds),
finish 6 min.

Clock nets in the patch stage's net repair
------------------------------------------

Run 112's final database read clk at 2.764 to 4.536 ns, a skew of 1.772 ns,
where the ECO stage had balanced it to 0.517 ns. The patch stage's second
round had found the trunk net clk_trunk1_307_net at 0.753 ns at ss and its
net repair had put two buf_6 (wire16025, wire16026) into it, between
clk_trunk1_307 and clk_trunk0_318, so the subtree behind them came about
1.2 ns late. The reroute stage already left clock nets to the clock tree
stage; the patch stage now does the same and names them in its log
(32d047f).

Slew: the electrical stage
--------------------------

The later stages repair the nets over the slew limit with the resizer's net
repair, which estimates each wire from the placement. Run 112's reroute
stage named the same nets in both rounds and in the patch stage before it,
and its second round still read 11 nets over 0.75 ns at ss on the extracted
parasitics of its first round; the final report had 32 pins over. The
worst were long routed wires behind strong buffers, each far longer than
the distance to its farthest load (a detour):

============ ==================== ========== ============= ==========
net          driver               loads      routed wire   far load
============ ==================== ========== ============= ==========
net12891     buf_16               2          2,684 um      609 um
net2251      clkbuf_16            3          2,486 um      358 um
net12609     clkbuf_16            12         2,436 um      418 um
net15371     clkbuf_16            12         2,378 um      681 um
_070284_     o211ai_4             1          331 um        81 um
_111617_     a31oi_4              1          309 um        114 um
============ ==================== ========== ============= ==========

(run 112's reroute database). The reroute stage's second round (92a4c1c)
repairs these again on the first round's extracted parasitics, and its split
of long single-load nets takes the round in the buffer's name; it did not
mend them. The new electrical stage (fa5830b, cc5a701) runs after the
reroute stage on that stage's extracted parasitics: a net over the slew or a
capacitance limit with 300 um or more of routed wire gets a buf_8 at the
point of its wire about as far from the driver as from the farthest load;
the driver of a shorter one takes the next larger drive strength; setup is
sized and hold repaired as in the reroute stage; a second round routes
again, on their own, the nets that the first round's route left with router
faults.

Run 113, the stage's first round at fa5830b on run 112's reroute database
(setup sizing not yet in it): setup -0.315 ns and hold +0.018 ns on the
reroute stage's parasitics, 6 nets over the slew limit, 0 over a
capacitance limit and 1 over the antenna ratio; all 6 split, 20 nets
changed. Its detailed route left 5 met1 shorts of net12609 with
u_mf_buffer0 after 64 passes: the incremental route took the split net
straight across the SRAM. The second round (cc5a701) put diodes beside the
gates of 2 nets over the antenna ratio, routed net12609 again on its own and
ended with 0 router violations and 0 nets over the ratio (7 minutes). The
finish stage's report on that database: setup -0.47 ns at ss, clk skew
1.773 ns (the patch stage's buffers on the trunk, above), and 24 pins over
the slew limit, from 32 on run 112's final database, the worst 0.86 ns
(from 1.80 ns): the far halves of net12609 and net15371, each 2.4 mm of wire
to twelve loads behind one buffer. From 1,500 um of wire on, the stage now
puts a second buffer between the first and the farthest load (3e81acd).

Run 114
-------

From run 112's ECO database at 3e81acd. The patch stage's second round read
-2.290 ns before its repair and left clk_trunk1_307_net to the clock tree
stage (-0.013 ns after, new nets unannotated). The reroute stage read
-0.337 ns on the patch stage's parasitics (run 112: -1.440 ns, with the
buffers on the trunk) and -0.070 ns on its first round's, with 0 router
violations and 0 nets over the antenna ratio at the end. The electrical
stage read -0.046 ns and 7 nets over the slew limit on the reroute stage's
parasitics: it split 6 (10 buffers) and left clk_trunk1_307_net; its first
round's route had 0 router violations and 3 nets over the antenna ratio,
which the second round mended with diodes (0 and 0). The stage's first
attempt stopped on the round name of the older recipe, and make ran it
again. Times: patch 25 min, reroute 26, electrical 21, finish 8.

The finish stage's report: setup -0.47 ns (TNS -2.05 ns), hold +0.02 ns,
clk at 2.764 to 3.605 ns (skew 0.841 ns on the timer), 4 pins over the
slew limit, all on clk_trunk1_307_net.

Full sign-off run (``make signoff`` in the run's clone, 51 minutes for the
sign-off command), SIGNOFF FAIL, 26 checks passed, slack and electrical
failed::

    slack       setup/func/ss_100C_1v60 -0.46796 ns,
                u_kbest.child_metric[4]_reg/Q to u_kbest.entry_symbols[223]_reg/D;
                16 of 30409 endpoints miss, by 2.088 ns in all; hold passes
    electrical  slew/func/ss_100C_1v60 4 pins over, worst ANTENNA_4624/DIODE and
                clk_trunk0_316/A 1.095 ns; slew/func/tt_025C_1v80 2 pins, 0.759 ns;
                the same in shift mode; no capacitance item fails

Routing, antenna and clocks pass (they failed in run 109), with DRC, LVS,
power (219.08 mW), IR and the function, logic and constraint checks. The
worst setup path crosses net2251 through the electrical stage's two buffers
(wire2252, a clkbuf_16, then electrical_split_8 and electrical_split_9, 1.45
ns from the clkbuf_16's input to the second buffer's output): 2,485 um of
routed wire to loads 358 um from the driver. The four nets that the stage
split with two buffers each have their driver near the south edge (y 29 to
106 um) and their first buffer, at the middle of the wire, at y 744 to
768 um, beside the top of u_mf_buffer0 (739 um): each wire runs north by
about 700 um and back. Why the router takes that way has not been read. The over-limit pins are the far end of the
trunk net clk_trunk1_307_net (a clkbuf_16 driving 0.478 pF), which also
slows the clock to the subtree behind clk_trunk0_316 to clk_trunk0_318.

The project's own checks on the same database (``make signoff``, after the
sign-off command):

- check_clocks: clk at ss 2.764 to 3.605 ns, skew 0.841 ns over 0.6 ns and
  insertion over 3.5 ns (func and shift, FAIL); tt 0.495 ns and ff 0.306 ns
  pass. The latest sink, u_kbest.u_llr.difference_1[7]_reg, lies behind
  clk_trunk1_307_net.
- check_rules: rule 1 4,925 departures, all of layer (met1, met2 and via
  shapes of trunk nets routed again by the later stages), none of spacing
  (run 109: 9,682); rules 2 and 3 pass. The bad case fails on all three
  rules.
- The model and four-state checks pass.
- check_scan: 9 chains, 13,997 flops, a 15,021-cycle pattern intact
  through each (PASS).
- ``make views``: check_lef passes; check_liberty fails at every corner on
  output timing at scan_out[7] (60.1 ps at ss, 34.2 ps at tt, 23.1 ps at
  ff, against 20 ps); input timing matches. Both bad cases fail.
