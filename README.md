# Bangweulu-MUD

`mud` is the joint-detection multiuser detector of a TD-SCDMA uplink
base-station chip. For every carrier-slot it factors the block-Toeplitz system
matrix by block Cholesky, whitens both data fields by substitution, searches
every symbol block with a K-best tree search (list of 8, QPSK, up to 16 codes)
and sends two 8-bit LLRs per symbol to the channel decoder. One flat level on
sky130hd, 81.92 MHz, with eight 512x32 SRAMs in an L-shaped outline.

![placed layout](runs/layout.png)

The picture shows run 102's route stage (flow at 1910dc7): cells (orange) and SRAMs (blue) in the L core.

**Status: not signed off.** The RTL changed after the freeze for two bench
runs that failed: the pairing rule now uses 8-bit slot numbers and judges a
newer field by the field behind it, and the status snapshot holds through a
core reset (interface specification, Pairing and Registers). Every layout
figure is therefore open again. Run 102 is the first layout of this RTL, from
an empty build folder (record 019), and has reached the route stage. The
last full sign-off is still run 77, on the earlier RTL with the stock tree.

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
- **Clock tree: pads in the balance.** The balance now adds a clkbuf_2 pad
  ahead of a subtree, leaf buffer or clock gate copy that is still early at
  its smallest cell. On run 102's placement the tree stage's estimate went
  from a skew of 0.778 ns to 0.479 ns (clk 2.745 to 3.225 ns at ss, 106
  pads). Run 97's routed skew at ss was 0.814 ns, 0.39 ns over its estimate,
  so the routed figure is what counts. Routed and extracted (run 102's route
  stage, check_clocks), clk reads 2.384 to 3.339 ns at ss, a skew of 0.955 ns
  against 0.6 ns (FAIL); tt (0.565 ns) and ff (0.383 ns) pass, and the
  insertion delay is under 3.5 ns at every corner. The earliest pins lie under
  the long east arm to bank 3 at the notch's south edge, the latest under the
  K-best's gate copies at the south edge. Open.
- **Rule 1: the check now measures via pads and patches.** check_rules
  measures every met3 and met4 shape of a trunk net, with its vias' landing
  pads and the router's patches, and its bad case fails on a pad and a patch
  at single spacing. The halos over the fixed trunk cover pads and patches
  too, and a trunk net that the trunk route leaves is fixed and covered after
  the full route. On run 102's route stage the trunk route fixed all 415
  trunk nets. check_rules finds 6 departures of rule 1 (FAIL): three pads
  whose met3 via pads stand 0.590 um from those of the cell they feed, against
  0.6 um. Rules 2 and 3 pass.
- **Global route: 312 overflow left.** Run 102's global route ended its 50
  rounds at 312 overflow, where run 97's had ended at none. The antenna
  repair and its incremental route had never met overflow and stopped on it.
  Both now allow congestion. No net has a guide across an SRAM or into the
  notch; a net with a guide in the notch is now routed again as one across an
  SRAM is.
- **Setup:** -0.13 ns placed, -0.20 ns after the tree stage (TNS -1.06 ns)
  and -0.18 ns at the global route (placement estimate), -2.665 ns (TNS
  -369.5 ns) and hold -0.078 ns after the detailed route, which ended clean
  after its passes. The ECO stage's repair reached -1.399 ns by sizing, and
  hold +0.020 ns; its route did not finish. The loss after the global route
  comes from detours (record 020): the place stage's repair buffers raise the
  cell area under the K-best logic at the south edge from 35% to 52 to 65%,
  the global route's overflow lies there, and the worst path's net of 318 um
  between its pins carries 0.684 pF of wire. The global route now takes the
  10% most critical nets first: on run 102's tree database that gave -2.81
  ns on the global route's parasitics, against -3.89 ns without (run 105).
  The stage now reports that slack too. No full run has used it yet.
- **Causes of the other two misses (record 020), not mended yet.** The
  clock estimate overrates the long east trunk nets (extracted 0.58 to 0.67
  of the estimate, against 0.76 to 0.86 in the west), so the east arm comes
  out 0.37 ns early. Rule 1's departures sit at clkbuf_2 nodes fed by pads:
  that cell's A and X pins stand 0.92 um apart, which leaves 0.59 um between
  two via pads.
