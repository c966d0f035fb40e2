ECO 2: P restart on release 1.1
===============================

ECO 2 keeps the RLS update in range at high SNR (design specification, "P
restart"). Release 1.1 lost two-path frames at 30 dB after the second pass
while 20 and 25 dB decoded, which a receiver that loses frames as the
channel gets better cannot ship. The change is made on the released
layouts: the lane on its 1.0 final database, the chip on ECO 1's. ``make
eco2`` runs its stages in ``build/eco2``.

Diagnosis
---------

``python3 -m model diagnose`` runs one frame with every saturation of the
lanes counted and prints P's largest diagonal word, its smallest and largest
eigenvalue and its largest word after every symbol
(``runs/eco2/diagnosis.txt``). Frame 0 of seed 1, two-path channel at
30 dB, L 64, T 8, the reset settings, release 1.1 arithmetic::

    symbol pass   n  largest diagonal (row)  smallest eigenvalue  largest eigenvalue  largest word
         0    1   0             4.063 ( 4)              0.48122               4.064         66574
       128    3   0            21.672 ( 5)              0.00696              28.310        355068
       160    3  32            29.858 ( 5)              0.00669              44.332        489197
       166    3  38            32.000 ( 5)             -0.01237              48.037        524287
       176    3  48            26.422 ( 1)           -932.87884             232.588        524287
    first saturation, as symbols since P was set:
      P                    symbol 166 (pass 3, n 38)
      denominator below 0  symbol 175 (pass 3, n 47)
      u                    symbol 176 (pass 3, n 48)
      product              symbol 176 (pass 3, n 48)
      gain                 symbol 176 (pass 3, n 48)
    saturations per pass:
      pass 3: P 27457, denominator below 0 14, gain 757, product 14847, u 884, weight 755

P is set once a frame and carries over the passes. Its largest diagonal
word grows by about 1.3% a symbol while the smallest eigenvalue stays
positive, and the first saturation of any kind is that word, at symbol 166.
P turns indefinite in the same symbol, the denominator goes below 0 nine
symbols later, and u, the products and the gain follow. The direction that
grows is one that x hardly excites: at high SNR the noise alone excites it,
and P tends to (1 - lambda) / sigma^2 there, 43 at 30 dB against the word's
32. The symbol of the first saturation falls as the SNR rises (L 128, eight
passes: none at 20 dB, 524 at 25 dB, 174 at 30 dB; at 35 and 40 dB a 21-bit
product saturates first, at the pass's last symbol, where x's newest
feed-forward entries are zero). The hypothesis that P grows in unexcited
directions until it saturates holds.

Three fixes
-----------

1. A range hold, commit 3ba6de6: a lane flag for a P word outside +-24, and
   1 / lambda held at 1 for the next update pass. The first design review
   showed P still turning indefinite under the hold (at a pass's last
   symbol, under long holds, and at ``LAMBDA`` 2 through lost precision),
   with frames lost at the reset settings (design review, R1 to R5). Its
   sweep was stopped when the review came back.
2. A P restart, commit 5348471: the flag, or a denominator below the clamp,
   restarts P = 2^P_INIT I a symbol later and keeps w. It decoded the first
   review's 34 failing frames in the model. The second review found frames
   lost after a restart at ``LAMBDA`` 16, where u saturates while every word
   is small and the denominator reaches the clamp 12 symbols later with
   r = 2 (S1).
3. The restart with a denominator below the clamp taken as 2^34, so r is 16
   for that symbol, commit 4f6d4a2. It decoded the second review's frames 20
   to 34 of the failing point and the first review's frames, 61 of 61.

The third is the design. A hardware restart a symbol earlier needs the flag
of update n - 1 before the u pass of n starts, which the bank's single port
leaves no cycle for.

Sweep before and after
----------------------

``python3 -m model sweep`` runs both bench channels at level 0.6, L 64 and
128, T 8 and 16, ``PASSES`` 4 and 8 from 6 to 40 dB at the reset settings,
and ``LAMBDA`` 2, 4, 8, 16 with ``P_INIT`` 0 and 2 at 30 and 40 dB, 20
frames a point (frames 0 to 19 of seed 1), 336 points in all;
``python3 -m model summary`` prints the tables below and the targets. The
records are ``runs/eco2/sweep_1_1.txt`` and ``sweep_1_2.txt``.

Frames lost of 20 in the last pass, reset settings, eight passes (at these
settings the first pass lost the same frames in both releases, at 6 to 12 dB
only):

======= === == ======== ======== ======== ======== ======== ======== ========
channel L   T  6 dB     12 dB    21 dB    24 dB    27 dB    30 dB    40 dB
======= === == ======== ======== ======== ======== ======== ======== ========
three   64  8  15 / 15  1 / 1    0 / 0    10 / 0   20 / 0   20 / 0   20 / 0
three   128 8  18 / 18  1 / 1    0 / 0    0 / 0    20 / 0   20 / 0   20 / 0
two     64  8  12 / 12  0 / 0    0 / 0    14 / 0   20 / 0   20 / 0   20 / 0
two     128 8  12 / 12  0 / 0    0 / 0    0 / 0    20 / 0   20 / 0   20 / 0
two     128 16 9 / 9    0 / 0    0 / 0    0 / 0    20 / 0   20 / 0   20 / 0
======= === == ======== ======== ======== ======== ======== ======== ========

Each cell gives release 1.1 / release 1.2. The targets, as the summary
prints them:

============================================================ =============== ===================
target                                                       release 1.1     release 1.2
============================================================ =============== ===================
no frame lost in any pass at 20 dB and above, reset settings missed at 100   met
                                                             of 208 points
the last pass loses no more frames than the first            missed at 179   met
                                                             of 336 points
at 30 and 40 dB, every ``LAMBDA`` and ``P_INIT`` of the grid missed at 111   missed at 1 of 128:
decodes 20 frames in every pass                              of 128 points   three-path, 30 dB,
                                                                             L 128, T 8,
                                                                             ``LAMBDA`` 16,
                                                                             ``P_INIT`` 2, frame 13
============================================================ =============== ===================

Frame 13 of that point restarts every 30 symbols or so; at symbols 72 to 80
u saturates after a restart and P turns indefinite (smallest eigenvalue
-0.23 to -31.5) while every word is below 13, and the frame is lost from
the first pass. A run of its own at that setting (``python3 -m model range
--lambda 16 --p-init 2``, both channels, L 64 and 128, T 8 and 16, eight
passes, 21 to 39 dB, 20 frames) lost 1 of 20 frames at 6 of its 56 points,
and with ``P_INIT`` 0 none at any point. This target stays missed after the
three fixes above. The design specification's "Operating range" gives the
host the rule: ``LAMBDA`` 16 with ``P_INIT`` 2 is not supported above
20 dB.

Stages
------

======================== ==========================================================
stage                    what it does
======================== ==========================================================
``rtl``, ``tb``          copies of ``rtl/`` and ``tb/`` with ECO 1's patches, then
                         ``eco/eco2/rtl.patch``, ``tb.patch`` and ``unit.patch``
``lane synth``           the 1.0 lane's ORFS synthesis, on the patched RTL
``lane cones``,          ``flow/eco2/cones.py`` (ECO 1's script, with new ports and
``lane formal``          new block pins) and the cut proof by ABC's ``cec``
``lane patch``           the edits on the 1.0 lane's ``final.odb``; the new ports'
                         pins, buffers and diode; fanout buffers; start cells
                         downsized in place; the changed nets routed again
``lane final``, views    final database, netlist, SPEF, GDS, abstract and the
                         three Liberty views, one corner a session
``chip synth``           the chip's ORFS synthesis on the patched RTL and the
                         ECO 2 lane's views
``chip cones``,          as for the lane, with ``eco/eco2/vectors.txt``
``chip formal``
``chip patch``           ECO 1's ``final.odb`` with each lane made again in place
                         on the new view, then as for the lane
``chip repair``,         ECO 1's repair and final stages, and its GDS
``final``, ``stream``
======================== ==========================================================

OpenDB freezes a master once its LEF is read, and ``swapMaster`` refuses one
with more pins, so the chip stage reads the new lane view as a library of
its own, destroys each lane instance and makes it again on the new master at
the same place with the same nets, and drops the old library. A first way,
reading ECO 1's final DEF onto the new view (which, written out again, came
back byte for byte but the date line), lost the database's pin access
points: the router then left 12 to 35 Metal2 shorts and spacing faults
beside rerouted nets in every attempt, at cells it had not changed, and
ripping up the named nets or every net within 5 um of each fault, and four
sites of padding around the new cells, did not clear them. On the
database itself the first detailed route of the same patch ended with no
violation after four iterations (526, 67, 54, 0).

