# Bangweulu-MUD

`mud` is the joint-detection multiuser detector of a TD-SCDMA uplink
base-station chip. For every carrier-slot it factors the block-Toeplitz system
matrix by block Cholesky, whitens both data fields by substitution, searches
every symbol block with a K-best tree search (list of 8, QPSK, up to 16 codes)
and sends two 8-bit LLRs per symbol to the channel decoder. One flat level on
sky130hd, 81.92 MHz, with eight 512x32 SRAMs in an L-shaped outline.

![placed layout](runs/layout.png)

The picture shows run 21 after the clock tree: cells (orange) and SRAMs (blue) in the L core.

**Status: not signed off.** The design is placed and has its clock tree, but
there is no routed database, GDS or full sign-off run yet.

- Register stages in the MAC lanes, on the reciprocal square root and in the
  K-best row stage took the placed miss at the routed wire load from 0.83 to
  0.59 ns (run 19), within 5% of the period.
- After the clock tree the worst path, at -0.83 ns (run 21), is the corr
  receiver's lookup of a carrier's code count in the shadow settings. A
  registered lookup passed the bench, but its netlist placed at -3.26 ns
  (run 24), so it is not in yet, and RTL freeze is not declared.
- Global routing of the clock-tree database leaves an overflow of 3,590
  (run 23), all of it in the factor-bank block, where the north banks face
  their port-0 data pins into the strip under the notch. The placement alone
  routes without overflow (run 22), so the overflow comes with repair and the
  clock tree there. With it the incremental routes of the repair step do not
  end, so the floorplan of the bank block comes next.

Every open item is listed in `signoff/pending`.

## Targets and results

Runs are numbered as in `runs/README.rst`.

| target | limit | measured | run |
|---|---|---|---|
| carrier-slot period (bench_slot_cycles) | <= 9,000 cycles | 8,693 | bench workload |
| core clock, after the clock tree (ss, routed wire load) | 12.207 ns, WNS >= 0 | WNS -0.83 ns, TNS -134 ns (missed) | run 21 |
| core clock, placed (ss, routed wire load) | WNS no worse than -0.61 ns | -0.59 ns | run 19 |
| hold (ff) | >= 0 | +0.05 ns | run 21 |
| utilization over the L core | 45% | 44.96% | run 19 |
| synthesized cells | about 37,000 (limits: 74,000 planned) | 125,895 (missed) | run 19 |
| clock skew / insertion delay (clk, ss) | 0.6 / 3.5 ns | 1.47 / 4.41 to 5.88 ns (missed) | run 21 |
| global route overflow | 0 | 0 at the old wire load (runs 7, 8); 3,590 at the calibrated load with the trunk rule off (run 23) | runs 7, 8, 23 |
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
