Chip integration
================

``mud`` is one flat hard block on sky130hd. Its datapath runs on clk at
81.92 MHz and its configuration ring node on ring_clk at 20 MHz. It holds
eight sky130_sram_2kbyte_1rw1r_32x512_8 macros and is drawn as an L, with the
fronthaul interface block in its notch. These notes give the chip what it
needs to place, connect, clock, reset, time, test and power the block. The
ports and the register map are in the interface specification, and the
reasons for the layout are in the floorplan notes.

Every figure below names the run that made it, as numbered in the run table.
The current flow's final database is run 116's, whose full sign-off run
ends SIGNOFF OPEN: it misses setup at ss by 0.082 ns and the slew limit at
ss on one clock trunk net, each open in the pending list (README, Status). Figures below that name an earlier run hold for that
layout only.

Outline and neighbour
---------------------

The outline was frozen at RTL freeze, and the floorplan check fails on any
other die.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - item
     - value
   * - die polygon (um)
     - (0, 0), (3,790.40, 0), (3,790.40, 1,264.80), (1,895.20, 1,264.80),
       (1,895.20, 2,529.60), (0, 2,529.60)
   * - die bounding box
     - 3,790.40 × 2,529.60 um = 9,588,196 um²
   * - die area (L)
     - 7,191,147 um²
   * - core polygon (um)
     - (10.12, 10.88), (3,780.28, 10.88), (3,780.28, 1,253.92),
       (1,885.08, 1,253.92), (1,885.08, 2,518.72), (10.12, 2,518.72)
   * - core margin
     - 10.12 um (22 sites) east and west, 10.88 um (4 rows) north and south
   * - notch corner
     - (1,895.20, 1,264.80) on the die, (1,885.08, 1,253.92) on the core

The notch is the northeast quarter of the bounding box, and the fronthaul
interface block sits in it. Two edges of ``mud`` face that block:

* the notch's south edge, at y = 1,264.80 um from x = 1,895.20 to 3,790.40 um
* the notch's west edge, at x = 1,895.20 um from y = 1,264.80 to 2,529.60 um

``mud`` draws nothing in the notch. Its rows, its power grid and its
reserved-track obstructions all stop at these two edges. The clock and the
ring pins stand on them (Pins, below). Inside the block, the factor banks lie
232.18 um below the notch's south edge, and the strip between them and that
edge is kept free of logic during global placement.

Pins
----

Pins on the south edge and on the notch's south edge are on met2 at a pitch
of 1.84 um. Pins on the west edge and on the notch's west edge are on met3 at
a pitch of 2.72 um. Both pitches are four routing tracks, and every pin is
1.0 um long. The east edge and the two north edges carry no pins.

The pin order file (``flow/mud.pins``) gives each group's edge, anchor and
order. Along a west edge the order runs northward, and along a south edge it
runs eastward, so mf_ready is the southernmost mf pin and ring_out_frame the
westernmost pin on the notch's south edge.

.. list-table::
   :header-rows: 1
   :widths: 14 8 48 30

   * - edge
     - layer
     - pins, in order
     - placed
   * - west
     - met3
     - mf_ready, mf_valid, mf_last, mf_field, mf_carrier[0:3], mf_slot[0:7],
       mf_data[0:47] (64 pins)
     - centred on the channel between mf_buffer0 and mf_buffer1
   * - west
     - met3
     - corr_ready, corr_valid, corr_last, corr_carrier[0:3], corr_slot[0:7],
       corr_data[0:47] (63 pins)
     - centred on the channel between sm_buffer0 and sm_buffer1
   * - south
     - met2
     - test_mode, scan_en
     - centred below the buffer column
   * - south
     - met2
     - scan_in[0:8], scan_out[0:8]
     - each below its chain's first flop (scan_in) or last flop (scan_out)
   * - south
     - met2
     - rst_n
     - at 5/12 of the width, at the elbow
   * - south
     - met2
     - soft_ready, soft_valid, soft_last, soft_field, soft_carrier[0:3],
       soft_data[0:63] (72 pins)
     - centred 200 um west of the bank block
   * - notch south
     - met2
     - ring_out_frame, ring_out_data[0:7]
     - starting 20 um east of the notch corner
   * - notch south
     - met2
     - clk
     - 200 um east of the notch corner
   * - notch west
     - met3
     - ring_rst_n, ring_clk, ring_in_frame, ring_in_data[0:7]
     - starting 20 um north of the notch corner

