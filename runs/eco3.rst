ECO 3: power recovery on release 1.2
====================================

ECO 3 lowers the workload power of the release 1.2 layouts without changing
the function. It works on the released databases, ECO 2's final lane and
ECO 2's final chip, and adds clock gates in front of registers that hold
their value for most cycles on a free-running clock.

Breakdown at release 1.2
------------------------

The figures below come from ECO 2's whole sign-off runs of the development
build (commit a321a5e, runs ``build/signoff/uruk_lane_eco2_full`` and
``build/signoff/uruk_chip_eco2_full``), at the typical corner in function on
the workload. ``flow/eco3/breakdown.py`` sorts the check's per-instance
power (``power/instances.tsv``) into the check's classes and the top-level
units. A cell belongs to the clock network when a clock pin is reached
from it through buffers, inverters and gates, or when it is a dummy load on
such a net. Its class sums equal the check's class figures to 1 uW on both
levels. Figures are in mW.

=============== ======= ========================
class           lane    chip (two lanes in macro)
=============== ======= ========================
clock network   3.131   9.231
sequential      5.012   11.143
combinational   3.356   0.120
macro           2.676   28.356
pad             0.000   0.034
total           14.175  48.884
=============== ======= ========================

The chip's macro class is the two lanes at their own sign-off's 14.175 mW
each, plus 6 uW for the six chip-level SRAMs. The SRAM Liberty puts each
access's energy on the macro's clock pin, so it stays in the macro class.
With the accesses counted (see "SRAM access power" in the integration
notes), a lane's bank draws 4.98 mW instead of 2.68 mW.

=================== ===== ============= ================= =====
chip unit           cells sequential    clock network     total
=================== ===== ============= ================= =====
``u_regressor``     2,489 4.796         0.028             4.824
``u_phase_loop``    540   1.795         0                 1.795
``u_reciprocal``    401   1.438         0                 1.438
``u_decoder``       1,336 0.972         0.040             1.012
``u_sample_buffer`` 250   0.668         0.002             0.675
``u_sequencer``     121   0.571         0                 0.571
``u_soft_mapper``   86    0.322         0                 0.322
``u_interleaver``   103   0.296         0                 0.297
``u_spi``           149   0.165         0.003             0.169
``u_ingress``       240   0.098         0.003             0.101
clock tree, top     \-    \-            8.690             9.274
=================== ===== ============= ================= =====

================ ====== ========== ============= ============= =====
lane unit        cells  sequential clock network combinational total
================ ====== ========== ============= ============= =====
``u_bank``       85     0.227      0             0             2.903
``u_scaler``     335    1.457      0             0             1.457
``u_cmac``       234    1.071      0             0             1.071
row files        1,234  0.051      0.054         0             0.105
top level        51,890 2.207      2.727         3.677         8.611
================ ====== ========== ============= ============= =====

(The lane's combinational logic is in its top level, where synthesis
flattened the multipliers.)

At the chip level, 98% of the power that is not a lane is clock network and
flip-flops. The chip's 4,764 scan flops draw 11.1 mW, about 2.3 uW each,
although their combinational logic draws only 0.12 mW. A flip-flop whose
clock runs every cycle draws about 4 uW here whether or not its value
changes. Of the chip's flops, 2,832 sit behind the existing clock gates and
1,932 on the free clock. The activity shows that 1,044 of the free ones
belong to registers that synthesis maps with an enable (the register keeps
its value unless a condition holds) and that change in fewer than 1% of the
cycles: they draw 4.54 mW. In a lane, the three accumulators of the scaler
(``xhu``, ``y_re``, ``y_im``, 100 flops, 0.40 mW) and five 9-bit counters
(45 flops, 0.22 mW) are of the same kind. The lane's multiply-accumulate and
scaler pipelines run in 20% of the cycles and change with every use.

Recovery plan
-------------

