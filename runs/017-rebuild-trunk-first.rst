A clean rebuild with the trunk-first route and the new trunk
============================================================

Runs 97 onward are one ``make signoff`` in a fresh clone with an empty build/,
started at 4de172b: the floorplan with the rule 3 obstruction and the 2 um
clock pins, the clock wire estimate at 0.185 fF/um, and the route stage's
trunk-first route. The new trunk (run 96) was pulled in at ac3b869 while the
place stage ran, so the tree stage ran with it. The clean rebuild of runs 82
to 88, at 19317d4, was in its ECO stage beside it.

=====  ==================  ===========  =============================================
run    stage               wall time    result
=====  ==================  ===========  =============================================
97     synthesis           5 min        125,895 cells
97     floorplan           51 s         2,510 reserved-track obstructions
97     global placement    7.7 min
97     place               37.7 min     setup -0.22 ns, TNS -2.01 ns (estimate)
97     clock tree          37.9 min     clk 3.095 to 3.566 ns, skew 0.472 ns (estimate
                                        at ss); setup -0.15 ns, TNS -0.79 ns
=====  ==================  ===========  =============================================

The place stage shared the machine with the ECO stage of run 88's rebuild
and a CI run, and took 38 minutes against run 82's 25.

The new trunk on this placement
-------------------------------

Before the balance the tree stage read clk at 2.428 to 3.745 ns (run 96 on
run 88's placement: 2.381 to 3.444 ns), and after it 3.095 to 3.564 ns with a
skew of 0.470 ns. ring_clk reads 1.658 to 1.955 ns. So the skew is within
0.6 ns, and the latest pin is 0.064 ns over 3.5 ns on an estimate that came
within 0.03 ns of the routed tree in run 88. The balance took 19 minutes
(run 96: about 5), since its undo step put back swaps in four of its twelve
rounds::

    clock_balance: clk round 8, latest 3.564 ns, 33 buffers made smaller
    clock_balance: clk round 9, latest 3.933 ns, 1 buffers restored

The tree's design is placement-sensitive: the same script gave 3.363 ns on
run 88's placement. The next trials start from this rebuild's placement.

After the repair the tree stage reads clk at 3.095 to 3.566 ns (skew
0.472 ns), 22 clock pins over 0.15 ns of slew at tt on the estimate (worst
0.200 ns; run 83: 125 pins), and setup at -0.15 ns (TNS -0.79 ns). The stage
took 38 minutes, its balance 19 and its repair 18. The rebuild was stopped
in its global route. ``make signoff`` in the same clone resumes
from the tree stage's database.
