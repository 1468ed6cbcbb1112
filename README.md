# Bangweulu-MUD

`mud` is the joint-detection multiuser detector of a TD-SCDMA uplink
base-station chip. For every carrier-slot it factors the block-Toeplitz system
matrix by block Cholesky, whitens both data fields by substitution, searches
every symbol block with a K-best tree search (list of 8, QPSK, up to 16 codes)
and sends two 8-bit LLRs per symbol to the channel decoder. One flat level on
sky130hd, 81.92 MHz, with eight 512x32 SRAMs in an L-shaped outline.

![placed layout](runs/layout.png)

The picture shows run 49, the routed layout with fill: cells (orange) and SRAMs (blue) in the L core.

**Status: not signed off.** The design is routed without a violation of the
router's rules, and one full sign-off run has been made on its GDS (run 49),
with the route stage's database: the ECO stage did not end in the session.
Its verdict is SIGNOFF FAIL. Seven checks passed every item of their own and
failed only on pending rows that no longer applied; those rows are removed.
Five checks stay open: size, antenna, slack, clocks and electrical. DRC,
LVS and the routing check pass. `make signoff` has not yet been run from a
clean checkout to its end: the ECO stage's detailed route (run 50) was
stopped after three passes (18,977 violations left).

- Detailed routing converges: 0 violations after 25 passes in 66 minutes on
  12 threads (run 47; run 41 left 102,504 after two passes). The global
  router now reserves half of met1 and a third of met2, since the cells'
  own met1 and the pin vias use them, and the detailed router's first pass
  left 80,589 violations instead of 134,254.
- The overflow rounds of global routing detour the nets that cross full
  tiles. The clock nets are therefore routed again on their own at the end
  of the global step, and the tree keeps its figures after routing: clk
  insertion 4.07 to 4.98 ns, skew 0.91 ns at ss (4.03 to 4.92 and 0.89 ns on
  run 37's global routes). Signal nets keep their detours: the worst setup
  path, -2.61 ns, crosses a net of 0.79 pF from bank 3.
- In run 49, setup misses by 2.61 ns (255 endpoints), hold in shift mode by
  1.67 ns on the 90 synchronizer inputs between clk and ring_clk (the shift
  SDC lacks the func SDC's hold exception between the clocks), 665 pins
  exceed the slew limit and 129 nets the antenna ratio. The ECO stage
  repairs these on the extracted parasitics; its repair reached a setup TNS
  of -2.4 ns with one endpoint left before its route (run 50), but its
  detailed route had not ended when the session closed.
- Own checks on run 49's database: scan shift passes through all nine
  chains; rules 2 and 3 have no departure, rule 1 has 2,218 (met1 and met2
  near the pins of 207 trunk clock nets); the clock check passes at tt and
  ff and fails at ss.
- RTL freeze is declared (below).

Every open item is listed in `signoff/pending`.

## Targets and results

Runs are numbered as in `runs/README.rst`.

| target | limit | measured | run |
|---|---|---|---|
| carrier-slot period (bench_slot_cycles) | <= 9,000 cycles | 8,693 | bench workload |
| core clock, routed and extracted (ss) | 12.207 ns, WNS >= 0 | WNS -2.61 ns, 255 endpoints, TNS -143.8 ns (missed) | run 49 |
| core clock, after the clock tree (ss, routed wire load) | 12.207 ns, WNS >= 0 | WNS -0.24 ns, TNS -0.64 ns (missed) | run 36 |
| core clock, placed (ss, routed wire load) | WNS no worse than -0.61 ns | -0.32 ns (run 35); -0.17 ns (run 25, reproduced by CI) | runs 25, 35 |
| hold, func mode (all corners) | >= 0 | met | run 49 |
| hold, shift mode | >= 0 | -1.67 ns at ss, -0.73 ns at ff, 90 endpoints (missed) | run 49 |
| utilization over the L core | 45% | 44.96% | runs 19, 35 |
| synthesized cells | about 37,000 (limits: 74,000 planned) | 125,895 (missed) | run 19 |
| clock skew / insertion delay (clk, ss) | 0.6 / 3.5 ns | 0.91 / 4.07 to 4.98 ns routed (missed) | run 47 |
| clock-pin slew (tt) | 150 ps | 312.67 ps on 34 pins (missed) | run 49 |
| global route overflow | 0 | 0 | run 46 |
| detailed route violations | 0 | 0 | run 47 |
| antenna | 0 nets | 129 nets (missed; repaired in the ECO stage, which did not end) | run 49 |
| static IR drop | 3% per rail | 0.085% on VDD and VSS | run 49 |
| manufacturability rules | 0 departures | rules 2 and 3: 0; rule 1: 2,218 (missed) | run 49 |
| scan shift through all chains | pass | pass, 9 chains, 13,969 flops | run 49 |
| bench, coverage, mutants | pass | pass | run 49 |
| sign-off logic checks on the routed netlist | pass | gatesim, equiv, rtl, structure, crossings pass | run 49 |
| DRC, LVS, routing (sign-off) | pass | pass (236 DRC rules, no marker; no open or short) | run 49 |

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
| flow/ | Tcl flow: synthesis, floorplan, power grid, placement, clock tree, routing, ECO |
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
