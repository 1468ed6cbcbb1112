# Bangweulu-MUD

`mud` is the joint-detection multiuser detector of a TD-SCDMA uplink
base-station chip. For every carrier-slot it factors the block-Toeplitz system
matrix by block Cholesky, whitens both data fields by substitution, searches
every symbol block with a K-best tree search (list of 8, QPSK, up to 16 codes)
and sends two 8-bit LLRs per symbol to the channel decoder. One flat level on
sky130hd, 81.92 MHz, with eight 512x32 SRAMs in an L-shaped outline.

![placed layout](runs/layout.png)

The picture shows run 76, the routed layout after the reroute stage: cells (orange) and SRAMs (blue) in the L core.

**Status: not signed off.** The last full sign-off run (run 77, on run
76's GDS) ends SIGNOFF OPEN: 28 checks pass and only size is open, which
the locked limits set at 111,000 cells against the requirements' plan of
about 37,000. Run 77 ran in a copy of the repository whose flow/ and
signoff/ folders are those of commit 2471065, the flow as landed; build/
holds run 76's results. In build/ itself, run 75 (on run 74's GDS, the
flow of commit 15ae7d1) ended SIGNOFF OPEN with size and electrical open.
Every miss is listed in `signoff/pending`. No run was made by `make
signoff` from a clean checkout to its end.

- Setup +0.053 ns at ss and hold +0.016 ns at ff (run 70: -0.098 ns).
- Routing, antenna, lvs and drc pass (run 70: one short and three
  antenna nets). The reroute stage runs in rounds: it routes again every net
  whose guides cross an SRAM after its incremental route, and mends what its
  first round's route left.
- No pin over the slew, capacitance or fanout limits at any corner (run
  75: two pins at 0.78 ns at ss): long single-load nets get a buffer on
  their routed wire.
- Clock-pin slew at tt 142.84 ps at most, under 150 ps (run 70: 163.67
  ps on 13 pins): the diodes that the clock leaf splits had left on the old
  leaf nets now follow their registers.
- Own clock check: clk 4.06 to 5.01 ns and skew 0.95 ns at ss against 3.5
  and 0.6 ns; tt and ff pass.
- Own checks on run 76's database: scan shift passes through all nine
  chains; rules 2 and 3 have no departure, rule 1 has 3,053 (run 69:
  3,347).
- size: 119,970 cells against the locked limits' 111,000; the requirements
  plan about 37,000, which the locked figure does not match either.
- RTL freeze is declared (below).

Every open item is listed in `signoff/pending`.

## Targets and results

Runs are numbered as in `runs/README.rst`.

| target | limit | measured | run |
|---|---|---|---|
| carrier-slot period (bench_slot_cycles) | <= 9,000 cycles | 8,693 | bench workload |
| core clock, routed and extracted (ss) | 12.207 ns, WNS >= 0 | WNS +0.053 ns (run 70: -0.098 ns) | run 77 |
| core clock, after the clock tree (ss, routed wire load) | 12.207 ns, WNS >= 0 | WNS -0.24 ns, TNS -0.64 ns (missed) | run 36 |
| core clock, placed (ss, routed wire load) | WNS no worse than -0.61 ns | -0.32 ns (run 35); -0.17 ns (run 25, reproduced by CI) | runs 25, 35 |
| hold, func mode (all corners) | >= 0 | +0.016 ns | run 77 |
| hold, shift mode | >= 0 | met at every corner | run 77 |
| utilization over the L core | 45% | 44.96% | runs 19, 35 |
| synthesized cells | about 37,000 (limits: 74,000 planned) | 125,895 (missed) | run 19 |
| clock skew / insertion delay (clk, ss) | 0.6 / 3.5 ns | 0.953 / 4.058 to 5.011 ns (missed); tt and ff pass | run 76 (own check) |
| clock-pin slew (tt) | 150 ps | 142.84 ps (run 70: 163.67 ps on 13 pins) | run 77 |
| global route overflow | 0 | 0 | run 46 |
| pin slew (ss) | 0.75 ns | 0 pins over (run 75: 2 pins, 0.7836 ns) | run 77 |
| detailed route violations | 0 | 0 | run 76 |
| antenna | 0 nets | 0 | run 77 |
| static IR drop | 3% per rail | 0.085% on each rail | run 77 |
| manufacturability rules | 0 departures | rules 2 and 3: 0; rule 1: 3,053 (missed; run 69: 3,347) | run 76 (own check) |
| scan shift through all chains | pass | pass, 9 chains, 13,969 flops | run 76 (own check) |
| bench, coverage, mutants | pass | pass | run 77 |
| sign-off logic checks on the routed netlist | pass | rtl, gatesim, equiv, structure, crossings pass | run 77 |
| DRC, LVS (sign-off) | pass | pass | run 77 |
| routing (sign-off) | pass | pass, 0 shorts | run 77 |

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

    make ci          # the test command: function checks, model checks, flow through placement, early sign-off
    make place       # synthesis, floorplan and placement into build/mud
    make signoff     # the whole flow to GDS and the full sign-off run

`build/` is a scratch folder and may be a link to a cache. Every result is
rebuilt from the committed files.
