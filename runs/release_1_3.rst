Release 1.3: ECO 3 from a clean checkout
========================================

Release 1.3 is commit 9c06448: releases 1.0, 1.1 and 1.2 as they stand, and
ECO 3 (power recovery by clock gates, ``runs/eco3.rst``) made on ECO 2's
final databases of both levels. Its release run was made in two steps by
``scripts/release_run.sh``, from a clone of the repository with an empty
``build/``:

.. code-block:: sh

    scripts/release_run.sh 8ef08c7 DIR layouts   # make -j2 eco3
    scripts/release_run.sh 9c06448 DIR signoff   # make -j3 signoff, the two
                                                 # --release runs, make handoff,
                                                 # the comparison with release 1.2

The first step is described in ``runs/eco3.rst`` ("Release 1.3: the first
step of its run"): every layout of 1.0, ECO 1, ECO 2 and ECO 3, equal byte
for byte to the development build's. Between 8ef08c7 and 9c06448 only
records, notes, one own check's make recipe (the ECO 3 fill timing reads
ECO 3's lane sign-off) and the ECO 3 chip's pending row changed, so the
second step, which checked the clone out at 9c06448, rebuilt no layout
stage: it streamed the GDS files of the 1.0 lane and chip, ECO 1, and ECO
2's lane and chip, which the first step does not make, and wrote the ECO
benches' patched copies again. No lock folder stood beside the clone, so ``lock`` has
nothing to compare (N/A) in every run, as at releases 1.1 and 1.2.

What happened in the second step
--------------------------------

The script started at 19:57 UTC. Its ``make -j3 signoff`` ran the three
lane sign-offs side by side (written at 9, 18 and 18 minutes), the ECO 3
lane's ``--release`` run beside them, and then three chip sign-offs at
once, since every layout already existed. At 20:42 the kernel's OOM killer
ended the ECO 2 chip's sign-off (a process of 9.8 GB resident, beside two
other chip sign-offs and the lane's release run in 48 GB), and make stopped
after the two chip sign-offs that were still running (1.0 written at 58
minutes, ECO 1 at 77). The script and its watcher were stopped at 21:03,
and the remaining commands of the step were run one by one, in the
script's order: the ECO 3 chip's whole sign-off with ``--record``, then its
``--release`` run; the ECO 2 chip's whole sign-off with ``--record``; then
``make -k own eco1-own eco2-own eco3-own`` (the recipe of ``make
signoff``) and ``make handoff``. From 21:29 the disk, which the clone shares
with other build folders, was full (ENOSPC): the two chip sign-offs ended
with errors in ``drc`` (ECO 2, at 21:29) and in ``mutants``, ``macros``
and ``ir`` (ECO 3, at 21:43), and the commands after them failed at once. Old scratch folders were removed (54 GB
free), two files of the clone's ``build/`` that the failed own checks had
left were checked (a hash's temporary file, removed; ECO 1's
``reports/frozen.toml``, which ``make eco1-frozen`` writes again at every
run), and the same commands started again at 21:52. To end within the
step's time budget, ``make handoff`` started at 00:06 beside the own checks, and the
serial own make was stopped at ``eco3-own``'s first command (00:28), whose
checks then ran with ``-j`` (below).

``scripts/release_run.sh`` now runs ``make -j2 signoff`` and starts only
with 40 GB free (``RELEASE_MIN_FREE_GB``); with a demand of 100,000 GB it
stopped with status 2 before cloning, as it should.

Verdicts
--------

As printed::

    SIGNOFF PASS uruk_lane: 27 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults, record
    SIGNOFF PASS uruk_lane_eco3: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    SIGNOFF PASS uruk_lane_eco2: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    SIGNOFF OPEN uruk_chip (not signed off): 28 passed; open: routing; not applicable: lock, frozen, rebuilt, faults, record
    SIGNOFF OPEN uruk_chip_eco1 (not signed off): 29 passed; open: routing; not applicable: lock, rebuilt, faults, record
    SIGNOFF OPEN uruk_chip_eco2 (not signed off): 29 passed; open: routing; not applicable: lock, rebuilt, faults, record
    SIGNOFF OPEN uruk_chip_eco3 (not signed off): 29 passed; open: routing; not applicable: lock, rebuilt, faults, record

    SIGNOFF PASS uruk_lane_eco3: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF FAIL uruk_chip_eco3 (not signed off): 30 passed; failed: routing; not applicable: lock, rebuilt, faults

The first seven lines are the whole sign-offs with ``--record`` and the
last two the release runs. The lane is signed off at 1.0, ECO 2 and ECO 3.
Each chip configuration's one open item is ``routing:top_layer``, the
pending row whose reason starts with 'tool:' (the 32 pad ports' pins on the
kit's TopMetal2 bond pads, counted as nets above Metal5), tried again in
each of these runs under signoff 1.6d with the same 32 items; ``make
own-layers`` and ``eco1-own-layers`` to ``eco3-own-layers`` stand in. Under
``--release`` a pending row fails its check, so the chip is **not signed
off** as a whole at 1.0, 1.1, 1.2 or 1.3.

Correction, from ``ports.rst``: ``routing:top_layer`` was a miss of the
layout, not a fault of the command: the pad ports' pins stood on their bond
pads' TopMetal2, where the same pin box reaches Metal5 too. Its rows are plain
misses now, and ECO 3's chip has its ports on Metal5.

Figures
-------

Every figure that the sign-off runs print equals that of the development
runs of the same layouts: ``--record`` left ``runs/signoff.csv`` in the
clone unchanged, equal to that of the repository at 9c06448, which holds the
development runs' figures. ECO 3 lane: setup +0.333 ns, hold +0.027 ns,
339,509 um2, 13.782 mW; ECO 3 chip: setup +0.024 ns, hold +0.022 ns,
631,555 um2, 43.464 mW on the workload (clock network 8.850, sequential
6.898, combinational 0.112, macro 27.570, pad 0.034 mW), IR drop 0.20%,
clock slew 134.7 ps, cells added 1,821, removed 2,567, resized 124, moved 0,
8,158 nets rerouted, coverage 99.61% of lines and 99.02% of branches,
mutants 27 of 30 and 18 of 20 in control logic; the chip bench's RTL
simulation took 144.8 s in this run (138 s in the development run). ECO 2
lane and chip, ECO 1 and 1.0 gave the figures of ``release_1_2.rst``
(ECO 2 chip +0.117 ns, +0.047 ns, 632,456 um2, 48.88 mW).

Byte for byte
-------------

``release_1_3_stage_hashes.txt`` (``scripts/stage_outputs.py --eco3`` on
this run's ``build/``, 103 outputs) lists every stage's output.

* Against release 1.2's record (75 outputs), 62 are equal byte for byte,
  among them the final databases of the 1.0 lane (``e03658fe...``) and chip
  (``a72f3117...``), ECO 1 (``5689d4b8...``) and ECO 2's lane
  (``a44372c1...``) and chip (``476c37a8...``), and the GDS of the 1.0
  chip, ECO 1 and ECO 2's chip. Of the other 13, compared with the files of
  the release 1.2 run's own ``build/``: the five ``synth.v`` files are equal
  but for the checkout's path in their ``src`` attributes, the five SPEF
  files but for their ``*DATE`` line, and the two lane GDS files (1.0 and
  ECO 2) are equal as layouts by ``strmcmp``; the 1.0 lane's
  ``global_route.odb`` differs (it differs between the development build
  and release 1.2's run too), while every later lane database is equal.
  Releases 1.0, 1.1 and 1.2 are therefore built as release 1.2's record
  defines equality.
* ECO 3's 28 outputs against the development build that ``runs/eco3.rst``
  describes: 23 equal byte for byte, the final databases (lane
  ``cc3cccf3...``, chip ``0fc03856...``), the chip's GDS, edits, netlists
  and the lane's views among them; the two ``synth.v`` files equal but for
  source paths, the two SPEF files but for ``*DATE``, and the lane's GDS
  equal as a layout by ``strmcmp``.

Own checks and hand-off
-----------------------

``make -k own eco1-own eco2-own`` (the first three parts of ``make
signoff``'s recipe, stopped at ``eco3-own``'s first command so that ECO 3's
part could run with ``-j``) and ``eco3-own`` (its three netlist benches with
``-j3``, the rest with ``-j4``) passed every check, with the development
build's figures. For ECO 3: scan shift 5,119 cycles (chains 4,605 and
4,588); hold buffers 1.14% at the chip and 0.93% in the lane; utilization
53.0% flat; flat clock insertion 3.067 ns and skew 0.553 ns in both modes,
SRAM useful skew 0.081 ns; flat timing of both levels linked (chip +0.024
ns setup, +0.022 ns hold; lane +0.333 and +0.027 ns; scan mode as well);
routing layers (Metal5 highest on both levels); the four-state run; the
workload at 1,580 (T = 8) and 1,579 (T = 16) cycles per symbol and pass on
RTL and netlists; the 1.0, ECO 1 and ECO 2 benches on ECO 3's RTL and final
netlists (72 runs, 24 for each bench, all passed); the RTL proof against release 1.2 (all 14 changed
modules proved equivalent with ``scan_en`` at 0) and the ``[frozen]``
tables; the cut proofs of both levels are files that step 1 wrote (make
found them up to date). 1.0's, ECO 1's and ECO 2's checks gave the figures of
``release_1_2.rst``. The fill timing bound and the stricter antenna deck
are outside ``make signoff`` and did not run here; their figures are the
development build's (``runs/eco3.rst``).

``make handoff`` (810 s, beside the own checks) built and checked the views
of 1.0 (``build/handoff``), ECO 1, ECO 2 and ECO 3 (``build/handoff_eco3``):
25 views each, every check passed (80 PASS lines, 'handoff checks: all
passed' four times); the manifests name commit 9c06448 with a clean tree.
ECO 3's views time the chip as flat timing does (setup +0.024 ns at slow,
hold +0.022 ns at fast, both equal).

Times
-----

Clock times are UTC on 27 and 28 December; the script's log holds each
step's seconds.

============================================ ============== ===========
command                                      from, to       seconds
============================================ ============== ===========
step 1, ``make -j2 eco3`` at 7dce76e          16:10, 18:10   7,225 (stopped)
step 1 again at 8ef08c7                       18:28, 18:52   1,439
step 2, ``make -j3 signoff``                  19:57, 21:14   about 4,620 (status 2)
  1.0 lane sign-off                           19:57, 20:06   530
  ECO 3 and ECO 2 lane sign-offs              19:57, 20:15   1,085, 1,101
  ``--release`` of ``uruk_lane_eco3``         20:15, 20:34   1,143
  ECO 2 chip sign-off, ended by the OOM kill  20:22, 20:42   about 1,180
  1.0 chip sign-off                           20:12, 20:55   2,593
  ECO 1 chip sign-off                         20:21, 21:14   3,164
ECO 3 chip sign-off, ended by ENOSPC         21:04, 21:43   2,371
ECO 2 chip sign-off, ended by ENOSPC         21:14, 21:29   936
ECO 2 chip sign-off with ``--record``         21:52, 22:47   3,317
ECO 3 chip sign-off with ``--record``         21:52, 23:10   4,700
``--release`` of ``uruk_chip_eco3``           23:10, 00:17   4,040
``make -k own eco1-own eco2-own``             23:10, 00:28   about 4,700
``make handoff``                              00:06, 00:19   810
ECO 3's three netlist benches, ``-j3``        00:25, 01:02   2,281
the rest of ``eco3-own``, ``-j4``             00:28, 00:41   773
============================================ ============== ===========

From the second step's start to its last own check took 18,349 s (5 hours
6 minutes), with nothing left running at 01:02. The chip sign-offs that
were lost had run 74 minutes (ECO 2's twice, 20 and 15 minutes, and ECO
3's once, 39 minutes), and nothing ran from 21:43 to 21:52. At release 1.2 ``make -j3
signoff`` took 17,052 s with every layout built inside it; here the
layouts were the first step's, and no single ``make signoff`` ran to its
end, so this release gives no such figure. The ``--release`` runs took
1,143 s (lane) and 4,040 s (chip, beside the own checks), against 1,353 s
and 3,948 s at release 1.2.
