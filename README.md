# Bangweulu-MUD

`mud` is the joint-detection multiuser detector of a TD-SCDMA uplink
base-station chip. For every carrier-slot it factors the block-Toeplitz system
matrix by block Cholesky, whitens both data fields by substitution, searches
every symbol block with a K-best tree search (list of 8, QPSK, up to 16 codes)
and sends two 8-bit LLRs per symbol to the channel decoder. One flat level on
sky130hd, 81.92 MHz, with eight 512x32 SRAMs in an L-shaped outline.

![placed layout](runs/layout.png)

The picture shows run 107's patch stage (flow at 536ff04): cells (orange) and SRAMs (blue) in the L core.

**Status: not signed off.** The RTL changed after the freeze for two bench
runs that failed: the pairing rule now uses 8-bit slot numbers and judges a
newer field by the field behind it, and the status snapshot holds through a
core reset (interface specification, Pairing and Registers). Every layout
figure is therefore open again. Run 102 was the first layout of this RTL
(record 019); record 020 traced its three route-stage misses to their causes,
and record 021 gives the changes made for them. Run 106 took run 102's route
database through to GDS and a full sign-off run; run 107 is the layout of the
current flow and stopped in the reroute stage. The last full sign-off that
passed its timing is still run 77, on the earlier RTL with the stock tree.

- **Pairing and the snapshot: mended and tested.** The bench run pairing
  covers a broken field numbered ahead, 8 to 12 carrier-slots without fields,
  slot numbers that jump by 8 to 15, and a stale field behind a newer one.
  Besides the model's checks it counts the clean carrier-slots detected after
  each disturbance. On the RTL before the change it detected 2 to 6 of 9
  clean carrier-slots in the first case and none in the next two. The bench
  run resets sweeps a core reset over the ring's status copy, and failed 150
  of 320 resets before the snapshot change. All twelve bench runs pass, with
  coverage at 99.6% of lines and 17 of 20 control mutants caught.
- **Outline: frozen.** The floorplan sized the L from the netlist, and the
  changed netlist (126,472 cells) widened the die to 3,792.24 um, over the
  specification's area. It now keeps the frozen 3,790.40 x 2,529.60 um, at
  45.00% utilization.
- **Setup: the repair's buffers are spread.** In run 102 the place stage's
  slew repair raised the cell area under the K-best logic at the south edge
  from 35% to 65% of a 100 um bin, and the global route's detours there cost
  2.7 ns after routing. The place stage now takes the repair's 13,741 buffers
  off their sites and places the netlist again at density 0.40. Run 107: no
  bin above 44%, a global route with no overflow, and -1.09 ns (TNS -72.8 ns)
  after the detailed route, against run 102's -2.665 ns (TNS -369.5 ns). The
  placed slack is worse (-0.98 ns against -0.13 ns), since the second
  placement follows wirelength alone. After the patch stage's repair run 107
  read -0.863 ns with its new nets unannotated (run 106: -0.061 ns).
- **Clock skew: balanced again on extracted parasitics.** The ECO stage runs
  the tree stage's balance again on the route stage's SPEF, with smaller
  cells and pads. In run 107 the routed skew of 0.824 ns at ss came to
  0.521 ns on the timer (440 pads, their short nets unannotated). No
  extraction after it has been checked yet. Run 106, without this step,
  ended at 1.036 ns at ss on its final database (FAIL).
- **Rule 1: clock pads and buffers keep their pins apart.** Pads are now
  clkbuf_8 and the balance stops buffers at clkbuf_8, whose pins stand three
  met2 tracks apart; run 102's six departures were at clkbuf_2 pins two
  tracks apart. check_rules measures every met3 and met4 shape of a trunk
  net, with via pads and patches, and its bad case fails on a pad and a patch
  at single spacing. Not yet checked on a database of the current flow.
