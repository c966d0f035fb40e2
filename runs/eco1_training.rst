Training length of 8 or 16 symbols
==================================

The design specification records under "Operating range" that eight
training symbols are short for 32 taps. The figure came from a model run
that the repository did not keep, so the run was made again with the
model's ``range`` command, on the model with ``TRAIN_LEN``, once for T = 8
and once for T = 16. Every frame is 64 symbols at the register reset values
(``PASSES`` = 4, ``LAMBDA`` = 4, ``PLL_K1`` = 4, ``PLL_K2`` = 8,
``LLR_SCALE`` = 16, ``P_INIT`` = 2), sent over the two-path channel of the
test cases (delays 0 and 3 half-symbols, gains 1 and 0.4) at an rms level of
0.6 and 12 dB SNR, with no carrier offset. A frame's channel and noise are
drawn from a generator seeded by the set and the frame number alone, so
both training lengths see exactly the same 40 channels and noise records,
and only the data bits differ. A frame counts as lost in a pass when any of
its decoded bits is wrong.

Five sets of 40 frames were run, each with four processes::

    for s in 1 2 3 4 5; do python3 -m model range --frames 40 --length 64 --seed $s --training 8 16 --jobs 4; done

The first set printed::

    L=64 frames=40 seed=1, register reset values, two paths, level 0.6, 12 dB
    T=8  K=52 lost per pass 4 3 3 3, lost after the last pass: 22 28 39
    T=16 K=44 lost per pass 0 0 0 0, lost after the last pass: none

Each set took about 14 s.

Result
------

Frames lost in passes 1 to 4, of 40 a set:

====== ============ ============
set    T = 8        T = 16
====== ============ ============
1      4, 3, 3, 3   0, 0, 0, 0
2      1, 1, 0, 0   0, 0, 0, 0
3      1, 1, 1, 1   0, 0, 0, 0
4      2, 1, 2, 1   0, 0, 0, 0
5      2, 2, 2, 2   0, 0, 0, 0
all    10, 8, 8, 7  0, 0, 0, 0
====== ============ ============

At T = 8 a frame that the first pass loses is seldom recovered: 7 of the 200
frames are still wrong after four passes. In set 2 one frame was right from
the third pass on, and in set 4 one frame changed between right and wrong
from pass to pass. At T = 16 no frame of the
200 was lost in any pass, at the cost of 8 information bits a frame (44
instead of 52). The first set gives the "three to four of 40" of the
specification again.

Not run
-------

Only 64-symbol frames at 12 dB on the two-path channel were run, at the
register reset values. Other lengths, channels, SNRs and settings were not
run at T = 16, and neither were the RTL or the netlist, since the ECO's RTL
is not written yet.
