Register stages in the lanes, placement divergence and global-route overflow
===========================================================================

Register stages in the lanes
----------------------------

After synthesis kept the lanes' registers apart (run 13), the worst placed
paths still crossed the block in one cycle:

* a factor bank's registered read word to a lane's partial products in
  substitution, where the word went straight into the multiplier;
* each lane's ``substitute_mode`` register, which selected every multiplier
  operand, to the same partial products;
* the shared rsqrt output to the other lanes' ``scale_*`` products;
* the K-best reader's ``word_list`` to the row stage's ``held_base_im`` sum.

We gave each of them a register. Both lane modes now load their operands into
the fetch registers, so neither the bank word nor the mode reaches a
multiplier in the same cycle. Each lane scales with its own registered copy of
the root, and the rsqrt unit releases the waiting item one cycle later to
match. The K-best row stage registers its decision before the base sum. The
specification's lane pipeline section gives the stages and the three hazard
rules.

The substitution w chain grows from five to six cycles, so the bench's slot
period rose from 8,423 to 8,693 cycles (limit 9,000). The bench stays
bit-exact on all eleven runs, the four-state check passes, and the mutant
draw and coverage are unchanged (28 of 30 mutants, 99.6% of lines). With both
hazard values set back by one cycle, the bench fails (all eleven runs for w,
eight for the root release), so neither value has slack.

Placement (run 19, with the placer setting below) at the calibrated wire load:

==========================  ==============  ==============
ss_100C_1v60                run 13          run 19
==========================  ==============  ==============
WNS                         -0.83 ns        -0.59 ns
TNS                         -229 ns         -67 ns
cells after synthesis       127,783         125,895
cell area at the floorplan  902,836 um²     896,929 um²
==========================  ==============  ==============

The worst placed paths are now the K-best insertion (``entry_metric`` to
``entry_metric``, -0.59 ns), SRAM reads into their own registers, a lane's
partial products into its term, and ``u_corr_rx.beat_carrier`` into
``u_corr_rx.row`` (-0.56 ns). No path crosses between lanes.
The place stage's own reports give +8.35 ns for the list-insertion loop
(``u_list.payload`` to ``u_list.payload``) and at least +1.89 ns for the
paths from the lanes to the factor banks.

After the clock tree (run 21) the last of these is the worst path, at
-0.83 ns (TNS -134 ns, hold +0.05 ns). It has about 25 logic levels and
three chains of five or six wire buffers, each about 1.5 ns. In one cycle the
receiver looks up the carrier's code count in the shadow settings
(``shadow_codes``, registered far from the receiver), compares it with its row
and column counters and updates the row. This is the next RTL change, so RTL
freeze is not declared.

We tried that change: the receiver took a new slot's settings (code count,
block rows, threshold, LLR scale and clip) with its pin registers, in the
cycle that accepts the first beat. The bench stayed bit-exact and the mutant
draw caught 28 of 30. Placed in a clean clone (run 24), however, the design
came out at -3.26 ns (TNS -1,244 ns). Global placement converged (HPWL
5.08e6 um), but after repair_design the engine's paths from ``step`` to the
factor banks' address registers stood at -9.25 ns (-5.08 ns in run 19), and
repair_timing stopped after 1,600 moves. The change itself does not touch
those paths, so placement of this netlist is sensitive to small changes, with
the bank address registers far from the engine. The change is kept out until
that is understood.

Placement divergence
--------------------

Every earlier placement (runs 10 and 13) ended with::

   [WARNING GPL-0999] Revert to iter:  464 overflow: 0.176 HPWL: 5600376279

The Nesterov placer diverged and went back to a snapshot with 17.6% density
overflow, so the cells were left in dense clumps (the congestion estimate
shows hot bands across the elbow). We ran global placement alone on run 13's
floorplan and judged each variant by its wirelength and by a quick global
route with CUGR (run 18). CUGR counts overflow differently from the flow's
router, so its figures only compare the variants with each other.

=======================================  ========  ===========  ==============
global_placement                         overflow  HPWL (um)    CUGR overflow
=======================================  ========  ===========  ==============
-density 0.40 (as before)                0.176     5.60e6       103,174
-density 0.40 -max_phi_coef 1.03         0.100     5.26e6       93,110
-density 0.32                            0.099     7.50e6       175,021
-density 0.45 -max_phi_coef 1.03         0.099     4.96e6       97,361
as the second, -routability_driven       0.100     5.36e6       87,691
=======================================  ========  ===========  ==============

A smaller step of the density penalty (``-max_phi_coef 1.03``) ends without
divergence and with 6% less wirelength. A lower density lengthens the wires
and raises the overflow. Routability mode took twice as long for 6% less
overflow and was not adopted.

Global-route overflow
---------------------

The router treats the trunk nets' double-spacing rule as soft. On congestion
it drops the rule from one net and starts its overflow rounds again, which is
why run 16 never ended. With the rule taken off for global routing (run 17,
run 14's clock-tree database), 30 rounds took 28 minutes and left::

   Layer    Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
   met1     1156549    511381   44.22%      3 /  0 / 331
   met2     1130206    390706   34.57%      1 /  1 / 207
   met3      893032    234076   26.21%      2 /  1 / 343
   met4      410000     49426   12.06%      1 /  2 / 139
   Total    3589787   1185589   33.03%      7 /  4 / 1020

All of the overflow lies in the factor-bank block, and 661 of it sits on
gcells with no capacity. These are detours over bank 1 and above the notch
edge, out of the strip between the north banks and the notch (248 um high).
The strip is crowded for two reasons. Banks 1 and 3 are mirrored (MX and
R180), so their port-0 data pins (din0, dout0) face north into it, and the
placer also fills it with logic. Every engine word of those two banks runs
west through it on met1 and met3, the only horizontal layers.

The flow's route stage (run 20) now takes the rule off for global routing and
gives it back before detailed routing. It reached the same overflow, but the
incremental route after repair_design (212 buffers, 142 resized cells) had
not ended after 35 minutes unbounded, nor after 55 minutes with three
congestion rounds. Both runs were stopped, and no routed database exists.

The flow's router gives a different picture of the placement alone (run 22).
On run 18's global placement with ``-max_phi_coef 1.03``, before repair and
the clock tree, 30 rounds ended with no overflow in 19 minutes (usage 35%,
26%, 19% and 7% on met1 to met4, 8.28 m of wire). The same placement with a
soft blockage keeping logic out of the strip (from x = 2,200 um east) also
ended with none, and CUGR's overflow fell by 15% with it (79,358 against
93,110). The floorplan and the placement alone therefore route.

The global route of run 21's clock-tree database (run 23, the route stage's
first step) overflows all the same: 30 rounds in 37 minutes left an
overflow of 3,590 (met1 1,335, met2 1,637, met3 451, met4 167). Again it all
lies in the bank block (x from 2,190 um east), and 2,967 of it sits on
gcells of no capacity, in the strip, the middle channel and over banks 0 and
1. Nearly all of the nets there are data nets (248 of 8,616 net crossings are
clock nets). The placement routes clean before repair and the tree, so the
overflow comes with the buffers that repair adds at the calibrated wire load
(14,019 at placement) and with the tree, in the crowded bank block. The run
was stopped in the repair step.

Not run
-------

Detailed routing, the ECO, fill, GDS and the full sign-off run were not
reached. The next step is the floorplan of the bank block, judged at global
route after repair and the tree: port-0 faces toward open channels rather
than into the strip, no logic in the strip, and a look at where repair puts
its buffers there. Zero overflow should also make the incremental routes
fast.
