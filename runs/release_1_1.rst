Release 1.1: ECO 1 from a clean checkout
========================================

Release 1.1 is commit 6f73a98: release 1.0 as it stands, both levels, and
ECO 1 (the ``TRAIN_LEN`` register, ``runs/eco1.rst``) made on the 1.0 chip's
final database. Its release run started from a clean checkout of that commit
with an empty ``build/``, made by ``scripts/release_run.sh 6f73a98 DIR``:

.. code-block:: sh

    make -j2 signoff        # 1.0 to GDS, both whole sign-offs with --record,
                            # make -k own, then make eco1 with its sign-off
                            # (--record) and make -k eco1-own
    signoff run signoff/uruk_lane.toml -j 6 --release --out build/signoff/uruk_lane_release
    signoff run signoff/uruk_chip_eco1.toml -j 6 --release --out build/signoff/uruk_chip_eco1_release
    make handoff handoff-eco1

The lane's release run started once its whole sign-off had been written, beside
the chip's build. No lock folder stood beside the clone, so ``lock`` has
nothing to compare (N/A) in every run, as on the other host's rebuild of 1.0.
``--record`` wrote to ``runs/signoff.csv`` exactly the figures that the
repository holds for the three configurations, so the clone's tree stayed
clean.

Verdicts
--------

As printed::

    SIGNOFF PASS uruk_lane: 27 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults, record
    SIGNOFF OPEN uruk_chip (not signed off): 28 passed; open: routing; not applicable: lock, frozen, rebuilt, faults, record
    SIGNOFF OPEN uruk_chip_eco1 (not signed off): 29 passed; open: routing; not applicable: lock, rebuilt, faults, record

    SIGNOFF PASS uruk_lane: 28 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults
    SIGNOFF FAIL uruk_chip_eco1 (not signed off): 30 passed; failed: routing; not applicable: lock, rebuilt, faults

The first three lines are the whole sign-offs of ``make signoff`` and the
last two the release runs. The chip's one open item in both configurations is
``routing:top_layer``, the pending row whose reason starts with 'tool:' (the
32 pad ports' pins on the kit's TopMetal2 bond pads, counted as nets above
Metal5). ``--only routing`` under ``signoff`` 1.6d on the release 1.0 layout,
run again before this release, gave the same 32 items. ``make own-layers``
and ``make eco1-own-layers`` stand in and pass (chip 39,290 nets at 1.0 and
39,407 with the ECO, Metal5 highest). Under ``--release`` a pending row fails
its check, so the chip is **not signed off** as a whole, at 1.0 or at 1.1.
The lane is.

Correction, from ``ports.rst``: ``routing:top_layer`` was a miss of the
layout, not a fault of the command: the pad ports' pins stood on their bond
pads' TopMetal2, where the same pin box reaches Metal5 too. Its rows are plain
misses now, and ECO 3's chip has its ports on Metal5.

Byte for byte
-------------

``runs/release_1_1_stage_hashes.txt`` (``scripts/stage_outputs.py --eco1``
on this run's ``build/``) lists every stage's output. Against the release 1.0
hashes in ``release_stage_hashes.txt``:

* Both levels' final databases are release 1.0's byte for byte (lane
  ``e03658fe...``, chip ``a72f3117...``), and so is every database of the
  chip from ``floorplan`` to ``final``, and the chip's GDS. ``eco_func``, which
  differed on rebuilds before, now repeats (``runs/rebuild_repeat.rst``).
* The files that differ do so as at the 1.0 rebuild: both ``synth.v`` by the
  checkout's path in the ``src`` attributes (equal without them), both SPEF
  files by their ``*DATE`` line, the lane's GDS by its time stamps, and the
  lane's ``global_route.odb`` (its ``routed.odb`` is the release's).
* ECO 1's databases, ``final.def``, netlist and GDS are those that the ECO's
  own development build made on the release database, so the ECO's start is
  the release's ``final.odb`` (``a72f3117...``) in both.

ECO 1 in this run
-----------------

The ECO's sign-off gave the figures of ``runs/eco1.rst`` again. Before and
after, both from this run:

=============================== ================ ================
figure                          1.0              1.1 (ECO 1)
=============================== ================ ================
setup, slow, function           +0.116 ns        +0.117 ns
hold, fast                      +0.043 ns        +0.047 ns
clock insertion, skew           3.043, 0.535 ns  3.053, 0.542 ns
  (function and scan shift)
SRAM useful skew, largest       0.074 ns         0.072 ns
utilization, flat               52.97%           53.0% (52.997%)
cell area, sign-off             631,161 um2      632,335 um2
cell area, flat with the lanes  1,309,721 um2    1,310,895 um2
hold buffers                    1.14%            1.14%
IR drop                         0.22%            0.22%
power on the workload           48.93 mW         48.96 mW
wire length                     2.291 m          2.316 m
=============================== ================ ================

The ECO's ``frozen`` check counted 249 cells added, 132 removed, 0 of the
start's cells moved or resized and 704 nets routed again, and its 7 kept
properties unchanged. ``gatesim`` passed 24 of 24 on the bench's twelve-run
grouping (the synthesised and final netlists, each from three random starts
and from all ones), which had not been run on that grouping before. The
bench passed 12 of 12, coverage was 99.59% of lines and 98.97% of branches,
and the mutants 28 of 30 and 16 of 20. Every own check of ``make -k
eco1-own`` passed: scan shift, area, clocks in both modes, flat timing,
layers, the workload at T = 8 and T = 16 (1,580 and 1,579 cycles per symbol
and pass on the RTL and both final netlists), the 1.0 bench's twelve runs on
the ECO's RTL and netlists, four-state, the cut proof and the frozen list.

Hand-off
--------

``make handoff handoff-eco1`` wrote 25 views for each release, 1.0 into
``build/handoff`` and 1.1 into ``build/handoff_eco1``, each manifest naming
commit 6f73a98 with a clean tree, and each passed its 20 checks. On the views
the chip's setup and hold over all paths agree with flat timing to +0.000
ns at both corners; the largest difference is +0.350 ns of setup into the
lanes at slow (the lane's Liberty lumps each port into one arc), within the
check's 0.45 ns, as at 1.0. The run took 449 s.

Times
-----

``make -j2 signoff`` took 11,342 s (3 hours 9 minutes) on this machine,
with other work beside it at times (the CI runs below among it). From the
start: the lane's final database at 13 minutes and its sign-off written at
22, the chip's final database at 41 and its sign-off at 92 minutes (its
``lvs`` and ``mutants`` are most of that), the own checks to 94, ECO 1's
chain from 1.0's ``final.odb`` to its GDS in 22 minutes, its sign-off in 51
minutes (``mutants`` 3,036 s and ``drc`` 2,561 s, side by side) and
``make -k eco1-own`` in 22. The lane's release run took 358 s. The ECO's release run took 2,384 s.

CI
--

``.ci/run`` on clean clones with an empty HOME, each beside a part of this
run: commit 6f73a98 passed 14 of 14 steps in 1,141 s (ECO 1's mutants the
longest, beside the chip's sign-off and a mutant review run), and commit
e84ffeb, with the two tests below, 14 of 14 in 948 s (beside the ECO's
release check).

After the release
-----------------

Commits after 6f73a98 add two tests to the ECO bench for the second mutant
draw and the proofs of ``make eco1-proofs`` (``doc/verification.rst``). They
change no RTL and no layout, and the release run above did not include them.