- **Run 107 stopped in the reroute stage.** The incremental global route of
  the reroute stage's first round stopped twice on the same net
  (GRT-0183, heap underflow during 3D maze routing, net19092, whose wire the
  patch stage's route left with 19 violations against VDD and VSS). Not
  mended.
- **Run 106 (run 102's route database, flow at d109695 with the report fix
  of 536ff04):** final database at -0.38 ns (TNS -3.21 ns), hold +0.02 ns,
  clk skew 1.036 ns at ss, two nets over the antenna ratio after the reroute
  stage. Its full sign-off run (51 min, -j 8) ends SIGNOFF FAIL: slack
  (-0.382 ns at ss, 37 endpoints), routing (38 spacing faults of clk_level0
  trunk nets against obstructions), antenna (2 nets), clocks (clock-pin slew
  158.17 ps at tt, 2 pins) and electrical (304 pins over the slew limit at
  ss) fail; the function, logic, DRC, LVS, power, IR, parasitics and
  constraint checks pass. check_clocks: skew 1.036 ns at ss (FAIL), 0.536 ns at tt and 0.369 ns at ff (func) pass; check_rules:
  rule 1 4,189 departures (FAIL), rules 2 and 3 pass. Each is a row of
  `signoff/pending`. runs/signoff.csv still holds run 77's figures.
- **Time on this machine (run 107):** place 22 min, tree stage 26 min,
  global route 7 min, route stage 40 min, ECO 16 min, patch 26 min (run
  106: ECO 35, patch 69, reroute 54, finish 6 min). The 5-hour budget is not shown for
  one run of the current flow.

Other items:

- Scan: check_scan passes on run 82's global placement (9 chains, 13,969
  flops). The check on a final database is open.
- Hand-off views (`make views`): LEF abstract, Liberty models per corner,
  each written in a session of its own, netlists, SPEF, SDC and pin table,
  with a check of the LEF's reserved met4 tracks and of the models' port
  timing against the flat block. Both checks fail on their bad cases. On run
  76's final database the LEF passes and the ss model misses corr_ready's
  clock-to-output by 21.0 ps against 20 ps. Not run on the current flow.
- CI runs the flow through global placement, beside the function checks:
  12.4 minutes on a clean clone at c481050, 26.3 minutes at aebf262 with a
  detailed route beside it.
- The LANES = 5 and 6 builds were measured with the bench run workload for
  the specification's cycle budget (9,114 and 7,761 cycles).

Every open item is listed in `signoff/pending`.

## Targets and results

Runs are numbered as in `runs/README.rst`. Runs 70 to 77 used the stock
clock tree (the flow up to commit 2471065), runs 78 to 81 the tree by
script (commits 6c0bb25 and 3836585), runs 82 to 88 and 98 are the clean
rebuild at commits 4a99c8b to 19317d4 (records 014 and 016), runs 89 to 94
are trials of the trunk-first route on run 81's databases (record 015), 95
and 96 tree stage trials (record 016), run 97 the clean rebuild of the
current flow (records 017 and 018), 99 tree stage trials on its placement and
100 a trunk-first route of its first global route (record 018), 102 to 105
the first layout of the current RTL and trials on it (records 019 and 020),
106 run 102's database taken to GDS and a full sign-off run, 107 the layout
of the current flow and 108 its trials (record 021).
A figure of run 77 stands for the stock-tree layout only, and is open for
the current flow until it reaches sign-off.