Each change is listed with the class and units that it acts on and the
saving expected from the breakdown. The saving of a gated flop is its
present power less its leakage, about 3.9 uW. A new gate costs about 1.7 uW
(the existing gates of the decoder draw that with their enables mostly
low). The chip figure counts each lane twice.

1. Chip: clock gates for the registers with an enable on the free clock
   (sequential and clock network; ``u_regressor``, ``u_phase_loop``,
   ``u_reciprocal``, ``u_soft_mapper``, ``u_sample_buffer``,
   ``u_sequencer``, ``u_interleaver``, ``u_decoder``, ``u_spi``). One
   ``clock_gate`` wrapper per enable in the RTL, with ``scan_en`` as its
   test enable as for the existing gates. The register loses its hold
   multiplexer, which pays back the gates' area. Registers of fewer than
   three bits, the sample FIFO's pointers (they cross clock domains) and
   registers without an enable are left alone. Expected: 1,040 flops,
   4.0 mW after the gates' own power.
2. Lane: the same for the scaler's accumulators (enable: their clear or
   their add select) and the lane's five counters. Expected: 0.50 mW a
   lane, 1.0 mW at the chip.
3. Clock network, both levels: where every flop of a leaf net is behind one
   new gate, the gate takes the leaf buffer's place on its parent net, so
   the leaf buffer's power goes too and the gate replaces the buffer's delay
   instead of adding to it. Elsewhere each gate drives at most eight flops
   of one leaf and hangs on that leaf net. Expected: included in 1 and 2.
4. Downsizing where setup slack at the slow corner allows, in the ECO's
   repair stage as in ECO 2's, for area.

Expected total: 5.0 mW, from 48.88 to about 43.9 mW, just within the
43.99 mW target. Candidates not taken: the SRAM read registers (256 flops at
the chip, 1.05 mW) capture the macro output in every cycle, and gating them
needs a delayed read enable and rests on the macro's output holding between
reads; the pipeline registers without an enable (``u_reciprocal``,
``u_phase_loop``'s products, 0.8 mW) compute in every cycle, and gating them
changes what the registers hold between uses; the regressor's shift files
are already gated and change in every enabled cycle; the lane's bank
accesses are all used by the schedule.

Review and the plan as built
----------------------------

The written plan was reviewed before the patches were written (design
review, "ECO 3: clock gates for power", rows P1 to P12 and Q1 to Q5). Its
findings changed the plan in these points:

* Each gate's enable is the OR of every condition under which its register
  is assigned, synchronous clears included (P1). ``flow/eco3/rtl_equiv.sh``
  proves every register of the fourteen changed modules equal to release
  1.2's, with the gates as enables and ``scan_en`` at 0; it fails on a copy
  with one clear left out.
* The lane's five 9-bit counters and every chip register of three bits or
  more with an enable are gated (P2), 1,032 flops behind 53 gates at the
  chip and 148 flops behind 9 gates in each lane. Left out: the SPI read
  data (it is shifted out on ``spi_sclk``), the sequencer's pass and symbol
  counters (the latency unit bench drives ``dec_done`` in a race with the
  clock edge, which a gated register sees differently) and the sample
  FIFO's pointers.
* A clone takes a leaf buffer's place only on a small leaf (a ``buf_1`` or
  ``buf_2`` driver) whose every sink but the tree's dummy loads is a flop
  behind that gate, so no SRAM or other register ends up behind it (P3).

How the patch reaches the routed databases
------------------------------------------

