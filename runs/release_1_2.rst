Release 1.2: ECO 2 from a clean checkout
========================================

Release 1.2 is commit bbf73be: releases 1.0 and 1.1 as they stand, and ECO
2 (the P restart, ``runs/eco2.rst``) made on the 1.0 lane's final database
and on ECO 1's. Its release run started from a clean checkout of that
commit with an empty ``build/``, made by ``scripts/release_run.sh bbf73be
DIR``:

.. code-block:: sh

    make -j3 signoff        # 1.0 to GDS, ECO 1 from the 1.0 chip's database,
                            # ECO 2 from the 1.0 lane's and ECO 1's, each
                            # level's whole sign-off with --record as soon as
                            # its layout was built, then make -k own eco1-own eco2-own
    signoff run signoff/uruk_lane.toml -j 6 --release --out build/signoff/uruk_lane_release
    signoff run signoff/uruk_lane_eco2.toml -j 6 --release --out build/signoff/uruk_lane_eco2_release
    signoff run signoff/uruk_chip_eco2.toml -j 6 --release --out build/signoff/uruk_chip_eco2_release
    make handoff            # 1.0, then ECO 1, then ECO 2

Each release run started once the whole sign-off of its configuration had
been written. A first start of the script, on commit a321a5e, stopped after
22 s: with ``make -j3`` the ECO 2 lane's cones stage started before the 1.0
lane's final database that it reads existed, an order that the serial
``make signoff`` of release 1.1 had hidden; bbf73be adds the missing
prerequisites and changes nothing else. No lock folder stood beside the
clone, so ``lock`` has nothing to compare (N/A) in every run, as at release
1.1.

Verdicts
--------

As printed::

    SIGNOFF PASS uruk_lane: 27 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults, record
    SIGNOFF PASS uruk_lane_eco2: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    SIGNOFF OPEN uruk_chip (not signed off): 28 passed; open: routing; not applicable: lock, frozen, rebuilt, faults, record
    SIGNOFF OPEN uruk_chip_eco1 (not signed off): 29 passed; open: routing; not applicable: lock, rebuilt, faults, record
    SIGNOFF OPEN uruk_chip_eco2 (not signed off): 29 passed; open: routing; not applicable: lock, rebuilt, faults, record

    SIGNOFF PASS uruk_lane: 28 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults
    SIGNOFF PASS uruk_lane_eco2: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF FAIL uruk_chip_eco2 (not signed off): 30 passed; failed: routing; not applicable: lock, rebuilt, faults

The first five lines are the whole sign-offs of ``make signoff`` and the
last three the release runs. The lane is signed off at 1.0 and at ECO 2.
Each chip configuration's one open item is ``routing:top_layer``, the
pending row whose reason starts with 'tool:' (the 32 pad ports' pins on the
kit's TopMetal2 bond pads, counted as nets above Metal5); ``make
own-layers``, ``eco1-own-layers`` and ``eco2-own-layers`` stand in. Under
``--release`` a pending row fails its check, so the chip is **not signed
off** as a whole at 1.0, 1.1 or 1.2.

Correction, from ``ports.rst``: ``routing:top_layer`` was a miss of the
layout, not a fault of the command: the pad ports' pins stood on their bond
pads' TopMetal2, where the same pin box reaches Metal5 too. Its rows are plain
misses now, and ECO 3's chip has its ports on Metal5.

Figures
-------

Every figure that the sign-off runs print equals that of the development
runs of the same layouts: ``--record`` left ``runs/signoff.csv`` in the
clone equal to that of the repository at commit 17d68d5, which holds the
development runs' figures (the clone's own copy, at bbf73be, still held the
ECO 2 lane figures of an earlier layout and no ECO 2 chip row). ECO 2 lane:
setup +0.267 ns, hold +0.050 ns, 339,264 um2; ECO 2 chip: setup +0.117 ns,
hold +0.047 ns, 632,456 um2, 48.88 mW; the 1.0 and ECO 1 figures are those
of ``release_1_1.rst``.

Byte for byte
-------------

``release_1_2_stage_hashes.txt`` (``scripts/stage_outputs.py --eco2`` on
this run's ``build/``) lists every stage's output.

* The final databases of the 1.0 lane (``e03658fe...``), the 1.0 chip
  (``a72f3117...``) and ECO 1 (``5689d4b8...``), and the GDS of the 1.0 chip
  and of ECO 1, equal the release 1.1 record. The 1.0 lane's GDS differs, as at
  every rebuild, and ``strmcmp`` finds it equal as a layout to that of the
  development build.
* Against the development build that ``runs/eco2.rst`` describes (the same
  table of that build, written the same way), every output of ECO 2's
  stages is equal, the final databases (lane ``a44372c1...``, chip
  ``476c37a8...``), DEF, netlists, the lane's LEF and three Liberty views
  and the chip's GDS among them, but for the same kinds as above: both
  ``synth.v`` files by the checkout's path in their ``src`` attributes
  (equal without them), both SPEF files by their ``*DATE`` line, and the
  lane's GDS, which ``strmcmp`` finds equal as a layout.

Own checks and hand-off
-----------------------

``make -k own eco1-own eco2-own`` at the end of ``make signoff`` passed every
check, with the development build's figures: for ECO 2, scan shift 5,119
cycles, hold buffers 1.14% and 0.93%, utilization 53.0% flat, flat clocks
3.053 and 0.542 ns in both modes, SRAM useful skew 0.072 ns, flat timing of
both levels (+0.117 and +0.047 ns at the chip, +0.267 and +0.050 ns in the
lane), routing layers, four-state, the workload (1,580 and 1,579 cycles per
symbol and pass), the 1.0 bench's twelve runs and ECO 1's bench on the RTL
and both netlists, the cut proofs and the ``[frozen]`` tables; 1.0's and ECO
1's checks gave the figures of ``release_1_1.rst``. ``make -j3 signoff``
ended with status 0 after 17,052 s (4 hours 44 minutes).

``make handoff`` (684 s) built and checked 1.0's views (``build/handoff``, 25
views, its checks passed) and ECO 1's (``build/handoff_eco1``, the same), then
stopped at ECO 2's clock report with status 2, as below; the manifests name
commit bbf73be with one changed path, the clone's ``runs/signoff.csv`` that
``--record`` wrote. The script's last lines compared the databases with the
release 1.1 record (same for all three final databases and both chip GDS,
the lane's GDS different as above) and ended with status 2, from the
hand-off step (the ECO 2 chip's ``--release`` FAIL on the pending row gave
status 1 too). At commit bbf73be the hand-off's clock
report and checks of ECO 2 read the 1.0 lane's database by default where
the hand-off gives ECO 2's, so ``make handoff-eco2`` stops at the clock
report; commit 17d68d5 passes the hand-off's lane database and changes no
layout, and ``make handoff-eco2`` then built the 25 views of ECO 2 and passed
its 20 checks on the development build, whose databases this run repeated.

Times
-----

``make -j3 signoff`` ran the levels' chains and sign-offs side by side, with
the release runs beside it and other work of this session at times. From
the start: the 1.0 lane's final database at 18 minutes and its sign-off
written at 31, ECO 2's lane at 27 and 57, the 1.0 chip's final database at
74, ECO 1's at 94 and ECO 2's chip at 114 (its GDS at 122); the sign-offs of
the 1.0 chip, ECO 1 and ECO 2's chip were written at 137, 179 and 204
minutes. The release runs took 575 s (lane), 1,353 s (ECO 2 lane) and
3,948 s (ECO 2 chip). ``make signoff`` ended at 284 minutes, its last own check being ECO 1's bench on ECO 2's netlists.