| target | limit | measured | run |
|---|---|---|---|
| carrier-slot period (bench_slot_cycles) | <= 9,000 cycles | 8,693 | bench workload at aebf262 |
| core clock, routed and extracted (ss) | 12.207 ns, WNS >= 0 | current RTL: -0.382 ns, 37 endpoints (run 106, sign-off, missed); -1.09 ns at the route stage of the current flow (run 107); earlier RTL: +0.053 ns (run 77) | runs 77, 106, 107 |
| core clock, after the clock tree (ss, routed wire load) | 12.207 ns, WNS >= 0 | WNS -0.24 ns, TNS -0.64 ns (missed) | run 36 |
| core clock, placed (ss) | WNS no worse than -0.61 ns | -0.98 ns, TNS -461.68 ns with the repair buffers spread (run 107, missed); -0.13 ns, TNS -1.14 ns before (run 102) | runs 102, 107 |
| hold, func mode (all corners) | >= 0 | +0.022 ns (run 106, sign-off); +0.016 ns (run 77, earlier RTL) | runs 77, 106 |
| hold, shift mode | >= 0 | met at every corner (runs 77 and 106) | runs 77, 106 |
| utilization over the L core | 45% | 45.00% (44.96% for the earlier RTL) | run 102 |
| synthesized cells | 252,000 (twice the planned 126,000) | 126,472 (125,895 for the earlier RTL, run 19) | run 102 |
| die area, bounding box | 9,588,196 um² at most | 9,588,196 um² | frozen outline |
| clock skew / insertion delay (clk, ss) | 0.6 / 3.5 ns | 1.036 / 2.402 to 3.437 ns on run 106's final database (missed); 0.824 ns on run 107's route stage and 0.521 ns on the timer after its ECO balance (pad nets unannotated); 0.955 / 2.384 to 3.339 ns on run 102's route stage (skew missed; tt 0.565 ns and ff 0.383 ns pass); 0.814 / 2.446 to 3.260 ns on run 97's route stage at e548868 (skew missed; tt 0.426 / 1.799 ns and ff 0.283 / 1.200 ns pass); earlier tree 0.881 / 2.941 to 3.822 ns (run 88); final database open | runs 88, 97, 106, 107 (own check) |
| clock-pin slew (tt) | 150 ps | 158.17 ps, 2 pins over (run 106, sign-off, missed); 142.84 ps with the stock tree (run 77) | runs 77, 106 |
| global route overflow | 0 | 0 with the repair buffers spread (run 107); 312 after 50 rounds before (run 102) | runs 102, 107 |
| pin slew (ss) | 0.75 ns | 304 pins over, worst 3.272 ns (run 106, sign-off, missed); 0 with the earlier RTL (run 77) | runs 77, 106 |
| detailed route violations | 0 | 38 spacing faults of clk_level0 trunk nets against obstructions (run 106, sign-off, missed); 0 at run 107's route stage | runs 106, 107 |
| antenna | 0 nets | 2 nets (run 106, sign-off, missed); 0 (run 77) | runs 77, 106 |
| static IR drop | 3% per rail | 0.085% on each rail (runs 77 and 106) | runs 77, 106 |
| manufacturability rules | 0 departures | run 106 (final database): rule 1 4,189 (6 spacing at clkbuf_2 pads, 4,183 layer on 50 trunk nets routed again after the route stage), rules 2 and 3 0 (missed); run 102 (route stage, pads and patches measured): rule 1 6 (pad via pads at 0.590 um), rules 2 and 3 0 (missed); run 97 (route stage at 05fc1e5): rule 1 3 (layer, one trunk net), rule 2 0, rule 3 0 (missed); at e548868 without the trunk halos: rule 1 378; run 81 (before the trunk-first route): rule 1 4,811, rule 3 4; final database open | runs 81, 97, 106 (own check) |
| scan shift through all chains | pass | pass, 9 chains, 13,969 flops, on run 82's global placement and on run 76's final database (stock tree); final database of the current flow open | runs 76, 82 (own check) |
| bench, coverage, mutants | pass | pass: 12 bench runs, 99.6% of lines, 28 of 30 mutants and 17 of 20 in control logic | CI at aebf262 |
| sign-off logic checks on the routed netlist | pass | rtl, gatesim, equiv, structure, crossings pass (runs 77 and 106) | runs 77, 106 |
| DRC, LVS (sign-off) | pass | pass (runs 77 and 106) | runs 77, 106 |
| routing (sign-off) | pass | run 106: 0 opens, 0 shorts, 38 spacing faults (fail); run 77: pass | runs 77, 106 |

