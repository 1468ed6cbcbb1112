Floorplan and clocking
======================

The block is flat and L-shaped. Its bounding rectangle is 3:2 (width to
height) and the northeast quarter is cut out for the fronthaul interface
block. The eight SRAMs sit in the two arms: the four input buffers in a column
near the west edge, and the factor banks in a 2 by 2 block at the east end of
the south arm, under the notch. The logic fills the elbow between them, and
the stream pins sit on the edges next to the macros that they write.

Every size below is computed by the floorplan script from the synthesized
netlist. The figures are those of the netlist with the lane registers kept apart
(LANES = 4, with the lane register stages, runs 19 and 37 in the run table) and change with the netlist
until the outline is frozen at RTL freeze.

Outline
-------

Utilization is standard-cell area plus macro area over the L-shaped core
area, 45% at the start. The cell area is taken after the flops have been
replaced by scan flops, because those are in the design from the first
floorplan on. Tap cells, which the floorplan adds afterwards, are not counted.

With a die height *h*, a width of 1.5 *h*, the notch a quarter of the bounding
rectangle and a core margin of *mx* = 10.12 um (22 sites) and *my* = 10.88 um
(4 rows), the L core area is

    A = (1.5 h - 2 mx) (h - 2 my) - 0.375 h²

and the script solves A = (cells + macros) / 0.45 for *h*. The width is then
rounded to 0.92 um and the height to 5.44 um, so that the notch corner falls
on the site and row grid.

=============================  ==================================
quantity                       value
=============================  ==================================
cells after scan replacement   896,929 um²
macros                         8 × 683.10 × 416.54 = 2,276,308 um²
L core area                    7,057,909 um²
utilization                    44.96%
die bounding box               3,790.40 × 2,529.60 um
notch corner (die)             (1,895.20, 1,264.80)
core bounding box              (10.12, 10.88) to (3,780.28, 2,518.72)
notch corner (core)            (1,885.08, 1,253.92)
=============================  ==================================

The die is drawn as a six-vertex polygon (``initialize_floorplan -die_area``
with the vertex list), and the core as the matching inset polygon. OpenROAD
then creates rows only inside the L, and the power grid stops at the notch, so
no blockage is needed over the notch.

Macros
------

Every SRAM has pins on all four sides and obstructs met1 to met4, so each keeps
a pin channel on all four sides and none is flush with the core edge. A
channel is at least 60 um wide, and 100 um where it carries the data pins of
two macros. In every orientation used here the data pins (din0 and dout0 on
one face, dout1 on the other) are on the north and south faces, so every
channel between two stacked macros is 100 um. The east and west faces carry
only address and control pins. The control pins of port 0 (addr0, csb0, web0,
clk0) are on the west face in R0, those of port 1 (addr1, csb1) on the east
face.

Input buffers. The column stands 60 um from the west core edge and is centred
in the height. From the south: mf_buffer0 (MX), mf_buffer1 (R0), sm_buffer0
(MX), sm_buffer1 (R0). Within each pair the port-0 faces meet in the pair
channel, so a stream's write data, the registers at the macro and the stream
pins share one channel. The port-0 control pins face the west channel, where
the receivers sit, and the port-1 control pins face the logic to the east.

Factor banks. The block is placed against the south and east channels under
the notch. The south row is R0 and the north row MX, so that both rows face
dout1 into the middle channel, where the K-best reads them. The east column is
mirrored (MY and R180), so that the addr1 and csb1 pins of all four banks face
the middle vertical channel as well. Banks 0 and 1 form the west column,
nearest the lanes.

================  =====================  ============  ======================
macro             lower left (um)        orientation   faces the channel of
================  =====================  ============  ======================
mf_buffer0        (75.44, 322.32)        MX            port 0 to mf_buffer1
mf_buffer1        (75.44, 839.80)        R0            port 0 to mf_buffer0
sm_buffer0        (75.44, 1,398.76)      MX            port 0 to sm_buffer1
sm_buffer1        (75.44, 1,916.24)      R0            port 0 to sm_buffer0
factor bank 0     (2,248.94, 87.72)      R0            dout1 north
factor bank 1     (2,248.94, 605.20)     MX            dout1 south
factor bank 2     (3,036.46, 87.72)      MY            dout1 north, addr1 west
factor bank 3     (3,036.46, 605.20)     R180          dout1 south, addr1 west
================  =====================  ============  ======================

