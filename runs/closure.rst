Closure: register pairing, area, clocks and the fill margin
============================================================

The misses of the second pass were taken by class, each at its cause, and
both levels were then built again from a clean checkout and signed off by
one run::

    git clone ... && make -j2 signoff     # commit 243b678, empty build/
    git pull && make -j2 signoff          # commit e6d0516, the ECO fixed

``make signoff`` builds both levels to GDS, runs the two whole sign-offs with
``--record`` and then every own script (``make -k own``). The first run, from
an empty ``build/``, built both levels and signed off the lane; the chip's
sign-off found three open clock nets (below) and was stopped. The fix
changed only the ECO script, so the second run, on the same build, redid the
chip's ECO, final stage, GDS and both sign-offs; every earlier stage's inputs
were unchanged, as its content stamps showed. The flow repeats exactly at
its fixed thread counts: the lane of that run equals the one built in the
working tree before it, figure for figure.

Results of the closing run:

================================ ==================================================
lane sign-off                    SIGNOFF PASS, 28 passed; ``--release``: SIGNOFF PASS, 29 passed
chip sign-off                    SIGNOFF OPEN, 29 passed; open: ``routing`` ('tool:' row)
chip setup, slow                 +0.107 ns (decoder metric loop)
chip hold, fast                  +0.031 ns
chip IR drop, power              0.22%, 48.99 mW
lane setup, hold                 +0.258 ns, +0.045 ns
utilization, flat                52.9% (target 53%)
own checks                       all pass but three clock checks (below)
================================ ==================================================

The chip's sign-off line::

    SIGNOFF OPEN uruk_chip (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, faults, record

The worst paths of each mode and corner, from the sign-off's reports, were
in ``closure_paths.txt``, which now holds those of the release run
(``release.rst``).

Logic: ``rtl``
--------------

The check had 849 of 4,784 registers unproved or differing on the routed
chip of commit efe1ac0, and 45 RTL registers with no partner in the netlist
("only in the RTL"). Each of the 45 was a duplicate of another register
(``gain_valid`` and ``bc_u_start``, ``inv_start`` and ``frame_begin``,
``frame_release`` and ``ev_done``, ``fb_valid`` and ``detect_issue``), a copy
of a sign bit, a constant or unread bit (``u_reciprocal.product_sum[0]``,
``delta_with_1[*][10]``, the low bits of ``info_bits``), or part of the
decoder's coset sums, which Yosys had turned into a memory of two 36-bit
words, so that their bits came out under names the check could not pair.
The RTL now holds each value once, in a register of its own width (commits
3044283, 1bf88e4, 38c123f, each naming its report lines). Against it the
check passes on that same routed chip, and again on the closing layout,
with 16 of 15,857 compare points (``u_phase_loop.high_re[6..21]``) on
random cycles.

The check's advice to split nets and name each flop after its wire before
cell mapping was tried as a hook around ORFS's synthesis script. Both
levels' netlists came out byte-identical to those without it (39,324 and
18,845 cells), since the stock script already names every flop by its bit,
so the hook was not kept.

Area
----

Utilization counts cells and SRAMs flat over the chip's core. The second
pass went from 52.2% placed to 55.1% routed. ``scripts/own/area_growth.tcl``
breaks the growth down by stage and by the name that each tool gives its
cells (lanes counted twice; um2):

=========================== ============ =========== ============ ===========
cause                       chip before  lanes before chip after  lanes after
=========================== ============ =========== ============ ===========
ties (in the scan netlist)  34,053       32,964      6,510        6,328
placement repair buffers    33,768       42,366      29,745       40,352
other repair, resizing      3,362        11,298      3,384        12,858
clock trunk, trees, trims   46,782       44,474      32,033       32,840
hold delays                 6,202        6,726       6,823        6,304
antenna cells               4,463        186         4,115        272
SRAM-input buffers          2,671        \-          2,700        \-
=========================== ============ =========== ============ ===========

The ties were one a tied pin: every flop without a reset has its reset pin
tied high, and repair_tie_fanout gives each pin its own cell (its
``-max_fanout`` changed nothing). After global placement the ties of one
master are now grouped by their loads, at most 8 (the kit's fanout limit)
within 40 um, and each group keeps one cell. The clock trees had a 16x
buffer at every gated net's root and levels sized for drive; their buffers
are now sized from the root down for at most 0.2 ns of slew and 15 ps (chip)
or 20 ps (lane) more delay each, which keeps the builder's balance (chip
spread at global route 0.258 ns against 0.272). The placement repair
buffers are fanout trees under the kit's limit of 8; they were not touched.
Area recovery by ``repair_timing -recover_power`` on the chip after the
tree took 2,097 um2 (0.05 points) off and 18 ps of setup, and was not kept.

================ ============ ============
                 efe1ac0      closing run
