ECO 1: TRAIN_LEN on the release 1.0 chip
========================================

ECO 1 adds the ``TRAIN_LEN`` register (0x0A), a training length of 8 or 16
symbols latched with each frame (design specification, "Frame format";
interface specification, "Registers"). It is made on the release 1.0 chip's
final database and never rebuilds the chip from synthesis or placement; the
lane is unchanged. ``make eco1`` runs its stages in ``build/eco1``:

======================== ==========================================================
stage                    what it does
======================== ==========================================================
``rtl``, ``tb``          copies of ``rtl/`` and ``tb/`` with ``eco/rtl.patch`` and
                         ``eco/tb.patch`` applied
``synth``                the 1.0 chip's ORFS synthesis, on the patched RTL
``cones``                ``flow/eco1/cones.py``: the patch as edits of the 1.0
                         final netlist, checked by simulation at every endpoint
``formal``               ``flow/eco1/cut_proof.sh``: the patched netlist against
                         the new synthesis, registers and macros cut, by ABC's
                         ``cec``
``patch``                the edits on the 1.0 ``final.odb``, new cells placed
                         among locked ones, the changed nets routed again
``repair_func``,         fanout by ``repair_design``, then setup and hold by the
``repair_scan``          ECO's own cells only, in function and in scan shift
``final``, ``stream``    the final database, netlist, SPEF and GDS, as for 1.0
======================== ==========================================================

The start is the release's own database: ``build/chip/final.odb`` of this
run has the SHA-256 ``a72f3117...ae13ad91`` that ``release_stage_hashes.txt``
gives for the release. So does the release 1.1 run from a clean checkout
of commit 6f73a98 (``release_1_1.rst``), whose ECO stages gave this run's
databases and GDS again. Before that commit a rebuild of 1.0 could give
another chip database from the ``eco_func`` stage on (``rebuild_repeat.rst``);
the ECO's stages take the database as it is, and its ``[frozen]`` table,
which names the cells that the patch removes, is checked against the patch
by ``make eco1-frozen``.

How the patch is found
----------------------

No tool computes a functional patch, so ``cones.py`` works from both
netlists. It simulates the new synthesis and the 1.0 final netlist on 16,384
patterns (sixteen blocks of biased random words), with every register
output, macro and pad pin and port as a shared input, and gives each net a
signature. An endpoint (an input of a register, clock gate, macro, lane or
pad) has changed when its net differs between the two, or when its net in the
new synthesis depends on one of the four new flops. 108 of the 16,036
endpoints changed: the decoder's step and information-bit counts, the
interleaver's step and wrap, the phase loop's decision registers (``fb_*``
and ``operand_b_*``), the sample buffer's latched lengths, the soft
mapper's product and its two valid flags, the sequencer's soft fetch and one
bit of the register file's read data.

Where the 1.0 netlist holds a net whose function the change moves (found by
simulating the new synthesis with the new flops at their reset value of 0),
the new logic drives that net's loads and the loads stay as they are. This
is how the soft mapper's product register keeps its multiplier: only its
shared enable moves to the new data-symbol test. 47 nets were moved so, one
endpoint took its new cone, and the old cells that drove nothing after that
were swept. A move is kept only if it fixes endpoints and breaks none, and
only where every endpoint that the net reaches changes anyway.

Three runs of the proof failed before the patch stood, each on an endpoint
that the simulation had passed: a move that reached unchanged endpoints
(``u_sequencer.state``, ``x_index``), and sample-buffer length bits whose
clamp at T = 16 the patterns never hit. The first led to the rule above, the
second to the dependence test on the new flops, and each counterexample is
kept in ``eco/vectors.txt``, whose vectors ``cones.py`` simulates first. The
synthesis' own buffers are not copied, since with them the ECO's cells took
the flat utilization to 53.003%; ``repair_design`` then buffers the few nets
that went over the fanout limit of 8.

The proof of the patched netlist against the new synthesis, with registers,
macros and pads cut (``build/eco1/reports/cut_proof.txt``)::

    new       : i/o = 5442/16048  lat =    0  and =  38341  lev = 54
    patched   : i/o = 5442/16048  lat =    0  and =  38170  lev = 55
    Networks are equivalent.  Time =     2.25 sec

``cut_proof.sh`` was seen to fail on a patched netlist with one copied
``nand2`` made a ``nor2`` ("Networks are NOT EQUIVALENT", 16 outputs) and on
one with an inverted endpoint.

The new flops and the diode
---------------------------

Each new flop is a scan flop on the clock leaf that the new synthesis' clock
reaches nearest its loads, stitched into the chain just ahead of the nearest
flop on that leaf (integration notes, "Test mode and scan chains"). The chains
hold 4,601 and 4,586 flops (4,599 and 4,584 at 1.0).

In the same round a diode (``sg13g2_antennanp``) went beside ``A_DIN[8]`` of
``u_decoder.u_forward_low``, whose gate the stricter antenna deck of the
kit's notes for this flow marked at a cumulative ratio of 201.5 against 200
on the 1.0 GDS. That deck, run once on the ECO's GDS (KLayout, 4 threads,
20 minutes), marks nothing.

Results
-------

=================================== ===================== =====================
figure                              1.0 (release run)     ECO 1
=================================== ===================== =====================
cells added, removed                \-                    227, 132
start cells moved, resized          \-                    0, 0
nets routed again                   \-                    704
setup WNS, slow                     +0.116 ns             +0.117 ns
hold WNS, fast                      +0.043 ns             +0.047 ns
flat utilization                    52.97%                52.997%
hold buffers                        1.14%                 1.14%
clock insertion, skew (function)    3.043, 0.535 ns       3.053, 0.542 ns
clock insertion, skew (scan shift)  3.043, 0.535 ns       3.053, 0.542 ns
SRAM useful skew, largest           0.074 ns              0.072 ns
static IR drop                      0.22%                 0.22%
fill's bound: setup, hold           -0.007, +0.001 ns     -0.007, +0.002 ns
scan chains                         4,599 and 4,584       4,601 and 4,586
=================================== ===================== =====================

