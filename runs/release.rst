Release 1.0: the clock balance on the latest sinks, the SRAMs on the routed database, and the release run
=========================================================================================================

This record follows ``closure.rst``. It covers the last clock work on the
chip, the ECO changes that came with it, the closing ``make signoff`` of
the release, the two ``signoff run --release`` verdicts, the rebuild of the
release commit from an empty ``build/`` and a run of the stricter antenna deck.

Clocks after the closing run
----------------------------

On the closing layout of commit e6d0516 three own clock checks missed:
skew in function (0.676 ns), insertion and skew in scan shift (3.574 and
0.974 ns) and one SRAM's useful skew (0.118 ns). The causes, read from
that layout's sinks and the clock stage's log:

* The balance brought the *mean* arrival of each unit (a tap's own flops,
  a clock gate's flops, an SRAM) to the target, the lanes' latest flop. On
  the clock nets' global routes the chip's latest flops then stood 0.16 ns
  past the target (3.156 against 2.993 ns), and the leaf trims brought
  every early leaf up to the target, so the chip's whole spread sat above
  the lanes' earliest flops.
* A negative-edge flop counts from the clock's falling edge, and the pad's
  falling edge is 0.47 ns slower than its rising edge at slow. The SPI
  domain's MISO flop stands behind an inverter, where the balance counted
  the inverter's input, not the flop. The sample FIFO's words stand behind
  clock gates on the sample clock's tree, where the balance counted the
  gates' clock pins, 0.55 ns before the words.
* The test clock muxes' units were read on the functional clocks' depth
  behind each mux; scan shift's own arrivals differ.
* SRAMs trimmed to the target came early against flops that had passed it;
  their offsets also move by up to 0.12 ns, either way, between the clock
  stage's global routes and the routed extraction, against windows of 0.05
  to 0.08 ns where an SRAM's launching and capturing flops stand 0.12 to
  0.15 ns apart.

What changed (``flow/chip/trunk.tcl``, ``flow/chip/clock_tree.tcl``,
``flow/chip/eco.tcl``):

* Each unit's *latest* sink meets the target; the chip's taps aim 0.08 ns
  short of it, since from global route to the routed extraction the
  chip's latest leaves moved +0.145 ns and the lanes' +0.048 ns.
* Leaves are trimmed up only where they come before the lanes' earliest
  flops plus 0.08 ns (the floor), not to the target: trimmed to the target,
  451 of 868 leaf drivers took 472 trim cells for no gain in skew, since
  the lanes' own spread of 0.42 ns sets it.
* The sinks behind a test mux or clock gate are found through inverters,
  buffers and gates; the test muxes' units and the leaves behind them are
  read in scan shift in the clock stage itself (test_mode's case set to 1,
  the muxes' functional arc cut for the reading).
* A negative-edge flop's arrival counts from the falling edge, as in the
  own clock check.
* SRAMs wait for the last rounds, are trimmed toward the midpoint of their
  launching and capturing flops' means, and their last trim buffer is sized
  toward it; the function ECO then reads each chip SRAM on the routed
  extraction and trims the SRAM, or the leaf drivers of the earlier group
  of its flops, where it stands more than 0.08 ns from either group.
* The ECO timed the nets that its repairs changed on their pins' loads
  alone: the metric loop read +0.303 ns after function's setup repair and
  +0.023 ns once routed. The placement estimate is now made before the
  extraction is read (with the fill out first, which the estimate would
  count as edits), so changed nets carry estimated wires; on the same
  routed database that gave +0.149 ns after routing. Both ECO rounds now
  repair hold to 0.05 ns, since 0.03 ns left one SRAM input at -0.014 ns
  after routing.
* A last ECO round (``flow/chip/eco_polish.tcl``) repairs function's
  setup and hold on the extraction of the earlier rounds' routes by
  resizing gates alone, then routes its changed nets and the trunk's rule
  nets again; the final stage reads its database.
* The regrouping buffers (``clkbuf_reach_*``) were kept out of the sizing
  for one attempt; kept at ``sg13g2_buf_4``, the 455 of them took
  utilization to 53.0%, and with the latest sinks aimed they no longer set
  the skew, so they are sized with the rest again.

Each layout below was built in the closing run's build folder from the
clock stage onward. The clock figures come from the own clock check
(``scripts/own/clocks.tcl``, flat at slow) on a sign-off run of the
``parasitics`` check alone on that layout (``signoff run --only
parasitics``), which gives sign-off's netlist and extraction; the setup
and hold figures come from the flow's final stage, whose extraction read
the same worst setup as sign-off's on the closing layout.

================ =========== =========== =========== =========== ============== ============
layout           function    function    scan shift  scan shift  worst SRAM     final stage
(commit)         insertion   skew        insertion   skew        offset         setup, hold
================ =========== =========== =========== =========== ============== ============
e6d0516          3.275       **0.676**   **3.574**   **0.974**   **0.118**      +0.107, +0.031
e488758          3.150       0.580       3.432       **0.862**   **0.211**      +0.043, +0.031
842f0f2          3.046       0.542       3.392       **0.888**   **0.119**      +0.023, +0.031
ad8c935          3.047       0.537       3.047       0.558       **0.127**      +0.169, **-0.014**
bae8974          not read    not read    not read    not read    not read       **-0.022**, +0.044
912ccc7          3.014       0.593       3.014       0.593       0.083          +0.116, +0.035
99019b0          3.043       0.535       3.043       0.535       0.074          +0.116, +0.043
================ =========== =========== =========== =========== ============== ============

All in ns, flat at slow (hold at fast); limits 3.5 and 0.6 ns, 0.1 ns of
useful skew at an SRAM, slack 0 or more. The e6d0516 figures are the
closing run's sign-off and own checks, those of 99019b0 the release
layout's, first on a ``parasitics``-only run as above and then in the
release run (below). The 912ccc7 clock figures stand on a run whose
``parasitics`` check failed: three nets of the trunk's rule had come out of
the new last ECO round open at a pin (below), so they are not a result. ad8c935 kept the regrouping buffers at ``sg13g2_buf_4``, which
took utilization to 53.0% against 53% (1,311,383 um2 of cells). On bae8974
the function ECO trimmed two SRAMs on the routed arrivals (16 cells:
``u_decoder.u_forward_low`` from 2.745 ns to the midpoint of its flops at
2.862 and 2.837 ns, ``u_interleaver.u_memory1``'s capturing flops up toward
it), and the metric loop came out at -0.022 ns; the last ECO round, added
at 912ccc7, resized two gates on the routed result and routed their seven
nets again: +0.116 ns. Its detailed route and antenna rounds left three
nets of the trunk's rule (``clknet_trunk_0``, ``clknet_branch_datapath_0``,
``clknet_branch_llr_1``) open at a pin, which sign-off's ``parasitics``
check found and the router's own check did not; at 99019b0 the round
routes the trunk's 41 rule nets again, as the scan round does, and the
check passes.

Fill margin on the release layout
---------------------------------

``make own-fill-timing`` on the release layout (1.7 million fill squares
grounded in a copy of each database): worst setup at slow -0.007 ns, hold
at fast +0.001 ns, clock arrivals up to +0.060 ns, flat skew +0.031 ns.
Among the 25 worst setup endpoints the largest change is -0.202 ns, at
``g_lane[1].u_lane/u_cmac.im_group[27]``, inside a lane, whose nets get no
keep-out; sign-off's setup of +0.116 ns holds the bound.

The release run
---------------

In the clone of the closing run, at commit 99019b0 with a clean tree, the
chip was built again from its clock stage (``make chip-final``; every
earlier stage's inputs were unchanged, as their content stamps showed, and
the lane was not rebuilt), and then::

    make -j2 signoff                                     # both whole sign-offs with --record, then make -k own
    signoff run signoff/uruk_lane.toml -j 6 --release --out build/signoff/uruk_lane_release
    signoff run signoff/uruk_chip.toml -j 6 --release --out build/signoff/uruk_chip_release
    make handoff

Results of ``make signoff`` on the release layout:

================================ ==================================================
lane sign-off                    SIGNOFF PASS, 28 passed
chip sign-off                    SIGNOFF OPEN, 29 passed; open: ``routing`` ('tool:' row)
chip setup, slow                 +0.116 ns (decoder metric loop, ``metric[42]`` to ``g_half[0].half_least[6]``)
chip hold, fast                  +0.043 ns (``metric[110]`` to ``u_decoder.u_forward_high``)
chip IR drop, power              0.22% (2.67 mV on VDD), 48.93 mW
lane setup, hold                 +0.258 ns, +0.045 ns
utilization, flat                52.97% (target 53%; 631,161 um2 of chip cells)
hold buffers                     chip 1.14%, lane 0.93%
clocks, flat, function           insertion 3.043 ns, skew 0.535 ns
clocks, flat, scan shift         insertion 3.043 ns, skew 0.535 ns
SRAM useful skew                 largest 0.074 ns (lanes' banks +0.037 ns)
own checks                       every one passes (``make -k own``), ``make signoff`` exits 0
================================ ==================================================

The chip's sign-off line::

    SIGNOFF OPEN uruk_chip (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, faults, record

The two release runs, as printed::

    SIGNOFF PASS uruk_lane: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
    SIGNOFF FAIL uruk_chip (not signed off): 30 passed; failed: routing; not applicable: frozen, rebuilt, faults

Under ``--release`` a pending row fails its check: the chip's only one is
``routing:top_layer``, whose reason starts with 'tool:' (the 32 pad ports'
pins on the kit's TopMetal2 bond pads, counted as nets above Metal5, still
so under ``signoff`` 1.6d, where runs of ``--only routing`` on the closing
layout and later on the release layout gave the same 32 items). ``make own-layers`` stands in and passes on
both levels. Every other check passed, ``record`` among them against the
figures that ``make signoff`` had written to ``signoff.csv``. The design is
therefore not signed off as a whole; the lane is.

Correction, from ``ports.rst``: ``routing:top_layer`` was a miss of the
layout, not a fault of the command: the pad ports' pins stood on their bond
pads' TopMetal2, where the same pin box reaches Metal5 too. Its rows are plain
misses now, and ECO 3's chip has its ports on Metal5.

The workload (``scripts/own/workload_netlist.sh``) on both final netlists of
the release layout together and on the RTL: 1,580 cycles per symbol and
pass, BENCH PASS. CI (``.ci/run``) on a clean clone of commit 63d559f with
an empty HOME: 10 passed, 0 failed, in about 11 minutes (chip mutants 637 s)
while the chip's release run took eight cores.

Hand-off
--------

``make handoff`` on the release layout, in the clone at commit 63d559f with
a clean tree, built its 25 views (``build/handoff/MANIFEST.tsv`` names that
commit and "clean" for each) and passed its 20 checks: the lane's LEF and
GDS identical to those that the chip's sign-off read, each SPEF equal to
sign-off's but for the date, and the chip on the hand-off views within
0.45 ns of setup and 0.10 ns of hold of flat timing. The largest difference
is +0.350 ns of setup on the paths into the lanes at slow, which the lane's
Liberty lumps into one arc a port; over all paths the two agree to the
picosecond (+0.116 and +0.043 ns).

Rebuild from an empty build/
----------------------------

Commit 12023f0, the release 1.0 commit, was cloned into a new folder with an empty
``build/`` and built with ``make -j2 signoff`` at the Makefile's four
threads a stage, which rebuilt both levels from synthesis to GDS, ran both
whole sign-offs with ``--record`` and then ``make -k own``. It took 93
minutes:

================================ ==========================================
lane, synthesis to GDS           15 minutes (detailed route 513 s)
chip, synthesis to GDS           36 minutes after the lane (detailed route 548 s, ECO rounds 640 s, stream 350 s)
lane sign-off                    9 minutes, beside the chip's flow
chip sign-off                    40 minutes (``drc`` 2,412 s)
own checks                       2 minutes
================================ ==========================================

The rebuild gave the release layout again, exactly:

* The final databases of both levels (``final.odb``), the chip's ECO
  database, the lane's abstract and its Liberty views are byte for byte
  those of the release run. The chip's GDS is byte for byte the same; the
  lane's GDS differs only in the structures' time stamps (``strmcmp``
  finds no difference), and its SPEF only in the date.
* Lane sign-off SIGNOFF PASS, 28 passed; chip sign-off SIGNOFF OPEN, 29
  passed, open ``routing`` (its 'tool:' row). Of the figures in the two
  ``report.json`` files, every one equals the release run's but the RTL
  simulation's wall time (lane 78 of 79, chip 87 of 88), and every check
  has the same verdict. ``--record`` left ``signoff.csv`` unchanged.
* Every own check passed with the release run's figures (setup +0.116 ns,
  hold +0.043 ns flat; clocks 3.043 and 0.535 ns in both modes; SRAM
  useful skew 0.074 ns; utilization 53.0%, hold buffers 1.14%; scan shift
  in 5,113 cycles), and make printed no error.

On that build, ``make own-bad`` caught each of its 7 bad inputs (hold
buffers, scan chain rules, a net on TopMetal1, a missing database, the
four-state reset, a turned SRAM, moved and missing lane pins) and exited 0.
The two ``--release`` runs on that build gave the release run's verdicts
again: uruk_lane SIGNOFF PASS (29 passed) and uruk_chip SIGNOFF FAIL (30
passed; failed: ``routing``, the 'tool:' row). One figure differed. The
chip's ``mutants`` check, run beside ``make handoff`` and the fill check,
caught 27 of 30 over all modules (bar 26) against 28 before, since its
proof of mutant 9 (``start_init`` of lane 1 never reset) ended at its 20 s
CPU limit, where the other runs had set that mutant aside. It is
equivalent, as the verification plan now shows. ``make handoff`` there
built the 25 views, with ``MANIFEST.tsv`` naming commit 12023f0 and a clean
tree, and passed all 20 checks with the same figures as before.
``make own-fill-timing`` gave the release run's bound line for line
(1,581,137 fill squares; worst setup -0.0067 ns, hold +0.0006 ns at fast),
and ``make own-fill-timing-bad`` failed on the GDS without fill, as it
must.

Stricter antenna deck
---------------------

``signoff``'s ``antenna`` check reads the technology LEF's rules, and the
kit's antenna deck counts a gate as protected when any diffusion joins its
net, even through a higher metal. The stricter copy of that deck from the
kit's notes for this flow (the diode flag set to 0 and each layer's ratio
zeroed only where a diode joins by that layer) was run with KLayout on the
release GDS of the chip, the lanes included, with 4 threads in 15 minutes.
It marks one gate, inside ``u_decoder.u_forward_low.u_macro`` beside its
``A_DIN[8]`` pin and of that pin's gate area in the LEF (0.201 um2), at a
cumulative ratio of 201.5 from Metal3 up (186.7 of it on Metal3) against
the rule's 200. The notes let a ratio up to 220
stand, so the layout was not changed for it. The kit's own deck on the same
GDS marks nothing (0 items in 31 rules). The commands::

    D=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
    sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
        -e "s|^ *script_dir = .*|script_dir = '$D'|" $D/antenna.drc > strict.drc
    klayout -b -r strict.drc -rd input=build/chip/final.gds -rd topcell=uruk_chip -rd report=strict.lyrdb -rd threads=4

Not run or open
---------------

* ``routing:top_layer``, the 'tool:' row, with ``make own-layers`` standing
  in; the chip's release run fails on it.
* The stricter antenna deck is a single run on the release GDS, not part of
  ``make own`` or CI, and it leaves one gate at a ratio of 201.5 (see
  above).
* The clock figures of the intermediate layouts come from ``parasitics``-only
  sign-off runs and the flow's final stage, not from whole sign-offs.
