Routing tiles at the SRAM faces, the strip under the notch, registers between distant points
============================================================================================

Where the overflow of run 23 lay
--------------------------------

We sorted the 3,321 entries of run 23's congestion report by place:

================================================  ========
where                                             overflow
================================================  ========
outside the die, in the notch (no capacity)       1,300
over bank 1 (1,606 of it on tiles of no capacity) 1,645
the strip between the north banks and the notch   609
the middle channel                                12
================================================  ========

The nets there were the port-0 nets of banks 1 and 3 and registers of the
engine. Global placement had put about 7,600 logic cells in the strip
(x from 2,190 um east, y above the north banks). Among them were 789
registers of lane 3, 107 of lane 1 and 380 of the engine's write queues.
Repair and the clock tree had added 1,641 buffers there. Their nets ran west
through the strip, which has only met1 and met3 for horizontal wires. The
router then detoured over bank 1 and through the notch. Bank 1's north face,
with its 72 data pins, lay 6.28 um into a 6.9 um routing tile.

Floorplan changes
-----------------

* A placement blockage over the strip, above the banks' 60 um soft channel
  and east to the core edge. It is hard during global placement and soft
  afterwards. With the strip hard throughout, the legalizer found no site
  within its reach for 13 of the buffers that repair_design inserted
  (DPL-0036), and the stage failed.
* Macro faces on the routing tiles. The global router's tiles are 6.9 um
  squares from the die origin. Each SRAM is moved away from its neighbour, in
  steps of the site width in x and the met3 pitch in y, until a chosen face
  reaches a chosen depth into its tile. Three rules were tried:

===  =========================================================  ================
run  rule                                                       GR overflow
===  =========================================================  ================
28   data and port-0 control faces 0.5 to 1.2 um into the tile  112
31   north faces 0.4 to 0.9 um into the tile                    78
37   north faces 0.54 to 0.61 um into the tile                  see below
===  =========================================================  ================

In run 28, 91 of the 92 entries lay in the one tile row at y = 489.9 um,
where the south banks' north faces (dout1) reached 1.44 um into their tiles.
The last was at sm_buffer0's north face. In run 31, with the north faces
0.74 to 0.86 um into their tiles, all 62 overflow of the congestion report
lay at north faces again: the south banks' (44) and those of the two input
buffers in R0 (18). Those tiles had a capacity of 0 or 1 toward the tile
above. 45 of the 62 were on nets that repair had made, the rest on the
SRAMs' read-data nets. No south face overflowed in either run, at 1.1 or
1.8 um. The north faces that did not overflow at 0.74 to 0.86 um are data
faces, probably because their nets leave along the face rather than
northward; we did not check this.

The SRAM's obstruction stops 0.62 um inside its outline on every layer, and
its pins reach 1.06 um in from the edge. A north face 0.54 to 0.61 um into
its tile keeps the obstruction in the tile below and puts the pins' centres
in the tile itself. That is the rule of run 37. Against run 25 it moves the bank
block 12.9 to 13.6 um north and the input buffers 33 to 76 um north; no
channel becomes narrower.

Registers between distant points
--------------------------------

Global placement is driven by wirelength, so a register whose D side and
Q side lie far apart can sit anywhere on the line between them.

* The engine's ``engine_bank_address`` registers feed only the factor banks'
  own address registers. Run 25 put ``engine_bank_address[24]`` at the
  core's south edge, 1.9 mm from the logic that drives its D pin. That logic
  is the issue address, about 40 cells deep. With the wire on top, the path
  family started repair_timing at -4.33 ns (run 25), -6.52 ns (run 29) and
  -9.25 ns (run 24). It set how well repair ended, which is why small netlist
  changes moved the placed result so much. Run 32 moves each of those 36
  registers onto the cell that drives its D pin, after global placement and
  before legalization. Repair then started at -4.04 ns on another path.
* The SRAMs' read registers. An SRAM output arrives about 1 ns after its
  clock at the slow corner. On global routes (run 34) the worst path was bank
  2's dout1 into its port-1 read register, at -1.01 ns, over 14 buffers.
  Run 38 also moves each register that an SRAM output drives (288 of them)
  onto that pin.

Results
-------

ss_100C_1v60 with the calibrated wire load before routing, hold at
ff_n40C_1v95. Runs 26, 29 to 34 and 38 to 40 ran in copies of the
repository with the changes named and are not in the flow; runs 35 to 37 ran
in a copy whose files for those stages are the committed ones.

