Spread repair buffers, routed clock balance and wider clock pads
================================================================

Runs 106 to 108. Run 107 is the layout of this RTL with the three changes of
d7b7695 and the report fix of 536ff04 (flow at 536ff04).

Record 020 traced run 102's three route-stage misses to their causes: detours
round a dense spot of repair buffers (setup), a clock wire estimate that
overrates the sparse east arm (skew), and clkbuf_2 pins too close for the
trunk rule (rule 1). This record gives the change made for each, the trials
that chose it, and what run 107 reached.

Setup: spreading the repair's buffers
-------------------------------------

The place stage's slew repair (repair_design) inserted 13,741 buffers on
12,888 nets of run 102's global placement and left them where their nets
were. The first trial ran ``global_placement -incremental`` after the repair.
With every cell placed, the placer skips that mode::

    [INFO GPL-0156] Identified all instances as placed. Skipping incremental mode

The place stage now takes the repair's buffers off their sites before the
incremental placement (13,741 cells). The placer places them with the rest
held, then frees every cell and spreads the netlist again at density 0.40
(1,269 iterations, HPWL 5.84 to 6.30 m). A second slew repair mends the nets
the move lengthened (3,637 slew violations, 4,030 buffers).

Two trials of ``global_placement -skip_initial_place`` on the repaired
netlist, with init_density_penalty 0.01 and 1, both shrank the placement
first (overflow 0.26 to 0.66 and 0.42) before spreading it. Before any timing
repair, their worst slack went from -3.30 ns to -6.70 and -6.41 ns, and they
were not taken (run 108).

Cell area in 100 um bins (3_place.odb), x 800 to 2,000 um, y 0 to 600 um:

======================= =============== ===============
figure                  run 102         run 107
======================= =============== ===============
highest bin             65%             44%
placed WNS / TNS (ss)   -0.13 / -1.14   -0.98 / -461.68
tree stage WNS / TNS    -0.20 / -1.06   -1.03 / -298.92
global route overflow   312             0
WNS on the global route -3.89 / -2.81   -1.112 (TNS -217.52)
route stage WNS / TNS   -2.665 / -369.5 -1.09 / -72.80
======================= =============== ===============

(The global route figures of run 102 are run 105's two trials on its tree
database, without and with the critical nets first.) The spread placement
costs 0.85 ns of placed slack, since the second placement follows wirelength
alone, but the route stage keeps to its global route: no overflow, no
detours, and 1.6 ns better after routing.

Clock skew: balancing again on extracted parasitics
---------------------------------------------------

A wire estimate with its own horizontal and vertical capacitance was fitted
first. Over run 102's 404 trunk nets, the extracted wire capacitance (ss)
against the estimate's horizontal and vertical lengths fits 0.163 and
0.201 fF/um, and the current 0.185 fF/um is right on average (extracted
total 1.016 of the estimate). With the fit, clk_trunk0_287_net is still
estimated at 0.532 pF against 0.366 pF extracted. Its extracted wire has
787 ohm at ss where the estimate gives it 470 ohm, so the route is no
shorter than the estimate's tree: it carries less capacitance per micron.
The reason was not measured. No figure per direction fits it, and the
estimate was left as it was.