The scan pins move once the chains are stitched after global placement. Each
takes the nearest free met2 position below its chain's end, so their order
along the edge follows the chains and not the pin order file. In run 78 they
stood between x = 878 and 2,137 um. The floorplan check holds each scan pin
within 60 um (in x) of its chain's end.

Coordinates are not repeated here. ``make views`` writes the pin table of the
layout into ``build/views`` as a CSV with one row per pin (its edge, its layer
and the coordinates of its centre). The table written from the final run's
database is the reference for the chip's pin alignment.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 12 34 14 12 28

   * - clock
     - pin
     - func
     - shift
     - domain
   * - clk
     - notch's south edge, 200 um east of the notch corner
     - 12.207 ns (81.92 MHz)
     - 50 ns
     - datapath, buffers, streams
   * - ring_clk
     - notch's west edge, next to the ring node at the notch corner
     - 50 ns (20 MHz)
     - 50 ns
     - ring node and its side of the configuration crossing

clk enters on the notch's south edge because the tree is shortest from
there. On run 76's placement the farthest clock pin lies 3,224 um from that
point and the farthest SRAM clock pin 2,759 um, against 3,973 um and
3,461 um from the elbow of the south edge (floorplan notes, Clocking).

The two clocks are asynchronous, and the chip needs no phase or frequency
relation between them. Each clock may run at any frequency up to its rated
one. ring_clk may stop outside a handshake. The core then keeps its shadow,
and after a core reset the inputs stay closed until ring_clk runs again. clk
may stop only while no item is in flight, and apply-pending then stays set
until it runs. Inside the block only three single-bit signals cross
between the domains, each through a two-flop synchronizer, and the multi-bit
settings and status that go with them are held stable while the handshake is
in flight (the specification, Clocks, resets and modes).

Both trees are built by a script of the flow. Every clock pin is five cells
from the port, the clock gating sits at the leaves, and the SRAM clock pins
are balanced with the registers. The chip balances its clock at the clk pin
against the block's insertion delay below, and the ports are timed against the
mean of it (Port timing). The targets are an insertion delay of at most
3.5 ns and a skew of at most 0.6 ns at every corner, and a clock-pin slew
under 150 ps at tt.