==========================================  ==========
channel                                     width (um)
==========================================  ==========
west core edge to the buffer column         65.32
between the four buffers (three channels)   100.94, 142.42, 100.94
south and north ends of the column          311.44, 185.94
south core edge to the bank block           76.84
between the bank rows                       100.94
between the bank columns                    104.42
bank block to the east core edge            60.72
bank block to the notch edge                232.18
notch corner to the bank block (K-best)     363.86
==========================================  ==========

Macro positions are snapped to the site width (0.46 um) in x and to the met3
track pitch (0.68 um) in y, rounding away from the neighbour, so no channel
falls below its nominal width. Each macro then moves further away from its
neighbour, in the same steps, until its faces sit right on the global
router's tiles. The tiles are 6.9 um squares from the die origin. The SRAM's
obstruction stops 0.62 um inside its outline on every layer, and its pins
reach 1.06 um in from the edge. Where the obstruction enters a tile, that tile
keeps almost no capacity toward the tile above it, and nets that leave a
north face northward overflow there (runs 28 and 31, with the north faces
0.74 to 1.44 um into their tiles). Every north face is therefore placed 0.54
to 0.61 um into its tile: the obstruction stays in the tile below and the
pins' centres lie in the tile itself. South faces did not overflow at 1.1
and 1.8 um and need no rule. In x the port-0 control face (10 pins) reaches
0.4 to 0.9 um into its tile.

Soft placement blockages cover every macro with a 60 um channel
around it, out to the core edge, so that global placement leaves the pin
channels to the router.

The strip between the north banks and the notch edge gets a placement
blockage above that 60 um channel, as far east as the core edge. Global
placement had put about 7,600 logic cells there (run 21), among them
registers of lanes 1 and 3 and of the engine's write queues. Their nets ran
west through the strip beside the port-0 data of banks 1 and 3, and global
routing overflowed there and detoured through the notch (run 23).
The blockage is hard during global placement and soft from then on. Repair
buffers need it: with the strip hard, the legalizer found no site within its
reach for 13 of them.

After global placement the place stage moves each of the engine's 36
``engine_bank_address`` registers onto the cell that drives its D pin. Those
registers feed only the banks' own address registers, so placement driven by
wirelength left them anywhere between the engine and the banks, far from
their deep address logic (run records, "Routing tiles at the SRAM faces",
section Registers between distant points).

The same step moves each register behind an SRAM read data pin (288 of them:
both ports of the four factor banks and port 1 of the four input buffers)
onto that pin, and the place stage moves them there again after its second,
incremental global placement, which moves every cell. The macro drives its
read data after the falling edge and the register captures it on the next
rising edge, so the wire between them has half a cycle after the access time;
with the register at the pin, the long wire is on its output, which has the
whole cycle. Placed by wirelength, the registers sat by the logic they feed,
and the worst setup path of run 109 ran 5.69 ns at ss from factor bank 2's
dout0[9] through 25 repeaters to its register.

The bank block is drawn for LANES = 4. Five or six banks do not fit under the
notch as a two-row block, and the script stops with an error.

Pins
----

The pin order file (``flow/mud.pins``) lists each group with its edge, its
anchor and its pins in order of increasing coordinate. Pins on the south edge
and the notch's south edge are on met2 and those on the west edges on met3,
at a pitch of four routing tracks (1.84 um and 2.72 um). The anchors are taken
from the placed macros.

==============  ==========================  ===================================
edge            group                       anchor
==============  ==========================  ===================================
west            mf stream (60 pins)         centre of the mf pair channel
west            corr stream (59 pins)       centre of the sm pair channel
south           test_mode, scan_en          below the buffer column
south           scan_in, scan_out           each below its chain's end (below)
south           rst_n                       5/12 of the width, at the elbow
south           soft bits (72 pins)         200 um west of the bank block
notch south     ring_out_frame, ring_out    from 20 um east of the notch corner
notch south     clk                         200 um east of the notch corner
notch west      ring_rst_n, ring_clk,       from 20 um north of the notch corner
                ring_in
