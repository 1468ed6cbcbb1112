# Bangweulu-MUD

`mud` is the joint-detection multiuser detector of a TD-SCDMA uplink
base-station chip. For every carrier-slot it factors the block-Toeplitz system
matrix by block Cholesky, whitens both data fields by substitution, searches
every symbol block with a K-best tree search (list of 8, QPSK, up to 16 codes)
and sends two 8-bit LLRs per symbol to the channel decoder. One flat level on
sky130hd, 81.92 MHz, with eight 512x32 SRAMs in an L-shaped outline.

![placed layout](runs/layout.png)

The picture shows run 114's final database (flow at 3e81acd): cells (orange) and SRAMs (blue) in the L core.

**Status: not signed off.** Run 114 is the layout of the current RTL and
flow: run 112 built it from an empty build at 92a4c1c through the ECO stage,
and run 114 took that database through the patch, reroute, electrical and
finish stages at 3e81acd (record 023). Its full sign-off run ends SIGNOFF
FAIL on slack and electrical; the other 26 checks pass, routing, antenna,
clocks, DRC and LVS among them. Each miss is a row of
`signoff/pending`, with its figure.

- **Setup: the read data registers sit on their SRAM pins.** An SRAM drives
  its read data after the falling edge, so the wire to the register behind
  the pin has half a cycle. Placement now moves each of the 288 such
  registers onto its pin, after the global placement and again after the
  spread (floorplan notes, Macros). With them placed by wirelength, a
  clean run of 859e217 missed by -1.0448 ns (139 endpoints) from factor bank
  2's dout0[9] through 25 repeaters. Run 114 misses by -0.46796 ns at ss,
  16 of 30,409 endpoints, TNS -2.088 ns; the eight worst paths of the
  flow's report lie inside the K-best search, and the worst crosses net2251, 2,485 um of routed wire to loads 358 um from
  its driver. Why the router takes that detour has not been read.
- **Slew and capacitance: the electrical stage.** The earlier stages'
  net repair estimates each wire from the placement and passed over long
  detoured wires on extracted parasitics. The electrical stage, after the
  reroute stage, splits each signal net still over the slew or a
  capacitance limit on that stage's extracted parasitics at its routed
  wire, sizes up the drivers of short ones and routes the changes again.
  Run 114: no pin over a capacitance limit, and the only pins over the slew
  limit are on the clock trunk net clk_trunk1_307_net (4 at ss, 1.095 ns;
  2 at tt, 0.759 ns), which the stage leaves to the clock tree. The clean
  run of 859e217 had 49 pins over at ss (2.332 ns) and factor bank 1's
  dout0[2] at 28.06 fF.
- **Clock nets stay out of the net repair.** The patch stage's net repair
  had put two buf_6 into clk_trunk1_307_net (run 112, clk skew 1.772 ns on
  the final database); it now leaves clock nets alone, as the reroute and
  electrical stages do. check_clocks on run 114's final database: clk
  at 2.764 to 3.605 ns at ss, skew 0.841 ns and insertion over the limits
  of 0.6 and 3.5 ns (func and shift, FAIL); tt (0.495 ns) and ff
  (0.306 ns) pass.
  The latest sinks lie behind clk_trunk1_307_net, whose slew is over the
  limit (above).
- **Rule 1: layer departures of trunk nets routed again.** check_rules on
  run 114's final database: rule 1 4,925 departures, all of layer (met1,
  met2 and their vias of trunk nets that the ECO, patch, reroute and
  electrical stages route again with every other net), none of spacing;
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
  ECO 10; run 114: patch 25, reroute 26, electrical 21, finish 8; the
  sign-off command 51 min at -j 8. A clean build to GDS takes about
  2 h 55 min by these figures, within the 5-hour budget.

Other items:

- Scan: check_scan passes on run 114's final database (9 chains, 13,997
  flops, a 15,021-cycle pattern intact through each).
- Hand-off views (`make views`): LEF abstract, Liberty models per corner,
  each written in a session of its own, netlists, SPEF, SDC and pin table,
  with a check of the LEF's reserved met4 tracks and of the models' port
  timing against the flat block. Both checks fail on their bad cases. On
  run 114's final database the LEF passes; the models' output timing
  misses the flat block at scan_out[7] by 60.1 ps at ss, 34.2 ps at tt and
  23.1 ps at ff against 20 ps (FAIL); input timing matches.