- **Time of `make signoff` on this machine:** synthesis to placement 25 min,
  tree stage 18 min, global route 28 min, route stage 65 min (trunk 3, detailed 59). The later
  stages of the current flow have not run, so the 5-hour budget is not shown.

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
100 a trunk-first route of its first global route (record 018).
A figure of run 77 stands for the stock-tree layout only, and is open for
the current flow until it reaches sign-off.

| target | limit | measured | run |
|---|---|---|---|
| carrier-slot period (bench_slot_cycles) | <= 9,000 cycles | 8,693 | bench workload at aebf262 |
| core clock, routed and extracted (ss) | 12.207 ns, WNS >= 0 | WNS +0.053 ns (run 70: -0.098 ns) | run 77 |
| core clock, after the clock tree (ss, routed wire load) | 12.207 ns, WNS >= 0 | WNS -0.24 ns, TNS -0.64 ns (missed) | run 36 |
| core clock, placed (ss) | WNS no worse than -0.61 ns | -0.13 ns, TNS -1.14 ns (run 102); -0.19 ns, TNS -1.69 ns (run 82, earlier RTL) | runs 82, 102 |
| hold, func mode (all corners) | >= 0 | +0.016 ns | run 77 |
| hold, shift mode | >= 0 | met at every corner | run 77 |
| utilization over the L core | 45% | 45.00% (44.96% for the earlier RTL) | run 102 |
| synthesized cells | 252,000 (twice the planned 126,000) | 126,472 (125,895 for the earlier RTL, run 19) | run 102 |
| die area, bounding box | 9,588,196 um² at most | 9,588,196 um² | frozen outline |
| clock skew / insertion delay (clk, ss) | 0.6 / 3.5 ns | 0.955 / 2.384 to 3.339 ns on run 102's route stage (skew missed; tt 0.565 ns and ff 0.383 ns pass); 0.814 / 2.446 to 3.260 ns on run 97's route stage at e548868 (skew missed; tt 0.426 / 1.799 ns and ff 0.283 / 1.200 ns pass); earlier tree 0.881 / 2.941 to 3.822 ns (run 88); final database open | runs 88, 97 (own check) |
| clock-pin slew (tt) | 150 ps | 142.84 ps with the stock tree; open for the current tree (run 81's 147 ps left out the tree's wire) | run 77 |
| global route overflow | 0 | 312 after 50 rounds (missed), no guide across an SRAM or into the notch; 0 in runs 80 to 97 on the earlier RTL | run 102 |
| pin slew (ss) | 0.75 ns | 0 pins over (run 75: 2 pins, 0.7836 ns) | run 77 |
| detailed route violations | 0 | 0 | run 76 |
| antenna | 0 nets | 0 | run 77 |
| static IR drop | 3% per rail | 0.085% on each rail | run 77 |
| manufacturability rules | 0 departures | run 102 (route stage, pads and patches measured): rule 1 6 (pad via pads at 0.590 um), rules 2 and 3 0 (missed); run 97 (route stage at 05fc1e5): rule 1 3 (layer, one trunk net), rule 2 0, rule 3 0 (missed); at e548868 without the trunk halos: rule 1 378; run 81 (before the trunk-first route): rule 1 4,811, rule 3 4; final database open | runs 81, 97 (own check) |
| scan shift through all chains | pass | pass, 9 chains, 13,969 flops, on run 82's global placement and on run 76's final database (stock tree); final database of the current flow open | runs 76, 82 (own check) |
| bench, coverage, mutants | pass | pass: 12 bench runs, 99.6% of lines, 28 of 30 mutants and 17 of 20 in control logic | CI at aebf262 |
| sign-off logic checks on the routed netlist | pass | rtl, gatesim, equiv, structure, crossings pass | run 77 |
| DRC, LVS (sign-off) | pass | pass | run 77 |
| routing (sign-off) | pass | pass, 0 shorts | run 77 |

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
