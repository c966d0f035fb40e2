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
and ``71`` of ``clk_regs``), so each went on the leaf of the same tree
whose driver stands nearest it among those with a sink to spare, whose
sinks are flops (and the tree builder's dummy loads) with at least one scan
flop that is no synchronizer: ``p_large`` on ``clknet_leaf_64`` (a sibling,
driver 30.4 um away), stitched ahead of ``u_scaler.rounded1[6]``, and
``start_restart`` on ``clknet_leaf_77`` (three levels up, 49.3 um), ahead
of ``read_count[5]``, both in the lane's own chain segment. The added area,
313.89 um2, was paid back by 182 start cells downsized one drive step in
place, with at least 1.5 ns of setup slack at the slow corner each
(335.66 um2 recovered, listed in ``build/eco2/lane/reports/resized.txt``).

========================= ================ ================
lane figure               1.0              ECO 2
========================= ================ ================
cell area                 339,280 um2      339,264 um2
setup, slow               +0.258 ns        +0.267 ns
hold, fast                +0.045 ns        +0.050 ns
power, workload           14.16 mW         14.18 mW
static IR drop            0.022%           0.022%
clock latency, skew       1.540, 0.418 ns  1.542, 0.424 ns
clock slew, worst pin     -                93.0 ps (limit 150)
========================= ================ ================

The ECO column is the whole sign-off of this layout (commit a321a5e) with
``--record``: ``SIGNOFF PASS uruk_lane_eco2: 30 passed; not applicable:
rebuilt, levels, faults, record``, with 27 cells added, 2 removed, 182
resized, none moved and 645 nets routed again, its bench of nine runs (48 s
of RTL simulation), gatesim 18 of 18, coverage 100% of lines and branches,
mutants 86.7% and 75%, no DRC or router violation.

Two earlier layouts of the lane are not the release's. The first put the
flops on ``clknet_leaf_64`` and ``74`` by a search among sibling leaves and
passed its whole sign-off (setup +0.231 ns, hold +0.050 ns). A search
widened for the chip, which took the first tree level with any leaf of scan
flops alone, put both on ``clknet_leaf_89``, 236 and 401 um from its
driver: its sign-off failed ``clocks`` with 210.23 ps of slew at typical at
``start_restart``'s clock pin against 150 (8 of 2,205 pins over). The search
above replaced it: it weighs every candidate leaf up to eight levels up by
its driver's distance, takes the tree builder's dummy loads as no obstacle,
and where no leaf with a spare sink has its driver within 100 um, gives the
flop a leaf of its own (below, at the chip).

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
near them has. ``u_reciprocal.p_restart`` went on ``clknet_reach_20718137``,
a leaf with one flop whose driver stands 82.4 um away (four levels up), and
into chain 0 ahead of that flop, ``u_reciprocal.mantissa[4]``. For
``u_sequencer.seq_restart`` the nearest leaf with a spare sink had its
driver 908.9 um away (``clknet_reach_32318253``, the leaf of the first
round, whose long clock wire gave 405.66 ps of slew at its clock pin), so
the stage gave it a leaf of its own: ``eco2_clkbuf_19``, a ``sg13g2_buf_4``
like its full leaf's driver (``clkbuf_leaf_15_clknet_tap_decoder_regs``) on
the same parent net (5 loads, now 6), placed beside the flop, and listed in
the ``[frozen]`` table's ``except`` as an added clock cell. The flop joins
chain 0 ahead of ``u_decoder.u_forward_high.rdata[46]`` of the full leaf.
The patch added 20 cells (the two flops, the twin buffer, 17 cells of logic)
and removed none, 268.53 um2 paid back by 32 start cells downsized where
they stand (290.30 um2), and routed with no violation.

The repair stage read -0.339 ns of setup slack on the patch's extraction,
a recovery path from ``u_clock_reset.u_clk_rst_sync.q`` through the core
reset's buffer chain (``place15702`` to ``place15669``, then
``fanout19335``) to the reset pin of ``u_sample_buffer.write_en[1]``. None
of its cells was downsized, and the new flops' reset pins sit on another
branch (``net15654``); its cause was not traced further. The repair stage's
``repair_design`` (6 buffers in 6 nets, one of them, ``load_slew19362``,
splitting the restart flop's chain hop off its output net, and slew and
fanout repairs) left +0.117 ns setup and +0.052 ns hold at the fast corner
on its extraction. In the first round the repair stage had given every
cell that it resized its master back, the patch's own too, and the restart
flop's output, which runs to both lanes' ``seq_restart`` pins, stayed at
357.9 fF against 300; now only start cells get theirs back. The stage
chooses its downsized cells on ECO 1's extraction, leaves cells that drive
more than four loads and keeps a swap only if its output still has 0.75 ns
of setup slack.