====  ================================  =========  ==========  ======  ======
run   stage, change                     WNS (ns)   TNS (ns)    hold    GR ovf
====  ================================  =========  ==========  ======  ======
19    placement (before)                -0.59      -67
25    placement, faces, strip           -0.17      -0.75
26    run 25 and the corr receiver fix  -0.76      -57.93
27    clock tree on 25                  -0.16      -1.34       +0.05
28    global route on 27                -0.13                  +0.02   112
29    placement, north faces            -0.17      -0.99
30    clock tree on 29                  -0.11      -0.36       +0.05
31    global route on 30                -0.25                  +0.01   78
32    run 29 and address registers      -0.15      -0.59
33    clock tree on 32                  -0.27      -1.50       +0.05
34    global route on 33                -1.01                  -0.03   80
35    placement, north-face band        -0.32      -35.61
36    clock tree on 35                  -0.24      -0.64       +0.05
37    global route and repair on 36     -0.02      -0.02       +0.03   0
38    run 35 and SRAM read registers    -0.30      -3.10
39    clock tree on 38                  -0.41      -33.69      +0.05
40    global route and repair on 39     -0.11      -0.49       +0.04   0
====  ================================  =========  ==========  ======  ======

Global route with the north-face band
-------------------------------------

Run 37 routed globally without overflow in 2 minutes (10 to 12 minutes with
overflow)::

   Layer    Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
   met1     1166936    472663   40.50%      0 / 0 / 0
   met2     1132456    324294   28.64%      0 / 0 / 0
   met3      897095    154381   17.21%      0 / 0 / 0
   met4      410805     41971   10.22%      0 / 0 / 0
   Total    3607292    993309   27.54%      0 / 0 / 0

Setup on global routes was -0.21 ns before repair. repair_design (3 buffers,
119 cells resized), repair_timing and the incremental routes took 4 minutes
and left -0.02 ns. Antenna repair added 1,217 diodes in three rounds. One diode
stood against a register with the rule padding, and check_placement stopped
the stage. The diodes are now legalized again between two incremental routes,
and the stage wrote 5_1_grt.odb in 8 minutes. clk insertion on global routes
is 4.03 to 4.92 ns and the skew 0.89 ns. Run 40 (the read-register move of
run 38) also routed without overflow, so the band holds on a second
placement. Its timing was no better (-0.11 ns, TNS -0.49 ns), so the move is
not in the flow.

Clock tree: run 36 had clk insertion 4.30 to 5.25 ns and 0.95 ns of skew,
run 27 clk insertion 4.60 to 5.66 ns and 1.06 ns of skew,
run 30 4.66 to 6.05 and 1.39 ns, run 33 4.66 to 5.97 and 1.31 ns (run 21:
4.41 to 5.88 and 1.47 ns). In run 27 the latest pins were bank 3's address
registers, the farthest from the clk pin, and the earliest K-best registers. The tree
builder's ``-balance_levels`` gave an identical tree on run 25's database
(same buffer count and figures) and was not adopted.

In runs 28 and 31 the overflow left after global routing stopped the route
stage. repair_design added 44 buffers in run 28. The incremental route
after it ran for 38 minutes (run 28) and 25 minutes (run 31) and then stopped
with GRT-0232 (routing congestion too high). No 5_1_grt.odb was written.
Run 34 was stopped once its global route had shown the same overflow.

A clean clone of the run-25 commit passed .ci/run in 67 minutes and placed
at the same -0.17 ns.

The corr receiver change (run 26, as in run 24) is not in. Its placement
came out worse again, and its own path was not the worst after the clock
tree in runs 27, 30 and 33.

Detailed route of run 37 (run 41)
---------------------------------

On 12 threads the detailed router's first pass took 20 minutes and left
134,254 violations, and the second pass 25 minutes and 102,504. It used
7.4 GB. After the first pass, met1 carried 3.39 m of the 7.15 m of wire, and
nearly every violation was on met1::

   Viol/Layer        mcon    met1   met2   met3   met4
   Cut Spacing        199       0      0      0      0
   Metal Spacing        0   17965   2263   1589    179
   Recheck              0    7279   2670    955    270
   Short               30   87158   9259   4096    116

A fall of a quarter a pass does not converge in the session, so the run was
stopped in its third pass. The global route left met1 at 40.5% use with an
adjustment of 0.2. Next is a higher met1 adjustment in the global step,
judged by the first passes of the detailed router.

Not run
-------

The rest of detailed routing, the ECO, fill, GDS and the full sign-off run
were not reached.