==============  ==========================  ===================================

The scan pins are placed by the floorplan beside the test pins and moved by
the place stage once the chains are stitched: scan_in[i] to the south edge
below chain i's first flop and scan_out[i] below its last, at the nearest
free pin position. Each chain starts and ends near the south edge (Scan,
below), so no scan pin drives or takes a long wire. Until run 76 the pins
stood under the buffer column, and scan_out[5] to scan_out[7] ran 1,300 um of
met1 along the south edge from their chains' ends. ``make check-floorplan``
holds each scan pin within 60 um, in x, of its chain's end.

Clocking
--------

clk enters on the notch's south edge, 200 um east of the notch corner. The
architecture's plan put it on the south edge at the elbow (5/12 of the width);
from there the farthest clock pin on run 76's placement lies 3,973 um away
(Manhattan) and the farthest SRAM clock pin 3,461 um. From the notch edge the
figures are 3,224 um and 2,759 um, and half the clock pins lie within
1,145 um. Moving the pin is a floorplan change and needs no RTL change.
ring_clk enters on the notch's west edge next to the ring node at the notch
corner. It clocks the ring node and its side of the configuration crossing
only. Until the clock tree stage runs, placement times clocks as ideal.

The targets are an insertion delay of at most 3.5 ns and a skew of at most
0.6 ns at every corner and in both modes, SRAM clock pins included, and a
clock-pin slew under 150 ps at tt.

Tree structure
~~~~~~~~~~~~~~

``flow/clock_tree.tcl`` builds both trees by script. It finds the sinks by
walking each clock port's net: registers, the clock gates and the registers
behind them, and the SRAM clock pins. Every clock pin is then five cells from
the port::

    port - root buffers - trunk inverters - region tap inverters - branch buffers - leaf drivers - clock pins

* Leaf drivers. Ungated registers are grouped into clusters of at most 16
  under a clkbuf_4. Gated registers are grouped per clock gate, and each
  cluster gets a copy of its unit's gate (sdlclkp_4, same enable and test
  enable), so the gating is at the leaf and a gated register passes as many
  stages as an ungated one. Each SRAM clock pin gets a clkbuf_2 beside it.
  A leaf's estimated load stays under 0.040 pF. sdlclkp_4 and clkbuf_4
  reach 0.15 ns of slew at tt at about 0.047 pF, and the estimate runs below
  the timer's on sparse leaves.
* Branch buffers (clkbuf_16) and region taps group the leaf drivers, and then
  the branch buffers, under at most 16 and 12 loads and estimated loads of
  0.22 and 0.3 pF.
* Trunk. The taps are split into at most ten groups of five.
  Each group gets a trunk buffer at the median of the pin and its taps,
  where a shortest rectilinear route from the pin to the taps branches, and
  a root buffer (clkbuf_16) of its own at the pin, which drives that one
  arm. The port drives the root buffers over a few micrometres.
* Inverter pair. Where the taps need a trunk level (clk), the trunk cells
  and the region taps are clkinv_16, so every clock pin sees the port's
  edge through two inversions. At the trunk's loads of 0.2 to 0.6 pF a
  clkinv_16 stage takes about 0.25 ns less than a clkbuf_16 stage at ss
  (0.49 against 0.74 ns at 0.4 pF and 0.4 ns of input slew, ss Liberty). Its
  input is five times heavier (0.038 pF), which the root and trunk arms
  carry. ring_clk has no trunk level and keeps buffers only.
