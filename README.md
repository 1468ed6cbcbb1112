# Bangweulu-MUD

`mud` is the joint-detection multiuser detector of a TD-SCDMA uplink
base-station chip. For every carrier-slot it factors the block-Toeplitz system
matrix by block Cholesky, whitens both data fields by substitution, searches
every symbol block with a K-best tree search (list of 8, QPSK, up to 16 codes)
and sends two 8-bit LLRs per symbol to the channel decoder. One flat level on
sky130hd, 81.92 MHz, with eight 512x32 SRAMs in an L-shaped outline.

![placed layout](runs/layout.png)

The picture shows run 54, the routed layout with fill after the ECO stage: cells (orange) and SRAMs (blue) in the L core.

**Status: not signed off.** The ECO stage now runs to its end (run 54), and
sign-off has judged its GDS (run 55) in every check but drc, record and the
function checks that the RTL alone decides (bench, coverage, mutants, rtl;
CI runs them). The DRC deck had not ended when the session landed; the only full run on a routed GDS is still
run 49's (SIGNOFF FAIL; DRC and LVS passed there). `make signoff` has not
been run from a clean checkout to its end.

- Run 55 against run 49: setup -0.61 ns on 2 endpoints (was -2.61 ns on 255,
  TNS -143.8 ns), 95 slew pins at ss (was 665, worst 1.60 ns instead of
  5.79 ns), 1 capacitance pin (was 5), 43 antenna nets (was 129). Shift-mode
  hold into the synchronizers is met: the shift SDC now has the func SDC's
  hold exception between clk and ring_clk.
- The ECO stage routes the detoured signal nets again on their own (669
  nets, guides 801 to 535 mm) and gives every incremental route three
  overflow rounds: its repair stage took 379 s instead of 3,686 s. Its
  detailed route left 4 met2 shorts of two nets across two SRAMs after 64
  passes, and sign-off's routing check fails on them; the decks have not yet
  judged them. Run 55's verdict is SIGNOFF FAIL.
- Run 54 also put clock buffers over the far sinks of six clock nets for
  clock-pin slew. That made things worse (391 ps at tt on 54 pins, clk skew
  1.39 ns at ss, port skew 0.80 ns, hold misses of up to -0.36 ns into the
  ring node's input registers), and the flow no longer does it. The build
  folder's database still has them.
- Own checks on run 54's database: scan shift passes through all nine
  chains; rules 2 and 3 have no departure, rule 1 has 3,060; the clock check
  passes at ff and fails at ss and tt.
- RTL freeze is declared (below).

Every open item is listed in `signoff/pending`.

## Targets and results

Runs are numbered as in `runs/README.rst`.

| target | limit | measured | run |
|---|---|---|---|
| carrier-slot period (bench_slot_cycles) | <= 9,000 cycles | 8,693 | bench workload |
| core clock, routed and extracted (ss) | 12.207 ns, WNS >= 0 | WNS -0.61 ns, 2 endpoints, TNS -0.63 ns (missed; run 49: -2.61 ns, 255 endpoints) | run 55 |
| core clock, after the clock tree (ss, routed wire load) | 12.207 ns, WNS >= 0 | WNS -0.24 ns, TNS -0.64 ns (missed) | run 36 |
| core clock, placed (ss, routed wire load) | WNS no worse than -0.61 ns | -0.32 ns (run 35); -0.17 ns (run 25, reproduced by CI) | runs 25, 35 |
| hold, func mode (all corners) | >= 0 | -0.36 ns at ss, -0.16 ns at ff, 5 to 9 endpoints from ring_in_data (missed; met in run 49) | run 55 |
| hold, shift mode | >= 0 | as func mode; the 90 synchronizer misses of run 49 are gone (missed) | run 55 |
| utilization over the L core | 45% | 44.96% | runs 19, 35 |
| synthesized cells | about 37,000 (limits: 74,000 planned) | 125,895 (missed) | run 19 |
| clock skew / insertion delay (clk, ss) | 0.6 / 3.5 ns | 1.39 / 4.05 to 5.45 ns (missed; run 47: 0.91 / 4.07 to 4.98 ns) | run 54 |
| clock-pin slew (tt) | 150 ps | 391.01 ps on 54 pins (missed; run 49: 312.67 ps on 34) | run 55 |
| global route overflow | 0 | 0 | run 46 |
| detailed route violations | 0 | 4 after the ECO stage (met2 shorts of two nets across two SRAMs; run 47: 0) | run 54 |
| antenna | 0 nets | 43 nets (missed; run 49: 129) | run 55 |
| static IR drop | 3% per rail | passes (run 49: 0.085% on VDD and VSS) | run 55 |
| manufacturability rules | 0 departures | rules 2 and 3: 0; rule 1: 3,060 (missed; run 49: 2,218) | run 54 |
| scan shift through all chains | pass | pass, 9 chains, 13,969 flops | run 54 |
| bench, coverage, mutants | pass | pass | run 49 |
| sign-off logic checks on the routed netlist | pass | gatesim, equiv, structure, crossings pass (rtl: run 49) | run 55 |
| DRC, LVS (sign-off) | pass | LVS: 923 faults at two SRAMs' edges from the same shorts (missed); DRC not ended on this GDS (run 49: both pass) | run 55 |
| routing (sign-off) | pass | 4 met2 shorts of two nets with two SRAMs (missed; run 49: pass) | run 55 |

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
| flow/ | Tcl flow: synthesis, floorplan, power grid, placement, clock tree, routing, ECO and patch |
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
