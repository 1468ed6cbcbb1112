Bangweulu-MUD specification
===========================

The block ``mud`` is the joint-detection multiuser detector of the TD-SCDMA
uplink. One instance serves one sector of the base-station chip and detects
six 1.28 Mcps carriers in every 675 us slot. For each carrier-slot it receives
the correlation blocks of the system matrix and the matched-filter outputs of
the two data fields, factors the system matrix by block Cholesky, whitens each
data field by substitution, searches every symbol block with a K-best tree
search and sends two 8-bit LLRs per symbol to the channel decoder.

The block is one flat level named ``mud`` on sky130hd with eight
sky130_sram_2kbyte_1rw1r_32x512_8 macros. The ports, stream framing and
configuration registers are given in the interface specification. This document
gives the arithmetic, the data layout in the memories, the units and the
schedule. The floorplan, clocking and power grid are in the floorplan notes.

Notation
--------

All arithmetic is on integers. Complex values are pairs (re, im).

- ``rnd(a, n) = (a + 2**(n-1)) >> n`` with an arithmetic (floor) shift.
- ``sat12(a)`` clamps to -2048 .. 2047, ``sat14(a)`` to -8192 .. 8191.
- ``prod(a, b, n)`` is the complex product ``a * b`` rounded per component:
  ``(rnd(a.re*b.re - a.im*b.im, n), rnd(a.re*b.im + a.im*b.re, n))``.
- ``conj(a) = (a.re, -a.im)``.
- A scaling by a real ``r`` is ``scale(t, r) = (sat12(rnd(t.re*r, 8)), sat12(rnd(t.im*r, 8)))``.

Every sum below is an exact integer sum of already rounded terms, so its value
does not depend on the order in which the hardware adds the terms. Saturation is
applied only where it is written.

Number formats
--------------

==========================  ==========  =====================================
quantity                    format      note
==========================  ==========  =====================================
R0, R1 (correlation)        s12, Q.10   1.0 is 1024
D, B (factor entries)       s12, Q.10
diagonal reciprocal r       u11, Q.8    1.0 is 256, at most 2047
y, w (matched filter)       s12, Q.8    1.0 is 256, QPSK symbols are +-1 +-j
path metric                 u20         saturates at 2**20 - 1
LLR                         s8          -127 .. 127
==========================  ==========  =====================================

Algorithm
---------

K is the number of active codes of the carrier (1 to 16) and N = 22 symbol
blocks per data field. Blocks are numbered t = 0 .. 21 in time order and codes
i = 0 .. K-1. The system matrix is block tridiagonal and Toeplitz with diagonal
block R0 (Hermitian, the upper half k <= j is received) and upper off-diagonal
block R1.

We factor the system matrix as ``A = M^H M``, where M is block lower bidiagonal
with upper triangular diagonal blocks ``M_t`` and sub-diagonal blocks ``F_t``
(the coupling of block t to block t-1). The recursion starts at the last block
and runs backwards in time, so that the search runs forwards in time and soft
bits leave in symbol order. Pair m = 1, 2, 3 (D_m, B_m) belongs to block
t = 22 - m::

    D_1^H D_1 = R0
    B_m       = D_m^-H R1^H
    D_m+1^H D_m+1 = R0 - B_m^H B_m

Factoring stops at pair L. After each D_m+1 the largest change of a diagonal
entry, ``max_j |D_m+1[j][j] - D_m[j][j]|``, is compared with the configured
threshold. The factor has converged when the change is at most the threshold.
Factoring stops at the first converged pair, or at the configured maximum of
block rows (2 or 3), so L is 2 or 3. A factor that has not converged at the
maximum is used as it stands and counted. B_L is computed after D_L. Only the
first pair (D_1, B_1) and the last pair (D_L, B_L) are kept, and a pair between
them (D_2 at L = 3) is replaced by the last pair. The blocks use them as
follows.

=====================  ======================  ==============================
block (time order)     substitution uses       K-best search uses
=====================  ======================  ==============================
t = 0                  D_L, B_L                D_L (no feedback)
t = 1 .. 19            D_L, B_L                D_L, B_L
t = 20                 D_L, B_1                D_L, B_L
t = 21                 D_1 (no coupling)       D_1, B_1
=====================  ======================  ==============================

In substitution, block t uses its own diagonal block and the coupling block of
block t+1, which is B_1 for t = 20. In the search, block t uses its own diagonal
block and its own coupling block, which is B_1 only for t = 21.

