# Bangweulu-MUD

`mud` is the joint-detection multiuser detector of a TD-SCDMA uplink
base-station chip. For every carrier-slot it factors the block-Toeplitz system
matrix by block Cholesky, whitens both data fields by substitution, searches
every symbol block with a K-best tree search (list of 8, QPSK, up to 16 codes)
and sends two 8-bit LLRs per symbol to the channel decoder. One flat level on
sky130hd, 81.92 MHz, with eight 512x32 SRAMs in an L-shaped outline.

![placed layout](runs/layout.png)

The picture shows run 97's route stage (flow at e548868): cells (orange) and SRAMs (blue) in the L core.

**Status: not signed off.** No final database of the current flow exists,
and the last full sign-off is still run 77, on run 76's GDS with the stock
tree (SIGNOFF OPEN, only size open, which the corrected limits now pass at
125,895 cells against 252,000). The clean rebuild of the current flow (run
97, records 017 and 018) has run through its ECO stage. Its results so far:

- **Clock tree: insertion delay met, skew missed at ss.** The trunk cells
  and region taps are now an inverter pair (clkinv_16), and the balance keeps
  every output under 0.6 ns of slew. The tree stage's estimate reads clk at
  2.699 to 3.127 ns with a skew of 0.428 ns. Routed and extracted (route
  stage), clk reads 2.446 to 3.260 ns at ss, so the latest pin is 0.24 ns
  under 3.5 ns, but the skew is 0.814 ns against 0.6 ns. tt (0.426 ns) and
  ff (0.283 ns) pass. Only 16 pins arrive more than 0.6 ns early, all under
  one east arm. The spread comes from the cells that the balance made small,
  whose delays stray up to 0.16 ns from the estimate. Open.
- **Rule 1: three departures left, rules 2 and 3 met.** The route stage
  routes the 305 trunk nets first, in a session of their own, fixes them,
  and covers them with obstructions 0.3 um wider on each side, so that the
  other nets keep 0.6 um off them. On the route stage's database at 05fc1e5,
  check_rules finds 3 departures of rule 1 (met2 shapes of the one trunk net
  that the trunk route left to the full route) and none of rules 2 and 3.
  Without the obstructions there were 375 spacing departures. That route
  ended with 15 router markers under an SRAM's pins, where a trunk wire ran
  along the SRAM's edge. The trunk route now keeps 4 um off the SRAMs; not
  yet routed in full.
- **Setup: -8.32 ns after the detailed route, from detoured nets.** The
  global route detours 953 nets, and the 30 longest detours (6.5 to 9.8 mm
  of guides for pins 0.16 to 0.66 mm apart) all lie at the notch's inner
  corner, where the logic column meets the notch. The ECO stage's repair
  reaches -1.17 and -1.02 ns on those parasitics (two runs). The cause of the
  corner's congestion is open.
- **ECO stage: a pin without access, taken up in a second session.** The
  ECO stage's repair reaches -1.02 ns of setup (hold +0.035 ns). Its detailed
  route stopped on a pin without an access point (DRT-1231). It now routes in
  a session of its own, and the next session takes the named pins' nets up
  again: in run 97 the second session routed past that point and ended at
  119 router violations after 24 passes, 56 of them on nets that the global
  route had taken into the notch. The patch stage, which mends such leftovers,
  stopped on the router report's parser, which now reads that report; it has
  not run.
- **Time of `make signoff`:** synthesis to placement about 52 min, tree
  stage 24 min, global route 29 min, route stage 67 to 74 min (trunk 8, full
  route 53 to 67), ECO stage 47 min: about 4 hours to the patch stage. The
  patch, reroute, finish, sign-off and view stages of the current flow have
  not run, so the 5-hour budget is not shown (record 014).

Other items:

- Setup -0.25 ns (TNS -0.52 ns) after run 97's tree stage, -8.32 to -8.39 ns
  after its route stage, -1.02 ns on its ECO stage's repair estimate.
- Scan: check_scan passes on run 82's global placement (9 chains, 13,969
  flops). The check on a final database is open.
- Hand-off views (`make views`): LEF abstract, Liberty models per corner,
  netlists, SPEF, SDC and pin table, with a check of the LEF's reserved met4
  tracks and of the models' port timing against the flat block. Both checks
  fail on their bad cases. On run 76's final database the LEF passes and the
  ss model misses corr_ready's clock-to-output by 21.0 ps against 20 ps. Not
  run on the current flow.
- CI runs the flow through global placement, beside the function checks:
  17 to 28.7 minutes on this machine with flow runs beside it (16.8 minutes
  at aad3d94).
- RTL freeze is declared (below).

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
| carrier-slot period (bench_slot_cycles) | <= 9,000 cycles | 8,693 | bench workload |
| core clock, routed and extracted (ss) | 12.207 ns, WNS >= 0 | WNS +0.053 ns (run 70: -0.098 ns) | run 77 |
| core clock, after the clock tree (ss, routed wire load) | 12.207 ns, WNS >= 0 | WNS -0.24 ns, TNS -0.64 ns (missed) | run 36 |
| core clock, placed (ss) | WNS no worse than -0.61 ns | -0.19 ns, TNS -1.69 ns (run 82); -0.32 ns with routed wire load (run 35) | runs 35, 82 |
| hold, func mode (all corners) | >= 0 | +0.016 ns | run 77 |
| hold, shift mode | >= 0 | met at every corner | run 77 |
| utilization over the L core | 45% | 44.96% | runs 19, 35 |
| synthesized cells | 252,000 (twice the planned 126,000) | 125,895 | run 19 |
| die area, bounding box | 9,588,196 um² at most | 9,588,196 um² | frozen outline |
| clock skew / insertion delay (clk, ss) | 0.6 / 3.5 ns | 0.814 / 2.446 to 3.260 ns on run 97's route stage at e548868 (skew missed; tt 0.426 / 1.799 ns and ff 0.283 / 1.200 ns pass); earlier tree 0.881 / 2.941 to 3.822 ns (run 88); final database open | runs 88, 97 (own check) |
| clock-pin slew (tt) | 150 ps | 142.84 ps with the stock tree; open for the current tree (run 81's 147 ps left out the tree's wire) | run 77 |
| global route overflow | 0 | 0, and no guide across an SRAM | runs 80, 84, 86 |
| pin slew (ss) | 0.75 ns | 0 pins over (run 75: 2 pins, 0.7836 ns) | run 77 |
| detailed route violations | 0 | 0 | run 76 |
| antenna | 0 nets | 0 | run 77 |
| static IR drop | 3% per rail | 0.085% on each rail | run 77 |
| manufacturability rules | 0 departures | run 97 (route stage at 05fc1e5): rule 1 3 (layer, one trunk net), rule 2 0, rule 3 0 (missed); at e548868 without the trunk halos: rule 1 378; run 81 (before the trunk-first route): rule 1 4,811, rule 3 4; final database open | runs 81, 97 (own check) |
| scan shift through all chains | pass | pass, 9 chains, 13,969 flops, on run 82's global placement and on run 76's final database (stock tree); final database of the current flow open | runs 76, 82 (own check) |
| bench, coverage, mutants | pass | pass | run 77 |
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
run 49 call for no RTL change: its misses lie in the clock tree, the routing
and the ECO stage. The corr receiver change placed worse in runs 24 and 26 and
is not in the frozen RTL.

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
