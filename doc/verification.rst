Verification
============

The testbench (``tb/mud_tb.sv``) drives the block at its ports only. It reads
the generated cases in ``tests/cases``, each holding the settings, the stream
beats of one carrier-slot and the soft beats that the reference model expects,
and compares every soft beat, its flags and its tags. A ring driver programs
the registers with three-byte frames and checks the frames that the node passes
on. Every run has a watchdog and repeats exactly for its seed.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - run
     - what it covers
   * - workload
     - five back-to-back 16-code carrier-slots at full input rate with
       soft_ready high, carriers that converge at L = 2 and 3, never converge,
       and clamp a diagonal; prints ``FIGURE slot_cycles``; status counters
   * - codes
     - K = 1, 2, 8, 15 and 16 with two block rows, odd-K fill of the last beat
   * - backpressure
     - random soft_ready and random input gaps
   * - corr_faults
     - early, missing and spurious corr_last, carrier and slot changes inside a
       slot, recovery and corr_errors
   * - mf_faults
     - early, late, lost and spurious mf_last, tag, slot and field changes, a
       lost, an older and a duplicated field, recovery and the counters
   * - core_reset
     - a core reset at the minimum length in each phase of a slot, a sweep of
       resets over a K = 1 slot, the first transfer after the reset
   * - apply
     - an apply in each phase of a carrier-slot (input, factoring,
       substitution, detection, output)
   * - resets
     - each reset alone and both together in mid-traffic from a random state,
       the ring reset swept over the handshake, an access in the first cycle
       after each reset, then the snapshot sweep (``+test=snapshot`` runs it
       alone): a core reset of the minimum length swept in 3.7 ns steps over
       the status copy of an apply handshake, at four phases of ring_clk
       against clk, with five status counters above 0. A status read during
       the reset returns the counts of the handshake before, and all six read
       0 after the handshake that follows the release
   * - ring
     - register defaults, reads and writes, forwarding with the hop count,
       short and long frames, test_mode holding the resets inactive
   * - saturation
     - every status counter past 255, cleared by a core reset
   * - extremes
     - codes whose diagonals reach every rsqrt range, saturated child
       distances and metrics, an LLR scale of 0 and a clip of 0
   * - pairing
     - two-code carrier-slots on tags 0 to 5 in turn with consecutive slot
       numbers, both streams at 90% of the block's rate as measured at the
       start of the run, soft_ready high. Four disturbances, each from a
       fresh count of slots: a field of tag 7 that is 3 to 7 slots ahead in
       front of the fields of slot 14, 8 to 12 slots sent without fields and
       followed by 24 clean slots, a lost second field of slot 3 followed by
       slot numbers that step by 8 to 15, and a field of tag 7 that is 1 to 3
       slots ahead followed by a stale field with the tag and number of slot
       12, both in front of the fields of slot 14. Besides the model, the run
       matches the detected fields to the fields sent and requires both fields
       of every clean slot after the disturbance but one. After the stale
       field no slot may miss a field, because only the two extra fields are
       discarded. The slot numbers wrap twice

The outputs are checked in every cycle: while soft_valid is low the soft outputs
keep the last beat, after a core reset they are 0, and between frames the ring
output repeats its input two cycles later.

Results of the function checks
------------------------------

``signoff run signoff/mud.toml --only bench,coverage,mutants`` passes at
1fdf998. The twelve runs take 16 s together. Coverage is 99.6% of lines (1893
of 1900) and 99.1% of branches (769 of 776). The benches catch 28 of the 30
drawn mutants and 17 of the 20 in control logic. One more mutant in each draw
is proved to change no output, and one in the full draw is set aside.

The five survivors change no port, and the bench sees the block at its ports
only, because the sign-off allows a bench no reference inside the block. We
leave them for these reasons:

- The K-best gate enable stuck at 1 (12), the job-accept term of the MAC lane
  gate enable stuck at 1 (104), and the test enable of the engine's root gate
  inverted (21), which opens that gate in functional mode. Each only lets a
  gated clock run while its unit is idle. Every register on those clocks then
  holds or samples data that is used only under a valid bit that is low, so
  only power changes.
- ``pending`` of MAC lane 2 left without reset (102). After a reset the next
  job is always a factoring. The stale result is either replaced by the lane's
  first result of that job or fires before it, and the lane then writes it
  first to its own bank, where the slot overwrites it or never reads it.
- The sequencer's bank half left without reset (105). Both halves are free
  after a reset and are interchangeable, and every word that the search reads is
  first written by the same slot's factoring.

Before leaving them we tried a denser reset sweep, 40 core resets spread over
the factoring, substitution and detection of a 16-code slot, each followed by a
slot of 15, 8, 16 or 2 codes. All six mutants of the draw at that time passed it,
so it was not added to the runs.

Own checks
----------

===============================  ====================================================
script                           check
===============================  ====================================================
model/check_float.py             fixed-point factor and whitening against a
                                 floating-point block Cholesky
tests/xcheck/run.sh              four-state simulation in Icarus: no control output
                                 unknown after both resets
scripts/check_floorplan.tcl      utilization over the L core, channels, keep-outs,
                                 orientations, pin edges, layers, scan flops
scripts/check_rules.tcl          departures from the three manufacturability rules
scripts/check_clocks.tcl         insertion delay and skew at every corner and mode
scripts/check_scan.tcl           a pattern shifted through all nine scan chains
===============================  ====================================================

Each check is run once on a bad input that it must reject (``make ci`` and the
``*-bad`` targets).