================ ============ ============
chip cells, um2  679,348      630,179
lane cells, um2  358,801      339,280
utilization      55.1%        52.9%
================ ============ ============

Extraction and corners
----------------------

The platform's ``setRC.tcl`` gives each via 2 ohms a cut, a tenth of the
technology LEF's 20, and the database kept it, so every estimate and the
flow's own extraction read the chip's worst setup 0.38 ns better than
sign-off's extraction did (+0.468 against +0.084 ns on the same database).
The cuts now get the LEF's values back wherever the wire parasitics are set.
The kit's extraction rules hold one nominal set, which sign-off reads with
12% more capacitance at slow and 12% less at fast; the flow now reads its
extraction the same way (``read_corner_spef``), in the lane's views and the
chip's ECO and final stages. The lane's slow view had read 0.40 ns more
setup slack into ``g_lane[1]`` than flat timing. With both, the flow's final
stage reads the chip's worst setup as sign-off does (+0.106 ns both, on the
working tree's layout).

Clocks
------

**Scan shift.** Measured flat on the routed chip of commit efe1ac0, every
flop and SRAM on clk through the test muxes: insertion 3.526 ns (at
``u_spi.spi_miso``) and skew 0.993 ns, both over the limits (3.5 and 0.6
ns). The sample and SPI flops came 0.5 ns after the core's, since their
test muxes hung on the ingress gates' tap. The muxes now have a tap of
their own, branched from the nearest trunk stage, and each is trimmed so
that its flops meet the target through it (the depth behind a mux is read
on its functional clock).

**SRAM useful skew.** The hand-off report showed the forward-metric SRAMs
0.199 and 0.170 ns before their launching flops and the lanes' banks 0.174
ns after theirs, against the specification's 0.1 ns. The own clock check now
fails on that (``sram_useful_skew``; on the efe1ac0 layout: 11 offsets over
0.1 ns). The chip's SRAMs are trimmed to the target after the leaf trims;
in the lane the builder's delay chain in front of the bank loses its last
buffers until the bank stands within 0.05 ns of the flops.

On the closing layout, flat at slow (``make own-clocks-chip``,
``make own-clocks-chip-scan``):

================ ============== ============== =====================
                 efe1ac0        closing run    limit
================ ============== ============== =====================
insertion, func  3.032 ns       3.275 ns       3.5 ns
skew, func       0.499 ns       **0.676 ns**   0.6 ns
insertion, scan  **3.526 ns**   **3.574 ns**   3.5 ns
skew, scan       **0.993 ns**   **0.974 ns**   0.6 ns
SRAM offset      **0.199 ns**   **0.118 ns**   0.1 ns
================ ============== ============== =====================

The scan tap moved the sample FIFO's flops from 3.44 to 3.33 ns, but the
SPI domain's negative-edge MISO flop still comes 0.25 ns after them, and
function's skew got worse. Function's latest leaves end about 0.28 ns after
the target that the balance reads on the clock nets' global routes (3.275
against 2.993 ns), as they did before (3.032 against 2.754), and the lane's
own spread grew from 0.359 to 0.439 ns with its tree buffers sized for
slew. The SRAM trims brought every SRAM but ``u_decoder.u_forward_low``
(-0.118 ns) within 0.08 ns, and the lanes' banks to +0.037 ns. At global route
the own estimate of the same build (``make own-estimate-chip``) read 3.193
ns, 0.539 ns and 0.051 ns, so the balance on global routes under-reads the
routed skew by about 0.14 ns and the SRAM offsets by 0.07 ns. The nine latest
chip flops (3.269 to 3.275 ns, ``u_interleaver.u_read_stream.position`` and
``wrap``) hang on one regrouping buffer, ``clkbuf_reach_20118132``, which the
sizing took to ``sg13g2_buf_2``, fed by 320 um of wire from its leaf; the
next latest chip flop is at 3.182 ns, which with the lanes' 2.599 ns gives
0.583 ns. These are the first attempt at the clock targets on this layout;
they stayed open here, and the later attempts, which met them, are in
``release.rst``.

Fill margin
-----------

The fill is drawn into the GDS after the last extraction.
``make own-fill-timing`` puts the GDS's 1.7 million fill squares into a copy
of each database as a grounded net, an upper bound on what floating fill
adds, extracts with and without it and times both flat. On the efe1ac0
layout the fill cost 0.168 ns of setup at slow (0.186 ns at the worst
endpoint, against +0.084 ns of slack) and moved clock arrivals by up to
0.111 ns. The fill now keeps 2 um from every wire of the nets with setup
slack under 0.8 ns or hold slack under 0.05 ns and of the clock nets, on
their layer and the layers above and below (``flow/chip/critical_nets.tcl``,
``flow/chip/fill.py``); 1 um and 3 um gave 0.014 and 0.004 ns. Every window
stays over the kit's 25% density, relieved to 1 um in three Metal2 windows
and one Metal3 window.