Triangular factor
~~~~~~~~~~~~~~~~~

For pair 1 the input is ``Y[k][j] = R0[k][j]``. For pair m+1 it is::

    Y[k][j] = R0[k][j] - sum_c prod(conj(X[c][k]), X[c][j], 10)      c = 0 .. K-1

where X is B_m. Only k <= j is formed, and the imaginary part of R0 on the
diagonal is taken as 0. D is upper triangular and is computed column by column
(j = 0 .. K-1), each column from the top (k = 0 .. j-1) and then its diagonal::

    acc     = Y[k][j] - sum_p prod(conj(D[p][k]), D[p][j], 10)        p = 0 .. k-1
    D[k][j] = scale(sat12(acc), r_k)

    d       = Y[j][j].re - sum_p rnd(D[p][j].re**2 + D[p][j].im**2, 10)  p = 0 .. j-1
    d       = 1 if d <= 0 (counted as a clamp)
    r_j     = rsqrt(d)
    D[j][j] = (sat12(rnd(d * r_j, 8)), 0)

d is at most 2047, because Y[j][j] is at most 2047 and every subtracted term is
positive.

Off-diagonal factor
~~~~~~~~~~~~~~~~~~~

B = D^-H R1^H is computed column by column (c = 0 .. K-1), each column from the
top (i = 0 .. K-1)::

    acc     = conj(R1[c][i]) - sum_k prod(conj(D[k][i]), X[k][c], 10)   k = 0 .. i-1
    X[i][c] = scale(sat12(acc), r_i)

Reciprocal square root
~~~~~~~~~~~~~~~~~~~~~~

``rsqrt(d)`` returns about 8192 / sqrt(d), which is 1 / sqrt(d / 1024) in Q.8,
for d = 1 .. 2047. It normalizes d by an even shift, takes a seed from a
48-entry table and makes two Newton steps::

    s  = smallest even number with (d << s) >= 512          (0 .. 10)
    dn = d << s                                              (512 .. 2047)
    y  = SEED[(dn >> 5) - 16]
    repeat twice:
        t = (y * y) >> 13
        u = (dn * t) >> 12
        v = (3 << 13) - u
        y = (y * v) >> 14
    h  = 6 - s / 2                                           (1 .. 6)
    r  = min((y + (1 << (h - 1))) >> h, 2047)

    SEED[n] = round(8192 / sqrt((n + 16.5) / 128))          n = 0 .. 47

y holds 1 / sqrt(dn / 4096) with 13 fractional bits. The table is generated by
the reference model and written into the RTL by its generator.

Substitution
~~~~~~~~~~~~

Substitution solves ``M^H w = y`` for one data field, from block t = 21 down to
block 0, and writes w over y in the matched-filter buffer. Within a block the
codes are solved in order i = 0 .. K-1::

    acc    = y_t[i] - sum_c prod(conj(F[c][i]), w_t+1[c], 10)      c = 0 .. K-1 (not at t = 21)
                    - sum_k prod(conj(M[k][i]), w_t[k], 10)        k = 0 .. i-1
    w_t[i] = scale(sat12(acc), r_i)

M and F are taken from the table above, and r_i is the reciprocal stored with
the diagonal of M.

K-best search
~~~~~~~~~~~~~

The search runs over blocks t = 0 .. 21 and, within a block, over layers for
codes i = K-1 down to 0, because M_t is upper triangular. A QPSK symbol is
s = (a, b) with a, b in {+1, -1}. Its bits are ``b_re = (a == -1)`` and
``b_im = (b == -1)``, and its child index is ``q = b_re + 2 * b_im``.

The decision feedback of block t >= 1 uses the best path of block t-1 (its
symbols ŝ)::

    fb[i] = sum_c F[i][c] * ŝ[c]                           exact, Q.10

For a path with symbols s[k] decided for k > i, the layer of code i forms::

    z = 4 * w_t[i] - fb[i] - sum_k M[i][k] * s[k]         k = i+1 .. K-1, exact, Q.10

where ``M * s`` for a symbol is ``(M.re*a - M.im*b, M.re*b + M.im*a)`` and fb is 0
at t = 0. Each child q of the path adds::

    e_re  = sat14(z.re - D_ii * a)
    e_im  = sat14(z.im - D_ii * b)
    inc   = (e_re**2 + e_im**2) >> 10
    child = min(parent + inc, 2**20 - 1)