The insertion delays below run from the pin to the clock pins of registers
and SRAMs, on run 116's final database (flow at fd01893) with its extracted
parasitics, func and shift mode alike (the project's clock check). The skew
and the insertion delay of clk miss their targets at ss.

=============  ==================  =========  =======================  =========
corner         clk insertion (ns)  skew (ns)  ring_clk insertion (ns)  skew (ns)
=============  ==================  =========  =======================  =========
ss_100C_1v60   2.764 to 3.549      0.784      1.690 to 2.005           0.315
tt_025C_1v80   1.567 to 1.952      0.385      0.939 to 1.106           0.167
ff_n40C_1v95   1.049 to 1.282      0.233      0.621 to 0.732           0.111
=============  ==================  =========  =======================  =========

The clk tree reaches 13,750 clock pins (16 of them on the SRAMs) and the
ring_clk tree 263. The latest clk pins at ss lie behind trunk arms such as
clk_trunk1_307_net, a clkbuf_16 driving about 0.48 pF of 2 mm of wire with
no repeater, whose far end is over the slew limit at ss (0.8188 ns).

Resets
------

Both resets are active low and asynchronous to both clocks.

.. list-table::
   :header-rows: 1
   :widths: 13 11 11 65

   * - reset
     - domain
     - minimum length
     - what a reset of this domain alone does
   * - rst_n
     - clk
     - 400 ns
     - Discards every carrier-slot and field in flight, clears the status
       counters and lowers corr_ready, mf_ready and soft_valid. The shadow
       registers are loaded again from the ring before the inputs reopen.
   * - ring_rst_n
     - ring_clk
     - 400 ns
     - Returns the ring registers to their defaults and clears
       apply-pending. The core keeps running on its shadow copy. A shadow
       request in flight is answered after the reset with the apply flag
       clear, so the core keeps its shadow.

The interface specification (Resets) states these lengths and effects, and
the specification (Clocks, resets and modes) refers to it. For the chip:

* Each reset is synchronized in its own domain for both assertion and
  release, so it acts on clock edges and its clock must run while it is
  asserted. Each reset is held for at least 400 ns and at least eight cycles
  of the slower clock, enough for both synchronizers and one handshake.
* After rst_n falls, corr_ready, mf_ready and soft_valid are low from the
  third rising edge of clk at the latest. After rst_n rises, the logic leaves
  reset within three clk cycles, and corr_ready and mf_ready rise once the
  shadow has been loaded through the ring. The ring answers that request only
  when ring_clk runs and ring_rst_n is released, so the stream inputs stay
  closed while the ring is held in reset.
* The node passes ring frames on during a ring reset. A write takes effect
  only if its third byte arrives after the registers have left reset.
* test_mode holds both internal resets inactive, so it must be 0 in function.
* The constraints bound the path from each reset pin to the data input of its
  synchronizer to 5.0 ns and give it no hold relation to either clock.

Port timing
-----------

Every port is registered right behind its pin. An input budget gives the
earliest (min) and latest (max) time, after the clock edge, at which the input
may change and must be settled at the pin. An output budget gives the time
that the receiver needs before the next edge (max) and after it (min), so the
output must be valid max ns before the next edge and hold min ns after the
edge.

Both count from the mean arrival of the port's clock at the block's
registers, not from the clock pin. After the clock tree the constraints take
as reference the register whose arrival lies nearest the mean over all
corners. Before the tree (as in placement) the reference is the ideal edge at
the pin. When the chip times these ports it must therefore add the block's
mean insertion delay to its own clock arrival at the clk or ring_clk pin. The
mean arrival of run 116's final database has not been computed; its ranges
(Clocks) bound it at every corner.

Function mode (sign-off configuration and constraints):

.. list-table::
   :header-rows: 1
   :widths: 40 12 24 24

   * - ports
     - clock
     - input min, max (ns)
     - output min, max (ns)
   * - corr_valid, corr_data, corr_last, corr_carrier, corr_slot (in),
       corr_ready (out)
     - clk
     - 0.0, 6.7
     - 0.0, 6.7
   * - mf_valid, mf_data, mf_last, mf_carrier, mf_slot, mf_field (in),
       mf_ready (out)
     - clk
     - 0.0, 4.9
     - 0.0, 4.9
   * - soft_ready (in), soft_valid, soft_data, soft_last, soft_carrier,
       soft_field (out)
     - clk
     - 0.0, 5.5
     - 0.0, 5.5
   * - ring_in_data, ring_in_frame (in), ring_out_data, ring_out_frame (out)
     - ring_clk
     - 0.0, 20.0
     - 0.0, 20.0
   * - scan_in[0:7] (in), scan_out[0:7] (out)
     - clk
     - 0.0, 2.0
     - 0.0, 2.0
   * - scan_en
     - clk
     - held at 0 in function mode, so its budget of 0.0, 2.0 is not timed
     -
   * - scan_in[8] (in), scan_out[8] (out)
     - ring_clk
     - 0.0, 2.0
     - 0.0, 2.0
   * - rst_n, ring_rst_n
     - none
     - 5.0 max to the synchronizer
     -
   * - test_mode
     - none
     - held at 0
     -

In shift mode both clocks run at 50 ns and scan_en and test_mode are held at
1. Every input and output but the resets then has a budget of 0.0 to 10.0 ns.
scan_in[8], scan_out[8] and the ring ports count from ring_clk, and all other
ports from clk. The resets keep their 5.0 ns bound.

Both modes share these conditions:

* Every input is driven by a sky130_fd_sc_hd__buf_4 and every output drives
  20 fF. A weaker chip driver or a larger load lies outside what was timed.
* Setup uncertainty is 0.37 ns and hold uncertainty 0.05 ns on both clocks.
* The derates are 0.95 early and 1.05 late, and 0.90 and 1.10 on the SRAM's
  cell delays.
* No net may have a slew above 0.75 ns.
* The slow corner is ss_100C_1v60 with maximum RC and the fast corner
  ff_n40C_1v95 with minimum RC.

Run 77, on run 76's layout with the stock tree, met every budget, with setup
+0.053 ns at ss and hold +0.016 ns at ff in func mode and shift mode met at
every corner. Its worst hold path started at a port (scan_in[2]). Run 116's
full sign-off run misses setup at ss by 0.082 ns (7 endpoints), its worst
path inside the K-best search, and meets hold at every corner in both
modes.

Scan
----

Every flop is a mux-D scan flop with its scan enable on scan_en. After global
placement the flow stitches the flops by location into nine chains, from
scan_in[i] to scan_out[i]. Each clk chain covers one vertical stripe of the
block, north along the stripe's west half and back south along its east half,
so both of its ends lie near the south edge. A synchronizer's first stage is
always followed in its chain by the flop that it drives, so no chain ends on
one. Where a chain's last flop also drives an output port, the stitch puts a
buffer between that flop and scan_out (a change made after run 81).

.. list-table::
   :header-rows: 1
   :widths: 12 12 20 20 36

   * - chain
     - clock
     - input
     - output
     - flops
   * - 0 to 7
     - clk
     - scan_in[0] to [7]
     - scan_out[0] to [7]
     - open (1,639 to 1,644 each in run 3, on an earlier netlist)
   * - 8
     - ring_clk
     - scan_in[8]
     - scan_out[8]
     - open (263 in run 3, on an earlier netlist)
   * - all nine
     -
     -
     -
     - 13,969 (run 76's database)

The stitch deals the clk flops into eight stripes of equal count, so the
eight clk chains differ little in length. The length of each chain in the
final netlist is open and will be taken from the final run.

.. list-table::
   :header-rows: 1
   :widths: 15 12 12 61

   * - signal
     - func
     - shift
     - effect
   * - scan_en
     - 0
     - 1
     - Every flop takes its scan input, and every clock gate is held open
       through its test enable. The port drives a buffer tree that the flow
       builds over every scan flop and clock gate.
   * - test_mode
     - 0
     - 1
     - Holds both synchronized resets inactive.

Shift runs both clocks at 50 ns (20 MHz). The port registers shift with the
rest, so the stream, soft-bit and ring outputs toggle during a shift and the
neighbouring blocks will see that activity.

The project's scan check passed on run 76's database (nine chains, 13,969
flops), and on run 74's database it shifted a pattern of 14,993 cycles intact
through each chain. Shift-mode hold was met at every corner in run 77. On the
current layout the scan check could not read run 81's netlist, whose
clock-tree nets bore the names of their driving cells. A shift through the
chains of the final database is open.

Power
-----

One supply pair serves the cells and the SRAMs. There is no separate SRAM
supply.

=====  ===========  ===============================================
net    pins         connects
=====  ===========  ===============================================
VDD    met5 straps  VPWR and VPB of the cells, vccd1 of the SRAMs
VSS    met5 straps  VGND and VNB of the cells, vssd1 of the SRAMs
=====  ===========  ===============================================

.. list-table::
   :header-rows: 1
   :widths: 10 14 10 30 36

   * - layer
     - direction
     - width (um)
     - pitch (um)
     - position
   * - met1
     - rails
     - 0.48
     - every row
     - on the row's supply pins
   * - met4
     - vertical
     - 1.6
     - 58.88 for each net (16 reserved-track pitches), VDD and VSS
       alternating every 29.44
     - centred between two reserved tracks, at x = 2.30 + 3.68 k um, the
       first at least 10 um inside the core edge
   * - met5
     - horizontal
     - 1.6
     - 54.40 (20 rows)
     - offset by half a pitch (27.20 um). These straps are the block's supply
       pins.

Over every SRAM the met5 straps cross the met4 sides of its vccd1 and vssd1
rings and are joined to them by via4. The grid stops at the notch.

.. list-table::
   :header-rows: 1
   :widths: 42 22 12 24

   * - figure
     - value
     - limit
     - run
   * - power, func mode, workload, tt_025C_1v80
     - 216.112 mW
     -
     - run 77
   * - power, shift mode
     - not measured
     -
     -
   * - static IR drop, VDD and VSS
     - 0.085% on each
     - 3%
     - run 77
   * - largest static drop
     - 1.53 mV, at the matched-filter buffers' SRAMs
     -
     - run 49

The workload is the testbench's workload run (five back-to-back 16-code
carrier-slots at full input rate, see Verification, Runs) at the constraints'
clock period. Sign-off counts each SRAM at a fixed 6.0 mW. The drop is
computed with every met5 pin shape of a rail fed (46 for each rail in run
49), so the figure holds only if the chip connects to all of them.

These figures are of run 76's layout with the stock clock tree. The tree by
script puts copies of the clock gates at its leaves (1,537 in run 79) and has
not been through the power and IR checks. Power and IR drop of the
current layout are open.

Reserved met4 tracks
--------------------

One met4 track in four is kept free of block shapes outside the SRAMs, so
that the chip can route nets across the block on met4. The block routes
signals on met1 to met4 and uses met5 for supply only.

* The met4 tracks have a pitch of 0.92 um from x = 0.46 um, so the reserved
  tracks stand at x = 0.46 + 3.68 k um. There are 1,030 of them, and run 81's
  rule check found the same count.
* Each reserved track carries a 0.3 um met4 routing obstruction from the south
  edge to the die's north edge (west of the notch) or to the notch's south
  edge (east of it).
* No block shape comes within 0.45 um of a reserved track's centre line (half
  the met4 width plus its spacing). The met4 straps keep 0.89 um from the
  reserved tracks on either side.