The chip's whole sign-off of this layout with ``--record`` (commit a321a5e,
after the lane's above) gave ``SIGNOFF OPEN uruk_chip_eco2 (not signed off):
30 passed; open: routing; not applicable: rebuilt, faults, record``. The one
open item is the 'tool:' row ``routing:top_layer`` (32 pad pins on their
TopMetal2 bond pads, as at 1.0 and 1.1). ``levels`` passed on the lane's run
above, ``drc`` and ``lvs`` passed (3 and 25 items), ``gatesim`` 24 of 24,
``mutants`` 90% and 85% (27 of 30 and 17 of 20), coverage 99.59% of lines
and 98.98% of branches, the bench 17 of 17 items (110 s of RTL simulation),
and the goals 6 of 6.

Correction, from ``ports.rst``: ``routing:top_layer`` was a miss of the
layout, not a fault of the command: the pad ports' pins stood on their bond
pads' TopMetal2, where the same pin box reaches Metal5 too. Its rows are plain
misses now, and ECO 3's chip has its ports on Metal5.

========================= ================ ================
chip figure               ECO 1            ECO 2
========================= ================ ================
cells added, removed      249, 132         26, 0
cells resized, moved      0, 0             32, 0
nets routed again         704              122
setup, slow               +0.117 ns        +0.117 ns
hold, fast (scan shift)   +0.047 ns        +0.047 ns
hold, fast (function)     \-               +0.052 ns
power, workload           \-               48.88 mW
static IR drop            0.22%            0.22%
clock latency, skew       \-               2.560, 0.516 ns
clock slew, worst pin     \-               116.6 ps (limit 150)
cell area                 632,335 um2      632,456 um2
========================= ================ ================

The ECO 1 column is that release's record (``runs/eco1.rst``); its dashes
are figures that this table did not take from it. The clock figures are
sign-off's, which count only the chip's own registers; the flat figures of
both levels are under "Own checks" below.

Own checks
----------

``make eco2-own`` and ``make eco2-antenna-strict`` on these layouts, after
both sign-off runs above:

=================================== ======================================================
check                               result
=================================== ======================================================
clocks, flat, function              insertion 3.053 ns (latest ``u_spi.u_registers.cfg_train_long``), skew 0.542 ns, over 8,985 clock pins
clocks, flat, scan shift            3.053 ns, 0.542 ns, over 9,201 clock pins
SRAM useful skew                    largest 0.072 ns, none over 0.1 ns
timing, flat, chip with both lanes  setup +0.117 ns (slow), hold +0.052 ns (fast) in function; +0.047 ns hold in scan shift
timing, flat, lane                  setup +0.267 ns, hold +0.050 ns, both modes
hold buffers                        chip 1.14% (919 cells), lane 0.93%
utilization, flat                   53.0% (52.999%): 1,310,984 um2 of cells and 877,389 of SRAM over 4,129,103 of core
scan shift                          chains of 4,605 and 4,588 flops, 5,119 cycles at 40 ns
workload, RTL and both netlists     1,580 (T = 8) and 1,579 (T = 16) cycles per symbol and pass
routing layers                      Metal5 highest on both levels
stricter antenna deck, chip GDS     0 items marked
=================================== ======================================================

The 1.0 bench's twelve runs as they stand pass on ECO 2's RTL and on both
final netlists together (``make eco2-own-bench10``), and so does ECO 1's
bench as it stands (``make eco2-own-bench-eco1``: its twelve runs on the RTL and on the netlists); the
four-state reset run passes (4,001 cycles after release, no unknown control
output); the cut proofs of both levels pass (``make eco2`` runs them); the
committed ``[frozen]`` tables are the patches' (``make eco2-frozen``, which
failed once on the chip's table of the first round, without the twin clock
buffer). ``make handoff-eco2`` built the 25 views of ECO 2 into
``build/handoff_eco2`` and passed its 20 checks against the two sign-off
runs (chip timed on the hand-off views against flat timing: +0.117 ns
setup, +0.148 ns hold at slow, +0.000 ns apart). Its first try stopped at
the clock report: the flat design script read the 1.0 lane's database by
default where the hand-off gave ECO 2's, and ``flow/handoff/clocks.sh`` and
``check.py`` now pass the hand-off's lane database.

Releases 1.0 and 1.1
--------------------

At the ECO's commit every stage stamp of 1.0 and ECO 1 in the build holds
the content of its inputs, so ``make`` rebuilds none of them, and every
database and GDS of both equals ``release_1_1_stage_hashes.txt``. The two
``synth.v`` files differ from that record only in the source paths of their
attributes (the build had moved between checkouts, and the stamps name the
RTL by absolute path), and their floorplan stages gave the recorded
``floorplan.odb`` byte for byte. The release 1.2 run from a clean checkout
(``runs/release_1_2.rst``) rebuilt 1.0 and ECO 1 from an empty ``build/``:
their final databases and the chip's GDS of each equal that record again,
and ECO 2's every stage output equals this development build's but for
source paths, SPEF dates and the lane's GDS stamps.
