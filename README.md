# Bangweulu-MUD

`mud` is the joint-detection multiuser detector of a TD-SCDMA uplink
base-station chip. For every carrier-slot it factors the block-Toeplitz system
matrix by block Cholesky, whitens both data fields by substitution, searches
every symbol block with a K-best tree search (list of 8, QPSK, up to 16 codes)
and sends two 8-bit LLRs per symbol to the channel decoder. One flat level on
sky130hd, 81.92 MHz, with eight 512x32 SRAMs in an L-shaped outline.

![placed layout](runs/layout.png)

The picture shows run 116's final database (flow at fd01893): cells (orange) and SRAMs (blue) in the L core.

**Status: not signed off.** Run 116 is the layout of the current RTL and
flow: run 112 built it from an empty build at 92a4c1c through the ECO stage,
run 114 took it through the patch and reroute stages at 3e81acd, and run
116 took run 114's reroute database through the electrical and finish
stages at fd01893 (records 023 and 024). Its full sign-off run ends SIGNOFF
OPEN: slack and electrical fail and are open under their rows of
`signoff/pending`, with their figures; the other 26 checks pass, routing,
antenna, clocks, DRC and LVS among them. The same sign-off on run 114's
final database, with the rows keyed as the sign-off run reads them, also
ends OPEN (run 115).

- **Setup: the read data registers sit on their SRAM pins, and detoured
  nets are split on the straight way.** An SRAM drives its read data after
  the falling edge, so the wire to the register behind the pin has half a
  cycle; placement moves each of the 288 such registers onto its pin
  (floorplan notes, Macros). The electrical stage puts the buffers of a
  detoured net on the straight way from its driver to its farthest load:
  four nets of 2.4 to 2.7 mm of wire round u_mf_buffer0 now take 0.5 to
  0.9 mm. Run 116 misses by -0.081642 ns at ss, 7 of 30,409 endpoints, TNS
  -0.2226 ns, on a path through 38 cells of K-best search logic with no
  detoured wire (run 114: -0.46796 ns, 16 endpoints).
- **Slew: one trunk arm over the limit.** The electrical stage splits each
  signal net still over the slew or a capacitance limit on the reroute
  stage's extracted parasitics, and routes a trunk net over the limit again
  on its own on met3 and met4. Run 116: no pin over a capacitance limit;
  the only pins over the slew limit are the far end of the trunk net
  clk_trunk1_307_net at ss (4 pins, 0.8188 ns; run 114: 1.095 ns, and 2
  pins at tt, which now pass). Its clkbuf_16 drives about 0.48 pF of 2 mm of
  wire: the tree stage gives no trunk arm under 5,000 um a repeater, and
  mending that takes a new layout from the tree stage on.
- **Clock skew and insertion (own check).** check_clocks on run 116's final
  database: clk at 2.764 to 3.549 ns at ss, skew 0.784 ns and insertion
  over the limits of 0.6 and 3.5 ns (func and shift, FAIL); tt (0.385 ns)
  and ff (0.233 ns) pass.
- **Rule 1: layer departures of trunk nets routed again.** check_rules on
  run 116's final database: rule 1 4,889 departures, all of layer (met1,
  met2 and their vias of trunk nets that the ECO, patch and reroute stages
  route again with every other net), none of spacing;
  rules 2 and 3 pass. Routing the changed trunk nets first and alone in
  the later stages failed as a trial (run 110, record 022).
- **Pairing and the snapshot (RTL after the freeze): mended and tested.**
  The pairing rule uses 8-bit slot numbers and judges a newer field by the
  field behind it, and the status snapshot holds through a core reset
  (interface specification, Pairing and Registers). The bench runs pairing
  and resets cover them; all twelve bench runs pass, with coverage at 99.6%
  of lines and 17 of 20 control mutants caught.
- **Outline: frozen** at 3,790.40 x 2,529.60 um, 45.00% utilization.
- **Time on this machine:** run 112: synthesis 3 min, floorplan and global
  placement 4, place 16, tree stage 19, global route 8, route stage 34,
  ECO 10; run 114: patch 25, reroute 26; run 116: electrical 12, finish 6;
  the sign-off command 54 min at -j 8. A clean build to GDS takes about
  2 h 45 min by these figures, within the 5-hour budget.

Other items:

- Scan: check_scan passes on run 116's final database (9 chains, 13,997
  flops, a 15,021-cycle pattern intact through each).