The SRAMs obstruct met1 to met4, so a reserved track that passes wholly over an
SRAM is cut there. A track whose centre line lies on an SRAM's side stays whole,
because the SRAM's met4 obstruction stops 0.62 um inside its edge. The cut runs from 2 um below the SRAM to 2 um above it, so that
an SRAM met4 pin on a reserved track can escape to met3 at the pin. A chip net
on a reserved track within these x ranges cannot cross the block on met4 in
one piece. The spans follow from the macro positions of the floorplan notes
(Macros) and the SRAM's size of 683.10 × 416.54 um.

=============  ===========  =======================  =======================
SRAM           orientation  x (um)                   y (um)
=============  ===========  =======================  =======================
mf_buffer0     MX           75.44 to 758.54          322.32 to 738.86
mf_buffer1     R0           75.44 to 758.54          839.80 to 1,256.34
sm_buffer0     MX           75.44 to 758.54          1,398.76 to 1,815.30
sm_buffer1     R0           75.44 to 758.54          1,916.24 to 2,332.78
factor bank 0  R0           2,248.94 to 2,932.04     87.72 to 504.26
factor bank 1  MX           2,248.94 to 2,932.04     605.20 to 1,021.74
factor bank 2  MY           3,036.46 to 3,719.56     87.72 to 504.26
factor bank 3  R180         3,036.46 to 3,719.56     605.20 to 1,021.74
=============  ===========  =======================  =======================