The planned size is 126,000 cells, the count of the first synthesis at
LANES = 4, the fewest lanes whose factor banks fit a 512-word SRAM, and the
limit is twice that. The first estimate of about 37,000 cells counted one
cell per gate-equivalent, while a full adder on sky130hd maps to about five
cells and the delay-driven mapping duplicates logic on the fast paths. Each
unit synthesized alone (run records, "First synthesis and the LANES decision"):

| unit | first estimate | synthesized alone |
|---|---|---|
| MAC array (4 lanes) | 13,500 | 40,200 |
| reciprocal square root | 2,500 | 2,200 |
| engine control | 2,500 | 6,900 |
| K-best, LLR and soft output | 15,000 | 43,100 |

## RTL freeze

The RTL is frozen as it stands here (LANES = 4, with the lane register
stages); the specification (RTL freeze) gives the same figures. The results of
run 49 called for no RTL change: its misses lay in the clock tree, the routing
and the ECO stage. The corr receiver change placed worse in runs 24 and 26 and
is not in the frozen RTL. Two changes came after the freeze, each for a bench
run that failed: the pairing rule with 8-bit slot numbers and the status
snapshot through a core reset. They add 577 cells (126,472 with the macros in
run 102); the table below is of the netlist at the freeze, and the outline
stays as frozen.

| at the frozen netlist | value |
|---|---|
| standard cells, synthesized | 809,417 um² |
| standard cells with scan flops | 896,929 um² |
| macros | 8 × 683.10 × 416.54 um = 2,276,308 um² |
| die polygon (um) | (0, 0), (3,790.40, 0), (3,790.40, 1,264.80), (1,895.20, 1,264.80), (1,895.20, 2,529.60), (0, 2,529.60) |
| die bounding box | 3,790.40 × 2,529.60 um = 9,588,196 um²; L area 7,191,147 um² |
| core polygon (um) | (10.12, 10.88), (3,780.28, 10.88), (3,780.28, 1,253.92), (1,885.08, 1,253.92), (1,885.08, 2,518.72), (10.12, 2,518.72) |
| core bounding box | 3,770.16 × 2,507.84 um = 9,454,958 um²; L area 7,057,909 um² |
| utilization over the L core | 44.96% |

The floorplan is fixed to this outline: `make check-floorplan` fails if the
die differs from it, and `make check-floorplan-bad` shows it failing on a die
one site wider. A later RTL change needs a reason from a report, a review or a
failing test.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| tb/, tests/ | top-level testbench, four-state check, generated cases |
| model/ | bit-exact reference model, case generator, float and cycle checks |
| sdc/ | constraints for the func and shift modes |
| flow/ | Tcl flow: synthesis, floorplan, power grid, placement, clock tree, routing, ECO, patch and reroute |
| scripts/ | the project's own checks (floorplan, manufacturability rules, clocks, scan) |
| signoff/ | sign-off configuration, locked limits, pending items |
| doc/ | specification, interface, floorplan notes, design review |
| runs/ | run table and records |

## Tools

Required: `signoff` (the project's sign-off, which judges every result),
OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog, KLayout, Python 3
with NumPy, and the sky130A PDK with sky130_fd_sc_hd and the sky130 SRAM
macros under `$PDK_ROOT`.

## Use

    make ci          # the test command: function checks, model checks, flow through global placement, early sign-off
    make gpl         # synthesis, floorplan and global placement with the scan stitch into build/mud
    make place       # the same, then repair and legalization
    make signoff     # the whole flow to GDS, the full sign-off run (recorded in runs/signoff.csv),
                     # the own checks and the hand-off views
    make views       # the hand-off views of the final database into build/views, with their checks

`build/` is a scratch folder and may be a link to a cache. Every result is
rebuilt from the committed files.
