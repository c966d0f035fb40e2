Derivative x4: four lanes
=========================

The derivative ``uruk_chip_x4`` is release 1.3's receiver with four RLS
lanes (specification, Derivative x4). This record follows it from its RTL to
its first full pass at both levels and its RTL freeze. Figures name the run
that made them; commits are those of this project's history.

Sources and function
--------------------

The RTL is release 1.3's (``make eco3-rtl``) with the lane and top renamed
and one patch, ``x4/rtl.patch`` (``make x4-rtl`` builds ``build/x4/rtl``).
It changes 249 lines in seven files: the lane's word and row counters and
row files (256 words, 8 rows, the 256x64 bank), ``seq_row_base`` = 8k, the
reciprocal's and phase loop's four input registers and four-way sums, the
restart OR of four flags, the regressor's broadcast lengths and its u file
in four quarters, the tap readback over four lanes, and the sequencer's
post-update hold (loaded with 520 for 1,046).

The model test ``tests/model/test_lanes.py`` runs every locked case (nine in
``tests/cases``, nine in ``eco/cases``, five in ``eco/eco2/cases``) at
``lanes`` = 4 and 2 and finds every output and every trace quantity outside
the partials equal, P included after every symbol; the five range cases
restart as at two lanes. The largest partial at four lanes is 2^28 (x^H u in
``r25_t8``), below the 2^30 that the sums rely on. It takes 28 s and fails
on a wrong row split, a changed tap and an injected partial.

The first run of the release 1.3 bench with only the top renamed (Verilator,
commit f765a3a) decoded every case bit for bit at 798 cycles per symbol and
pass on the workload; its only errors were the 2-lane cycle bounds and
ECO 3's readback points, which ``x4/tb.patch`` then derived from ``LANES``
(record ``x4/tb.rst``). A first run of that patch failed three of ECO 2's
restart-reset runs on the overhead allowance of their reset window, which
the locked list of lane-scaled constants had left out (design review, X9);
with it derived too, the runs pass.

First synthesis
---------------

=============== =========================== ========================= ==========================
level           without ABC buffers         ORFS synthesis report     plan's estimate
=============== =========================== ========================= ==========================
uruk_lane_x4    17,486 cells (1,758 ties),  17,034 cells,             19,000 to 21,000
                234,145 um2                 326,546 um2 with the bank (2-lane lane: 19,701 at
                                                                      1.0, 18,762 at ECO 3)
uruk_chip_x4    36,613 cells, 524,389 um2                             about 40,000
=============== =========================== ========================= ==========================

The lane is smaller than the 2-lane lane by its halved u and w files and
counters. Both levels lie well under their ``cells`` ceilings (42,000 and
81,000 as the check allows).

Lane
----

The lane's outline follows the 2-lane lane's rule (bank on the north edge,
logic band at 55% after 25% growth): 850.00 x 793.80 um, 204 rows. Its ports
are on the west edge, with ``clk`` at the south end of that edge (15.9 um
from the corner), so that each placed lane has its clock pin next to the
chip's horizontal arm.

Runs of ``make x4-lane-final`` (stage logs ``build/x4/lane/logs``):

- Placed timing at the slow corner with scan flops, clock gates, OCV and
  uncertainty: setup +0.083 ns in function, +13.3 ns in scan shift.
- The first route overflowed one gcell of the CMAC's partial-product rows by
  4 tracks in the incremental route after repair, at a placement density of
  0.60. At 0.55 it routed with no overflow.
- That routed lane missed setup by 0.076 ns (``round_bias[10]`` to
  ``scaler_a1[10]``), through 37 ``buf_1`` in series, 4 ns, which
  ``repair_timing`` had strung on one net at global route. The global-route
  stage now ends after its repair, and a second stage takes out every run of
  three or more serial rebuffer cells (6 chains, 105 cells) in a session of
  its own (inside the repair's session ``remove_buffers`` crashed the global
  router, and after it broke it), routes again and repairs by sizing only.
  Setup came to +0.093 ns, with hold at the fast corner 0.006 ns short on
  the bank's write data; a hold margin of 0.1 ns on global-route parasitics
  (0.05 before) closed it.
