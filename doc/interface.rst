Bangweulu-MUD interface
=======================

The block takes two input streams from the channel estimator and the matched
filter, sends soft bits to the channel decoder, and is configured over a
daisy-chained register ring on its own clock. Every port is registered right
behind its pin.

Ports
-----

=================  =====  =====  ========  ===========================================
port               dir    width  clock     function
=================  =====  =====  ========  ===========================================
clk                in     1                core clock, 81.92 MHz
rst_n              in     1                core reset, active low
ring_clk           in     1                ring clock, 20 MHz, asynchronous to clk
ring_rst_n         in     1                ring reset, active low
corr_valid         in     1      clk       correlation beat valid
corr_data          in     48     clk       two complex values
corr_last          in     1      clk       last beat of a carrier-slot
corr_carrier       in     4      clk       carrier tag
corr_slot          in     8      clk       carrier-slot number, modulo 256
corr_ready         out    1      clk       beat accepted when valid and ready
mf_valid           in     1      clk       matched-filter beat valid
mf_data            in     48     clk       two complex values
mf_last            in     1      clk       last beat of a data field
mf_carrier         in     4      clk       carrier tag
mf_slot            in     8      clk       carrier-slot number, modulo 256
mf_field           in     1      clk       0 for data field 1, 1 for data field 2
mf_ready           out    1      clk       beat accepted when valid and ready
soft_valid         out    1      clk       soft beat valid
soft_data          out    64     clk       four symbols of two LLRs
soft_last          out    1      clk       last beat of a data field
soft_carrier       out    4      clk       carrier tag of the field
soft_field         out    1      clk       field index of the field
soft_ready         in     1      clk       beat taken when valid and ready
ring_in_data       in     8      ring_clk  ring byte from the previous node
ring_in_frame      in     1      ring_clk  frame strobe from the previous node
ring_out_data      out    8      ring_clk  ring byte to the next node
ring_out_frame     out    1      ring_clk  frame strobe to the next node
scan_en            in     1                scan shift enable
test_mode          in     1                holds the internal resets inactive for scan
scan_in            in     9                scan chain inputs (0 .. 7 on clk, 8 on ring_clk)
scan_out           out    9                scan chain outputs
=================  =====  =====  ========  ===========================================

A complex value in a beat is 24 bits wide, the real part in bits 11:0 and the
imaginary part in bits 23:12, both two's complement. Value 2n of a stream
occupies ``data[23:0]`` of beat n and value 2n+1 occupies ``data[47:24]``.

A beat is transferred on a rising edge of clk at which valid and ready are both
high. The receivers accept at most one beat every second cycle, because a
buffer port writes one value per cycle. A source may hold valid high at any
time, and valid and the beat must stay unchanged until the beat is taken.

Correlation stream
------------------

A carrier-slot of K active codes carries ``V = K(K+1)/2 + K*K`` values: first
the upper half of R0 row by row (``R0[k][j]`` for k = 0 .. K-1, j = k .. K-1),
then R1 row by row (``R1[c][i]``, c and i = 0 .. K-1). It takes ``ceil(V/2)``
beats, and when V is odd the upper value of the last beat is ignored. At K = 16
that is 392 values in 196 beats. corr_last is high on the last beat only, and
corr_carrier and corr_slot are constant over the carrier-slot.

K is read from the carrier's register (codes, see below) when the first beat is
accepted. The same moment fixes the carrier-slot's block-row maximum,
convergence threshold, LLR scale and LLR clip, and they stay with it until its
last soft beat.

Matched-filter stream
---------------------

A data field carries ``22*K`` values in ``11*K`` beats, block by block
(``y_t[i]`` for t = 0 .. 21, i = 0 .. K-1). mf_last is high on the last beat
only. mf_carrier, mf_slot and mf_field are constant over the field. The two
fields of a carrier-slot carry the slot number of its correlation blocks.

The receiver needs K to place the values in the buffer. It takes K when the
field's first beat is accepted, from the carrier-slot with the same tag and slot number that is being received, is held
in a system-matrix buffer or is being paired, and otherwise from the codes
register of the tag. A field whose K differs from its slot's is discarded at
pairing like one with a wrong beat count.

Framing errors
--------------

Each receiver counts a framing error, discards the carrier-slot or data field
in progress and takes no more beats into a buffer until the next last flag, in
these cases:

- corr_carrier or corr_slot changes inside a carrier-slot, or mf_carrier,
  mf_slot or mf_field inside a field;
- corr_last comes before the beat count of the carrier-slot, or is missing on
  it;