The ECO in function now repairs setup to 0.2 ns before hold. Two faults of
its scan round then took that back. The resizer's hold repair in scan shift
put 0.65 ns of delay cells in front of a decoder metric flop's functional
loads with its neighbour's scan input, and function, which that session
does not time, missed setup by 0.28 ns. Scan shift now gets its delay cells
in front of each failing pin alone (11 cells: 8 ``D``, 2 ``SCD``, one SRAM
input). Its full route of every net then still took the metric loop from
+0.208 to +0.023 ns; it now routes only the two rounds' changed nets, which
gave +0.106 ns, in 340 s against 575.

The first clean build with that ECO (commit 243b678) then failed sign-off's
``parasitics`` and ``routing`` checks::

    fail opens: 3 of 39258 signal nets open: clknet_tap_ingress (clkbuf_0_clknet_tap_ingress/A on Metal1 at 1587.650 599.335 um does not reach clkbuf_regs_3_/A), ...
    fail rules/Min_Area/Metal4: 4 in .../routing/violations.txt: clknet_branch_decoder_1 at 1415.040 929.460 um, ...

Three nets of the trunk's non-default rule had come out of the detailed
route's antenna rounds open at a pin, with minimum-area faults, which the
router's own checker did not report; the ECO's full route had routed them
again before. Scan shift's round now also routes the 43 nets of that rule
again. That run was stopped, and the closing run redid the ECO onward on the
same build.

On the closing layout (``make own-fill-timing``, 1,582,128 squares):
worst setup at slow -0.044 ns, hold at fast +0.003 ns, clock arrivals up to
+0.059 ns, insertion +0.006 ns. Among the 24 worst endpoints the largest
change is -0.202 ns, at ``g_lane[1].u_lane/u_cmac.im_group[27]``, inside a
lane, whose nets get no keep-out. Sign-off's setup of +0.107 ns holds that
bound.

Tests and own checks
--------------------

* Routing: all 32 items of ``routing:top_layer`` are pad ports' pins on
  their TopMetal2 bond pads, none a wire or via. ``make own-layers`` reads
  each level's routed database and fails on any signal or clock wire, via or
  special wire above Metal5; it failed on a copy of the chip with one net on
  TopMetal1.
* ``make own-bad`` also shows the four-state check failing on the RTL with
  the sequencer's ``busy`` out of reset (4,003 errors), the floorplan check
  on a forward-metric SRAM turned R180, and the lane-pin check on a pin moved
  one track.
* Mutants: of the 8 survivors on the RTL of 18c9508 one got a test (the
  reciprocal's exponent, by a full-scale frame in the ``cfo`` run), and the
  other seven were shown equivalent in the verification plan. On the
  current RTL the draw gives 28 of 30 and 16 of 20; the six survivors are
  each argued equivalent there, two of them only for the SPI timing the
  interface allows.
* CI places the chip on the lane's pre-route abstract, whose 254 pins equal
  the routed lane's (``make own-lane-pins``), and runs its three groups side
  by side: 702 s for a clean run (model 13, unit 260, lane bench 47, chip
  bench and coverage 96, mutants 702, lane placement 155, chip placement
  320 s), against 2,315 s.

Hand-off
--------

``make handoff`` on the closing layout built its 25 views and passed its 20
checks: the lane's LEF and GDS equal to those the chip's sign-off read, each
SPEF equal to sign-off's but for the date, and the chip on the hand-off views
within 0.45 ns of setup and 0.10 ns of hold of flat timing (largest
difference +0.354 ns of setup on the paths into the lanes at slow, which the
lane's Liberty lumps into one arc a port). The manifest marks the tree not
clean: ``make signoff`` had rewritten ``runs/signoff.csv`` and the layout
picture, which this record then committed.

Not run or open
---------------

* Three own clock checks, above; in ``signoff/pending``.
* ``routing:top_layer``, the 'tool:' row, with ``make own-layers`` standing
  in.

  Correction, from ``ports.rst``: ``routing:top_layer`` was a miss of the
  layout, not a fault of the command: the pad ports' pins stood on their bond
  pads' TopMetal2, where the same pin box reaches Metal5 too. Its rows are
  plain misses now, and ECO 3's chip has its ports on Metal5.

* The chip was not run under ``--release``; it would fail on the pending
  rows.
* ``make own-bad`` on the closing build catches all its bad inputs (hold
  buffers 37.20%, the unstitched scan chains, a TopMetal1 net and a missing
  database, the four-state check's ``busy`` without reset with 4,003 errors,
  the SRAM turned R180, a lane pin moved one track, a LEF without pins and a
  missing one). Not run on it: ``make own-fill-timing-bad``, and a second
  mutants draw (``--seed``).
* The synthesis naming hook was tried and not kept (above); no
  ``[[retimed]]`` entry was needed.