Lane
----

The new synthesis has 19,016 cells (1.0: 18,844). ``cones.py`` found 11 of
7,022 endpoints changed, two added registers (``p_large`` and
``start_restart``) and the two new ports, and the cut proof passed. The
patch stage added 28 cells (the two flops, 18 cells of logic, the new ports'
two buffers and one diode, five buffers for nets that the new loads took
over the fanout limit of 8) and removed 2; the antenna round added a diode.
The new flops' own clock leaves had 8 sinks already (``clknet_leaf_63``
and ``71`` of ``clk_regs``), so both went on ``clknet_leaf_89``, the nearest
leaf of scan flops alone with a sink to spare, and into the lane's own chain
segment, ``p_large`` then ``start_restart`` ahead of ``u_scaler.high[55]``.
A first layout had put them on ``clknet_leaf_64`` and ``74``, which also
clock cells that the chain stitch can't use; its whole sign-off passed, and
the figures below are that run's where the present layout's run had not
ended (see the table's note). The added area,
313.89 um2, was paid back by 182 start cells downsized one drive step in
place, with at least 1.5 ns of setup slack at the slow corner each
(335.66 um2 recovered, listed in ``build/eco2/lane/reports/resized.txt``).

========================= ================ ================
lane figure               1.0              ECO 2
========================= ================ ================
cell area                 339,280 um2      339,264 um2
setup, slow               +0.258 ns        +0.231 ns
hold, fast                +0.045 ns        +0.050 ns
power, workload           14.16 mW         14.17 mW
static IR drop            0.022%           0.022%
clock latency, skew       1.540, 0.418 ns  1.542, 0.424 ns
========================= ================ ================

The table's figures are from the whole sign-off of the lane's first layout
(scripts of commit 90795d9, flops on ``clknet_leaf_64`` and ``74``), which
gave ``SIGNOFF PASS uruk_lane_eco2: 30 passed; not applicable: rebuilt,
levels, faults, record``, with 27 cells added, 2 removed, 182 resized and
none moved, 644 nets routed again, its bench of nine runs, gatesim 18 of
18, coverage 100% of lines and branches and mutants 86.7% and 75%. Before
it, one sign-off had failed ``electrical`` on the two clock leaves at 9
sinks, and one ``port_buffers`` and ``frozen`` ``pin_order``, which the
patch stage and the ``[frozen]`` table now handle.

The present layout comes from the later leaf search, which the chip needed
and which took leaves of scan flops alone: both flops went on
``clknet_leaf_89``. Its whole sign-off with ``--record`` gave ``SIGNOFF FAIL
uruk_lane_eco2 (not signed off): 29 passed; failed: clocks; not applicable:
rebuilt, levels, faults, record``: 210.23 ps of slew at typical at
``start_restart``'s clock pin against 150 ps, 8 of 2,205 pins over, now a
row of ``signoff/pending`` (added while the run went, so it was not read).
Setup +0.266 ns, hold +0.029 ns, cell area 339,269 um2. The next round takes leaves with at least one
scan flop, which gives the first layout's leaves again, and places a new
flop among its leaf's sinks.

Chip
----

The new synthesis on the ECO 2 lane's views changed 2 of 16,048 endpoints
(the reciprocal's normalization exponent, which the new clamp feeds), added
the registers ``u_reciprocal.p_restart`` and ``u_sequencer.seq_restart``,
and joined the lanes' new pins: ``p_large`` of each lane to a new net, and
``seq_restart`` of both to the sequencer's flop. The first cut proof
failed: random words seldom give a denominator at the clamp, so the patch
had kept an old net for bits 34 to 23 being zero. Three vectors at and
below the clamp (``eco/eco2/vectors.txt``) fixed it, and the proof passed
with 19 cells added and none removed.

Both new flops' clock leaves had 8 sinks, as every leaf of the chip's tree
near them has, and the stage took the nearest leaf of scan flops with a
sink to spare under the same tap (``clknet_reach_20718137`` and
``clknet_reach_32318253``), each flop stitched into its chain ahead of a
flop of that leaf.

The patch stage's extraction read a setup slack of -0.695 ns from
``u_clock_reset.core_clear`` to ``u_phase_loop.frequency[6]``, through a
3.1 ns NOR (``_58932_``, ``sg13g2_nor2_1``) whose net the patch had given one
more load, a new cell of the reciprocal's cone some way off. The repair
stage's ``repair_design`` buffers such nets, as in ECO 1, and its
extraction then read +0.117 ns setup and +0.052 ns hold at the fast corner.
Taking that path for the downsizing's doing, the stage was changed to
choose its cells on ECO 1's extraction, to leave cells that drive more than
four loads, and to keep a swap only if its output still has 0.75 ns of
setup slack (31 cells, 281.23 um2 for 254.02 um2 added, against 44 cells
before); the same -0.710 ns before repair showed that the path was the new
load's. The stricter choice stays.

The chip's whole sign-off of this layout, stopped at the landing before
``drc``, ``lvs``, ``rtl``, ``gatesim``, ``mutants``, ``levels``, ``goals``
and ``record`` had ended, had passed ``lock``, ``design``, ``size``,
``placement``, ``structure``, ``antenna``, ``crossings``, ``grid``,
``equiv``, ``parasitics``, ``slack``, ``corners``, ``frozen``,
``constrained``, ``exceptions``, ``sdc``, ``bench`` (twelve runs, 134 s),
``coverage``, ``power``, ``ir`` and ``macros``, and failed three:
``routing`` on the 'tool:' row, and ``electrical`` and ``clocks`` at the
restart flop ``u_sequencer.seq_restart``, whose output drives 357.9 fF at
slow against 300 (its net runs to both lanes' ``seq_restart`` pins, and the
repair stage did not bring it under the limit) and whose clock pin sees 405.66 ps of
slew at typical against 150 (it hangs on ``clknet_reach_32318253``, the nearest
leaf of scan flops alone with a sink to spare; a long wire to it from that
leaf is the likely cause, not yet measured). Both stand in ``signoff/pending``. The own checks on
this layout: utilization 53.0% flat (52.999%), hold buffers 1.14%, scan
shift 5,119 cycles, workload 1,580 and 1,579 cycles per symbol and pass on
RTL and both final netlists, four-state reset pass, routing layers Metal5
highest on both levels, the cut proofs and the ``[frozen]`` tables pass,
and the 1.0 bench's twelve runs and ECO 1's bench as they stand pass on
ECO 2's RTL and both final netlists (``make eco2-own-bench10``,
``eco2-own-bench-eco1``).
The flat clock and timing checks need finished sign-off runs of both levels
and were not run; nor were the hand-off views of ECO 2 or the stricter
antenna deck on its GDS.

Releases 1.0 and 1.1
--------------------

At the ECO's commit every stage stamp of 1.0 and ECO 1 in the build holds
the content of its inputs, so ``make`` rebuilds none of them, and every
database and GDS of both equals ``release_1_1_stage_hashes.txt``. The two
``synth.v`` files differ from that record only in the source paths of their
attributes (the build had moved between checkouts, and the stamps name the
RTL by absolute path), and their floorplan stages gave the recorded
``floorplan.odb`` byte for byte. A whole ``make signoff`` on the ECO's
commit has not been run.