- the 176th beat of a field does not carry mf_last.

Beats are taken at the normal rate while a receiver discards, so the source is
never held up. A discarded carrier-slot or field counts one framing error,
however many faults it holds. The beat that carries the last flag ends the discard, and the
next beat starts a new carrier-slot or field.

A field whose beat count differs from 11*K of the carrier-slot that it is
paired with is discarded at pairing and counted both as an mf framing error and
as a lost field.

Pairing
-------

The sequencer factors the carrier-slots in arrival order. After factoring slot
a, it takes the oldest field in the matched-filter buffers and compares its
slot number b with a. The difference ``d = (b - a) mod 256`` reads as the same
slot at 0, as a newer field from 1 to 127 and as an older field from 128 to
255.

==================================  ==========================================================
oldest field                        action
==================================  ==========================================================
d = 0, same tag, right count and K  substituted and detected as a field of slot a
d = 0, same tag, wrong count or K   discarded, counted as an mf framing error and a lost field
d = 0, other tag                    discarded and counted as a lost field
d = 0, field already done           discarded and counted as a lost field
older                               discarded and counted as a lost field
newer                               decided by the field behind it (below)
==================================  ==========================================================

The beat count and K are checked only for a field of slot a with the same tag,
before the done flag. Every other discarded field counts as a lost field only.

A newer field is judged by the next field to arrive behind it, which the
sequencer waits for. A field never follows a field of a later carrier-slot
unless the earlier one is broken, so:

=============================  ==========================================================
field behind it                action
=============================  ==========================================================
d = 0                          the newer field is discarded and counted as a lost field,
                               and the field behind it is taken as the oldest
older                          the field behind it is discarded and counted as a lost
                               field
newer                          slot a is finished, and both fields stay for later slots
=============================  ==========================================================

Slot a is also finished once both of its fields are done. A slot finished with
no field done is counted as a lost slot. Slot numbers may skip values. A
skipped number counts as a carrier-slot lost on both streams, which no status
counter sees.

Nothing is waited for except the next item of a stream. After a lost or broken
item, a gap in either stream or a core reset in mid-traffic, the streams come
back in step within one carrier-slot, as long as the two streams are fewer than
128 carrier-slots apart and the slot numbers skip fewer than 128 values.

Soft output
-----------

Each detected field gives ``22*K`` symbols in ``ceil(22*K/4)`` beats, in the
order of the matched-filter values (block t, then code i). Symbol u of a beat
occupies ``soft_data[16u+15:16u]``, with the LLR of the real bit in the lower
byte and the LLR of the imaginary bit in the upper byte. At odd K the last beat
of a field holds two symbols and bits 63:32 are 0. soft_last marks the last
beat of the field, and soft_carrier and soft_field give the tag and field index
of the field. Fields leave in the order in which they were paired, which is
their arrival order.

soft_valid, soft_data, soft_last, soft_carrier and soft_field are held until
the beat is taken. While soft_valid is low the other soft outputs keep the last
beat, and after a core reset they are 0. When soft_ready is low and the output queue is full, the
search stops. Nothing is dropped.

Configuration ring
------------------

The ring carries frames of three bytes. ring_in_frame is high for the three
bytes of a frame and low between frames.

======  ============================================
byte    content
======  ============================================
0       hop count
1       bit 7: 1 for a write, 0 for a read; bits 6:0: register address
2       data
======  ============================================

Every node passes every byte on, two ring_clk cycles later, with the hop count
decremented by one (modulo 256). A byte that the node samples on one rising
edge of ring_clk is on ring_out_data from the next rising edge, so the next
node samples it two edges later. The node that receives hop count 0 is
addressed. At the third byte it writes the data into the register, or for a read
replaces the data byte with the register's value. A frame of fewer than three
bytes changes no register, and bytes after the third are passed on unchanged.
Between frames ring_out_data repeats ring_in_data two cycles later. The node
passes frames on during a ring reset, and a write takes effect only if its
third byte arrives after the registers have left reset.

Registers
~~~~~~~~~

The ring holds the master copy of the registers in the ring_clk domain.

