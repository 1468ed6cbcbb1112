An inverter pair in the trunk, a slew-bounded balance, and the trunk route in a session of its own
===================================================================================================

Runs 99 and 100, and the tree stage of run 97 again at 8785001.

Where the latest path's time went
---------------------------------

Run 97's tree stage put clk's latest clock pin (``u_kbest.summary_metric[106]_reg``)
at 3.566 ns on the placement estimate at ss. Its path, stage by stage
(arrival at the output, load on the output net)::

    port and root buffer clk_root_buffer (2,091, 1,251)   0.841 ns   0.327 pF wire to one trunk cell
    trunk clk_trunk0_252 (902, 680)                       1.789 ns   0.400 pF wire, five taps
    region tap clk_level1_212 (593, 316)                  2.534 ns   0.216 pF wire, three branches
    branch clk_level0_2 (735, 237)                        3.065 ns   0.127 pF wire
    gate copy u_kbest.u_search_gate.u_gate (799, 117)     3.566 ns   eight registers

The trunk cell and the tap took 0.95 and 0.75 ns, the trunk cell for its
0.4 pF star net and the tap for the 0.66 ns slew that it received. From the ss
Liberty at 0.4 ns of input slew, clkbuf_16 takes 0.77 ns (rise) at 0.4 pF,
buf_16 0.70 ns and clkinv_16 0.49 ns; clkinv_16's input is 0.038 pF against
clkbuf_16's 0.0075 pF.

Run 99: tree stage trials on run 97's placement
-----------------------------------------------

Trials of the tree on run 97's ``3_place.odb`` at ss, with the flow's tree,
rules, legalizing and balance (placement estimate), in a scratch folder:

=======================================  ==================  ==================  =========
tree                                     before balance      after balance       skew
=======================================  ==================  ==================  =========
run 97 (clkbuf_16 throughout)            2.428 to 3.745      3.095 to 3.566      0.472
buf_16 above the leaves (screen only)    2.416 to 3.675
clkinv_16 trunk cells and taps           2.086 to 3.363      2.757 to 3.160      0.403
the same, leaf loads under 0.040 pF      2.122 to 3.241      2.688 to 3.136      0.448
=======================================  ==================  ==================  =========

The buf_16 row is a screen without legalizing, where the same screen with
clkbuf_16 gave 2.366 to 3.688 ns: buf_16 gained little, since its heavier
input slowed the root buffers and the clusters changed with it. The inverter pair took 0.38 ns off the latest pin
before the balance. With leaf loads under 0.040 pF (was 0.045) the tree has
2,504 leaf drivers (was 2,180), and 14 clock pins over 0.15 ns of slew at tt
before repair (7 drivers, all with two registers some 250 um apart), against
36 at 0.045 pF. The flow takes the last row (f5668e4).

The balance and the slew limit
------------------------------

The balance swaps early buffers for smaller cells. In run 97 it left the
root and trunk outputs at 0.83 ns of slew at ss, and in the trial above at
0.81 ns, over the constraints' 0.75 ns. No later repair resizes a clock
net's driver, so those pins would stay over the limit. A first guard
(76fe605) took back any swap that put its output over 0.6 ns. It undid swaps
in half of the twelve rounds, and the balance stopped at 2.530 to 3.126 ns,
a skew of 0.596 ns. The guard now also keeps a buffer's cell where half the
drive would give 1.8 times its present slew over 0.6 ns, and rounds that
only undo swaps no longer count against the twelve (8785001). In run 97's
tree stage at 8785001 the balance ended after nine rounds::

    clock_balance: clk round 9, latest 3.127 ns, 0 buffers made smaller
    clock_tree_report: clk      13722 clock pins, insertion 2.699 to 3.127 ns, skew 0.428 ns
    clock_tree_report: ring_clk   263 clock pins, insertion 1.697 to 1.985 ns, skew 0.287 ns

Run 100: the trunk-first route on run 97's first global route
-------------------------------------------------------------

Run 97's global route with the clkbuf_16 tree (46 minutes on a shared
machine, 0 nets across an SRAM) was routed in a scratch folder with the
flow's route stage at 8 threads.

The trunk route (279 nets, met3 and met4) ended after its 16 passes with 14,
then 11 met3 spacing markers, each on one net's own shapes::

    trunk_first: 279 trunk nets, 276 fixed, 3 left to the full route (clk_level1_250_net clk_level1_226_net clk_level0_179_net), 0 without a wire

The full detailed route in the same session stopped at once::

    [WARNING DRT-0215] Pin _222733_/Y not covered by guide.
    [ERROR DRT-0218] Guide is not connected to design for net _107553_

on over 1,000 nets. The second detailed_route did not read the design again:
the log has no second "Reading design", and its pin access counted 6,860
cell pins, as for the trunk's 279 nets, where the full design has 469,835.
The router had kept its view of the trunk session, with every other net
special. Runs 93 and 94 had routed the trunk and the other nets in sessions
of their own, and so had not met this. The route stage now writes the trunk
route to ``5_2_trunk.odb`` in a session of its own and routes every net in
the next (e548868). Run again that way, the full route read 144,000 nets,
found access for 469,835 pins and started its passes without a guide
warning.