- CI runs the flow through global placement, beside the function checks:
  11.0 minutes on a clean clone at 3e81acd.
- The LANES = 5 and 6 builds were measured with the bench run workload for
  the specification's cycle budget (9,114 and 7,761 cycles).
- `runs/signoff.csv` holds run 114's sign-off record.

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
taken further (record 022), and 112 to 114 the layout of the current flow
(record 023).
A figure of run 77 stands for the stock-tree layout only.

| target | limit | measured | run |
|---|---|---|---|
| carrier-slot period (bench_slot_cycles) | <= 9,000 cycles | 8,693 | bench workload at aebf262 |
| core clock, routed and extracted (ss) | 12.207 ns, WNS >= 0 | current RTL and flow: -0.46796 ns, 16 of 30,409 endpoints, TNS -2.088 ns (run 114, sign-off, missed); a clean run of 859e217: -1.0448 ns, 139 endpoints; earlier RTL: +0.053 ns (run 77) | runs 77, 114 |
| core clock, after the clock tree (ss, routed wire load) | 12.207 ns, WNS >= 0 | WNS -0.24 ns, TNS -0.64 ns (missed) | run 36 |
| core clock, placed (ss) | WNS no worse than -0.61 ns | -0.42 ns, TNS -70.85 ns (run 112, met) | run 112 |
| hold, func mode (all corners) | >= 0 | +0.021 ns (run 114, sign-off); +0.016 ns (run 77, earlier RTL) | runs 77, 114 |
| hold, shift mode | >= 0 | met at every corner (runs 77 and 114) | runs 77, 114 |
| utilization over the L core | 45% | 45.00% (44.96% for the earlier RTL) | run 102 |
| synthesized cells | 252,000 (twice the planned 126,000) | 126,472 (125,895 for the earlier RTL, run 19) | run 102 |
| die area, bounding box | 9,588,196 um² at most | 9,588,196 um² | frozen outline |
| clock skew / insertion delay (clk, ss) | 0.6 / 3.5 ns | 0.841 / 2.764 to 3.605 ns on run 114's final database (missed; tt 0.495 ns and ff 0.306 ns pass); 1.772 ns on run 112's final database, with two buffers in a trunk net (flow's report) | runs 112, 114 (own check) |
| clock-pin slew (tt) | 150 ps | within the limit (run 114, sign-off clocks pass); 158.17 ps, 2 pins over (run 106) | runs 106, 114 |
| global route overflow | 0 | 0 (run 112) | run 112 |
| pin slew (ss) | 0.75 ns | 4 pins over, worst 1.095 ns, all on the clock trunk net clk_trunk1_307_net (run 114, sign-off, missed); 49 pins, worst 2.332 ns, in a clean run of 859e217; 0 with the earlier RTL (run 77) | runs 77, 114 |
| detailed route violations | 0 | 0 (run 114, sign-off) | run 114 |
| antenna | 0 nets | 0 (run 114, sign-off) | run 114 |
| static IR drop | 3% per rail | pass (run 114, sign-off); 0.085% on each rail (runs 77 and 106) | runs 77, 106, 114 |
| manufacturability rules | 0 departures | run 114 (final database): rule 1 4,925, all of layer, rules 2 and 3 0 (missed); run 109: rule 1 9,682 | runs 109, 114 (own check) |
| scan shift through all chains | pass | pass, 9 chains, 13,997 flops, on run 114's final database | run 114 (own check) |
| bench, coverage, mutants | pass | pass: 12 bench runs, 99.6% of lines, 28 of 30 mutants and 17 of 20 in control logic | CI at aebf262 |
| sign-off logic checks on the routed netlist | pass | rtl, gatesim, equiv, structure, crossings pass (runs 77 and 114) | runs 77, 114 |
| DRC, LVS (sign-off) | pass | pass (runs 77 and 114) | runs 77, 114 |
| routing (sign-off) | pass | pass (run 114); run 109: 57 spacing faults | runs 109, 114 |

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
