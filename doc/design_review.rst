Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. Each finding below comes with a failing case that
was worked through the plan. A second set of cases (S1 to S4) was found later
by reading the plan and the requirements, and C1 is the risk that the
reviewers left to watch. The last column names the test or run that covers
the fix, and its state in the current tree.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - A macro flush with the core edge buries the pins on that side (clk0,
       csb0, web0 and address bits of the input buffers in a west column).
     - serious
     - Every macro keeps a pin channel on all four sides, none is flush with
       the core edge. Input-buffer column 2,086 um of 2,320 um, bank block
       1,586 by 1,053 um in the 1,740 by 1,160 um quarter.
     - floorplan check in CI (channels, keep-outs, orientation), which passes
       on run 82's global placement; global route with no overflow (runs 80
       and 84)
   * - R2
     - Child metrics, compares, rank and shift in one cycle is about 16 logic
       levels, against about 10 ns available at ss.
     - serious
     - Child metrics are pipelined ahead of the insertion. The one-cycle loop
       is compare, rank and shift only.
     - placed timing of the insertion loop (+8.33 ns at ss in run 82);
       bench workload
   * - R3
     - Rows dealt one by one overrun a 196-word half, and the busiest lane
       needs 2,224 cycles a field.
     - serious
     - Folded column map, 98 words a pair in every bank, halves based at 0
       and 256.
     - RTL assertion that no bank write leaves its half, at K = 16 (bench
       workload); cycle table of the reference model
   * - R4
     - A block-row maximum of 4 or more with a late factor costs 9,200 to
       13,200 cycles a carrier-slot.
     - serious
     - The maximum is 2 or 3, and the budget is stated at 3 with factors that
       never converge.
     - bench workload with never-converging carriers (slot_cycles)
   * - R5
     - An apply changes K while a carrier-slot is in flight, and its fields
       are read with the wrong sizes.
     - serious
     - Each carrier-slot captures its settings at its first corr beat.
     - bench run apply (an apply in each phase of a slot)
   * - R6
     - Both resets released together: the first shadow request is lost in the
       ring's reset and the inputs stay closed.
     - serious
     - The request is a level held until acknowledged, and a ring reset
       delays the answer but never loses it.
     - bench run resets (both together, the ring reset swept over the
       handshake, an access in the first cycle after each reset)
   * - R7
     - A lost mf_last merges the two fields of one tag, and every later slot
       is paired with the wrong fields.
     - serious
     - mf_field and a slot number on both streams; pairing by slot number
       and field index; a slot or field with no partner is discarded and
       counted.
     - bench runs mf_framing, corr_framing and core_reset
   * - R8
     - The LANES rule alone could pick 5 or 6 lanes, which the floorplan and
       the search do not support.
     - serious
     - LANES is set from the first synthesis before the floorplan is drawn,
       and the floorplan places the banks from it.
     - first-synthesis run record
   * - R9
     - Giving the last pair to every block after the first gives block 2 the
       wrong coupling block, and a bit-exact model copies the error.
     - minor
     - Superseded by S1, which gives the pairs of each block in both
       directions.
     - the model's check against a floating-point block Cholesky
   * - R10
     - At odd K the last soft beat of a field holds two symbols.
     - minor
     - The empty symbols are sent as 0.
     - bench run sizes (K = 1 and 15)
   * - R11
     - Three lanes need 523 words a bank.
     - minor
     - The usable range of LANES is 4 to 6.
     - none needed beyond the LANES record
   * - S1
     - Substitution runs from block 22 to block 1, so the first pair belongs
       to block 22. The plan gave the search D_1 at block 1 and the last pair
       at block 22, so the correct symbol of a noise-free block had a nonzero
       metric (K = 1, R0 = 1, R1 = 0.4: D_1 = 1, D_L = 0.894).
     - serious
     - Separate tables for substitution and search in the specification
       (Algorithm). The search uses D_L at block 1 and D_1, B_1 at block 22.
     - the model's check against a floating-point block Cholesky; bench
       workload (bit-exact against the model)
   * - S2
     - Carrier tags alone cannot re-pair the streams after a core reset: a
       matrix and fields of different slots but equal tags are combined, and
       back-pressure keeps them one slot apart.
     - serious
     - A carrier-slot number (modulo 256) on both input streams. On a
       mismatch an older field is discarded. A newer field stays for a later
       slot when the field behind it is newer too, and is discarded when the
       field behind it belongs to the slot being paired.
     - bench runs core_reset, mf_faults and pairing
   * - S3
     - An asynchronous reset assertion drops corr_ready mid-cycle while the
       estimator may still sample it high, and changes soft_valid and
       soft_data at an arbitrary time.
     - serious
     - Reset assertion is synchronized too. corr_ready, mf_ready and
       soft_valid fall on one clk edge and the logic behind them is reset
       on the next.
     - bench run core_reset; timing of the reset synchronizer outputs
   * - S4
     - A ring reset during an apply loads the default settings into the
       running core.
     - serious
     - The held data carries an apply flag, cleared by a ring reset. A core
       that already has a shadow ignores data without the flag.
     - bench run resets (ring reset swept over the handshake)
   * - C1
     - The reviewers estimated the clock insertion delay at 3.3 to 3.5 ns,
       marginal against 3.5 ns, and left the clock root placement and the
       tree as a risk to watch. The stock tree measured 4.058 to 5.011 ns
       and 0.953 ns of skew at ss on run 76's routed database.
     - risk
     - The tree is built by script with the gating at the leaves and
       five cells from the port to every clock pin, an inverter pair where the
       trunk's loads are heaviest, and clk entering on the notch's south
       edge.
     - Missed by the earlier tree: 2.941 to 3.822 ns and 0.881 ns of skew
       at ss on the clean rebuild's route stage (run 88). Run 81's 2.027 to
       2.443 ns left out the tree's wire and are withdrawn. The current
       tree reads 2.699 to 3.127 ns and 0.428 ns on the tree stage's
       estimate (run 97 at 8785001), not yet routed. Open.