with ``D_ii = M[i][i].re``. The search starts from one empty path of metric 0.
At each layer the candidates are numbered ``g = 4 * rank + q``, where rank is
the parent's place in the list (0 is best). The new list holds the best
min(8, number of candidates) candidates in order of metric, and a tie goes to
the smaller g. Layer 1 therefore keeps 4 paths and every later layer 8. After
the layer of code 0, list entry 0 gives the block's decisions ŝ.

The LLR of a bit of code i is formed from the final list::

    m0   = least metric of a path whose bit is 0
    m1   = least metric of a path whose bit is 1
    llr  = clamp((m1 - m0) * scale >> 10, -127, 127)      floor shift
    llr  = +clip if no path has the bit at 1, -clip if none has it at 0

scale (0 .. 255) and clip (0 .. 127) are configuration registers. A positive
LLR favours bit 0.

Memories
--------

Every SRAM sits behind the wrapper ``mud_sram``, which registers every macro
input and captures every output. A request in cycle n returns its data in cycle
n+3. A word holds one complex value: the real part in bits 11:0 and the
imaginary part in bits 23:12. Bits 31:24 are written as 0.

==========================  ======  ==================================  ===============================
memory                      macros  port 0 (read/write)                 port 1 (read)
==========================  ======  ==================================  ===============================
system-matrix buffers       2       corr stream write                   MAC array reads
matched-filter buffers      2       mf stream write, write-back          substitution and K-best reads
factor banks                LANES   its own lane                        K-best reads
==========================  ======  ==================================  ===============================

System-matrix buffer
~~~~~~~~~~~~~~~~~~~~

``R0[k][j]`` (k <= j) is at address ``16*k + j`` and ``R1[c][i]`` at
``256 + 16*c + i``. Addresses of codes at or above K are not written.

Matched-filter buffer
~~~~~~~~~~~~~~~~~~~~~

``y_t[i]`` is at address ``16*t + i`` (0 .. 351). Substitution writes w_t[i] to
the same address.

Factor banks
~~~~~~~~~~~~

Column j of D and column j of B are kept in bank ``bank(j)``. Columns are dealt
to the banks in folded order: columns 0 .. LANES-1 go to banks 0 .. LANES-1,
the next LANES columns to banks LANES-1 .. 0, and so on.

=====  =========================  ============================  =========================
LANES  bank 0 .. LANES-1 columns  D words per bank              B words per bank
=====  =========================  ============================  =========================
4      {0,7,8,15} {1,6,9,14}      34 in every bank              64 in every bank
       {2,5,10,13} {3,4,11,12}
5      {0,9,10} {1,8,11}          22, 23, 24, 25, 42            48, 48, 48, 48, 64
       {2,7,12} {3,6,13}
       {4,5,14,15}
6      {0,11,12} {1,10,13}        26, 27, 28, 29, 13, 13        48, 48, 48, 48, 32, 32
       {2,9,14} {3,8,15}
       {4,7} {5,6}
=====  =========================  ============================  =========================

Within a bank the address of an entry is ``256*half + 128*pair + offset``.
half alternates between carrier-slots, so the carrier-slot being factored never
writes the half that the search reads. pair is 0 for (D_1, B_1) and 1 for
(D_L, B_L). The bank's columns are taken in ascending order. Column j of D
holds rows 0 .. j and takes j+1 words, and the D columns are packed from offset
0. The B columns follow the D part of the bank, 16 words each, row i at word i.
The diagonal word of D column j holds D[j][j] in the real field and r_j in the
imaginary field. At LANES = 4 a pair takes 98 words of every bank, and no write
may leave its half.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 20 55 25

   * - unit
     - job
     - modules
   * - stream input
     - corr and mf receivers, beat unpacking, buffer writes, framing checks
     - mud_corr_rx, mud_mf_rx
   * - MAC array
     - LANES complex 12x12 multiply-accumulate lanes, rounding and scaling,
       broadcast operand registers
     - mud_engine, mud_mac_lane
   * - reciprocal square root
     - rsqrt of each diagonal, shared by the lanes
     - mud_rsqrt
   * - sequencer
     - pairing of slots with fields, buffer ownership, job order, status
       counters
     - mud_sequencer
   * - K-best
     - path lists, look-ahead and feedback sums, child metrics, one-cycle
       insertion, row prefetch
     - mud_kbest
   * - LLR and soft output
     - max-log over the final list, 8-bit saturation, output queue, 64-bit
       stream
     - mud_llr, mud_soft_out
   * - config ring
     - ring node, registers, crossing to the core clock
     - mud_ring_node, mud_config_sync
   * - memories
     - pin registers of every macro
     - mud_sram