* Balance. The stage counts are equal but the loads are not. With propagated
  clocks on the legalized tree, each round finds, for every buffer above the
  leaves, the latest clock pin below it, and gives the highest buffers whose
  whole subtree arrives more than 0.2 ns before the latest pin the next
  smaller cell of its kind (clkbuf or clkinv, 16 down to 2). A branch buffer
  that drives clock gate copies only counts as above the leaves. A buffer
  whose output slew would pass 0.6 ns at ss with half its drive (1.8 times
  its slew now) keeps its cell, and a swap that makes its subtree later than
  the latest pin before it, or its output slew over 0.6 ns, is undone; the
  buffers below are balanced instead. Rounds that only undo swaps do not
  count against the twelve rounds of swaps. Leaf drivers keep their size,
  since the slew limit binds them. The constraints bound every pin's slew at
  0.75 ns, and no later repair resizes a clock net's driver.
* Pads. A subtree that is still early by more than 0.48 ns (the 0.2 ns
  target plus 0.28 ns) at its smallest cell, a leaf buffer or a clock gate
  copy that is, gets a pad: a clkbuf_2 ahead of its input, beside it, on a
  new trunk net under the trunk rule. A pad adds 0.16 to 0.26 ns at ss, so it
  never makes its subtree later than the latest pin. On run 102's placement
  the balance alone ended at a skew of 0.778 ns on the estimate, with the
  earliest pins under a region tap at clkinv_2 beside its trunk inverter.
  Pads on region taps and branch buffers took it to 0.612 ns, on leaf
  buffers as well to 0.563 ns, and on clock gate copies as well to
  0.479 ns. A target of 0.1 ns made the rounds undo swaps and add pads in
  turn, and the latest pin rose.

The earlier tree (runs 79 to 95) had a single root buffer driving five trunk
buffers, each driving three more, and a repeater where a trunk wire passed
1,500 um. With its wire counted, each cell took about 0.22 ns plus 1.76 ns
per pF of its own load at ss, so the root's star net and the extra trunk
level cost most (record 016). The tree stage's estimates at ss:

==============================  ===============  ==================  =========  ==================
tree                            placement        clk (ns)            skew (ns)  ring_clk (ns)
==============================  ===============  ==================  =========  ==================
earlier, run 95                 run 88           3.001 to 3.853      0.851      1.591 to 1.970
one trunk level, clkbuf_16      run 88 (t8)      2.973 to 3.363      0.390      1.691 to 2.043
one trunk level, clkbuf_16      run 97           3.095 to 3.566      0.472      1.658 to 1.955
inverter pair, run 97 (8785001) run 97           2.699 to 3.127      0.428      1.697 to 1.985
==============================  ===============  ==================  =========  ==================

The routed tree of the current structure has not been measured yet.

Loads are estimated from placement at a clock wire capacitance calibrated to
routing: 0.185 fF/um, the median of the tree's routed nets at ss in run 88
(210 nets over 50 um). The earlier 0.163 fF/um came from run 76's trunk nets
and put the latest clock pin of run 88's placement 0.35 ns early.

Delay budget at ss
~~~~~~~~~~~~~~~~~~

Each stage's delay is read from the ss Liberty, with the constraints' 5% late
derate, for the full-size cell of its level at the mean load of that level
in run 97's tree stage at 8785001 (placement estimate) and at the output slew
of the stage before. The port's driver (the constraints' buf_4) gives about
0.19 ns and 0.34 ns of slew. Wire resistance is left out: 1 mm of met3 adds
about 0.02 ns.

============  ============  =========  ============  ===========  ==========  ==============
stage         cell          load (pF)  delay (ns)    output slew  sum (ns)    measured mean
============  ============  =========  ============  ===========  ==========  ==============
port          buf_4                    0.19                       0.19
root          clkbuf_16     0.23       0.60          0.36         0.79        0.66
trunk         clkinv_16     0.35       0.48          0.38         1.27        0.52
region tap    clkinv_16     0.13       0.30          0.18         1.56        0.46
branch        clkbuf_16     0.10       0.39          0.18         1.95        0.57
leaf (gate)   sdlclkp_4     0.026      0.44          0.16         2.39        0.49
============  ============  =========  ============  ===========  ==========  ==============

The measured means are the tree stage's (clock_stage_report), with the cells
that the balance made smaller. They run above the budget because the balance
slows the early subtrees on purpose (a clkinv_4 tap instead of a clkinv_16),
and on the latest path because of the loads above the mean: there the root
arm carries 0.33 pF and the trunk's star 0.40 pF. The latest clock pin is at
3.127 ns, 0.37 ns under the target.

