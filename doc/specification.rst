==============================
Uruk-TEQ design specification
==============================

Uruk-TEQ is a turbo-equalizing receiver for long-range underwater acoustic
modems, built on IHP SG13G2 for a 115 MHz core clock. Four hydrophones deliver
complex baseband samples at two samples per symbol. The chip buffers one frame
at a time, equalizes it with a 32-tap decision-feedback filter that recursive
least squares (RLS) adapts every symbol, derotates the filter output with a
second-order phase loop, and decodes the result with a max-log-MAP decoder
whose extrinsic output is fed back to the equalizer for the next pass. A host
sets the parameters and reads the decoded bytes over SPI.

This document is the plan of record. The pins, the SPI protocol and the
registers are in the interface specification. The
bit-accurate reference model in ``model/`` implements every rule given here,
and where the two differ the document is corrected, not the model.

Levels and units
================

The design has two levels. The RLS lane ``uruk_lane`` holds one complex
multiply-accumulate (CMAC) datapath and its bank of the inverse-correlation
matrix P. It is hardened once and placed ``LANES`` times in ``uruk_chip``,
which holds everything else, the pad ring included. ``LANES`` is a parameter
of ``uruk_chip`` only and is 2 in this design (see `Cell count and LANES`_).

============== ===== ==========================================================
unit           level job
============== ===== ==========================================================
pad_ring       chip  64 pads in the package order, signal and supply
clock_reset    chip  test clock muxes, reset synchronizers
ingress        chip  sample capture on ``smp_clk``, frame gap detection,
                     asynchronous FIFO into ``clk``
sample_buffer  chip  two frame buffers (512x64 SRAMs), fill and release,
                     frame and training length per buffer, status
regressor      chip  builds x for each symbol, keeps the u file, broadcasts x
                     and u to the lanes
uruk_lane      lane  its rows of P: u, partial filter output, partial x^H u,
                     gain, weight update, P update
reciprocal     chip  r = 1 / (lambda + x^H u), and 1 / lambda at frame start
phase_loop     chip  derotation, decision, error, phase detector, loop filter,
                     sine and cosine
soft_mapper    chip  equalizer output to LLRs, decoder LLRs to soft symbols
interleaver    chip  permutation addresses, the two LLR memories (512x16)
map_decoder    chip  max-log-MAP decoder, forward metrics (two 256x64 SRAMs),
                     decoded byte buffer
sequencer      chip  frame, pass and symbol schedule, ``busy``, ``irq``
spi_port       chip  SPI slave on ``spi_sclk`` and the register file on
                     ``clk``
============== ===== ==========================================================

Every SRAM, clock gate, clock mux and synchronizer sits behind a wrapper
(``sram_*``, ``clock_gate``, ``clock_mux``, ``sync_bit``). The SRAM wrappers
register the read data in flops with no logic between the macro pin and the
flop, so a read issued in cycle t is available from a flop in cycle t + 2. The
slow-corner clock-to-output of the 512x64 and 512x16 macros is 6.4 ns, and
5.2 ns for the 256x64, against the 8.695 ns period. ``A_DLY`` is tied high,
the BIST ports are tied off, and the byte-mask bits of unused data bits are
tied low.

Frame format
============

A frame has L symbols, of which the first T are a known training sequence.
The host sets L with the ``FRAME_LEN`` register and T with ``TRAIN_LEN``, which
holds 8 or 16, and the sample buffer latches both at the frame's first word
(see `Samples`_). The other D = L - T data symbols carry M = 2D coded bits.
The code is a rate-1/2 convolutional code of constraint length 5 (16 states)
with generators 23 and 35 (octal). It is started in state 0 and terminated by
four tail bits of zero, so a frame carries K = D - 4 = L - T - 4 information
bits.

=== ========= ========== ========== ==========
T   L         D          M          K
=== ========= ========== ========== ==========
8   24 to 128 16 to 120  32 to 240  12 to 116
16  32 to 128 16 to 112  32 to 224  12 to 108
=== ========= ========== ========== ==========

At T = 16 a ``FRAME_LEN`` of 24 to 31 is taken as L = 32, because the
interleaver needs M >= 32 (see `Interleaver`_). Both training lengths then
give the decoder and the interleaver the same range of D and M. After reset
T is 8, the frame format of release 1.0, which has T = 8 fixed.
For example, a 64-symbol frame carries 52 information bits at T = 8 and 44
at T = 16.

Encoder
-------

For information bit b_k (b_k = 0 for the tail, k >= K), with the state s
holding the four previous bits (b_{k-1} in bit 3 down to b_{k-4} in bit 0),
let v = 16 b_k + s. The coded bits are c_{2k} = parity(v AND 10011b) and
c_{2k+1} = parity(v AND 11101b), and the next state is v >> 1.

Interleaver
-----------

Channel bit q (0 <= q < M) carries coded bit c_{pi(q)} with
pi(q) = (127 q) mod M. Because 127 is prime and M <= 240, pi is a permutation
for every frame length. The hardware steps it incrementally: pi(0) = 0 and
pi(q + 1) = pi(q) + a - M if that is not negative, else pi(q) + a, with
a = 127 mod M computed at frame start. The step takes 2M off 127 when
2M <= 127 and then M off the rest when the rest is at least M. This is
127 mod M for M >= 32 only, so M = 24 would give 55 instead of 7, and the
frame would decode to wrong bytes with no status bit set. For this reason no
frame is shorter than 32 symbols at T = 16.

Symbol mapping
--------------

Data symbol m (symbol n = m + T of the frame) carries channel bits 2m on the
in-phase and 2m + 1 on the quadrature part. Bit 0 maps to +A and bit 1 to -A,
with A = 1448 (0.7071 in the 12-bit sample format). The training symbols are,
as (in-phase bit, quadrature bit) pairs for n = 0 to 7:
(0,0), (1,1), (0,1), (1,0), (1,1), (0,0), (1,0), (0,1).
At T = 16 they continue for n = 8 to 15 with
(1,1), (0,1), (0,0), (1,0), (0,0), (0,1), (1,0), (1,1).

