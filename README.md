# Bangweulu-MUD

`mud` is the joint-detection multiuser detector of a TD-SCDMA uplink
base-station chip. For every carrier-slot it factors the block-Toeplitz system
matrix by block Cholesky, whitens both data fields by substitution, searches
every symbol block with a K-best tree search (list of 8, QPSK, up to 16 codes)
and sends two 8-bit LLRs per symbol to the channel decoder. One flat level on
sky130hd, 81.92 MHz, with eight 512x32 SRAMs in an L-shaped outline.

![placed layout](runs/layout.png)

The picture shows run 14 after the clock tree: cells (orange) and SRAMs (blue) in the L core.

**Status: not signed off.** The design is placed and has its clock tree, but
there is no routed database, GDS or full sign-off run yet. Global routing of
the clock-tree database showed that the placement estimate of the wires was
about half the routed load, so the flow now estimates wires at the routed
load; at that load the placed design missed 12.207 ns by 2.5 ns, because
synthesis had merged the MAC lanes' own pipeline registers into one that
drove all four lanes. Synthesis now keeps them apart, which took the miss to
0.74 ns after the clock tree (run 14). At the calibrated load, global routing
has not converged on either netlist (runs 12 and 16), so nothing is routed yet.
RTL freeze is not declared: these results still call for changes to the
netlist. Every open item is listed in `signoff/pending`.

## Targets and results

Runs are numbered as in `runs/README.rst`.

| target | limit | measured | run |
|---|---|---|---|
| carrier-slot period (bench_slot_cycles) | <= 9,000 cycles | 8,693 | bench workload |
| core clock, after the clock tree (ss, routed wire load) | 12.207 ns, WNS >= 0 | WNS -0.74 ns, TNS -44.6 ns (missed) | run 14 |
| core clock, placed (ss, routed wire load) | WNS no worse than -0.61 ns | -0.83 ns (missed) | run 13 |
| hold (ff) | >= 0 | +0.05 ns | run 14 |
| utilization over the L core | 45% | 45.00% | run 13 |
| synthesized cells | about 37,000 (limits: 74,000 planned) | 127,783 (missed) | run 13 |
| clock skew / insertion delay (clk, ss) | 0.6 / 3.5 ns | 1.50 / 4.56 to 6.06 ns (missed) | run 14 |
| global route overflow | 0 | 0 at the old wire load (runs 7, 8); not converged at the calibrated load (runs 12, 16) | runs 7, 8, 12, 16 |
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