Schedule
~~~~~~~~

The MAC array runs one job at a time in the order factor(c), substitute(c,
field 1), substitute(c, field 2), factor(c+1). The K-best detects a field as
soon as its substitution is done, so it detects carrier c while the MAC array
factors carrier c+1, and it detects one field while the other is substituted.
A factor bank half is reused two carrier-slots later, after the search has
finished with it.

Lanes and broadcast
~~~~~~~~~~~~~~~~~~~

Lane l owns the factor columns of bank l. Operands that every lane needs (a
column of D or B, or the solved values w) are read once into a broadcast
register file, never through another lane's bank port. During factoring of
column entries (k, j), lane bank(j) forms the dot product of the broadcast
column k with its own column j. During substitution the lane of column i forms
w_t[i] from its own columns of F and M and the broadcast w values.

The K-best reads row i of M and row i of F for the layer of code i. A row of
the upper triangular D is spread over the banks, so the search reads up to
LANES words per cycle through the port 1 of every bank.

Lane pipeline
~~~~~~~~~~~~~

The engine issues an item four cycles ahead of its operands, which is the time
a bank read takes through the engine's port register and the SRAM wrapper.
From the operand cycle on, factoring and substitution run the same stages. Both
modes register their operands in the lane before the multiplier, because the
bank words and the job mode reach the lanes from far across the core.

=====  ===============================================================
cycle  registers of the item
=====  ===============================================================
n      issue; the bank read is requested
n+4    operands: bank word, broadcast, w, the lane's column registers
n+5    fetch registers
n+6    eight partial products
n+7    rounded term and the accumulator read; the accumulator is written
n+8    pending value, waiting for its reciprocal if it needs the rsqrt unit
n+9    scaled result, stored in the lane and queued for the bank or written
       back as w
=====  ===============================================================

The engine holds back an item that reads a result, so that its operand cycle
is no earlier than the cycle of that result:

- Factoring, reciprocal known: the reading item issues five cycles after the
  final item of the step, and takes the result through the lane's bypass.
- Factoring, reciprocal from the rsqrt unit: the unit releases the reading item
  two cycles before its done. Each lane scales with its own copy of the root,
  which it takes in the cycle after done.
- Substitution: w goes to the lanes through a register one stage ahead of
  their fetch registers, so the group that needs w_t[c+1] starts six cycles
  after the item that completes it.

Cycle budget
~~~~~~~~~~~~

The reference model counts the work of one 16-code carrier-slot at LANES = 4
with three block rows (``python3 model/cycles.py``). Each figure is the
busiest lane's count of complex MACs or port-0 accesses, whichever is larger.
Every scaling by r counts as a MAC, and every earlier column is loaded again
into the broadcast registers for each group of LANES columns.

=====================================  ===============  ========
phase                                  ideal            budget
=====================================  ===============  ========
factoring, block row 1                 762
factoring, block rows 2 and 3          1,306 each
factoring, total                       3,374            3,800
substitution, two fields               4,184            4,600
sequencer overhead and latencies                        600
MAC array total                        7,558            9,000
K-best, 44 blocks, P = 2 / P = 3       6,732 / 7,392    7,600
=====================================  ===============  ========

The MAC array sets the carrier-slot period at LANES = 4. The testbench
measures the period that the RTL reaches (``FIGURE slot_cycles`` of the bench
run workload). At other lane counts the period was measured with the same run
on the RTL built with LANES set to 5 and 6. A slot of 675 us holds 55,296
cycles.

=====  ================  ===============  ===========  =================
LANES  MAC array, ideal  K-best, P = 3    slot_cycles  carriers per slot
=====  ================  ===============  ===========  =================
4      7,558             7,392            8,693        6
5      8,388             7,392            9,114        6
6      6,017             7,392            7,761        7
=====  ================  ===============  ===========  =================

At LANES = 5 the 16 codes do not divide among the lanes, so the busiest lane
carries more than at four lanes, and the MAC array still sets a longer period.
At LANES = 6 the K-best search, not the MAC array, sets the period.

Accuracy
~~~~~~~~