The ECO stage now balances both trees again on the route stage's SPEF, with
the tree stage's procedure: smaller cells, and pads ahead of early subtrees.
The timer is not updated from an estimate there; a pad's new net, which joins
two abutting cells, has no parasitics until the next extraction. The first
trial on run 102's routed database read an antenna diode on a trunk net as a
clock pin at 7.44 ns (its falling edge) and made every subtree early; diodes
are now left out of the tree. With cell swaps alone the skew stayed at
0.955 ns, since the early subtrees were at their smallest cells. With pads
(run 108, trial on run 102's route database): skew 0.955 to 0.520 ns at ss
on the timer, 121 pads.

In run 107: tree stage estimate 0.521 ns (202 pads); route stage extraction
0.824 ns (2.589 to 3.413 ns); after the ECO balance 0.521 ns on the timer
(2.886 to 3.406 ns, 440 pads).

Rule 1: clock pads and buffers with pins further apart
------------------------------------------------------

Pads are clkbuf_8 instead of clkbuf_2, and the balance no longer swaps a
buffer below clkbuf_8. clkbuf_8's A pin ends at x 0.4 um and its X pin starts
at 1.42 um, so via stacks on their nearest met2 tracks stand 1.38 um apart.
The pad bound (clock_pad_delay) is 0.32 ns, above clkbuf_8's delay at ss at a
pad's light load in the library (0.16 to 0.28 ns).

Report names with escaped brackets
----------------------------------

Run 106 (run 102's route database taken on through the ECO, patch and
reroute stages at d109695) stopped in the reroute stage::

    Error: reroute.tcl, 232 reroute: net u_kbest.entry_symbols[223] of patch_2_drc.rpt is not in the database

The DRC report spells the name ``u_kbest.entry_symbols\[223\]``, as the
database does; read as a Tcl list, the line lost the backslashes. The report
reader now splits at white space (536ff04).

Run 107 after the route stage
-----------------------------

The ECO stage started at -1.092 ns and hold +0.003 ns on the route stage's
SPEF, balanced the tree as above, repaired and routed 4,770 nets again in
16 minutes, clean. The patch stage read -1.804 ns and hold -0.109 ns on its
own extraction before its second repair, and -0.863 ns and hold +0.020 ns
after it, with its new nets unannotated. Where the 0.7 ns between the ECO
stage's input and the patch stage's extraction went was not read: the
pads' nets, the trunk nets routed again to reach them, and the ECO route's
4,770 nets are all candidates.

The reroute stage's first round repaired to -0.806 ns (hold +0.021 ns), and
its incremental global route then stopped::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clk_level0_220_net
    ...
    [ERROR GRT-0183] Net net19092: heap underflow during 3D maze routing.
    Error: reroute.tcl, 237 GRT-0183

A second session of the same round stopped the same way. net19092 is one of
the three nets of the patch stage's route report (19 violations, with VDD
and VSS); its met2 wire runs 242 um along x = 524.1 um. The router also
dropped the trunk rule of five clk_level0 nets in that incremental route,
which would cost rule 1 departures after it. Neither is mended.

Run 106: run 102's database to GDS
----------------------------------

Run 102's route database went through the ECO, patch, reroute and finish
stages of d109695, with the report fix of 536ff04 for the reroute stage
(the first attempt stopped there, as above). ECO: sizing from -2.665 ns,
route clean. Patch stage: -1.537 ns before its second repair, -0.061 ns after
it. Reroute stage: -0.062 to +0.062 ns in its first round on unannotated new
nets; router violations 0, 2 nets over the antenna ratio after its second
round. Final database (finish stage's extraction, ss): WNS -0.38 ns at
u_kbest.entry_child[14]_reg/D, TNS -3.21 ns, hold +0.02 ns, clk 2.402 to
3.437 ns, skew 1.036 ns.

Full sign-off run of run 106 (``signoff run signoff/mud.toml -j 8 --record``
in the run's clone, 51 minutes), SIGNOFF FAIL::

    slack       setup/func/ss_100C_1v60 -0.3822 ns, u_kbest.child_metric[71]_reg/Q to
                u_kbest.entry_child[14]_reg/D; 37 of 30242 endpoints miss
    routing     rules/Metal_Spacing/met3 37, rules/Metal_Spacing/met4 1, each a
                clk_level0 trunk net and an obstruction
    antenna     net9019 (met3, 4015.60 against 3669.20), clk_level0_2_net (met3,
                1079.74 against 400.00)
    clocks      slew/func/tt_025C_1v80 158.17 ps (at most 150), 2 of 13997 pins
    electrical  slew/func/ss_100C_1v60 304 pins over, worst _171565_/A1 3.272 ns

Every other check passed: bench, coverage, mutants, gatesim, equiv, rtl,
structure, crossings, placement, macros, grid, power (216.5 mW), ir (0.085%),
drc (0 markers), lvs, corners, parasitics, sdc, constrained, exceptions and
goals. Hold is +0.022 ns (ff). The project's own checks on the same
database: check_clocks, skew 1.036 ns at ss (func and shift) over 0.6 ns, 0.536 ns at tt and 0.369 ns at ff (func) within it;
check_rules, rule 1 4,189 departures: the 6 of run 102 at clkbuf_2 pads
(0.590 um) and 4,183 of layer, met1, met2, via and via2 shapes of 50 trunk
nets (230 of clk_level1_260_net, 191 of ring_clk_root_net) that the ECO,
patch and reroute stages routed again on the signal layers. Rules 2 and 3
pass. The pin slew misses and the routing faults were not read further.
runs/signoff.csv was not replaced: it keeps run 77's record.

Open after this record
----------------------

- Run 107 stopped in the reroute stage (GRT-0183); its final database,
  extraction after the ECO balance, and rule 1 with clkbuf_8 pads are not
  measured.
- The later stages route trunk nets again without the trunk layers (run 106:
  4,183 layer departures); the incremental global route drops the trunk rule
  of congested trunk nets (GRT-0273).
- Setup after the patch stage's repair: -0.863 ns in run 107 against
  -0.061 ns in run 106; the 0.7 ns lost between run 107's ECO input and the
  patch stage's extraction is not read.