The patched RTL is synthesized as the released one was, and
``flow/eco3/cones.py`` (ECO 2's script with clock gates added) compares the
new netlist with the released final netlist by random simulation. A new
gate is added like a register: its enable and test enable take their cones,
and each register that the new netlist clocks from it moves onto its clock
(``eco_clock_move``). A register's new data input is, for 122 of the lane's
148 gated bits, one old net or one two-input cell of two old nets near the
old driver, so the old adders keep their loads; the rest take their new
cones. Every endpoint is checked by simulation against the new netlist, and
``make eco3-lane-formal eco3-chip-formal`` proves the cut netlists equal by
ABC. The clock tree is never swept by the script.

``flow/eco3/gates.tcl`` then clones each gate along the clock leaves. On a
small leaf whose every flop is behind the gate, the clone takes the leaf
buffer's place. Other flops are clustered, at most eight within 35 um, and
each cluster's clone stands beside the leaf buffer that clocks most of them,
on its parent net, where the kit's fanout limit of 8 leaves a sink there, or
else behind it on the leaf. A leaf buffer left with no sink but dummy loads
goes with them.

Timing and clocks of the plan
-----------------------------

A gate adds its own delay (``sg13g2_slgcp_1``, 0.11 ns or more at the slow
corner) to its sinks. At release 1.2 the flat clock arrival in function
runs from 2.511 ns (earliest sink) to 3.053 ns (latest), so 0.058 ns of the
0.6 ns skew limit is left, and 0.447 ns of the 3.5 ns insertion limit. Of
the 1,023 candidate chip flops, 1,017 arrive by 2.95 ns, so a gate on their
leaf net keeps them under 2.511 + 0.6 = 3.111 ns if it adds no more than
0.16 ns, and a gate in a leaf buffer's place adds only the difference of the
two delays. A candidate whose gated arrival would pass 3.10 ns at the slow
corner is dropped. The flat insertion and skew in both modes, and each
SRAM's clock pin against its flops, are measured after the patch (own
clocks check) and go into this record.

The gate's enable comes from the same logic as the hold multiplexer's
select. It must settle before the rising edge at the gate's own clock pin,
which comes earlier than the flops' edge by the gate's delay (and by the
leaf buffer's where the gate takes its place), so the enable has 0.1 to
0.3 ns less than the select had. The chip's worst setup slack at 1.2 is
+0.117 ns, so the repair stage may have to speed up a few enables. Hold at
the gate's enable and at the flops is repaired at the fast corner in the
same stage.

Lane: result
------------

``make eco3-lane-final`` built the lane from ECO 2's final lane. The patch
stage placed 9 gates as 53 clones: 8 in a leaf buffer's place, 29 beside
the leaf buffer on its parent net and 16 behind it on the leaf. Its first
runs taught three rules that the scripts now keep. A clone's test enable is
its flops' scan enable net (all on one net they gave 3.0 ns of slew there
against the 2.507 ns limit). Clusters stay within 35 um and eight flops
(runs of eight along a row reached 227 ps of clock slew against 150).
cones.py never sweeps the clock tree, since moving flops behind a gate had
left four clones on leaves whose buffers the sweep had removed.

The whole sign-off of run ``build/signoff/uruk_lane_eco3_full`` (with
``--record``, commit b762ce8) ended::

   SIGNOFF PASS uruk_lane_eco3: 30 passed; not applicable: rebuilt, levels, faults, record

============================== ================= =================
figure                         ECO 2             ECO 3
============================== ================= =================
power, workload (mW)           14.175            13.782
clock network                  3.131             3.172
sequential                     5.012             4.569
combinational                  3.356             3.365
macro (the bank)               2.676             2.676
with SRAM accesses counted     16.482            16.089
setup, hold (ns)               +0.267/+0.050     +0.333/+0.027
clock slew (ps, limit 150)     93.0              137.9
IR drop                        0.022%            0.022%
cells added, removed, resized  27, 2, 182        287, 377, 69
nets rerouted                  645               1,314
gatesim, mutants               18/18, 86.7%/75%  18/18, 86.7%/85%
============================== ================= =================