=========  ============  ======  =======  ==================================================
address    name          bits    default  function
=========  ============  ======  =======  ==================================================
0x00-0x0F  codes         3:0     15       K-1 for carrier tag 0 .. 15
0x10       block_rows    0       1        maximum of block rows: 0 for 2, 1 for 3
0x11       threshold     7:0     2        convergence threshold, Q.10 units of a diagonal
0x12       llr_scale     7:0     32       LLR scale
0x13       llr_clip      6:0     127      LLR of a bit value that no path holds
0x14       apply         0       0        write: apply the registers; read: apply pending
0x18       corr_errors   7:0     0        corr framing errors (read only)
0x19       mf_errors     7:0     0        mf framing errors (read only)
0x1A       lost_slots    7:0     0        carrier-slots finished with no field
0x1B       lost_fields   7:0     0        fields discarded at pairing
0x1C       clamps        7:0     0        diagonals clamped before the rsqrt
0x1D       unconverged   7:0     0        factors used at the maximum without convergence
=========  ============  ======  =======  ==================================================

Unused bits and addresses read as 0 and ignore writes. The status counters at
0x18 .. 0x1D count in the core, saturate at 255 and are cleared by a core
reset. The ring shows the values copied at the last handshake with the core.
The core's copy follows the counters while no request is raised and the core is
out of reset. It is frozen while the request is high, and a core reset keeps it
frozen until the reset is released, because the ring may still be copying it.

Apply and the shadow copy
~~~~~~~~~~~~~~~~~~~~~~~~~

The core works from a shadow copy of the registers. A write to apply sets the
apply-pending flag in the ring domain, whatever the data. The core then loads its shadow through a
four-phase handshake:

1. The core raises its request, a level, and holds a copy of its status
   counters.
2. The ring copies the master registers, the apply-pending flag and the status
   counters into held registers, clears apply-pending and raises acknowledge.
3. The core loads its shadow from the held registers and lowers its request.
   After its first load it does so only if the held apply flag is set. A ring
   reset after this copy does not stop the load.
4. The ring lowers acknowledge, and the core waits for that before it requests
   again.

The core requests after every core reset and whenever it sees apply-pending.
corr_ready and mf_ready stay low until the first shadow load after a core reset
is done. A carrier-slot uses the shadow as it was when its first corr beat was
accepted, so an apply never changes a slot in flight. A carrier-slot whose
first corr beat is accepted more than sixteen ring_clk cycles and sixteen clk
cycles after the third byte of an apply write uses the new settings. The bound
covers one handshake that is still in flight when the write arrives.

Resets
------

========== ============== =============================================================
reset      minimum length what a reset of this domain alone does
========== ============== =============================================================
rst_n      400 ns         discards every carrier-slot and field in flight, clears the
                          status counters, lowers corr_ready, mf_ready and soft_valid,
                          and loads the shadow again before the inputs reopen
ring_rst_n 400 ns         returns the ring registers to their defaults and clears
                          apply-pending. The core keeps running on its shadow copy. A
                          request in flight is answered after the reset with the apply
                          flag clear, so the core keeps its shadow.
========== ============== =============================================================

Both resets are asserted and released through synchronizers in their own
domain, so they act on clock edges. Each reset is held for at least 400 ns and
at least eight cycles of the slower clock, enough for both synchronizers and
one handshake. A core reset first
lowers corr_ready, mf_ready and soft_valid on one clk edge and resets the logic
behind them on the next, so that no transfer is taken or offered by logic in
reset. corr_ready, mf_ready and soft_valid are low from the third rising edge of
clk after rst_n falls at the latest. After rst_n rises the logic leaves reset
within three clk cycles, and after ring_rst_n rises the ring registers leave
reset within three ring_clk cycles. The inputs open once the shadow is loaded,
at most eight ring_clk cycles and eight clk cycles after the later of the two
releases. test_mode holds both internal resets inactive.

Requests that meet
------------------

==============================================  ====================================================
case                                            outcome
==============================================  ====================================================
corr beat written while the MAC array reads     never: the two buffers are owned in turn, and a
the same buffer                                 buffer is written only when the MAC array is done
mf write versus substitution write-back         never: a field buffer belongs to the receiver until
                                                its last beat, then to the sequencer until freed
substitution reads versus K-best reads of the   the search reads a field buffer only after its
same field buffer                               substitution is done
apply while a slot is in flight                 the slot keeps the settings of its first beat, later
                                                slots take the new ones
apply written twice before the handshake        one load, with the values at the ring's copy
ring read and write in one frame                the frame is either a read or a write
ring write while the handshake copies           the copy takes the values before the write's third
                                                byte or after it, and the order is free
core reset while a beat is offered              the beat is taken before the reset only on an edge
                                                where corr_ready or mf_ready was high, and is then
                                                discarded with the slot
ring reset during the handshake                 the request is answered after the reset with the
                                                apply flag clear
==============================================  ====================================================