- Hand-off views (`make views`): LEF abstract, Liberty models per corner,
  each written in a session of its own, netlists, SPEF, SDC and pin table,
  with a check of the LEF's reserved met4 tracks and of the models' port
  timing against the flat block. Both checks fail on their bad cases. On
  run 116's final database the LEF passes; the models' output timing
  misses the flat block at scan_out[7] by 60.1 ps at ss, 34.2 ps at tt and
  23.1 ps at ff against 20 ps (FAIL); input timing matches.
- CI runs the flow through global placement, beside the function checks:
  11.1 minutes on a clean clone at cfd1128.
- The LANES = 5 and 6 builds were measured with the bench run workload for
  the specification's cycle budget (9,114 and 7,761 cycles).
- `runs/signoff.csv` holds run 116's sign-off record.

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
of the flow at 536ff04 and 108 its trials (record 021), 109 to 111 run 107
taken further (record 022), 112 to 114 the layout of the current flow
up to the reroute stage (record 023), 115 a sign-off run on run 114's
final database and 116 the electrical and finish stages of the current
flow on run 114's reroute database (record 024).
A figure of run 77 stands for the stock-tree layout only.

| target | limit | measured | run |
|---|---|---|---|
| carrier-slot period (bench_slot_cycles) | <= 9,000 cycles | 8,693 | bench workload at aebf262 |
| core clock, routed and extracted (ss) | 12.207 ns, WNS >= 0 | current RTL and flow: -0.081642 ns, 7 of 30,409 endpoints, TNS -0.2226 ns (run 116, sign-off, missed); run 114: -0.46796 ns, 16 endpoints; a clean run of 859e217: -1.0448 ns, 139 endpoints; earlier RTL: +0.053 ns (run 77) | runs 77, 114, 116 |
| core clock, after the clock tree (ss, routed wire load) | 12.207 ns, WNS >= 0 | WNS -0.24 ns, TNS -0.64 ns (missed) | run 36 |
| core clock, placed (ss) | WNS no worse than -0.61 ns | -0.42 ns, TNS -70.85 ns (run 112, met) | run 112 |
| hold, func mode (all corners) | >= 0 | +0.021 ns (run 116, sign-off); +0.016 ns (run 77, earlier RTL) | runs 77, 116 |
| hold, shift mode | >= 0 | met at every corner (runs 77 and 116) | runs 77, 116 |
| utilization over the L core | 45% | 45.00% (44.96% for the earlier RTL) | run 102 |
| synthesized cells | 252,000 (twice the planned 126,000) | 126,472 (125,895 for the earlier RTL, run 19) | run 102 |
| die area, bounding box | 9,588,196 um² at most | 9,588,196 um² | frozen outline |
| clock skew / insertion delay (clk, ss) | 0.6 / 3.5 ns | 0.784 / 2.764 to 3.549 ns on run 116's final database (missed; tt 0.385 ns and ff 0.233 ns pass); 0.841 / 3.605 ns on run 114's | runs 114, 116 (own check) |
| clock-pin slew (tt) | 150 ps | within the limit (run 116, sign-off clocks pass); 158.17 ps, 2 pins over (run 106) | runs 106, 116 |
| global route overflow | 0 | 0 (run 112) | run 112 |
| pin slew (ss) | 0.75 ns | 4 pins over, worst 0.8188 ns, all on the clock trunk net clk_trunk1_307_net (run 116, sign-off, missed); run 114: 1.095 ns on the same net; 49 pins, worst 2.332 ns, in a clean run of 859e217; 0 with the earlier RTL (run 77) | runs 77, 114, 116 |
| detailed route violations | 0 | 0 (run 116, sign-off) | run 116 |
| antenna | 0 nets | 0 (run 116, sign-off) | run 116 |
| static IR drop | 3% per rail | pass (run 116, sign-off); 0.085% on each rail (runs 77 and 106) | runs 77, 106, 116 |
| manufacturability rules | 0 departures | run 116 (final database): rule 1 4,889, all of layer, rules 2 and 3 0 (missed); run 114: rule 1 4,925; run 109: rule 1 9,682 | runs 109, 114, 116 (own check) |
| scan shift through all chains | pass | pass, 9 chains, 13,997 flops, on run 116's final database | run 116 (own check) |
| bench, coverage, mutants | pass | pass: 12 bench runs, 99.6% of lines, 28 of 30 mutants and 17 of 20 in control logic | CI at aebf262 |
| sign-off logic checks on the routed netlist | pass | rtl, gatesim, equiv, structure, crossings pass (runs 77 and 116) | runs 77, 116 |
| DRC, LVS (sign-off) | pass | pass (runs 77 and 116) | runs 77, 116 |
| routing (sign-off) | pass | pass (run 116); run 109: 57 spacing faults | runs 109, 116 |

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