The budget of the earlier tree, for comparison (trial on run 78's
placement, same method):

============  ============  =========  ============  ===========  ==========
stage         cell          load (pF)  delay (ns)    output slew  sum (ns)
============  ============  =========  ============  ===========  ==========
root          clkbuf_16     0.30       0.57          0.47         0.57
trunk 1       clkbuf_16     0.27       0.70          0.42         1.27
trunk 2       clkbuf_16     0.13       0.53          0.22         1.80
region tap    clkbuf_16     0.17       0.49          0.28         2.28
branch        clkbuf_16     0.12       0.45          0.21         2.73
leaf (gate)   sdlclkp_4     0.032      0.47          0.19         3.20
============  ============  =========  ============  ===========  ==========

Measured on the tree stage's database (run 79, placement estimate, ss), the
mean stage delays were 0.55 ns (root), 0.69 and 0.57 ns (trunk), 0.53 ns
(region taps), 0.49 ns (branches) and 0.48 ns (gate copies): within 0.04 ns of
the budget but for the second trunk level (0.57 against 0.53 ns). clk's
insertion delay was 3.140 to 3.644 ns and its skew 0.504 ns. The latest pins
are factor-bank registers in the east arm, whose sparse leaves stand far from
their region tap, and their path runs 0.14 ns over the 3.5 ns target.
Run 79 built the trunk with four first-level buffers, halfway to the median of
their taps, and the second level at the median of its taps alone, which sent
the east arm's path from (2,038, 791) to (2,694, 79) and back to its tap at
(2,237, 318) um. The trunk placement above gave 2.976 to 3.480 ns and a skew
of 0.504 ns in a trial on run 78's placement (same estimate).

Routed and extracted, the earlier tree missed its targets. The clean rebuild's route
stage (run 88) reads clk at 2.941 to 3.822 ns with a skew of 0.881 ns at ss.
Each stage takes about 0.5 ns with its routed wire, and a trunk buffer that
drives long wires in several directions up to 0.86 ns. The placement estimate
matches the early arrivals and misses the late ones by 0.35 ns. The figures
of run 81 (2.027 to 2.443 ns) left out the tree's wire, because its nets were
named like their drivers and the timer read no parasitics for them (runs,
"Clock parasitics"). The current tree drops the root's star net and one trunk
level for that reason, and puts an inverter pair where the trunk's loads are
heaviest (runs, "An inverter pair in the trunk").

Rule 1 below applies to the nets between the root and the leaf drivers.

Power grid
----------

One supply pair (VDD, VSS) serves the cells (VPWR, VGND) and the SRAMs
(vccd1, vssd1).

* met1 rails, 0.48 um, on every row.
* met4 straps, 1.6 um, vertical, at a pitch of 58.88 um (16 reserved-track
  pitches), VDD and VSS alternating every 29.44 um.
* met5 straps, 1.6 um, horizontal, at a pitch of 54.40 um (20 rows). They are
  the block's supply pins.
* Over every SRAM the met5 straps cross the met4 sides of its vccd1 and vssd1
  rings and are joined to them by via4.

Manufacturability rules
-----------------------

The rules are applied by script to run-time settings, and they only tighten
the kit's.

