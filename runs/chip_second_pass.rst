Chip second pass: planned clock trunk, fill and ECO
===================================================

The chip ``uruk_chip`` was placed again from synthesis on the routed lane's
views (``build/lane/final``), with the port budgets counted from each
clock's pin edge, the crossings and the inserted scan listed, the planned
clock trunk, an ECO stage on the routed database and fill in the GDS::

    make chip-final
    signoff run signoff/uruk_chip.toml --out build/signoff/uruk_chip_full --record
    make -k own

The lane's layout did not change (its synthesis gave the same netlist), and
its whole sign-off was run again first, since the top-level RTL that its
bench reads had changed: SIGNOFF PASS, 29 passed, setup +0.266 ns, hold
+0.043 ns at fast, 14.65 mW.

Runs that decided something
---------------------------

**Baseline on the routed lane's views (commit 4bd387e, the tool's tree).**
Sign-off: the lane pins now matched (``macros``, ``lvs`` and ``levels``
passed), and the port budgets passed ``sdc``. It failed on:

* 2 antenna nets, a clock net at a ratio of 305.9 (at most 200), after the
  detailed route's single antenna round;
* ``u_decoder.u_forward_high.u_macro/A_DOUT[25]`` at 69.79 fF (at most 64):
  its read-data flop stood 214 um from the pin, pulled toward the logic;
* ``u_interleaver.u_memory1.u_macro/A_DIN[15]`` at 0.642 ns of slew (at
  most 0.595), against 0.464 ns in the global route's estimate, and hold
  at ``A_DIN[11]`` missed by 0.19 ns at slow, 14 endpoints in all;
* the router check still stopped on DRT-0302 at the pads' two-pin ports.

Fixes: read-data flops moved beside their SRAM pins before repair (248
flops); SRAM inputs over 0.3 ns at global route buffered just outside the
macro's halo (175 buffers on that run); up to three antenna rounds after the
detailed route; each port given one pin, on its bond pad; and an ECO stage
on the routed database.

**ECO stage.** It repairs slew, load and hold on extracted parasitics in
function and then in scan shift, with unchanged cells locked during
legalization. Its first form extracted in the same session and stopped in
the detailed route::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(409.2, 1255.09) end=(409.44, 1253.28), layer Metal2 on net net45

and, once every wire was routed again, its database carried 9,705 minimum
area faults in sign-off's router check (commit e37d921), whose run was
stopped; its setup reading (-0.253 ns) rests on those wires and is not taken
as a figure. The router's
own checker read 2,900 markers in one 120 um window of the ECO's database,
none in the same window of the routed database, and the markers were
there right after the extraction, before any change. The extractor
reorders the wires. Extraction now runs in a session of its own, and the
ECO writes its database before it extracts again; the same window then
read 0 markers.

**Planned clock distribution.** A ``sg13g2_buf_16`` root at the clk pad
and 8 ``sg13g2_inv_16`` about 355 um apart on Metal4 and Metal5 at double
width and spacing, up the channel between the lanes; taps beside each
lane's clock pin and at the centroids of the ingress, datapath, LLR and
decoder groups; the builder's trees below; delay cells on the chip-side
taps, SRAMs, gates and early leaves until each meets the lanes' pins plus
the lane's own 1.43 ns. At global route, flat with the lane's sign-off
parasitics: insertion 2.880 ns, skew 0.362 ns with the clock nets above the
leaves on Metal4 and Metal5, against 3.337 ns and 0.463 ns on the stock
Metal2 to Metal5. Trunk 24 cells (1,002 um2), trims 123 (1,272 um2), trees
1,815 (41,403 um2).

Flow figures
------------

The flow's own timing at each stage (slow setup, hold at slow and fast, ns;
nominal extraction after the route):

================ ====== ======= ======== ====== ====== =======
stage            cells  um2     flat     setup  hold   hold
                                                 slow   fast
================ ====== ======= ======== ====== ====== =======
placed           40,552 617,839 52.2%    -0.101 -0.418 -0.196
clock tree       42,697 664,667 53.3%    -0.114 -2.070 -1.047
setup repair     42,703 664,754 53.3%    +0.044 -1.842 -0.893
global route     44,149 679,095 53.7%    +0.023 +0.087 +0.046
final, after ECO \-     \-      \-       +0.468 +0.028 +0.027
================ ====== ======= ======== ====== ====== =======

