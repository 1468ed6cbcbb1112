# Bangweulu-MUD

`mud` is the joint-detection multiuser detector of a TD-SCDMA uplink
base-station chip. For every carrier-slot it factors the block-Toeplitz system
matrix by block Cholesky, whitens both data fields by substitution, searches
every symbol block with a K-best tree search (list of 8, QPSK, up to 16 codes)
and sends two 8-bit LLRs per symbol to the channel decoder. One flat level on
sky130hd, 81.92 MHz, with eight 512x32 SRAMs in an L-shaped outline.

![placed layout](runs/layout.png)

The picture shows run 37 after global routing: cells (orange) and SRAMs (blue) in the L core.

**Status: not signed off.** The design is placed, has its clock tree and is
routed globally without overflow, but there is no detailed route, GDS or
full sign-off run yet.

- Global routing ends with no overflow (run 37; 3,590 in run 23). Two
  floorplan rules did it: every SRAM's north face lies 0.54 to 0.61 um into
  its 6.9 um routing tile, so that the macro's obstruction stays in the tile
  below, and the strip between the north banks and the notch is kept free of
  logic in global placement. The route stage's repair and antenna steps then
  took 6 minutes instead of failing after 25 to 38 minutes (runs 28, 31).
- The engine's bank address registers are moved onto their driving logic
  after global placement. Their position along the line to the banks had
  made placement swing between -0.17 and -3.26 ns with small netlist changes.
- On global routes after repair, setup is -0.02 ns (TNS -0.02 ns) and hold
  +0.03 ns; clk insertion is 4.03 to 4.92 ns and skew 0.89 ns, against 3.5
  and 0.6 ns (run 37).
- Detailed routing of run 37 (run 41) left 134,254 violations after its
  first pass (20 minutes) and 102,504 after the second (25 minutes), nearly
  all shorts and spacing on met1. At that rate it would not have converged,
  and it was stopped. The met1 load of the global route is the next thing to
  change. The corr receiver change is still out, and RTL freeze is not
  declared.

Every open item is listed in `signoff/pending`.

## Targets and results

Runs are numbered as in `runs/README.rst`.

| target | limit | measured | run |
|---|---|---|---|
| carrier-slot period (bench_slot_cycles) | <= 9,000 cycles | 8,693 | bench workload |
| core clock, on global routes (ss) | 12.207 ns, WNS >= 0 | WNS -0.02 ns, TNS -0.02 ns (missed) | run 37 |
| core clock, after the clock tree (ss, routed wire load) | 12.207 ns, WNS >= 0 | WNS -0.24 ns, TNS -0.64 ns (missed) | run 36 |
| core clock, placed (ss, routed wire load) | WNS no worse than -0.61 ns | -0.32 ns (run 35); -0.17 ns (run 25, reproduced by CI) | runs 25, 35 |
| hold (ff) | >= 0 | +0.03 ns on global routes | run 37 |
| utilization over the L core | 45% | 44.96% | runs 19, 35 |
| synthesized cells | about 37,000 (limits: 74,000 planned) | 125,895 (missed) | run 19 |
| clock skew / insertion delay (clk, ss) | 0.6 / 3.5 ns | 0.89 / 4.03 to 4.92 ns on global routes (missed) | run 37 |
| global route overflow | 0 | 0 | run 37 |
| static IR drop | 3% per rail | not measured yet | |
| manufacturability rules | 0 departures | rules 2 and 3: 0 on the placed database; rule 1 needs routing | |
| bench, coverage, mutants | pass | pass (11 runs, 28/30 and 16/20 mutants) | CI |
| sign-off logic checks before routing | pass | run 11 (merged registers): structure, equiv, gatesim, crossings pass, rtl failed on re-encoded state registers; run 15 (kept apart, -nofsm): structure, equiv, crossings and rtl pass | runs 11, 15 |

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