- Final (commit of this record's lane stages): setup +0.102 ns, hold +0.300
  ns (slow) and +0.089 ns (fast), 19,680 cells before fill, utilization
  59.7% of the lane's core, no routing violation, no antenna violation.

=============== ====== =====================
lane stage      time   result
=============== ====== =====================
synthesis       13 s
floorplan       1.4 s
scan            1.1 s
grid            1.6 s
global place    32 s
resize          7.4 s
detail place    5.7 s  setup +0.063 ns
clock tree      28 s   insertion 1.23 to 1.61 ns
setup repair    14 s   setup +0.155 ns
hold repair     6.8 s  hold +0.050 ns (fast)
route repair    108 s  setup -0.105 ns (global-route parasitics)
global route    75 s   setup -0.078 ns (global-route parasitics)
detail route    211 s  0 violations
final           12 s   setup +0.102 ns, hold +0.089 ns
stream, views   16 s
=============== ====== =====================

Placed timing and RTL changes
-----------------------------

Placed timing of the chip at the slow corner in function, with ideal
clocks, scan flops, clock gates, OCV and uncertainty (``make
x4-chip-timing``, report ``build/x4/chip/reports/placed_func.txt``), found
two long paths in the RTL, each fixed in ``x4/rtl.patch`` while changes were
cheap:

- ``u_phase_loop.partial_im`` to ``operand_a_im``: -1.261 ns. The four-way
  sum had been written as two pair adders ahead of the rounding adder, two
  carry chains in series. Two levels of bitwise 3:2 compressors now take the
  four partials to two rows that the rounding adds, as it added two partials
  at release 1.3.
- ``u_regressor.product`` to ``x_file`` and ``rotated_re``: -0.811 ns, the
  only failing endpoints left (22). The counter-rotation's sum is registered
  ahead of its rounding and saturation, so an x entry reaches the x file one
  cycle later, long before the next u pass.

After each change the bench's twelve runs and the unit benches passed on the
RTL, at 798 cycles per symbol and pass. The lane met placed timing as first
built (+0.083 ns).

Floorplan
---------

``flow/x4/chip/floorplan.tcl`` sizes the outline from the measured areas at
53% core utilization counted flat: 639,307 um2 of chip cells (measured after
detailed placement in a first run on an outline from an estimate of 620,000
um2), four lanes of 284,208 um2 (the x4 lane's cells after its clock tree,
read from its database), and 949,907 um2 of SRAM in ten macros, 2,726,046
um2 in all. Rounded to the site and row grid the core is 4,725 sites by 600
rows, 2,268.00 um square, and the die, with 360 um a side as for the 2-lane
chip, 2,988.00 um square. The 16 pads of an edge stand at a 147 um pitch in
the 2-lane chip's order.

- Lanes at the corners: lane 0 northwest (MY), lane 1 northeast (R0), lane
  2 southwest (R180), lane 3 southeast (MX), banks on the outer north and
  south edges, port edges facing the central cross, clock pins at the inner
  ends next to the horizontal arm. Lanes 0 and 2 keep 45 um to the west
  edge and lanes 2 and 3 45 um to the south edge for the clock trunk and the
  south sample pads.
- The vertical arm is 507.92 um wide and the horizontal arm 619.92 um high;
  the cross holds no macro.
- The sample pair is stacked about an 80 um pin channel in the west arm,
  the forward-metric pair about an 80 um channel against the east edge with
  the LLR pair above it, pins south over a 60 um channel, and the decoder
  west of the LLR pair (design review, X5).
- Soft blockages cover the SRAM pin channels, the gaps between the stacks
  and the lanes, and the strips beside the metric pair and above the LLR
  pair: a first trial without them put decoder logic on both sides of the
  metric pair and overflowed the global route 2,081 times, 1,938 of them
  over the macros.
- The 400 registers that take the lanes' partial sums are held at the centre
  of the cross during global placement.
- Global-route adjustments of 0.3 on Metal2 and Metal3 and 0.1 above: with
  the 2-lane chip's 0.65, 0.5 and 0.15 the same placement overflowed 4,812
  times after three rounds, at 0.45, 0.4 and 0.15 five overflows were left
  after 30 rounds, and at 0.3 and 0.1 the trial global route on the placed
  database ended with no overflow in 10 rounds (Metal2 20.1%, Metal3 20.4%,
  Metal4 14.4%, Metal5 5.1% used).
- The floorplan check (``make x4-chip-check``, ``flow/x4/chip/check_floorplan.tcl``)
  passes its seven checks; it failed on a scratch database with lane 0
  turned and lane 3 moved.

Partition port budgets. The lane keeps the 2-lane lane's budgets, 60% of the
period to the top on every registered lane port. On the placed chip the
farthest chip-side driver or load of a lane port lies 2.1 mm away
(``seq_update`` to lane 3; ``test_mode``, a static pin, 2.9 mm), the median
0.32 mm and 90% within 1.17 mm. With about 0.35 ns/mm of buffered wire and
0.6 ns of clock-to-output and fan-out, the top needs about 1.9 ns of its 5.2
ns there, and the lane's 3.2 ns after uncertainty hold its port buffer and
register, so the budget stands as derived.

Verification
------------

=============================== ============================================== =========
check                           result                                          time
=============================== ============================================== =========
model test, lanes 4 against 2   23 locked cases equal in every output, P and    28 s
(``tests/model/test_lanes.py``) trace; partials below 2^30
unit benches (``x4/unit``)      15 benches pass, 27 fault runs fail as they     100 s
                                must; seq_update to seq_start 522 cycles, first
                                read one cycle after the last write; gain
                                latency 11, decision feedback 4; 797.68 cycles
                                per symbol and pass on w24 in the harness
chip bench and coverage         ``signoff run signoff/uruk_chip_x4.toml --only  183 s
                                lock,design,bench,coverage -j 3`` at 8e700ca:
                                bench 17 of 17, coverage passes, figure
                                ``bench_cycles_per_symbol`` = 798
chip mutants                    ``--only mutants -j 6`` at 3e31ccc: passes      956 s
                                (2 of 2), six survivors
lane sign-off                   bench 12 of 12, gatesim 18 of 18, coverage,     876 s
                                mutants pass (seven survivors), in the whole
                                sign-off below
=============================== ============================================== =========

The four-state run of the derivative's bench passed on its RTL ("BENCH PASS:
4001 cycles after release, no unknown control output"). In the sequencer
unit bench, whose x build and decoder are stand-ins, a single-pass frame of
24 symbols takes 800.8 cycles per symbol and pass, since the frame start is
spread over one pass only; the target is set on the workload (24 symbols, 4
passes), and on the RTL the 24-symbol single-pass frame ``full_scale`` takes
19,187 busy cycles, 799.5 a symbol.

Chip layout, first full pass
----------------------------

``make x4-chip-final`` from synthesis on the routed lane's views (chip
stages on 4 threads, detailed route and ECO rounds on 8; logs in
``build/x4/chip/logs``). Placed timing on the routed lane's views, slow
corner, ideal clocks: setup -0.038 ns in function (within 5% of the period),
+0.855 ns in scan shift.