Manufacturability rules
-----------------------

The three rules tighten the kit's rules and are applied by the flow's scripts
to run-time settings.

.. list-table::
   :header-rows: 1
   :widths: 16 48 12 12 12

   * - rule
     - as applied
     - run 81 (route stage)
     - run 76 (final database, stock tree)
     - final run
   * - 1, clock routing
     - Clock nets that reach no register and no SRAM clock pin (from the root
       down to the branch nets) carry a non-default rule of 0.3 um width
       at 0.6 um spacing, twice the minimum, on met3 and met4 only. Shapes on
       met2 and below are allowed within 2 um of a pin of the same net. Leaf
       nets keep the default rule.
     - 4,811 departures
     - 3,053
     - open
   * - 2, padding
     - One site (0.46 um) of padding on each side of every cell master with
       five or more signal pins (192 masters) during placement and
       legalization.
     - 0
     - 0
     - open
   * - 3, reserved met4 tracks
     - One met4 track in four free of block shapes outside the SRAMs
       (Reserved met4 tracks, above).
     - 4
     - 0
     - open

The project's rule check (``scripts/check_rules.tcl``) reads a routed
database and prints one line per rule with its verdict, its count of
departures and a summary. It writes every departure, with the net and the
shape concerned, to a report under ``build/checks``. In run 81, 4,300 of the
rule 1 departures were met2 and met1 jogs of 3 to 6 um at the leaf-driver pins
of the branch nets, and the rule 3 departures were wires of two nets. The rule
report of the final database is open.

Estimates and limits
--------------------

The kit gives the SRAM a typical Liberty view only (TT, 1.8 V, 25 °C). The
following rest on it:

* Timing at ss and ff of every path into and out of the SRAMs, which takes the
  typical delays with a derate of 0.90 and 1.10 in place of 0.95 and 1.05.
  These paths stay inside the block, because every SRAM pin is registered
  by its wrapper and every port behind its pin, so the port budgets do not
  depend on the SRAM view.
* The loads of the 16 SRAM clock pins in the clock insertion figures.
* The slew at the SRAM's addr0, addr1 and wmask0 pins. The view limits them to
  0.04 ns, which no sky130hd driver meets at ss. The run-time copy drops that
  limit and the constraints' 0.75 ns holds there instead.

Other estimates:

* Sign-off counts each SRAM at a fixed 6.0 mW, not from its activity.
* The SRAM LEF has no antenna data. The run-time copy gives each SRAM input a
  gate area of 0.06 um², so that the router's antenna repair covers those
  nets.

Not checked:

* current density in the supply grid and in signal wires
* dynamic IR drop (the sign-off computes the static drop only)
* crosstalk in the timing
* power in shift mode
* a scan shift through the chains of the clock tree now in the flow

Figures still open
------------------

Each of these will be filled in from the final run:

* pin coordinates (the generated pin table)
* clk and ring_clk insertion delay, skew and mean arrival at each corner, in
  both modes, on the final database
* port slack in both modes
* the length of each scan chain, and a shift through all nine
* power in func and shift mode, and the static IR drop
* the rule report on the final database
