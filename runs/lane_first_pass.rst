Lane first pass to GDS
======================

The lane ``uruk_lane`` was taken from its placed database through the clock
tree, routing and GDS, and signed off whole in both modes at every corner.
The stages are the root Makefile's ``lane-cts``, ``lane-route`` and
``lane-final``, and ``lane-signoff`` ran::

    signoff run signoff/uruk_lane.toml --out build/signoff/uruk_lane_full --record

The second run, after the three fixes below, gave::

    SIGNOFF PASS uruk_lane: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

Flow
----

The tree is built on the placed lane with leaf clusters of at most 8 sinks
within 60 um, buffers ``sg13g2_buf_2`` to ``sg13g2_buf_8`` and a
``sg13g2_buf_16`` root, since the kit's Liberty limits every pin, clock pins
included, to a fanout of 8. The tree builder found 45 clock nets: the root,
with the 43 clock gates and the bank on its macro branch, and one net behind
each gate. Setup is then repaired in the functional mode with the SDC read
again after ``set ::clock_tree_built 1``, so that the port budgets count from
the tree's mean arrival, and hold in the flow mode at the slow and fast
corners, so that the shift paths into ``SCD`` are repaired too. The global
route repairs setup and hold once more on its own parasitics, and repairs
antennas. Plain fill cells go in ahead of the detailed route, which ran on 8
threads. The GDS is streamed by KLayout with a technology file made for the
DEF's folder, so that the signal vias are kept.

Fixes
-----

**Overflow beside the bank.** The first global route stopped::

    Metal4           135924         30534           22.46%             0 /  1 /  2
    [ERROR GRT-0116] Global routing finished with congestion.

Both overflowing cells lay at x 7 to 29 um, y 770 to 778 um, the gap between
the die edge and the bank's south-west corner. The floorplan had left rows
13 um wide and 190 um long beside the bank, and every wire of their cells
left through that gap, where the port wires run too. The row cut now reaches
the core's edge on both sides of the bank, and the route has no overflow.

**Clock buffer fanout.** The first sign-off failed ``electrical`` in both
modes at every corner::

    fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_0_operand_clk/X 16 (at most 8)

The gated operand net's branches are short, so the builder put no buffer at
their branch points and its first buffer drove all 16 branch buffers. The
clock-tree stage now splits any tree buffer with more than 8 loads, west to
east, into groups behind copies of itself.

**Setup at the slow corner.** The first sign-off failed
``setup/func/slow_1p08V_125C`` by 0.052 ns (4 endpoints, 0.103 ns in all),
on the rounding path from ``round_bias[10]`` into ``scaler_a1[18]``, which
holds about 8 ns of logic. The flow had repaired setup only on placement
estimates, which had read +0.052 ns. Global-route parasitics read the same
lane 0.9 ns worse (-0.890 ns, TNS -348 ns) than the nominal extraction of
the routed lane (+0.203 ns). The flow now repairs with a margin of 0.15 ns after the
tree and again on the global routes, where the pessimism leaves margin
without a round on the routed database. The worst setup path is now the
``seq_init`` port into ``bank_address[6]``, at +0.266 ns.

Results
-------

Slack is sign-off's, on its own extraction, in ns. Areas are standard cells
without fill, in um2.

===========================  ==============  ======================
figure                       first run       second run
===========================  ==============  ======================
setup, func, slow            -0.052          +0.266
setup TNS, func, slow        -0.103          0
setup, scan, slow            +12.756         +12.788
hold, func, slow             +0.120          +0.119
hold, func and scan, fast    +0.025          +0.043
global-route overflow        0 (2 before)    0
router violations            0               0
DRC markers                  0               0
antenna violations           0               0
cells                        23,590          23,855
cell area                    354,768         358,801
utilization                  63.9%           64.4%
hold buffers                 not counted     206 (3,364 um2, 0.94%)
clock insertion, slow        1.448 mean      1.452 mean
clock skew                   0.280           0.294
clock slew                   59.9 ps         58.8 ps
static drop                  0.026%          0.025%
power (workload)             14.55 mW        14.65 mW
verdict                      FAIL            PASS
===========================  ==============  ======================

The stage table, ``build/lane/reports/stages.tsv``, has the flow's own
estimates. The ``cts`` row's setup figure (-0.602 ns) is the flow mode's,
which times ``scan_en`` into every flop and clock gate at the functional
period, and no sign-off mode does. The ``final`` row counts the fill cells.
Run times of the second pass: clock tree 14 s, setup repair 17 s, hold repair
9 s, global route with repair and antennas 142 s, detailed route 347 s, final
database and extraction 16 s, stream 4 s, the four views 21 s, sign-off
6 min.

Open points
-----------

The first run's ``gatesim`` also failed in ``test=workload`` on the
synthesized and the routed netlists, in the chip's SPI port around the lane
(``spi_miso high while spi_cs_n is high`` at 426.1 ns). The lane's own
results matched. The bench's power-up reset, changed meanwhile, cured it.

The lane tree's insertion is 1.15 to 1.64 ns at the slow corner, over the
1.0 ns that the clock plan gives the leaves. The bank's clock pin arrives
last (1.63 ns), behind seven delay buffers of the builder's latency
balancing, and the clock gates first (0.67 ns). The chip's tree must lead
the lane's tap by that insertion. Flat skew and insertion were not measured
here.

The routed views in ``build/lane/final/`` are written one corner a session
from a single nominal extraction, since the kit's rules have no RC corners.
Sign-off scales capacitance by 1.12 and 0.88 instead, so the views' slow and
fast arcs are somewhat optimistic and pessimistic. Density and the extra
rules of the DRC deck were not checked.

The picture ``runs/lane_routed.png`` is drawn from the GDS by
``flow/lane/picture.py`` (Metal2 to TopMetal1).