=============== ====== ===========================================================
chip stage      time   result
=============== ====== ===========================================================
synthesis       27 s   36,523 cells without ABC buffers, 522,810 um2
floorplan       4 s
scan, grid      8 s    chains 5,876 and 5,862 flops
global place    134 s
resize          31 s
detail place    36 s   setup -0.038 ns (sign-off constraints)
clock tree      108 s  lane clock pins at 1.825 to 1.833 ns, lane sinks 3.011 to
                       3.258 ns; insertion 3.258 ns, skew 1.124 ns on global
                       routes; trunk 38 cells, trims 502, trees 2,074
setup repair    51 s   setup -0.260 ns
hold repair     43 s   hold +0.042 ns (function), +0.051 ns (scan), both fast
global route    180 s  no overflow; setup -0.874 ns (global-route parasitics)
detail route    1,079 s  0 violations
ECO, function   123 s  setup -1.359 ns on extraction before, -0.672 after; SRAM
                       trims 10 cells
ECO, scan       701 s  scan setup +4.480 ns, hold +0.043 ns
ECO, polish     422 s  setup -2.108 ns before, -1.337 ns after
final           29 s   setup -1.337 ns, TNS -30.5 ns, hold +0.045 ns (fast)
stream          463 s  GDS with seal ring and fill
=============== ====== ===========================================================