The placed setup figure counts ``scan_en`` left free. The hold after the
tree is the inputs', whose budgets now count from the pin edge. The ECO
(commit efe1ac0, which also lifts test_mode's case for its slew repair)
found hold at -0.025 ns in function (19 nets changed: fanout, test_mode's
pad net and 3 hold buffers) and -0.097 ns in scan shift (8 nets), and
routed every signal net again in 13 minutes with 0 violations and 0 antenna
faults. Run times: global place 126 s, clock tree 44 s, global route with
repair 263 s, detailed route with antenna rounds 898 s, ECO 83 s and 809 s,
stream with seal ring and fill 111 s.

The same layout before that ECO change (commit 75625ae) was signed off
whole once: every check passed or stood on the pending list but for
``u_pads.u_east_05_test_mode/p2c`` at 1.238 ns of slew (at most 1.2), which
the ECO's repair had not seen under case analysis, and the pending rows that
nothing failed under any more.

Sign-off
--------

The layout of commit efe1ac0 (``build/chip`` of that flow), whole, both
modes at every corner, with ``--record``::

    SIGNOFF OPEN uruk_chip (not signed off): 28 passed; open: rtl, routing; not applicable: frozen, rebuilt, faults, record

with ``setup_slack_ns=0.084195 hold_slack_ns=0.023067 power_mw=51.834``,
cell area 679,348 um2 and 2,435,820 um of wire. It took 48 minutes, most of
them in drc (2,846 s, with fill) and lvs (1,544 s).

Passed, among the rest: ``slack`` (39 items), ``clocks`` (clock-pin slew at
typical, registers on port paths near the mean), ``electrical`` (19 items,
test_mode's pad net and the SRAM pins among them), ``sdc``, ``crossings``
(209 listed), ``equiv``, ``macros``, ``antenna``, ``lvs``, ``drc`` with the
density rules, ``ir`` (0.23% on VDD and VSS against 2%), ``power``,
``gatesim`` (24 of 24), ``levels`` and ``mutants``.

Open, each in ``signoff/pending``:

* ``rtl``: 849 of 4,784 registers' next states unproved or differing, after
  synthesis merged or dropped 45 RTL registers
  (``u_reciprocal.product_sum[0]``, ``u_decoder.u_output.coset_sum[4][8]``,
  ``delta_with_1[1..3][10]`` and others) and named the decoder's unpacked
  array bits apart from the check (``coset_sum[0][10..14]`` in the netlist,
  whose RTL rows hold 9 bits). It reports 9 bits of
  ``u_decoder.u_output.coset_sum[1]`` as differing and the lanes'
  ``gain_valid`` inputs as unmatched. A ``[[retimed]]`` entry naming the
  merged decoder registers, tried with ``--only rtl`` on the previous
  layout, moved the differences to ``u_sequencer.frame_len`` and others, so
  it was not kept. ``equiv`` proves the final netlist equal to the
  synthesized one, and the bench passes on both netlists.
* ``routing:top_layer``, a 'tool:' row: the 32 pad ports' single pins on
  their TopMetal2 bond pads are counted as nets above Metal5. The router
  check itself (``rules``) now runs and passes, since each port has one
  pin.

  Correction, from ``ports.rst``: ``routing:top_layer`` was a miss of the
  layout, not a fault of the command: the pad ports' pins stood on their bond
  pads' TopMetal2, where the same pin box reaches Metal5 too. Its rows are
  plain misses now, and ECO 3's chip has its ports on Metal5.

Project's own checks on the routed chip
---------------------------------------

``make -k own`` on the layout of commit efe1ac0, flat in sta with the lane
netlists and sign-off's parasitics of both levels:

================================ ===========================================
check                            result
================================ ===========================================
clock insertion, slow            3.032 ns at ``u_clock_reset.u_clk_rst_sync``
                                 (mean 2.765 ns, 8,984 pins), PASS
clock skew, slow                 0.499 ns, from 2.533 ns in lane 0 to 3.032
                                 ns, PASS
flat setup, func, slow and fast  +0.084 ns, +4.070 ns, PASS
flat hold, func, slow and fast   +0.102 ns, +0.023 ns, PASS
flat setup, scan, slow and fast  +4.818 ns, +4.247 ns, PASS
flat hold, scan, slow and fast   +0.102 ns, +0.023 ns, PASS
hold buffers                     0.96% (821 cells, 13,352 um2), PASS
utilization, flat                55.1% against 53%, FAIL
scan shift, both chains          5,117 cycles at 40 ns, PASS
================================ ===========================================

The hand-off report puts each SRAM's clock pin against the flops it
exchanges data with: the lanes' banks 0.174 ns after their launching flops,
``u_decoder.u_forward_low`` 0.199 ns and ``u_forward_high`` 0.170 ns before
theirs, the others within 0.12 ns. The layout of commit 75625ae read 3.041
ns, 0.503 ns and flat setup +0.008 ns.

The hold-buffer and scan-shift checks were also run on bad inputs
(``make own-bad``): the routed lane with 12,000 delay cells added gave
``FAIL hold_buffers`` at 35.93%, and the chip before its chains are stitched
gave ``scan_shift: FAIL: chain rules``.

Worst paths
-----------

Flat, from ``make own-timing-chip`` on the layout of commit efe1ac0
(``build/own/timing/``), function mode:

=========== ====== ======== =========================================================
corner      check  slack ns path
=========== ====== ======== =========================================================
slow        setup  +0.084   ``u_decoder.u_recursion.metric[55]`` to
                            ``g_half[1].half_least[7]``, the metric loop
slow        hold   +0.102   ``u_decoder.u_recursion.metric[29]`` to the
                            ``u_forward_low`` SRAM
fast        setup  +4.070   ``scan_in[1]`` to ``u_sample_buffer.u_sram1.rdata[19]``
fast        hold   +0.023   ``u_decoder.u_recursion.metric[11]`` to the
                            ``u_forward_low`` SRAM
=========== ====== ======== =========================================================
