Chip first pass to GDS
======================

The chip ``uruk_chip`` was taken from its placed database (placed at 07:42
with the lane's abstract) through the clock tree, routing and GDS, and signed
off whole in both modes at every corner against the routed lane's views::

    signoff run signoff/uruk_chip.toml --out build/signoff/uruk_chip_full

The stages are the root Makefile's ``chip-cts``, ``chip-route`` and
``chip-final``, and ``chip-signoff`` runs the command. This first pass ran
each stage as a separate command in that order, so the stage stamps were not written and
make will redo the stages once.

Flow
----

The tree is the builder's, from the clk pad in the south-west corner, with
leaf clusters of at most 8 sinks within 60 um, ``sg13g2_buf_2`` to
``sg13g2_buf_8`` and a ``sg13g2_buf_16`` root. No trunk of the project's own was
placed. The builder found 46 clock nets, with the 41 clock gates and the
lanes on the macro branch of clk. Tree buffers over fanout 8 are split as in
the lane (none were needed here). The lanes' Liberty gives their clock pin a
``max_clock_tree_path`` of 1.43 to 1.45 ns at the slow corner, which the
builder counts as the pin's insertion.

Setup is repaired in function with scan_en held low and the SDC read again
after ``set ::clock_tree_built 1``. Hold is repaired at the slow and fast
corners, first in function with scan_en free, then in scan shift, where the
clock muxes put the sample and SPI flops on clk. The global route puts a
diode beside each lane input and beside each gate that a lane output drives
(717), and repairs slew, setup and hold on its parasitics and then
antennas. Plain fill goes in ahead of the detailed route on 8 threads, with
one antenna round. The GDS is streamed by KLayout with the lane's GDS and
the kit's cell, SRAM, pad and bond-pad layouts, and the kit's seal ring is
added flat in the top cell.

Fixes during the run
--------------------

**Setup repair on scan_en.** With scan_en free, the first setup repair after
the tree chased ``scan_en`` into the sample and SPI flops, where the input
delay counts from the tree's mean arrival and the crossing bound of one clk
period ignores the capture latency::

    final | ... | -1.911 | -4.2 | -1098.3 | 2381 | u_spi.tx\[0\]$_DFF_PN0_/SCE

No sign-off mode times that path, so setup is now repaired with scan_en
held low, as the functional mode holds it.

**Port pins in the router.** Each pad's port has two pins, one on the bond
pad and one at the pad's edge, and both ``pin_access`` and the detailed
router stopped::

    [ERROR DRT-0302] Unsupported multiple pins on bterm busy

The global route now runs without ``pin_access``, and the detailed-route
stage takes the second pins out (60) for the routing and puts them back.

**Diodes at the scan outputs.** The lanes' scan outputs run straight to the
pads, and the legalizer moved their two diodes 518 and 651 um from the pad
pins. Pad pins get no diode now.

Results
-------

Slack is sign-off's, on its own extraction scaled to each corner, in ns.
The lane's and the SRAMs' clock pins are the flow's, on the nominal
extraction.

==========================  ==================================
figure                      first pass
==========================  ==================================
setup, func, slow           +0.073
setup, scan, slow           +0.345
hold, func, slow            +0.070
hold, func and scan, fast   +0.013
stage estimate, final       setup +0.160, hold +0.065 / +0.006
global-route overflow       0
router violations           0 (18, 9, 0 in the last passes)
antenna violations, flow    0, after 95 + 24 repair diodes
wire length                 2,264,519 um, 271,464 vias
cells at global route       42,774, 646,609 um2, 52.9% flat
clk flop insertion, slow    2.256 to 3.418 ns, mean 2.905
clk flop spread             1.163 slow, 0.673 typ, 0.388 fast
lane clock pin, slow        2.51 ns, 3.94 ns with its own 1.43
first SRAM clock pin, slow  1.71 ns (u_forward_high)
power, workload             48.88 mW
verdict                     FAIL
==========================  ==================================

Run times: clock tree 19 s, setup repair 48 s, hold repair 25 s and 17 s,
global route with repair and antennas 125 s, detailed route with its
antenna round 666 s, final database and extraction 30 s, stream 12 s.

Sign-off
--------

The run passed lock, design, size, placement, antenna, structure, grid,
bench, parasitics, slack (42 items), corners, constrained, exceptions,
coverage, gatesim, power and ir. It failed:

* ``crossings``: 209 crossings with no ``[[crossing]]`` entry, since the
  configuration lists none yet.
* ``electrical``: ``u_pads.u_east_05_test_mode/p2c`` at 1.758 ns of slew
  (at most 1.2) and three SRAM outputs over their load, worst
  ``u_sample_buffer.u_sram0.u_macro/A_DOUT[10]`` at 71.34 fF (at most 64),
  in both modes at the slow corner.
* ``clocks``: 5 of 4,546 clock pins over 150 ps of slew at the typical
  corner, worst 165.54 ps at ``u_decoder.u_output.out_index[2]``.
* ``sdc``: the port budgets, which sign-off counts against the pin edge at
  the pads while the SDC counts them from the mean arrival (2.905 ns at
  slow), for example ``smp_data`` at [3.535, 46.54] ns.
* ``macros``: 242 lane pins differ from the routed lane's LEF, by 0.84 um
  for ``bc_im[0]``. The chip was placed on an older lane abstract.
* ``equiv`` and ``rtl``: the netlist and the RTL changed after this layout
  was made, and the inserted scan is listed under no ``[[inserted]]``.
* ``routing``: the command's own router check stops on the pads' two-pin
  ports (DRT-0302), and counts those ports' TopMetal2 pins as nets above
  Metal5.
* ``mutants``: only the pending row, which covered nothing that failed
  any more. The row has since been taken out.
* ``lvs``: 238 faults at the lanes' edges, for the same older abstract
  (``the LEF pin bc_im[0] has no Metal3 under it``). All else matched.
* ``drc``: the density rules alone (AFil.g, GFil.g, M1.j to M5.j, M1Fil.h
  to M5Fil.h), since the GDS has no fill. Every other rule of the main and
  extra decks passed.
* ``levels``: the lane's own report is older than ``rtl/map_decoder.sv``.
* ``record``: the run was made without ``--record``.

The run ended::

    SIGNOFF FAIL uruk_chip (not signed off): 18 passed; failed: mutants, equiv, rtl, crossings, macros, routing, drc, lvs, clocks, electrical, sdc, levels, record; not applicable: frozen, rebuilt, faults

with ``setup_slack_ns=0.073287 hold_slack_ns=0.013266 power_mw=48.883``.
It took 42 minutes, most of them in drc and lvs.

Each miss stands in ``signoff/pending``.

The test_mode slew was missed because the flow's timer gives a net under
case analysis no slew, and the SRAM loads grew when setup repair sized up
their loads. The global route now repairs slew and load once more after
setup repair, with test_mode's case lifted for that repair. A second route
of the same cts database with that change (in ``build/chip_eco``) ran to 0
router violations and 0 antennas (detailed route 870 s). Sign-off's timing
group on it, run alone, passed slack (setup +0.126 ns, hold +0.029 ns) and
clocks, and electrical kept only the SRAM loads (71.35 fF at
``A_DOUT[10]``). The kit's SRAM Liberty gives that limit on the A_DOUT bus
alone, and the flow's timer never applies it to the bus's pins. A third
route buffered the SRAM outputs over 40 fF (47 buffers), but left
``A_DOUT[10]`` at 71.38 fF, missed setup by 0.002 ns and put 3 clock pins
over 150 ps, so that change was taken out again. The SRAM loads remain
open.

Open points
-----------

The clock targets are missed. The flops' arrivals at the slow corner spread
over 1.163 ns, against the 0.6 ns of skew allowed, and the lanes' clock pins
arrive at 2.51 ns, behind the chip's flops (mean 2.905 ns), where the plan
wants them 1.45 ns ahead. With the lane's own 1.43 ns a lane flop sees
3.94 ns, over the 3.5 ns insertion limit. The builder reads the lane's
``max_clock_tree_path`` but did not lead the pins by it. A hand-placed trunk
from the pad, with the lanes' taps near its root, was not tried for want of
time, nor a delay chain on the other branches.

The GDS has the seal ring but no metal or Activ fill, since the kit's metal
filler took about a quarter of an hour on the lane alone. The density rules
will fail until fill is added. The stricter antenna deck of the kit's notes
was not run on the GDS.

Worst paths
-----------

The worst path of each check in the functional mode, from sign-off's own
reports (``build/signoff/uruk_chip_full/timing/func/*/``):

=========== ====== ======== =========================================================
corner      check  slack ns path
=========== ====== ======== =========================================================
slow        setup  +0.073   ``u_decoder.u_branch.gamma[0]`` to the recursion's
                            ``g_half[1].half_least[1]``, the metric loop
slow        hold   +0.070   ``u_regressor.u_file[245]`` to ``u_file[994]``, a shift
                            of the u file
fast        setup  +3.115   ``scan_in[0]`` to ``u_spi.spi_miso``, under the crossing
                            bound
fast        hold   +0.013   ``u_regressor.u_file[245]`` to ``u_file[994]``
=========== ====== ======== =========================================================

The slow setup path is in the decoder's recursion of the RTL before commits
38df4b7 and 18c9508, which made it shallower; this layout does not include
them.