By unit, the scaler went from 1.457 to 1.230 mW and the lane's top level
from 8.611 to 8.352 mW; the new clones draw 0.055 mW in all. The saving of
0.393 mW a lane is 0.787 mW at the chip, against the plan's 1.0 mW: the
five counters change in most of the busy cycles, as the review expected
(P2), and the clones cost more than the plan's 1.7 uW each. The lane's
gated area could not be paid back in full by cells with 1.5 ns of slack
(125 of 385 um2); the chip, which removes eight times as many hold
multiplexers, carries the rest, and the flat utilization is judged there.

Chip: how the patch was made correct
------------------------------------

A first build of ``make eco3-chip-final`` ran to a final database, but
``make eco3-chip-formal``, which proves the cut netlists of the patch
against the new synthesis with ABC, found endpoints whose copied cones
differed from the new netlist in input patterns that the random simulation
of ``cones.py`` never gave: first the regressor's u count at 1023, whose
bit 9 took an old net that differs only there, then outputs of the soft
mapper, the reciprocal's denominator and result and the phase loop's
operand and detect registers. Feeding the counterexamples back
(``eco/eco3/vectors.txt``, 15 vectors) moved the failure from endpoint to
endpoint over eight rounds. Copying the cones of the eight failing
registers whole made the proof pass, but at 2,599 cells added and 3,183
removed, over the goals of 2,000 and 3,000, and its detailed route of 5,867
nets was still at 2,363 violations when it was stopped.

The cause was the simulation: 256 words of patterns whose bias each input
draws on its own reach a wide conjunction, such as ten count bits all at 1,
too seldom. ``cones.py --words 2048`` (the chip's stage; the lane keeps 256
words, and its edits stay byte for byte those of its sign-off) adds blocks
of patterns whose bias every input shares, all mostly 1 or all mostly 0 at
one to six levels, with a few inputs against the block. With them the
random simulation picks no wrong net, and ABC proves the cut netlists equal
at all 15,184 endpoints with no cone copied whole: ``cones.py`` adds 1,236
cells and removes 2,435, and ``eco/eco3/exact.txt`` is gone.

Chip: stages and result
-----------------------

Each stage is a script on the database of the one before, and each routes
only the nets that it changes.