The clock tree's SRAM rounds of the 2-lane chip are left out here: the first
run of the stage crashed in the incremental global router at the first SRAM
trim (signal 11 in ``addDirtyNet``, on one thread as on four), so the SRAMs
keep their early clocks (2.16 to 2.75 ns against their flops' 3.0 to 3.3 ns)
until the routed ECO's trims, which added only one or two cells an SRAM.
The lane pins come at 1.83 ns against the budget's 1.5 ns for pad and trunk,
and the lane sinks at 3.26 ns against 3.5 ns.

What limits setup on the routed chip: every failing endpoint (53 on the
final database's extraction) lies in the decoder's recursion (40, worst
-1.34 ns, ``metric[33]`` to ``g_half[1].half_least[2]``) or the phase
loop's derotation operands (13, -0.81 ns). On the decoder path the data
take 9.2 ns, of which two weak gates on long nets take 1.7 ns
(``o21ai_1`` on 0.080 pF, 0.99 ns; ``nand4_1`` on 0.041 pF, 0.68 ns), and
the launching gate's branch of the recursion's gated clock comes 0.35 ns
after the capturing one's. Both are closure work: sizing on the routed
database and the gated branches' balance.

Sign-off, first full pass
-------------------------

Whole sign-offs with ``--record`` (verdict lines in ``runs/x4_lane_signoff.txt``
and ``runs/x4_chip_signoff.txt``):

- ``signoff run signoff/uruk_lane_x4.toml -j 6 --record`` on the lane of
  9218fb8, 876 s: SIGNOFF PASS uruk_lane_x4, 28 passed; setup +0.102 ns, hold
  +0.089 ns, 10.37 mW, 17,033 synthesized cells, coverage 100% and 100%,
  mutants 26 of 30 and 17 of 20, gatesim 18 of 18.
- ``signoff run signoff/uruk_chip_x4.toml -j 6 --record`` on the chip of
  4dfdeed, 3,657 s: SIGNOFF FAIL uruk_chip_x4 (not signed off): 25 passed;
  failed: routing, drc, slack, electrical, levels.

  - routing: the 32 pad pins on TopMetal2 bond pads that every chip
    configuration shows; its pending 'tool:' row for ``uruk_chip_x4`` was
    added after this run started (``make x4-own-layers`` stands in and
    passes).

    Correction, from ``ports.rst``: ``routing:top_layer`` was a miss of the
    layout, not a fault of the command: the pad ports' pins stood on their
    bond pads' TopMetal2, where the same pin box reaches Metal5 too. Its rows
    are plain misses now, and ECO 3's chip has its ports on Metal5.

  - slack: setup -1.337 ns, 53 of 11,000 endpoints, 30.51 ns in all (see
    the chip layout section above).
  - electrical: slew on 4 pins (worst 3.053 ns against 2.507) and load on 23
    (worst 353.1 fF against 300), all on the decoder's nets, in both modes.
  - drc: one density window, M2Fil.h (Metal2 with fill under 25% in the
    800 um window at 1,600, 2,000 um, which holds lane 1's bank and the
    north pads).
  - levels: the lane's report predated the two RTL changes of the chip's
    units (``phase_loop.sv``, ``regressor.sv``), which the lane's bench reads.
    The lane's whole sign-off was run again on them (``--record``, 874 s,
    the same lane layout): SIGNOFF PASS uruk_lane_x4, 28 passed, IR drop
    0.018%; ``signoff run signoff/uruk_chip_x4.toml --only levels`` then
    passed (1 of 1).
  - Passed, among the rest: bench 17 of 17, gatesim 24 of 24, coverage
    99.61% and 99.01%, mutants 27 of 30 and 17 of 20, lvs, ir (0.347%, at
    most 2%), power 56.80 mW (clock 8.83, sequential 6.24, combinational
    0.21, macro 41.48 with each lane at its own 10.37, pad 0.05), clocks
    (skew 0.541 ns, clock slew 112.5 ps), crossings, equiv, rtl, grid.

Own checks on the first full pass (``make x4-own``, logs in
``build/x4/own``):

==================================== ==================================================
check                                result
==================================== ==================================================
flat timing, both levels, both modes chip function setup -1.337 ns (FAIL); hold +0.045
                                     ns fast; scan +4.477 / +0.037 ns; lane +0.102 /
                                     +0.089 ns, scan +12.939 / +0.089 ns
flat clocks, function and scan       insertion 3.474 ns (at most 3.5), skew 0.539 and
                                     0.565 ns (at most 0.6); lane 1.604 ns, 0.251 ns
SRAM against its flops               chip FAIL, 6 SRAMs over 0.1 ns, largest 0.146 ns;
                                     lane 0.097 ns
clock slew, typical                  chip FAIL: 389.4 ps at the ``smp_clk`` mux input
                                     behind its pad and 340.4 ps at the clock pad in
                                     scan (36 and 27 pins over 150 ps, all on the pads'
                                     side of the tree); lane 102.1 ps
utilization, flat                    54.0% against 53% (FAIL); 52.4% placed
hold buffers                         chip 1.37%, lane 1.42% (at most 8%)
static IR drop                       chip 0.347% (sign-off)
scan shift                           chains 5,876 and 5,862 flops, both shifted in
                                     6,390 cycles at 40 ns
four-state                           pass, 4,001 cycles after release
layers                               both levels, highest layer Metal5
TopMetal2 spacing                    184 TopMetal2 lines, none closer than 5 um
fill's bound                         setup -0.014 ns, hold 0.000 ns with the fill tied
                                     to ground; the check fails on the GDS before fill
workload, final netlists and RTL     798 cycles per symbol and pass on both
==================================== ==================================================

RTL freeze
----------

The derivative's RTL is frozen with ``x4/rtl.patch`` as at commit 445d1f0,
the RTL of the first full pass above, and the specification's section
"Derivative x4" states it with the outline that the die-area goal takes:
die 2,988.00 um square (8,928,144 um2), core 2,268.00 um square, flat
utilization 52.4% placed and 54.0% routed. Later RTL changes need a reason
from a report, a review or a failing test.

Machine time
------------

``make x4`` builds both levels from RTL to GDS; ``make x4-signoff`` runs the
lane's and then the chip's whole sign-off with ``--record`` (one chip-size
sign-off at a time, each step only with ``X4_FREE_GB``, 25 GB by default,
free on the build folder's file system; the check stopped with status 2 on
a demand of 100,000 GB) and then every own check (``make -k x4-own``). Every
stage appends its time to ``build/x4/lane/logs/times.txt`` or
``build/x4/chip/logs/times.txt``. In this pass: the lane about 530 s to its
views, the chip about 3,400 s from synthesis to GDS (1,079 s of it in
detailed routing and 1,245 s in the three ECO rounds), the lane's sign-off
876 s, the chip's 3,657 s, and the own checks about 1,500 s run one after
another on 2 threads.

Open after the first pass
-------------------------

- Chip setup -1.337 ns in the decoder's recursion and the phase loop's
  operands, with slew and load misses on the decoder's nets (review X12).
- SRAM clock pins up to 0.146 ns from their flops' mean (review X13); the
  own clock-slew check's pins over 150 ps on the pads' side of the tree.
- Flat utilization 54.0% against 53% (review X14).
- One Metal2 density window (M2Fil.h) in the chip's GDS.
- ``routing:top_layer``, the pending 'tool:' row, as on every chip.
- Mutant survivors (``doc/verification.rst``, Derivative x4 mutants): of
  the lane's seven, 14, 23 and 97 are caught by the unit benches (23 also
  by the chip bench's runs), but not by the lane configuration's nine runs,
  which all use ``P_INIT`` = 2 and no range case that reaches 14 at the
  pins; a run with ``P_INIT`` below 2 in the lane's list is open. The other
  four and the chip's six are equivalent at the pins by reasoning and a
  scratch probe of two chips side by side over the twelve runs (0 pin
  differences, each mutated register reached), not by a formal proof, and
  the probe is not kept in the repository.

Closure
-------

The closure works on the frozen RTL and outline (the die-area goal of at
most 8,928,200 um2 joined the chip's limits) and burns the first pass's
violations down by class. Every change was judged at placement or after the
clock tree before a detailed route. The figures below name their runs; the
experiments ran in scratch folders (``exp/NAME``) on copies of the stage
scripts, each at 4 threads.

Wire estimate (class 3). On the first pass's routed chip, the extracted
capacitance of two-pin nets over 50 um was a median 1.04 to 1.10 times what
0.173 fF/um over their pins' bounding box gives (p90 1.27 to 1.43), and
sign-off reads the slow corner with 12% more capacitance. The chip's stages
now estimate by corner (``chip_set_wire_rc``: placement wires 1.10 times in
resistance and 1.232 times in capacitance at the slow corner, global-route
layers 1.12 times in capacitance). On the first pass's placement the worst
recursion path then reads -0.706 ns instead of +0.014 ns, against -1.257 ns
routed, the rest of the gap being 0.18 ns of clock skew and detours.

Scan enable at placement (found on the way). With the new estimate the
placement repair stopped on paths from the ``scan_en`` pad to the lanes'
``scan_en`` pins (-0.645 ns at the functional period, RSZ-0062), which no
sign-off mode times, since function holds ``scan_en`` low. The placement
stages now read the constraints as function does; the recursion's worst went
from -0.645 (stuck) to -0.301 ns in a trial repair on the same placement.

Decoder region (class 1, review X15). The placer's own regions could not
serve: with a region of 128,816 to 390,054 um2 it counted 800,775 um2 of
fixed cells into it, whatever the region's place, and diverged (GPL-0305,
three trials). The region is therefore made of the decoder's registers: a
first pass places freely, the recursion's, branch metrics' and control's
318 registers are drawn into the arm's north end and the pocket west of the
LLR pair (584 x 244 um, between the forward-metric pair's and the LLR
pair's pin channels), their order kept, and held there while a second pass
places every gate anew. Placed timing, slow corner, ideal clocks, scaled
estimate, lane views of the first pass unless noted:

=========================================== ========== ========= ===========
placement                                   recursion  phase     chip cells
                                            worst (ns) loop (ns) (um2)
=========================================== ========== ========= ===========
first pass (repaired on the old estimate)   -0.822     -0.579    609,381
free, new estimate (exp e0)                 -0.939     -0.363    629,624
registers in the region (exp e1)            -0.478     +0.076    620,334
e1 at density 0.75 (exp e2)                 -0.921     \-        613,518
free at density 0.75 (exp e3)               -1.372     \-        618,672
every member held, linear map (exp e4)      -3.638     +0.042    624,391
every member held, rank map (exp e5)        -0.808     \-        618,268
closure run, as e1 on the new lane views    -1.023     +0.089    616,174
=========================================== ========== ========= ===========

Holding every member of the region spreads them on legalization (e4); the
registers alone give the best figures, but the result moves by about
0.5 ns between runs of the same scripts (e1 against the closure run). On
the closure run's placement the recursion spans 349 x 483 um (79,333 um2 of
cells), against 316 x 529 um free on the first pass and 405 x 242 um
(67,311 um2) on the 2-lane chip. At the floorplan, with no wires, the same
recursion has +1.882 ns, so placement costs it about 2.5 ns on 43 stages,
where the 2-lane chip's routed path loses about 1.2 ns. A trial resynthesis
of the recursion's cone (``restructure -target timing``) found nothing to
keep, and a tighter ABC delay target left the netlist unchanged. After the
clock tree the closure run's recursion reads -1.188 ns on placement
parasitics; the class stays open.

Legalization. After every repair from the clock tree on, cells that kept
their master and place are locked (``chip_legalize_changed``), so only new
and resized cells move; the first pass's hold legalization had moved cells
up to 349 um.

SRAM clocks (class 5, review X16). A stage of its own
(``clock_srams.tcl``), two passes, each in a fresh session on global routes
of the clock nets, ahead of setup and hold repair. Closure run: pass 1 put
14 trims at the six SRAMs (2.33 to 2.68 ns against their flops' 3.19 to
3.25 ns); pass 2 read four SRAMs within 0.06 ns and gave the two sample
buffers one more trim each. Hold repair after it, now against SRAM clocks
where they stay, added 6,415 um2 in function (first pass 2,661).

Pad side of the clocks and insertion (classes 6 and 7, review X18). Each
test clock mux stands with a root buffer (``clk_root_smp_clk``,
``clk_root_spi_sclk``) at the row point nearest its pad, with a clk tap of
its own; the sample clock's sits 45 um from its pad, the SPI clock's 490 um,
at the arm's north end, since its pad faces lane 0's bank, which leaves no
rows. The gated groups' taps are split by place (at most 16 gates within
400 um each). On global routes with the new estimate, the target is 3.386
ns and the lane pins come at 1.940 to 1.956 ns (first pass 1.825 to 1.833
ns on the old estimate), so the trunk's 1.5 ns budget is not met; the
latest units are the regressor's 256-flop banks behind their gates and the
SPI clock's mux. The own clock-slew script now judges every pin from the
pads' core-side outputs on and reports the pads' board-side pins apart:
sign-off's port rule puts a driver of at most drive 8 on every input,
clocks too, and sg13g2_buf_4 into the pad and its bond pad (244 fF) gives
340 ps there at the typical corner, which is the board's edge.