The 1.0 figures are those of the release run; the ECO's are from its whole
sign-off (``make eco1-signoff``'s command with ``--record``, run
``build/signoff/uruk_chip_eco1_full``, layout of commit 273e6fd) and from the
own checks on its layout. The 249 cells added are the patch's 223 cells and 4
flops, the diode, and 21 buffers of the repair stage; the 132 removed are
the patch's sweep. The latest clock sink is now the new
``u_spi.u_registers.cfg_train_long``, at 3.053 ns on the leaf that its clock
reaches nearest its loads, 0.010 ns after the 1.0 chip's latest.

The sign-off's verdict::

    PASS  frozen       7 of 7 items passed, 157 s
    PASS  equiv        6 of 6 items passed, 116 s
    PASS  rtl          7 of 7 items passed, 1027 s
    PASS  gatesim      24 of 24 items passed, 1528 s
    PASS  drc          3 of 3 items passed, 2662 s
    PASS  mutants      2 of 2 items passed, 2858 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF OPEN uruk_chip_eco1 (not signed off): 30 passed; open: routing;
      not applicable: rebuilt, faults, record

``routing`` is open on the 1.0 chip's 'tool:' row alone (the 32 pad pins on
their TopMetal2 bond pads), listed for the ECO configuration too. ``record``
had no earlier row and wrote the run's figures into ``signoff.csv``.

Correction, from ``ports.rst``: ``routing:top_layer`` was a miss of the
layout, not a fault of the command: the pad ports' pins stood on their bond
pads' TopMetal2, where the same pin box reaches Metal5 too. Its rows are plain
misses now, and ECO 3's chip has its ports on Metal5.

Two sign-off runs of the groups without the function and the decks came
before it. The first, on the patch before the changes below, failed
``parasitics`` and ``routing`` on six clock trunk nets (``clknet_trunk_1``,
``_3``, ``_7``, ``clknet_tap_test``, ``clknet_branch_llr_1`` and one more),
which the patch's detailed route had left open at a pin, and ``electrical``
on 17 pins over the fanout limit of 8 (``eco1_cell_59/Y`` at 14), from the
patch's new loads and the synthesis buffers that it does not copy. The patch
stage now takes out and routes again the wires of every net of the trunk's
non-default rule, as the 1.0 chip's last ECO round does, and the repair
stage runs ``repair_design`` first; the second run passed every group but
``routing``'s tool row.

Mutants and the release bar
---------------------------

The mutants check of the whole sign-off passed with the 1.0 bench beside
the ECO's as an extra bench, but noted that the ECO's own bench alone caught
66.7% over all modules and 70.0% in control logic, and only the design's own
bench counts at a release, where the bar is 85%. The design check allows
twelve runs, so the ECO bench now runs a list of tests in one run, each from
the state of time zero, and holds the 1.0 bench's twelve tests and the eleven
at T = 16 in twelve runs. On it alone (commit def8885): bench 12 of 12,
coverage 99.59% of lines and 98.97% of branches, and mutants 28 of 30 and 16
of 20 in the CI run of that commit, with the 1.0 draw's survivors 5, 15, 93,
95, 96 and 110. ``gatesim`` passed 24 of 24 on this grouping in the
release 1.1 run (``release_1_1.rst``); the sign-off above ran it on the
earlier one, which held every T = 16 test.

1.0 on the ECO's commit
-----------------------

A clean clone of commit 2423082, whose 1.0 flow, RTL and bench are those of
the release, ran ``make -j2 lane-final chip-final`` with an empty
``build/`` in 58 minutes. The lane's final database came out byte for byte
the release's (``e03658fe...``). The chip's did not (``59093534...`` against
``a72f3117...``): every chip stage up to ``detail_route`` gave the release's
database, and ``eco_func`` was the first to differ, with 5 clock trim cells
at ``u_interleaver.u_memory1`` where the release has 4, for the cause in
``rebuild_repeat.rst``. So the claim that ``make signoff`` gives 1.0's final
databases byte for byte held for the lane and not for the chip at that
commit. With ``eco_func``'s order fixed (commit 9d1a050), the release 1.1
run from a clean checkout of commit 6f73a98 gave both levels' final
databases and the chip's GDS of release 1.0 byte for byte
(``release_1_1.rst``).

Hand-off views and the own checks
---------------------------------

``make handoff-eco1`` built the ECO chip's 25 views into
``build/handoff_eco1`` (the lane's as they are) and passed its 20 checks
against the ECO's sign-off run: on the views the chip's setup and hold in
function agree with flat timing to +0.000 ns over all paths, and read
+0.350 ns more setup slack into the lanes, within the check's 0.45 ns, as at
1.0. ``make eco1-frozen`` failed, as it must, on a copy of the ``[frozen]``
table with one removed cell left out, and ``workload_netlist.sh`` with a list
of runs (``OWN_RUNS``, which ``make eco1-own-bench10`` uses) failed on the
1.0 chip's final netlist with the ECO bench's ``t16_spi`` run ("register 0a
reads 00, expected 08"). ``make handoff-eco1-bad`` caught its three bad
inputs (a tampered lane LEF, the slow lane Liberty at fast, the nominal SPEF
at slow).

What was not run
----------------

* The ECO's patch and stages on a rebuilt 1.0 database other than the
  release's.
* A cycle sweep of a ``TRAIN_LEN`` write against a frame's first word, whose
  order the interface leaves free.