Information bits
----------------

Decoded bit k goes to bit (k mod 8) of decoded byte k / 8. Unused bits of the
last byte are zero, and so are the bytes past ceil(K / 8), so a frame gives up
to 15 bytes at T = 8 and up to 14 at T = 16.

Number formats
==============

All formats are two's complement unless stated. An LSB weight of 2^-n is
written Qn.

============================ ======= ====== ===================================
quantity                     bits    LSB    notes
============================ ======= ====== ===================================
sample, x entry, soft symbol 12      2^-11  I and Q each
P word                       20      2^-14  I and Q each, range +-32
u_i                          16      2^-12  I and Q each
filter output y, z           14      2^-11  I and Q each
error e                      14      2^-11  I and Q each
weight w_i                   16      2^-13  I and Q each
gain g_i                     18      2^-14  I and Q each
r, 1 / lambda                16      2^-15  unsigned
partial x^H u                34      2^-23  per lane, exact
partial filter output        33      2^-24  per lane, exact
LLR                          8       1/8    nat, saturated to +-127
phase theta                  16      2^-16  turn, wraps
frequency                    16      2^-16  turn per symbol, saturates
forward and backward metric  8       1      unsigned distance from the best
============================ ======= ====== ===================================

Rounding and saturation
-----------------------

Every rounding in the datapath is rnd(v, s) = sign(v) (|v| + 2^(s-1)) >> s,
round half away from zero, which is odd-symmetric: rnd(-v, s) = -rnd(v, s).
Every saturation to n bits is symmetric, to +-(2^(n-1) - 1). A plain
arithmetic shift is never used where the result feeds P, because P must stay
exactly Hermitian (see `RLS update and Hermitian symmetry`_).

Data flow
=========

Samples
-------

The sample port carries one 12-bit word per ``smp_clk`` cycle in which
``smp_valid`` is high. The tag names the hydrophone (tag[2:1]) and the part
(tag[0] = 0 for in-phase, 1 for quadrature). Within a half-symbol the eight
words come in tag order 0 to 7, and a frame is 2L half-symbols, 16L words.

The front end scales each hydrophone's samples to an rms level of 0.45 to
0.75 of full scale. Below about 0.3 the eight training symbols of T = 8
leave the fit leaning on the feedback taps, and the model loses most frames.