Utilization (class 8, review X17). Growth of the first pass (chip cells):
522,810 um2 synthesized, +72,780 scan flops, +13,791 placement repair and
ties, +41,834 tree, +5,206 hold, +13,490 repair on global routes, +4,944
routed ECO, 674,855 routed. Recovered: the builder's dummy loads at both
levels (117 cells a lane, 302 at the chip), ties shared in 80 um buckets
(lane 346 to 262), the lane's routed cells 288,484 to 286,826 um2 (x4:
-6,632 um2). Against that, the scaled estimate's repair and the hold cells
at SRAMs that are no longer early cost more: the closure run's chip after
its hold repair holds 669,407 um2 (first pass 656,421). The specification's
sizing rule now counts routed areas with their growth.

DRC (class 9). The Metal2 window that failed (800 um, lower left at 1,200,
1,600 um; it holds the cross's centre, 72%, and lane 1's port side, not its
bank or the north pads) had room for fill over 33% of its area but got
11%: between routed Metal2 wires the space is mostly 1 to 2 um slots that
one fixed grid of 1 um squares hits by chance. ``fill.py`` now refills
short windows with offset grids and stops when a window stays short; on the
first pass's GDS the window comes to 25.84% and the kit's density deck
finds no violation.

Constraints (class 12, review X19). On the first pass's final netlist in
scan mode, ``report_checks -from spi_cs_n`` to the 22 reset pins that the
2-lane exception named finds no path, max, min or unconstrained: the mask
gate of ``u_spi.shift_rst_n`` takes ``test_mode``'s constant, which
disables its arc from ``spi_cs_n``. With that constant lifted the path
appears (removal +0.722 ns), so the empty answer is the mask's. In function
the path is timed against ``spi_sclk`` (recovery +7.561 ns slow, removal
+0.722 ns fast, ideal clocks). The exception stays out.

Tests. The lane's bench list gained ``t16_l31`` (``P_INIT`` = 1), which
catches lane survivor 23; the lane's mutants item then passed 27 of 30
(``build/signoff/x4_tests_lane_mutants``). The two-chip probe is kept
(``make x4-probe``, record in doc/verification.rst).

Lane (class 11). On the new bench list and the lane's area changes, the
whole sign-off, ``--record``: SIGNOFF PASS uruk_lane_x4, 28 passed (1,195 s;
``runs/x4_lane_signoff.txt``), setup +0.322 ns, hold +0.088 ns, 10.09 mW.

CI
--

.ci/run on a clean clone of 43ee29b with an empty HOME: 23 steps passed in
950 s, the derivative's mutants the longest step (949 s at -j 8); the
derivative's chip to placement took 468 s and its chip bench with coverage
227 s. ECO 3's mutants left CI for its whole sign-off in make signoff
(1,114 s at -j 6 in a run of the script at 8c4a374), as the 1.0 chip's had.