.. list-table::
   :header-rows: 1
   :widths: 12 60 28

   * - stage
     - what it does
     - setup, hold (ns)
   * - patch
     - 53 gates as 322 clones (99 in a leaf buffer's place, 33 leaf buffers left without sinks taken out), 1,558 cells added, 2,567 removed, -3,502 um2; 4,767 nets routed, 0 violations
     - \-
   * - repair
     - ``repair_design`` (166 buffers on 78 nets) and setup repair; one delay cell before ``u_regressor.u_count[8]``'s scan input, 0.001 ns inside the hold margin, where ``repair_timing -hold`` stopped with RSZ-3009
     - -3.800 before; -0.737, +0.023
   * - timing 1, 2
     - sizing only, resized start cells kept in place
     - -0.088, then -0.046
   * - unchain
     - 38 inner cells of repair_timing's serial rebuffer chains taken out
     - +0.063, +0.022
   * - slew
     - a ``sg13g2_buf_4`` beside the drivers of four nets within 10% of the slew limit
     - +0.063, +0.022
   * - split
     - a twin for 16 gate clones, 3 clones moved toward their clock net's driver
     - +0.071, +0.022
   * - payback
     - 109 start cells downsized in place, 601 um2
     - +0.024, +0.022

Slacks are those of the flow's own extraction at the slow corner for setup
and the fast corner for hold. Four of the stages, or their present form,
exist because sign-off runs or the own area check on earlier final
databases found what the flow had not looked at. Those sign-off runs were
each stopped once the failing check had printed: one on the layout of the
working tree before commit 7dce76e (electrical slew, frozen placement), one
at 635d159 (clock slew), one at 8d6621e (enable fanout) and one at 3a54456
(an SRAM input's slew).

* Frozen placement: the first timing rounds let ``detailed_placement`` move
  eight start cells that ``repair_timing`` had sized up, by a row or a few
  sites. The rounds now hold every start cell with less than four free
  sites to its right, and a resized start cell stays where it was
  (``flow/eco3/keep_places.tcl``). With buffering allowed, ``repair_timing``
  then stopped with RSZ-0074 on nets whose global route it could not
  rebuild (``_23286_``, then ``_23774_``, also after a fresh
  ``global_route``), so the rounds size only; the earlier rounds' gains
  were sizes too (16 of their 18 changes).
* Slew: the repair stage's own routing took net ``_13519_`` from 0.170 to
  0.183 pF behind a ``nor2b_1`` whose loads stand 370 um away, and sign-off
  found 2.684 ns there against 2.507 ns. ``repair_design`` on the routed
  extraction mended it but also four fanouts with ``buf_1`` cells, one of
  them into the sequencer's ``sym_index`` tree, which left setup at
  -0.561 ns, so the slew stage places one ``buf_4`` beside each driver
  instead.
* Clock slew: sign-off found 69 clock pins over its 150 ps at the typical
  corner (169 ps at worst), each behind a clone that clocks seven or eight
  flops over about 40 by 35 um, or at a clone on the end of a long tree
  net. The split stage gives each clone within 10% of the limit a twin on
  the same enables, which takes the far half of its sinks (one twin hangs
  on a sibling leaf of the same tap, 16 um away, since the clone's own leaf
  had eight loads), and moves a clone whose own clock pin is within 10% a
  third of the way to its net's driver. On the flow's extraction no clock
  pin is then above 134.7 ps (118 were above 135 ps before). The twins'
  first enables and test enables hung on their clones' nets, and sign-off
  then counted nine to eleven loads on five enable buffers against the
  fanout limit of 8, so a twin now takes the nearest net of the same buffer
  tree with a load to spare (21 of its pins did).
* Area: at the split stage the own area check read 53.0035% flat, 145 um2
  over the target, from the repair's buffers, the twins and the lanes' own
  +365 um2 each. The payback stage downsizes start cells in place, the
  largest savings first, until 600 um2 are recovered. A first version,
  which looked at each cell's output slack alone, slowed a driver of
  ``u_sample_buffer.u_sram1``'s ``A_DIN[3]`` to 0.670 ns against the SRAM's
  0.595 ns at sign-off, and in a second round it rerouted an input net on
  the phase loop's operand path and left -0.008 ns. A candidate now
  drives no macro, clock pin or more than four loads, every net on its
  pins has 1.0 ns of setup slack at its driver, and its output keeps
  0.75 ns after the swap with no new slew or capacitance miss.

Chip: result
------------

The whole sign-off of run ``build/signoff/uruk_chip_eco3_full`` (with
``--record``, commit 8ef08c7, ``-j 8``) ended::

   SIGNOFF FAIL uruk_chip_eco3 (not signed off): 30 passed; failed: routing; not applicable: rebuilt, faults, record

Its one failing item is ``routing:top_layer``, the same 32 pad ports' pins
on their TopMetal2 bond pads as at every chip release, run again here under
signoff 1.6d. The pending list had no row for ``uruk_chip_eco3`` in that
run, so the item printed as failed rather than open; the row, whose reason
starts with 'tool:', is now in ``signoff/pending`` as for the other chip
configurations, and ``make eco3-own-layers`` stands in (it passes: highest
layer Metal5 on both levels). Every other check passed, the goals among
them.

Correction, from ``ports.rst``: ``routing:top_layer`` was a miss of the
layout, not a fault of the command: the pad ports' pins stood on their bond
pads' TopMetal2, where the same pin box reaches Metal5 too. Its rows are plain
misses now, and ECO 3's chip has its ports on Metal5.

============================== ============== ==============
figure                         ECO 2          ECO 3
============================== ============== ==============
power, workload (mW)           48.884         43.464 (-11.1%)
with SRAM accesses counted     53.59          48.17
setup (slow), hold (fast)      +0.117, +0.047 +0.024, +0.022
flat setup, hold (own)         +0.117, +0.047 +0.024, +0.022
fill's bound (own)             -0.007, +0.001 -0.005, +0.001
clock insertion, skew (own)    3.053, 0.542   3.067, 0.553 (both modes)
SRAM clock against flops (own) 0.072          0.081
clock slew (ps, limit 150)     116.6          134.7
utilization, flat (own)        52.999%        52.989%
hold buffers (own)             1.14%          1.14%
IR drop                        0.22%          0.20%
scan shift (own)               5,119 cycles   5,119 cycles
cells added, removed, resized  26, 0, 32      1,821, 2,567, 124
nets rerouted                  \-             8,158
bench, gatesim                 17/17, 24/24   17/17, 24/24
coverage, lines and branches   99.59%, 98.98% 99.61%, 99.02%
mutants, all and control       27, 17         27, 18
============================== ============== ==============

The own checks ran on this final database: ``make eco3-own-clocks
eco3-own-clocks-scan eco3-own-timing eco3-own-area eco3-own-layers
eco3-own-scan eco3-own-fourstate eco3-own-workload`` (1,580 cycles per
symbol and pass at T = 8 and 1,579 at T = 16, on RTL and the final
netlists), ``eco3-own-bench10``, ``eco3-own-bench-eco1`` and
``eco3-own-bench-eco2`` (the 1.0, ECO 1 and ECO 2 benches as they stand, on
ECO 3's RTL and final netlists, 24 of 24 runs each), ``eco3-own-fill-timing`` and
``eco3-antenna-strict`` (two gates marked, the worst ratio 209.1 against
the 220 that may stand). ``make handoff-eco3`` built ECO 3's hand-off
views, the lane's new views among them (``build/handoff_eco3``), and passed
its 20 checks against the two sign-off runs. The ECO 2 column's own figures
are those of ``runs/eco2.rst``.

By class and unit, at the typical corner in function on the workload, from
``flow/eco3/breakdown.py`` on the two whole sign-offs (mW):

=================== ====== ====== =======
class               ECO 2  ECO 3  change
=================== ====== ====== =======
clock network       9.231  8.850  -0.381
sequential          11.143 6.898  -4.245
combinational       0.120  0.112  -0.008
macro (two lanes)   28.356 27.570 -0.786
pad                 0.034  0.034  0
total               48.884 43.464 -5.420
=================== ====== ====== =======

=================== ====== ======
unit                ECO 2  ECO 3
=================== ====== ======
``u_regressor``     4.824  3.818
``u_phase_loop``    1.795  0.648
``u_reciprocal``    1.438  0.917
``u_decoder``       1.012  0.905
``u_sample_buffer`` 0.675  0.530
``u_sequencer``     0.571  0.276
``u_soft_mapper``   0.322  0.080
``u_interleaver``   0.297  0.178
``u_spi``           0.169  0.136
``u_ingress``       0.101  0.101
clock tree, top     9.274  8.257
two lanes           28.350 27.564
=================== ====== ======

The plan expected 4.0 mW from the chip's gates and 1.0 mW from the lanes'.
The chip's registers gave 4.245 mW of sequential power and the clock
network 0.381 mW net of the gates' own clock power; the lanes gave 0.786 mW.
The clock network saves little because each gate clone draws clock power of
its own and most clones stand beside their leaf buffer rather than in its
place.

The ECO 2 record's -0.339 ns before the chip repair
---------------------------------------------------

ECO 2's record put its -0.339 ns on a recovery path into
``u_sample_buffer.write_en[1]``. That path heads the repair report only
because the asynchronous group comes first; it had +2.360 ns. The failing
path was the core clear into ``u_phase_loop.frequency[6]``: through
``fanout19253`` (``sg13g2_buf_1``, 1.180 ns) to ``_58932_``
(``sg13g2_nor2_1``, 2.842 ns), whose output net ``_21488_`` the ECO 2 patch
had given a new load, ``eco2_cell_13``, 1.2 mm away at (1370.9, 1980.7) um
beside the restart flop, against the gate at (1043.5, 1088.6) um. The
repair stage's ``repair_design`` buffered that net, which gave the +0.117 ns
at sign-off. ECO 3's chip repair meets the same core clear tree (the first
failing path above), for the same reason: copied cells far from the old
gate whose net they load.

Power figures for other activities
----------------------------------

``scripts/own/power_flat.sh`` simulates the final netlists of both levels
together on a locked run and gives the power of the chip with both lanes
flat, by class and unit, over a window. On ECO 2's netlists (the
development build): workload 48.669 mW flat against the check's 48.884 mW
(chip level 20.404 against 20.534, lanes 14.146 and 14.119 on the chip's own
activity against the lane sign-off's 14.175); the idle window of the
workload run, from ``busy``'s last fall at 1,461,697.596 ns to its end
(81,502 cycles with SPI readback), 30.166 mW, of which 17.139 mW at the
chip level and 6.506 and 6.521 mW in the lanes; and the locked run
``+test=cfo,r25_t8`` (1,888,563 cycles), 52.550 mW. The same idle window
by the check (``signoff/uruk_chip_eco2_idle.toml``, ``--only power``, the
lanes at the flat run's 6.514 mW each) gave 30.552 mW, and the cfo run by
the check (``signoff/uruk_chip_eco2_cfo.toml``, lanes at 15.858 mW each)
52.784 mW. The script fails on a garbled activity line, on 74% of pins
annotated and on a missing netlist.

Since the lanes' ports see the same values cycle for cycle on ECO 2's and
ECO 3's chip, ECO 3's lanes were also run on ECO 2's chip netlist: in the
idle window they draw 5.790 and 5.805 mW against 6.506 and 6.521 mW, 1.43 mW
less for the two (``signoff/uruk_chip_eco3_idle.toml`` takes their mean),
and on ``+test=cfo,r25_t8``, the second activity, which the gating was not
designed on, 15.505 and 15.521 mW against 15.849 and 15.867 mW, 0.690 mW
less (``signoff/uruk_chip_eco3_cfo.toml``). The lanes' gating was chosen on
the workload's activity, as was the chip's.

On ECO 3's final chip (commit 8ef08c7), ``--only power`` on those two
configurations gave 23.639 mW in the idle window, 22.6% below ECO 2's
30.552 mW, and 47.646 mW on ``+test=cfo,r25_t8``, 9.7% below ECO 2's
52.784 mW (runs ``build/signoff/uruk_chip_eco3_idle`` and
``build/signoff/uruk_chip_eco3_cfo``). A flat run of the idle window on
ECO 3's own final netlists of both levels gave the lanes the same 5.790 and
5.805 mW and 23.254 mW in all (30.166 mW flat at ECO 2), which confirms
the lanes' figures taken from ECO 2's chip netlist. The idle saving is the larger one,
since the gated registers hold for almost every idle cycle. That the cfo
run saves less than the workload's 11% is read from its longer busy share
(a frame of 64 symbols in eight passes), in which the gated registers load
more often; it was not broken down by unit.

Chip bench, coverage and mutants on the RTL
-------------------------------------------

``signoff run signoff/uruk_chip_eco3.toml --only mutants,coverage`` (run
``build/signoff/uruk_chip_eco3.mutants_try``) passed both: 99.61% of lines
and 99.02% of branches, and 27 of 30 mutants over all modules and 18 of 20
in control logic caught. The survivors are in logic that ECO 3 does not
change: ``u_spi.u_registers.core_wait`` and the lane's ``start_init``
without their resets (5 and 8), a constant bit of the reciprocal's
compressor (14), the condition that ends ``core_wait`` stuck at 0 (95) and
``norm_valid`` without its clear (104, control). Each was applied to a
scratch copy of the RTL, and the whole bench and a probe aimed at it passed
on every copy. None of them shows at the pins within the specification's
clocks and resets, so no test was added; the verification notes give the
reason for each ("Survivors of ECO 3's draw").

CI
--

CI took 1,234 s at the last landing, with five groups side by side, the 1.0
chip's mutants and ECO 2's mutants the two longest. ECO 3's bench, coverage
and mutants now take the place of ECO 2's group, and the 1.0 chip's mutants
left CI for the chip's whole sign-off in ``make signoff``, so four groups
remain. A run of ``.ci/run`` from a clean clone at commit 8c4a374, with an
empty HOME, passed all 15 steps in 1,114 s, ECO 3's mutants (1,114 s at
-j 6) being the whole run's length; ECO 3's other group took 813 s (its RTL
proof 59 s, unit benches 418 s, lane bench 99 s, chip bench with coverage
237 s). With the mutants at -j 8, CI took 797 s at the landing of
da55154 and 652 s at that of 9c06448.

Release 1.3: the first step of its run
--------------------------------------

``make -j3 signoff`` took 17,052 s at release 1.2 and ECO 3 adds two stage
chains and two sign-offs, so the release run is split into two steps, each
within a session, that resume from what ``build/`` holds
(``scripts/release_run.sh COMMIT DIR layouts``, then ``... signoff``). The
first step cloned the repository at 7dce76e into an empty folder and ran
``make -j2 eco3`` (under ``nice``, beside this session's other runs): every
layout of 1.0, ECO 1, ECO 2 and ECO 3 with the formal checks, 7,225 s,
stopping with an error (RSZ-3006) in that commit's ECO 3 slew stage, which the later commits replace.
Started again at 8ef08c7, it checked the clone out at that commit and
redid only the ECO 3 chip's stages from the slew stage on (1,439 s).

``scripts/stage_outputs.py --eco3`` on that ``build/`` against release
1.2's record: the final databases of the 1.0 lane (``e03658fe...``) and
chip (``a72f3117...``), ECO 1 (``5689d4b8...``) and ECO 2's lane
(``a44372c1...``) and chip (``476c37a8...``) are equal, and 59 of the 75
outputs in all. Of the others, the five GDS files are made only by ``make
signoff``, the ``synth.v`` and SPEF files differ by source paths and date
lines as at release 1.2 (not compared here without them), and the lane's
``global_route.odb`` differs while every later lane database is equal. The
ECO 3 databases of the step equal those of the development build byte for
byte (lane final ``cc3cccf3...``, chip final ``0fc03856...``). The second
step, at 9c06448, ran the sign-offs with ``--record``, the ``--release``
runs of ``uruk_lane_eco3`` (SIGNOFF PASS, 30 passed) and
``uruk_chip_eco3`` (SIGNOFF FAIL, 30 passed, failed: routing, the 'tool:'
row), every own check and ``make handoff``; an OOM kill and a full disk
interrupted it, and the same commands finished it (``release_1_3.rst``).

Not done in this step
---------------------

* A second step that also gates the valid-qualified pipeline registers of
  the reciprocal, the phase loop's product stage and the regressor's
  multiplier (332 bits behind 7 gates, about 1.28 mW expected) was written
  and passed the unit benches and the top bench on RTL. Its registers hold
  between uses instead of recomputing, so the register-by-register proof no
  longer covers them and an output proof is needed; a first miter timed out
  after 1,200 s on the regressor. Since the first attempt met the target,
  it is not in the patch.
* The release run of 1.3 did not run as one ``make signoff``: its second
  step lost three chip sign-offs, one to the kernel's OOM killer and two
  to a full disk, and was finished by the same commands run one by one
  (``release_1_3.rst``).