The ingress starts a new frame on the first valid word after ``smp_valid`` has
been low for at least 1,024 ``smp_clk`` cycles (102.4 us), and marks that word
as the first of a frame. Within a frame the gap between two words must be
shorter than 1,024 cycles, which holds at every symbol rate above 625 symbols
per second. After any reset that reaches the ingress, and after a tag error,
words are discarded until such a gap has been seen (after a reset, the cycle
in which the reset ends counts as one cycle of the gap, so after ``rst_n`` a
word sampled at the 1,026th rising edge of ``smp_clk`` after ``rst_n`` rises
can be a frame's first word, and an earlier one is discarded), so a reset in
the middle of a frame never shifts the alignment of later frames. The front end provides
the gap between frames.

The sample buffer has two 512x64 SRAMs, one frame each. On the first word of a
frame it takes a free buffer, latches L and T into that buffer's length and
training registers and fills it. T is ``TRAIN_LEN``. L is ``FRAME_LEN`` at
T = 8 and max(``FRAME_LEN``, 32) at T = 16, so a frame written as 24 symbols
at T = 16 fills 512 words and is processed as 32 symbols. The stored pair is
used for every pass over that buffer, so a later write to ``FRAME_LEN`` or
``TRAIN_LEN`` changes only frames that start after it. If no buffer is free
the whole frame is discarded and the sticky ``OVERRUN`` status bit is set. The sample port never stalls. A word whose tag
is not the next in order ends the frame: the buffer is freed, the rest of the
frame is discarded, and ``TAG_ERROR`` is set. A frame that has fewer than 16L
words when the next gap ends is freed and sets ``SHORT_FRAME``. Words after the
16L-th are ignored until the next gap.

A buffer word holds two complex samples of one half-symbol. Word
4n + 2h + p holds hydrophones 2p (bits 23:0) and 2p + 1 (bits 47:24) of
half-symbol 2n + h, each as Q in the upper and I in the lower 12 bits. Bits
63:48 are not written.

A full buffer is handed to the sequencer, which takes the older full buffer
whenever it is idle, runs ``PASSES`` passes over it and then frees it. A
buffer is never refilled while it is being processed.

Regressor
---------

For symbol n the regressor builds x(n) of 32 complex entries.

- Feed-forward entries x_{6h+k} = s_h(2n + 3 - k) for hydrophone h = 0 to 3
  and k = 0 to 5, where s_h(t) is the sample of hydrophone h at half-symbol t,
  and zero outside 0 <= t < 2L.
- Feedback entries x_{24+j} = rot(f(n - 1 - j), theta_n) for j = 0 to 7, where
  f(k) is the feedback symbol of symbol k (zero for k < 0) and
  rot(a, theta) = sat12(rnd(a (cos + i sin), 11)) with the 12-bit cosine and
  sine of theta_n. This counter-rotation keeps the feedback taps still while
  the phase loop turns.

The feedback symbols are already derotated, so rotating them by theta_n puts
them in the same frame as the raw samples.

RLS lane
--------

P is split by rows: lane k holds rows 16k to 16k + 15, as 512 words at bank
address 32 r + j for local row r and column j. Each word holds the real part
in bits 19:0 and the imaginary part in bits 39:20.

For each symbol the lanes run, in order:

1. **u pass.** For every word, u_i accumulates P_ij x_j exactly (38 bits),
   and u_i = sat16(rnd(acc, 13)). In the free cycles of the scaler the lane
   forms its partial filter output sum of conj(w_i) x_i (exact, 2^-24) and its
   partial x^H u, the sum of Re(conj(x_i) u_i) (exact, 2^-23), over its own
   rows. x_i is captured from the broadcast of word 32 r + j whose column j is
   ``seq_row_base`` + r, the diagonal of local row r.
2. **Gain.** The top sums the partials. r = recip(lambda + x^H u) is sent back
   to every lane with the error e.
3. **Update pass.** For every word, in this order:

   - t = u_i conj(u_j), exact;
   - t' = sat21(rnd(t, 10)), in P units;
   - s = rnd(r t', 15), each part;
   - v = P_ij - s;
   - P_ij = sat20(rnd(v inv_lambda, 15)), each part.

   For every own row, g_i = sat18(rnd(r u_i, 13)) and
   w_i = sat16(w_i + rnd(g_i conj(e), 12)).

In the first symbol of a frame's first pass the u pass does not read the bank:
it uses P = 2^PINIT I (the ``P_INIT`` register, 0 to 2) and w = 0, and the
update pass writes every word. P and w carry over from pass to pass. A
restart (see `P restart`_) runs a symbol the same way but keeps w.

RLS update and Hermitian symmetry
---------------------------------

P must stay exactly Hermitian although rows i and j are updated in different
lanes. Word (j, i) sees t(j, i) = conj(t(i, j)) exactly, and every later step
is a real scaling with an odd-symmetric rounding and a symmetric saturation,
each applied to the real and imaginary parts alike. So P_ji stays exactly
conj(P_ij), and the diagonal stays real. Rounding g_i = r u_i first and then
multiplying by conj(u_j) would break this, because lane i and lane j round
different products. The model checks the symmetry after every symbol.

P restart
---------

At high SNR some directions of x carry little more than the noise, and P
grows along them by 1 / lambda a symbol towards (1 - lambda) / sigma^2. At
30 dB on the two-path channel that is above the +-32 of a P word. In release
1.1 such a word saturated, P stopped being positive definite and the frame was
lost a few symbols later (see `Operating range`_). From release 1.2 the lanes
restart P before that happens:

- Each lane raises its range flag ``p_large`` when a word that its update
  pass writes has a part outside -3 2^17 to 3 2^17 - 1 (+-24), which is when
  bits 19:17 of that part read 011 or 100. The flag is cleared when an update
  pass starts, when a u pass starts in P-init mode (the first symbol of a
  frame, or a restart) and by the core reset. It keeps its value between
  update passes.
- When the reciprocal unit takes the denominator Dn of symbol n, it also
  registers the restart decision: the OR of both lanes' flags, which then
  still describe the update pass of symbol n - 1, or Dn below the clamp of
  2^22 (0.5). A positive definite P never gives such a denominator, since
  Dn = lambda + x^H P x. Such a Dn is taken as 2^34 (see `Reciprocal`_),
  so r is 16 (2^-11) and symbol n moves w and P very little.
- If the decision is set, symbol n + 1 runs as the first symbol of a frame
  does, with P = 2^P_INIT I in its u pass and every word written by its
  update pass, but w is kept. Its u pass still issues the bank read of word
  0, whose data it does not use. The sequencer signals it to both lanes on
  ``seq_restart`` with ``seq_start``. The decision is cleared at frame start
  and by the core reset, and carries from the last symbol of one pass to the
  first of the next, as P does.

One register decides for both lanes and for a whole symbol, so both lanes
restart together and P stays exactly Hermitian. Between the word that
crosses the bound and the restart lies one more update (symbol n), so while
P stays positive definite a diagonal word reaches at most 24 (1 / lambda)^2,
27.3 at ``LAMBDA`` = 16, below the saturation at 32. P can also turn
indefinite while every word is small, when u = P x saturates at +-8 a few
symbols after a restart at a large ``LAMBDA``. The denominator then falls
below the clamp some symbols later, and the small r of that symbol keeps w
from the jump that r = 2 would give before the restart. The weights w keep
their values across a restart, so decisions stay good, and the next symbols
adapt P again from 2^P_INIT I, with the ``P_INIT`` latched at frame start,
as after training.

None of the bench cases of releases 1.0 and 1.1 reaches the bound or the
clamp (the largest word, in ``lam16``, is 341,339 of 393,216), so they give
the same results as in release 1.1.

Reciprocal
----------

The reciprocal unit computes r = recip(Dn) for Dn = lambda_q + x^H u in units
of 2^-23, where lambda_q = 2^23 - 2^15 LAMBDA. It is exact integer arithmetic:

1. Dc = Dn for Dn >= 2^22, else 2^34 (release 1.1: 2^22).
2. e = bitlength(Dc) - 16 (at least 7) and m = Dc >> e, so 2^15 <= m < 2^16.
3. i = (m >> 9) mod 64 and y0 = (2^31 + c / 2) / c with c = 2^15 + 512 i + 256
   (integer division).
4. d = 2^31 - m y0 (signed) and y1 = y0 + floor(y0 d / 2^31).
5. r = min(65535, (y1 + 2^(e-8)) >> (e - 7)) for e > 7, and y1 for e = 7.

The result is within 2^-13 of 1 / D, relative, plus half an LSB, for every
mantissa at exponents 7 to 27.

At frame start the same unit computes inv_lambda = recip(lambda_q).

Phase loop and decision
-----------------------

The filter output is y = sat14(rnd(p_0 + p_1, 13)), the sum of the lanes'
partials. The loop phase theta_n selects a = theta_n[15:8], and the sine and
cosine are S(a) and S(a + 64) from the quarter-wave table below, with
S(a) = Q[a] for a <= 64 (a + 64 taken mod 256), Q[128 - a] for a <= 128, -Q[a - 128] for a <= 192
and -Q[256 - a] above.

Q[0..64] = 0, 50, 100, 151, 201, 251, 300, 350, 399, 449, 497, 546, 594, 642,
690, 737, 783, 830, 875, 920, 965, 1009, 1052, 1095, 1137, 1179, 1219, 1259,
1299, 1337, 1375, 1411, 1447, 1483, 1517, 1550, 1582, 1614, 1644, 1674, 1702,
1729, 1756, 1781, 1805, 1828, 1850, 1871, 1891, 1910, 1927, 1944, 1959, 1973,
1986, 1997, 2008, 2017, 2025, 2032, 2037, 2041, 2045, 2046, 2047.

For symbol n of pass p:

- z = sat14(rnd(y (cos - i sin), 11)), the derotated output.
- The decision d is the training symbol for n < T. For a data symbol it is the
  slicer output (+-A per part, +A for zero) in pass 0, and the soft symbol of
  the decoder's extrinsic LLRs from the previous pass otherwise.
- The feedback symbol is f(n) = d.
- The error is e = sat14(rnd((d - z)(cos + i sin), 11)), rotated back to the
  frame of the lanes.
- The phase detector is pd = sat16(rnd(Im(z conj(d)), 8)).
- freq = sat16(freq + rnd(pd, K2)) is updated first, and then
  theta_{n+1} = theta_n + rnd(pd, K1) + freq (mod 2^16) takes the new
  frequency, with K1 and K2 the ``PLL_K1`` and ``PLL_K2`` registers (0 to
  15). rnd(v, 0) is v.

theta is 0 at the start of every pass. freq is 0 at the start of a frame and
is kept from pass to pass.

Soft mapper
-----------

For a data symbol (n >= T) the mapper writes the LLRs of its two channel bits,
L = sat8(rnd(z_part LLR_SCALE, 8)) for the in-phase and the quadrature part,
to LLR memory 0 at the coded-bit positions pi(2m) and pi(2m + 1), in every
pass. In passes after the first it reads the decoder's extrinsic LLRs of those
positions from LLR memory 1 and maps each to a soft symbol part
sign(L) T[min(|L|, 127) >> 2], with

T[0..31] = 180, 519, 803, 1019, 1172, 1274, 1340, 1381, 1407, 1423, 1433, 1439,
1442, 1445, 1446, 1447, 1447, 1448, 1448, ... (1448 from entry 17 on),

which is 1448 tanh(L / 2) at the middle of each step. An LLR of 0 gives a
soft symbol part of 0.

LLR memories
------------

Both are 512x16. Word k holds the LLRs of coded bits 2k (bits 7:0) and
2k + 1 (bits 15:8), the two outputs of trellis step k. Memory 0 is written by
the soft mapper a byte at a time and read by the decoder. Memory 1 is written
by the decoder a word at a time and read by the soft mapper.

Decoder
-------

After the last symbol of each pass the decoder runs over the D trellis steps.
The branch metric of a transition with outputs (c0, c1) at step k is
gamma = (c0 ? -L0 : L0) + (c1 ? -L1 : L1), with L0, L1 the LLRs of step k from
memory 0. Metrics are kept as 8-bit distances from the best state.

- Forward: alpha_0 = 0 for state 0 and 255 for the others.
  alpha'(s') = min over the two transitions into s' of alpha_k(s) - gamma,
  and alpha_{k+1}(s') = min(255, alpha'(s') - min over s'' of alpha'(s'')).
  alpha_k is stored at address k of the forward-metric SRAMs, states 0 to 7 in
  SRAM 0 and 8 to 15 in SRAM 1, state s in bits 8(s mod 8) + 7 to 8(s mod 8).
- Backward: beta_D = 0 for state 0 and 255 for the others, computed the same
  way in the other direction from step D - 1 down to 0.
- Output at step k: for every transition, mu = alpha_k(s) - gamma +
  beta_{k+1}(s'). For the information bit and for each coded bit, Delta is the
  smallest mu over transitions with that bit 1 minus the smallest mu with it
  0. The decoded bit is 1 when Delta(b) < 0. The extrinsic LLRs are
  sat8(rnd(Delta(c) - 2 L(c), 1)), written to memory 1 at word k.

Only steps k < K give decoded bits. A run reads memory 0 for forward steps 0
to D - 2, pauses three cycles so that alpha_{D-1} is written before it is
read back, then reads steps D - 1 down to 0. Each extrinsic word is
written five cycles after the metrics of its step. A run takes 2D + 11
cycles.

Operating range
---------------

The register ranges follow from the model, run on 40 random frames of a
two-path channel at 12 dB SNR for each setting.

- ``P_INIT`` is at most 2. With P = 2^P_INIT I the product u = P x leaves the
  range of u as soon as a feedback entry is nonzero: at 4 every frame of 64
  symbols was lost, at 3 nine of 40, at 2 three of 40.
- ``LAMBDA`` is at least 2. At 1 (lambda = 0.996) the 14 fraction bits of P
  run out, x^H P x turns negative after 378 to 484 symbols, and 37 of 40
  frames of 128 symbols were lost in the third pass. From 2 to 8 none was
  lost, and 5 of 40 at 16.
- Eight training symbols are short for 32 taps. In five sets of 40 frames of
  64 symbols, T = 8 lost 1 to 4 frames of a set in the first pass (10 of 200)
  and later passes recovered few of them (7 of 200 after four passes). T = 16
  lost none of the same 200 frames in any pass, at the cost of 8 information
  bits a frame. The host chooses T with ``TRAIN_LEN``. Release 1.0 has T = 8
  fixed, and 8 stays the reset value. The figures come from the run
  "Training length of 8 or 16 symbols" in the run records.
- High SNR needs the P restart. The recorded sweep of the ECO 2 record (both
  bench channels at level 0.6, L 64 and 128, T 8 and 16, ``PASSES`` 4 and 8,
  6 to 40 dB, 20 frames a point) shows the release 1.1 arithmetic losing
  frames from 24 dB up in the passes after P saturates (19 or 20 of 20 in
  the last pass from 27 dB up), and release 1.2 losing none from 15 dB up
  at the reset settings, with the last pass never worse than the first. Below 15 dB the losses are the noise's (at
  6 dB, 2 to 19 of 20 frames, the same in both releases).
- ``LAMBDA`` = 16 with ``P_INIT`` = 2 is not supported at 21 dB and above.
  There P grows by 6.7% a symbol, restarts every 30 symbols or so, and u
  can saturate a few symbols after a restart, which turns P indefinite while
  every word is small. In the recorded sweep it lost 1 of 20 frames of 128
  symbols on the three-path channel at 30 dB (T = 8, every pass), and a run
  of its own lost 1 of 20 at 6 of 56 points from 21 to 39 dB. The host uses
  ``P_INIT`` = 0 or a ``LAMBDA`` of 8 or less above 20 dB. Every other
  ``LAMBDA`` and ``P_INIT`` of the sweep decoded every frame in every pass
  at 30 and 40 dB.


Symbol schedule
===============

The bank is single-port, so the matrix stream sets the cycle count. At
``LANES`` = 2 each lane owns 512 words.

================ ============= ================================================
phase            cycles        work
================ ============= ================================================
u pass           512           one read per word; filter output, decision and
                               partial x^H u overlap it
CMAC drain       8 at most     last products and last x^H u accumulate
gain             11            last x^H u accumulate to r registered in every
                               lane
update pass      1,024         one read and one write per word; g_i, weight
                               update and the next x overlap it
decoder run      2D + 16       once a pass, shared over the frame
================ ============= ================================================

The budget is 1,600 cycles per symbol and pass at ``LANES`` = 2 (3,200 /
``LANES`` in general). The throughput figure counts every cycle in which
``busy`` is high, frame start and decoder runs included, over L times
``PASSES``. At the top rate of 12 ksym/s a 128-symbol frame lasts 10.7 ms, or
1.23 million cycles, and four passes take at most 4 x 128 x 1,600 = 0.82
million.

At ``LANES`` = 3 the bank stream alone takes 1,056 of 1,067 cycles, and a
single scaler needs two products for each of 352 words after r arrives. That
lane count would need separate multipliers for the r and 1 / lambda scalings
and a holding buffer sized for the drain and gain wait. This design uses two
lanes and has neither.

Fixed latencies
===============

The gain latency counts from the cycle in which the last lane's partial x^H u
takes its final term to the cycle in which r is registered in every lane. It
is at most 12 cycles and is built as 11: lane output register 1, top input
register 1, sum with lambda 1, reciprocal 5, top output register 1, lane input
register 1, gain register 1.

The decision feedback latency counts from the registered filter output (the
sum of the lanes' partials) to the feedback register. It is at most 6 cycles
and is built as 4: derotation 2, slicer and soft symbol 1, feedback register
1. The soft symbols of a data symbol are read from LLR memory 1 during the u
pass, ahead of the filter output.

Both are asserted in the unit testbenches.

Resets
======

============== ============================ ============================== =========
reset          clears                       release                        minimum
============== ============================ ============================== =========
``rst_n``      every domain                 synchronized in ``clk`` and    400 ns
                                            ``smp_clk``; the SPI register
                                            file takes no write from a
                                            transfer that began before
                                            release
core reset     sequencer, lanes, regressor, synchronous, in ``clk``        4 clk
(``CTRL[0]``)  reciprocal, phase loop,
               mapper, interleaver, decoder,
               sample buffer (both buffers
               freed), decoded bytes,
               STATUS events, FRAMES
ingress reset  ingress on both sides, FIFO  synchronized in ``smp_clk``    4 smp_clk
(``CTRL[1]``)
============== ============================ ============================== =========

``rst_n`` asserts asynchronously. Its minimum of 400 ns is four ``smp_clk``
periods, so the ``smp_clk`` reset synchronizer has cleared and the FIFO
pointers on both sides are zero before release. The SPI shift logic is held in
reset whenever ``spi_cs_n`` is high or ``rst_n`` is low. A transfer whose
``spi_cs_n`` fell before ``rst_n`` rose is not accepted: the register file
takes a write only from a transfer whose start it saw after its own reset
ended. The first transfer may start 100 ns after ``rst_n`` rises.

The software resets are held for as long as their bit is set, and at least one
SPI transfer apart, which is longer than both minima. While the core is in
reset the sample buffer accepts no word. While the ingress is in reset it
passes no word, and after release it waits for a frame gap.

In ``test_mode`` the reset synchronizers are bypassed by ``rst_n``. The SPI
shift logic is then clocked by ``clk`` and ``spi_cs_n`` does not reset it, so
after ``rst_n`` rises it takes bit 0 of a transfer at the first rising edge of
``clk``, and the ingress counts its frame gap from the same edge. The shift
logic takes one transfer per ``rst_n`` in ``test_mode``, since ``spi_cs_n``
does not reset it. The register file takes that transfer only if
``spi_cs_n`` is high at that first ``clk`` edge and falls before the eighth
edge for a read or the sixteenth for a write, so the host holds ``spi_cs_n``
high at that edge and drops it before the eighth. A transfer with
``spi_cs_n`` already low at that edge is lost (a read of ``ID`` returns 0, a
write of ``FRAME_LEN`` is lost), as is a read whose ``spi_cs_n`` falls after
the eighth edge (it returns 0) or a write whose ``spi_cs_n`` falls after the
sixteenth. The reset cycle counts as
the first cycle of the frame gap, so a word at the 1,024th rising ``clk``
edge after ``rst_n`` rises can start a frame, and one at the 1,023rd is
discarded.

Clocking
========

============ ================== ============================= ==============
clock        source             period                        domain
============ ================== ============================= ==============
``clk``      pad ``clk``        8.695 ns (func), 40 ns (scan) core, both levels
``smp_clk``  pad ``smp_clk``    100 ns, asynchronous          ingress capture
``spi_sclk`` pad ``spi_sclk``   100 ns or more, asynchronous  SPI shift logic
============ ================== ============================= ==============

In ``test_mode`` a clock mux puts the ``smp_clk`` and ``spi_sclk`` domains on
``clk``, so every flop is on one of the two scan chains. Clock gates are
``sg13g2_slgcp_1`` behind ``clock_gate``, with the test enable driven by
``scan_en``. The only crossings are the sample FIFO (Gray pointers, two-flop
synchronizers), the SPI request toggles and their data, and the static
register outputs used by the ingress.

The pad is at the southwest corner and most sinks are far from it. A root
buffer at the pad drives a trunk of large inverters on Metal4 and Metal5 at
double width and spacing, north along the west edge, east above the sample
buffer and up the channel between the lanes, where both lanes' clock pins
face each other, to tap buffers for six sink groups: ingress and sample
buffer (with the SPI port and the reset synchronizers), shared datapath (with
the sequencer), lane 0, lane 1, LLR and interleaver, and decoder. A chip
group has one tap at the centroid of its flops and SRAMs and another at the
centroid of its clock gates; a lane's tap stands beside its clock pin. The
tool builds the leaf trees below the taps, with the upper levels on Metal4
and Metal5. The lane taps lead by the lane's own insertion delay (1.18 to
1.60 ns at the slow corner, earliest and latest flop, from its Liberty). The
chip-side taps and clock gates take delay cells until the latest sink of
each comes 0.08 ns before the lanes' latest flop, and leaves that come
before the lanes' earliest flop plus 0.08 ns are trimmed up to it; the
sinks behind the test clock muxes are balanced in scan shift. The SRAM clock
pins are trimmed toward the midpoint of the flops that launch into them and
capture from them, and set again on the routed database, so that useful
skew on them stays under 0.1 ns.

============================ ======== =====================================
slow-corner budget           ns       note
============================ ======== =====================================
pad and root buffer          0.4
trunk                        1.2
leaf trees                   1.0
spare                        0.9
insertion                    3.5      at most, pad to every sink
flop and SRAM spread         0.45
skew                         0.6      at most, 0.15 spare
============================ ======== =====================================

The SRAM inputs need 0.85 to 0.97 ns of hold on the address and about 1.05 ns
on write data at the slow corner, against about 0.4 ns of flop clock-to-output.
About 430 driven SRAM inputs therefore take one or two delay cells, 7,000 to
14,000 um2, 1 to 2% of the cell area and well inside the 8% hold-buffer
limit. The SRAM clocks are not pulled early for this, because an early clock
would not cover the hold and would use half of the skew budget.

Floorplan
=========

Sizes
-----

The plan estimated 32,000 cells at about 20 um2, 640,000 um2, which with the
877,000 um2 of SRAM gave a 1,690 um core and a 2,410 um die at 53%
utilization. The first synthesis measured far more logic (see `Cell count and
LANES`_), and the outline follows the measured area instead.

The SRAM area is 877,000 um2: four 512x64 (784.5 x 191.3 um), two 512x16
(236.8 x 191.3 um) and two 256x64 (784.5 x 118.8 um). After placement the
chip level's own cells take about 600,000 um2 and each lane's about 330,000
um2 (355,000 um2 after its clock tree and repair). Counted flat, standard
cells and SRAMs take about 2.19 mm2, so 53% utilization needs a core of about
4.1 mm2, about 2,030 um square. Each side adds 40 um of core ring and margin,
the 180 um I/O cell, the 70 um bond pad outside it and the 70 um seal-ring
offset, so the die is about 2,030 + 2 x 360 = 2,750 um square. The floorplan script
reads the measured areas (597,587 um2 of chip cells, 2 x 354,869 um2 of lane
cells after the lane's clock tree, 877,388 um2 of SRAM, 2,184,713 um2 in all)
and rounds to the site and row grid: the core is 4,230 sites by 538 rows,
2,030.40 x 2,033.64 um, and the die is 2,754.24 um square. The 16 pads of an
edge stand at a 132 um pitch with 52 um of I/O filler between them. The pads are spread along each
edge with I/O fillers between them. The outline is fixed at RTL freeze from
the measured cell area.

A lane holds its bank along its north edge and its cells in the band below
it, planned at 55% density after 25% growth of the 274,000 um2 synthesized,
which gives 850 x 975 um. At 65% density it would be 850 x 862 um, but that
trial overflowed 967 times in global routing against 30.

Placement
---------

The core is laid out in three bands. The north band holds the two lanes side
by side along the north edge, lane 0 in the northwest and lane 1 in the
northeast, mirrored so that both banks lie along the north edge and both
port edges face the channel between them. The channel is 300 um wide and
holds the reciprocal, the phase loop and the lane port registers. The SPI pads
lie above lane 0 and the status pads beside the channel's east side. The
forward-metric SRAMs stand in a row directly under the lanes, one under each,
pins facing south to the decoder, so that the channel stays open to the
datapath. The LLR SRAMs stand side by side under the west one, pins facing
north. The regressor with its u file, the sequencer, the soft mapper and the
decoder fill the middle band. The south band holds the two
sample SRAMs in a row against the east edge with their pins facing north. The
ingress was planned at the southwest corner beside the clock and sample pads;
the placer puts it in the west of the middle band, where the west sample pads
pull it.

The plan had the lanes stacked in the east half of the middle band, which
holds two lanes only if each is at most about 620 um tall. Inside a lane the
bank's pin edge faces the CMAC and the ports are on the lane's west edge.

Halos and channels are set from the first global route.

Power
=====

A core ring on TopMetal1 and TopMetal2 is fed from the eight VDD and eight
VSS pads. TopMetal1 and TopMetal2 straps cover the core, Metal1 rails run
along the rows, and Metal5 straps cross each SRAM's Metal4 supply pins. The
lane's grid ends on TopMetal1 with block pins there, and the top's TopMetal2
straps connect to them. TopMetal2 lines wider than 5 um keep 5 um to any
neighbour that runs beside them for more than 50 um, in straps and rings too.
The 3% static drop is shared as 1% inside a lane and 2% at the top.

Test
====

The design has full scan on two chains of about equal length, from
``scan_in[k]`` to ``scan_out[k]`` on the east edge, shifted at 25 MHz on
``clk`` with ``test_mode`` and ``scan_en`` high. Each lane has one chain
segment, and lane k is on chain k mod 2. No chain ends on the first stage of
a synchronizer. Scan ports are declared in the RTL of both levels and tied
off until the flow stitches the chains.

Cell count and LANES
====================

``LANES`` may be 2 to 4, with one bank per lane: the 512x64 macro at 2 and 3
lanes, the 256x64 at 4. It is set at the first synthesis to the value whose
total cell count over all levels (without ABC buffers) comes nearest 32,000.
The measured counts are in the run records.

Derivative x4
=============

The derivative ``uruk_chip_x4`` is the receiver of release 1.3 (release 1.0
with ECO 1, ECO 2 and ECO 3) built with ``LANES`` = 4, so that a symbol takes
half the cycles. It keeps up with 24 ksym/s at four passes, or runs eight
passes at 12 ksym/s. The package, pinout, clocks, modes, registers and
targets are those of ``uruk_chip``. It is a new implementation from RTL on a
larger outline of its own, and the 2-lane chip and its releases stay as they
are.

Levels and sources
------------------

============== ================================================ ==========
level          contents                                         ``cells``
============== ================================================ ==========
uruk_lane_x4   one lane, rows 8k to 8k + 7 of P in a 256x64     28,000
               bank (RM_IHPSG13_1P_256x64_c2_bm_bist), u and w
               files of eight rows
uruk_chip_x4   every unit and port of ``uruk_chip``, with lanes 54,000
               ``g_lane[0..3].u_lane``
============== ================================================ ==========

The ``cells`` figure is the setting in each level's limits, of which the
sign-off allows 1.5 times. The sources are release 1.3's RTL, with the lane
and top modules renamed to ``uruk_lane_x4`` and ``uruk_chip_x4`` and the
derivative's changes applied as one patch on that copy, so the changes read
as one diff against release 1.3. No macro or top cell of the derivative
shares a name with a different one of the 2-lane chip.

Function
--------

The arithmetic is release 1.3's, word for word, and every output equals that
of the 2-lane chip bit for bit.

- **Row split.** Lane k holds rows 8k to 8k + 7 of P, as 256 words at bank
  address 32 r + j for local row r and column j, and ``seq_row_base`` is 8k.
  Each u_i is summed inside one lane, in the same order of terms as before.
- **Four-way sums.** The top registers the four lanes' partial filter outputs
  and partial x^H u, sums each set exactly and rounds only the sum, as it did
  with two. A partial over 8 rows stays below 2^30 in magnitude, so the sums
  of four fit the 35-bit and 36-bit adders with no loss. The filter output is
  y = sat14(rnd((p0 + p1) + (p2 + p3), 13)), and the denominator
  Dn = lambda_q + x0 + x1 + x2 + x3.
- **Restart decision.** The reciprocal registers the OR of the four lanes'
  range flags, or Dn below the clamp, when it takes Dn. The OR of four flags
  over 8 rows each is the OR of two over 16 rows, so restarts come at the same
  symbols. The flag is sampled as at release 1.3: a lane clears it in the
  cycle after it registers ``seq_update``, and the next update pass starts
  only after the u pass that gives Dn.
- **Broadcast and u collection.** The regressor broadcasts x for 256 cycles
  in the u pass (eight turns of the x file) and u for 512 cycles in the
  update pass. Its u file is four quarters of eight entries, quarter k filled
  from lane k's ``uo_valid`` in row order, and the update pass rotates the
  quarters as one ring of 32.
- **Tap readback.** ``TAP_INDEX`` bits 4:3 select the lane and bits 2:0 the
  row within it. The sequencer sends the row on ``seq_tap_row`` (3 bits at
  the lane) and takes the answer of the selected lane on its ``uo_tap``.

The model runs with ``lanes`` = 4, and a model test shows that every output
and every trace quantity outside the partials equals that of ``lanes`` = 2 on
every locked case. The model has no schedule, so the bench shows the same on
the RTL and the netlists.

Symbol schedule
---------------

A lane owns 256 words. The update pass keeps release 1.3's order of
operations and its timing relative to r. Its one scaler takes two products
per word, r t' and then (P - s) / lambda, both after r has arrived, so the
update pass is not read ahead: a read-ahead would not hide the gain wait, it
would clear the range flag before the reciprocal samples it, and it would
form row 0's gain and weight with the previous symbol's r and e.

At release 1.3 the next u pass starts 1,048 cycles after ``seq_update``, 14
after the last write of the update pass. In the derivative it starts in the
first cycle in which the bank is free of the update pass, so that its first
read follows the last write: the hold in the sequencer is the length of the
write pipeline and no more. A lane registers ``seq_update`` one cycle after
the port, loads word k for its first product 2k cycles later, and the
scaler's last stage asks for the write of word k 11 cycles after that port
cycle. The last of the 256 writes is asked for at ``seq_update`` + 521, and
the macro takes it one cycle later. ``seq_start`` raises the first read of
the next u pass from the port itself, so it may come at ``seq_update`` + 522
and no earlier. The sequencer's hold counter is loaded with 520 for this,
against 1,046 at release 1.3.

================ ============= ================================================
phase            cycles        work
================ ============= ================================================
u pass           256           one read per word; filter output, decision and
                               partial x^H u overlap it
CMAC drain       8 at most     last products and last x^H u accumulate
gain             11            last x^H u accumulate to r registered in every
                               lane
update pass      512           one read and one write per word; g_i, weight
                               update and the next x overlap it
write drain      10            last product through the scaler to the bank
decoder run      2D + 16       once a pass, shared over the frame
================ ============= ================================================

The budget is 800 cycles per symbol and pass (3,200 / ``LANES``). From
``seq_start`` to ``seq_update`` a symbol takes the u pass, the drain and the
gain, 256 + 18 cycles, then 522 more until the next ``seq_start``, and the
workload's 24 symbols spread the decoder runs to about 2 cycles a symbol, so
a symbol and pass takes about 274 + 522 + 2 = 798 cycles. If the measured
figure missed 800, the fallback would be a second real-by-complex multiplier
for the 1 / lambda scaling, with its cells counted against the lane's
ceiling.

Fixed latencies
---------------

The gain latency counts from the cycle in which the last lane's partial x^H u
takes its final term to the cycle in which r is registered in every lane. It
stays at most 12 cycles and is built as 11: lane output register 1, top input
register 1, four-way sum with lambda 1, reciprocal 5, top output register 1,
lane input register 1, gain register 1. The one cycle to spare is left for
the four-way sum, should placed timing need it.

The decision feedback latency counts from the registered filter output to
the feedback register. It stays at most 6 cycles and is built as 4, as at
release 1.3: derotation 2, slicer and soft symbol 1, feedback register 1.
The four-way sum lies inside the derotation's first stage: two levels of
bitwise 3:2 compressors take the four partials to two rows, and the rounding
adds those as it added the two partials of release 1.3, with one carry
chain in the path.

Both are asserted in the derivative's unit testbenches.

Floorplan
---------

Four lanes of about 850 by 900 um take the corners. The SRAM area is
949,944 um2, ten macros: four 256x64 lane banks (784.5 x 118.8 um), two
512x64 sample buffers (784.5 x 191.3 um), two 512x16 LLR memories
(236.8 x 191.3 um) and two 256x64 forward-metric memories. Counted flat
(standard cells and SRAMs over the core) the plan estimates about 0.60 mm2 of
chip cells, 1.42 mm2 of lane cells and 0.95 mm2 of SRAM, so 53% utilization
gives a core of about 2,370 um square. Each side adds 360 um, as for the
2-lane chip (40 um of core ring and margin, the 180 um I/O cell, the 70 um
bond pad and the 70 um seal-ring offset), for a die of about 3,090 um
square. The floorplan script read the measured areas, the chip's cells after
detailed placement and the lane's after its clock tree, and rounded to the
site and row grid. The measured outline is given at the RTL freeze below.

That rule left out the layout's growth after placement, so the frozen
outline came to 54.0% flat on the routed first pass. A later outline is
sized from routed areas: the chip's synthesized cells without ABC buffers
times their growth to the routed chip, the routed lane's cells four times,
and the SRAMs, at 53%. On the first full pass the chip's cells grew from
522,810 um2 synthesized to 674,855 um2 routed (1.29 times: scan flops
72,780 um2, placement repair and ties 13,791, the clock tree 41,834, hold
repair 5,206, repair on global routes 13,490, the routed ECO 4,944), and the
lane's from 234,145 um2 to 288,484 um2 (1.23 times). The frozen outline
stays as it is.

::

                       north pads: rst_n, SPI, status
    +------------------------------------------------------------+
    |  lane 0 (bank north)  | SPI regs   |  lane 1 (bank north)   |
    |                       | reciprocal |                        |
    |                       | phase loop |                        |
    |-----------------------+ lane ports +------------------------|
    | ingress  [sample 0]      regressor     [LLR 0][LLR 1]       |  east pads:
    |          [sample 1]      sequencer     [fwd 0]              |  test
    |  soft mapper                           [fwd 1]    decoder   |
    |-----------------------+            +------------------------|
    |  lane 2 (bank south)  | clock      |  lane 3 (bank south)   |
    |                       | trunk      |                        |
    +------------------------------------------------------------+
    clk pad at the southwest corner, sample port on the south and west edges

The lanes take the corners with their banks on the outer edges and their
port edges towards a central cross, which holds no macro. The vertical arm,
the core less two lane widths, holds the SPI registers, the reciprocal, the
phase loop and the lane port registers, so that the four-way sums and the
broadcast stay short. The horizontal arm, the core less two lane heights,
holds the shared datapath. Each chip SRAM pair is stacked and mirrored so
that both macros face one pin channel: the sample pair in the west next to
the ingress and the sample pads, and in the east the forward-metric pair with
the LLR pair above it, next to the decoder. The lanes are macros up to
Metal5, so the top routes no signal over them, and lane 2 keeps a channel to
the core's south and west edges for the clock trunk and the south-edge sample
pads. The pad order is that of the 2-lane chip: 16 pads an edge, the clock at
the southwest corner, the sample port on the west and south edges, SPI and
status on the north edge and the test pins on the east edge.

Clocks, power and test
----------------------

The clock trunk runs from the pad at the southwest corner to the centre of
the cross, and from there to one tap for each lane and to the chip's sink
groups. Each lane's ``clk`` pin sits at the end of its port edge next to the
horizontal arm, so the farthest lane pin is about 3.1 mm of trunk from the
pad. A lane tap leads by the lane's own insertion delay, as in the 2-lane
chip.

============================ ======== =====================================
slow-corner budget, lanes    ns       note
============================ ======== =====================================
pad and root buffer          0.4
trunk                        1.1      to the farthest lane pin, about 3.1 mm
lane                         1.8      the lane's own insertion, latest flop
spare                        0.2
insertion                    3.5      at most, pad to every sink
skew                         0.6      at most, flops and SRAM clock pins,
                                      both modes
============================ ======== =====================================

The chip's own sinks keep the 2-lane chip's budget. The lane's grid ends on
TopMetal1 with block pins there, and the top's TopMetal2 straps connect to
them. The 3% static drop is shared as 1% inside a lane and 2% at the top.
Scan is full on the two chains of the 2-lane chip. Each lane has one chain
segment and lane k is on chain k mod 2, so each chain holds two lanes and
about half the chip.

RTL freeze
----------

The derivative's RTL is frozen with ``x4/rtl.patch`` as it stands at this
section's commit (unchanged since the regressor's registered rotation sum,
commit 445d1f0), after the first full pass at both levels (run record
"Derivative x4"). The outline that the die-area goal takes is the one built
from the measured areas:

================================ ==========================================
die                              2,988.00 um square, 8,928,144 um2
core                             2,268.00 um square (4,725 sites by 600
                                 rows), 5,143,824 um2
flat utilization, placed         52.4%
flat utilization, routed         54.0% (first full pass; 53% is the target)
lane                             850.00 x 793.80 um
================================ ==========================================

Later changes to the derivative's RTL need a reason from a report, a review
or a failing test, named in the commit that makes them.