``model/check_float.py`` compares the fixed-point factor and whitening with a
floating-point block Cholesky of the whole 22-block system, without truncation
of the pairs, over 300 random channels. Two channels in three carry 16 codes,
and the rest carry 1 to 15. Each code has its own four-tap Rayleigh channel
with mean tap powers 1, a, a/3 and a/9, with a log-uniform from 10^-3.5 to
10^-1. It also has a random Walsh code of length 16 with random ±1 scrambling
and a j^n chip rotation, and a log-normal power spread of 2 dB. The system
matrix is scaled to a mean R0 diagonal of 0.6, and the chip noise sigma is
0.3. The symbol error rates are taken over all channels, and the other bounds
over those with no eigenvalue below 0.05, because rounding is amplified
without limit there. The check fails when a bound is exceeded.

=======================================  ===============  ==========
measure                                  measured         bound
=======================================  ===============  ==========
rsqrt error, every d                     0.53 LSB         1 LSB
kept pairs against float, Q.10           17.5 LSB         24 LSB
w, largest error                         0.118            0.15
w, rms error                             0.014            0.03
symbol error rate, model / float ZF      0.0051 / 0.0124  ZF + 0.002
=======================================  ===============  ==========

With a list of 8, only the last three layers of a 16-code block keep both values
of a bit, so about 80% of the LLRs at K = 16 are the clip value. This follows
from the list size, not from the data.

Clocks, resets and modes
------------------------

=========  ========  ============  ============  ==================================
clock      port      func          shift         domain
=========  ========  ============  ============  ==================================
clk        clk       12.207 ns     50 ns         datapath, buffers, streams
ring_clk   ring_clk  50 ns         50 ns         ring node, master registers
=========  ========  ============  ============  ==================================

The two clocks are asynchronous. Only three single-bit signals cross between
them, each through a two-flop synchronizer (the core's request, the ring's
acknowledge and the apply-pending flag). The held registers, the shadow load and
the status snapshot are multi-bit data that is stable while the synchronized
handshake that qualifies it is in flight. The resets, their minimum lengths and
what a reset of one domain alone does are given in the interface specification
(Resets).

The modes are ``func`` and ``shift``. In shift mode scan_en and test_mode are
1, both clocks run at 50 ns, and test_mode holds the synchronized resets
inactive. Full scan uses mux-D scan flops in eight chains on clk and one on
ring_clk, stitched by placement. Each unit has one clock gate
(sky130_fd_sc_hd__sdlclkp_4 behind ``mud_clock_gate``) with its test enable on
scan_en: the MAC lanes, the reciprocal square root, the K-best, the LLR unit and
the config ring.

The floorplan, pin order, clock tree, power grid and the three manufacturability
rules are given in the floorplan notes (Floorplan and clocking).

RTL freeze
----------

The RTL is frozen as it stands in this repository (LANES = 4, with the lane
register stages). The results of the first sign-off run on a routed GDS (run
49) called for no RTL change: the misses were in the clock tree, the routing
and the ECO stage, not in the logic. The corr receiver change was tried twice
(runs 24 and 26) and placed worse both times, so it is not part of the frozen
RTL.

Two changes came after the freeze, each for a bench run that failed: the
pairing rule with 8-bit slot numbers (interface specification, Pairing) and a
status snapshot that holds through a core reset (interface specification,
Registers). Runs 19 to 101 were made from the RTL before them, and run 102 is
the first layout with them.

At the frozen netlist:

==================================  ===============================================
quantity                            value
==================================  ===============================================
standard cells, synthesized         809,417 um² (125,895 cells with the macros)
standard cells, scan flops in       896,929 um²
macros                              8 × 683.10 × 416.54 um = 2,276,308 um²
die polygon (um)                    (0, 0), (3,790.40, 0), (3,790.40, 1,264.80),
                                    (1,895.20, 1,264.80), (1,895.20, 2,529.60),
                                    (0, 2,529.60)
die bounding box                    3,790.40 × 2,529.60 um = 9,588,196 um²
die area (L)                        7,191,147 um²
core polygon (um)                   (10.12, 10.88), (3,780.28, 10.88),
                                    (3,780.28, 1,253.92), (1,885.08, 1,253.92),
                                    (1,885.08, 2,518.72), (10.12, 2,518.72)
core bounding box                   3,770.16 × 2,507.84 um = 9,454,958 um²
core area (L)                       7,057,909 um²
utilization over the L core         44.96% (target 45%)
==================================  ===============================================

The floorplan is fixed to this outline: the floorplan check fails if the die
differs from it. A later RTL change needs a reason from a report, a review or
a failing test, and is recorded in the run table with that reason.