Rule 1, clock routing. Clock nets above the leaf buffers route on met3 and
met4 only, at twice the minimum spacing (0.6 um). ``flow/clock_rules.tcl``
creates the non-default rule and gives it to every clock net that reaches no
register and no SRAM clock pin. Leaf nets keep the default rule. The
detailed router has no layer range per net. Routing every net at once, it
reached the trunk's pins by met2 legs of up to 38 um from met3 segments
elsewhere in the tile row, which gave 4,811 departures in run 81. The route
stage therefore routes the trunk nets first and alone, with met3 as the lowest
routing layer, so that only via stacks come down to their pins
(``flow/clock_trunk.tcl``). That route keeps 4 um outside every SRAM, where
the SRAM pins escape. Their wires are then marked fixed, and the full
route and every later router pass keep them. The router keeps only a layer's
own spacing from a fixed wire, so obstructions over the trunk's met3 and met4
shapes (wires, via pads and the router's patches), 0.3 um wider on each side,
hold the other nets at 0.6 um until the finish stage removes them. A trunk net
whose own route still has a violation is left to the full route, which may
take it below met3. Once that route no longer names it, it is fixed and
covered in the same way. A later stage that moves a trunk net's pins routes
that net again like any other.

``scripts/check_rules.tcl`` measures every met3 and met4 shape of a trunk net
(wires, via pads and patches) against every other shape on its layer: other
nets' wires, vias and patches, straps, ports and SRAM shapes. It also requires
every trunk net to carry a rule of at least 0.6 um spacing on met3 and met4,
every shape of the net below met3 to lie within 2 um of one of its pins, and
no shape above met4.

Rule 2, padding. Every cell master with five or more signal pins (scan flops,
full adders, 4:1 muxes and the larger AOI and OAI gates) gets one site of
padding on each side during placement and legalization. The list is derived
from the cell LEF at each run (192 masters) and written to
``build/mud/padded_masters.txt``.

Rule 3, reserved met4 tracks. One met4 track in four (every 3.68 um, from the
first track at 0.46 um) stays free of block shapes outside the SRAMs. Each
reserved track carries a 0.3 um met4 routing obstruction across the die, cut
at each SRAM that the track passes over wholly. The obstruction stops 2 um
short of the SRAM edge, so that an SRAM met4 pin on a reserved track can escape
to met3 right at the pin. A reserved track whose centre line lies on an SRAM's
side (x = 758.54 and 2,248.94 um) keeps its obstruction along the SRAM. The
SRAM's own met4 obstruction stops 0.62 um inside its edge, and in run 81 the
router had put four wires of two nets on the free half of such a track. The
met4 power straps are centred between two reserved tracks (at 2.30 + 3.68 k um),
so each strap covers only the three free tracks between them and keeps
0.89 um from both reserved tracks. There are 1,030 reserved tracks and 2,510
obstructions.

Scan
----

The floorplan stage replaces every flop by its mux-D twin (``dfxtp`` by
``sdfxtp`` and so on), with SCE on scan_en. Until the chains are stitched each
flop shifts its own output back in. After global placement the flops are
stitched by location into eight chains on clk and one on ring_clk
(scan_in[i] to scan_out[i]). Each clk chain covers one vertical stripe of the
block, running north along the stripe's west half and back south along its
east half, so that both of its ends are near the south edge.

scan_en reaches about 13,000 pins (every scan flop and clock gate). After
stitching its loads are split by location into groups of at most 32 under a
``buf_4`` each, and those into groups of at most 16 under a ``buf_8``, which
the port drives. The repair step then only sizes the tree.

A synchronizer's first stage takes its D input from another clock, a port or
a constant. It is always followed in its chain by the flop that its Q drives,
so no chain ends on it and its output gains no load.

Checks
------

``scripts/check_floorplan.tcl`` reads the placed database, the floorplan
database and the flow settings, and fails unless:

* the outline is an L with a 3:2 bounding box and the notch is the northeast
  quarter;
* utilization over the L core at the floorplan is 45% within 0.5 points;
* every macro is fixed, on the grid, at least 60 um from the core edge and from
  its neighbours, and at least 100 um from a macro whose data face it faces;
* no row enters a macro halo, and no row is shorter than 14 um;
* macro orientations are as planned;
* every port is in the pin order file, on its edge, on its layer and in order;
* signal routing is limited to met1 to met4;
* every reserved met4 track is obstructed and no strap touches one;
* every flop is a scan flop, and the nine chains run from scan_in to scan_out
  on one clock each without ending on a synchronizer's first stage.

``make check-floorplan-bad`` moves a factor bank flush with the east core
edge, turns an input buffer and puts a stream pin on the south edge, and
passes only when the check rejects each of the three (macro channels,
orientations and pin edges). Until run 37 the case picked the first cell
whose name matched, which was a register inside the bank and buffer modules,
so only the pin error reached the check. The case now picks the macros.
