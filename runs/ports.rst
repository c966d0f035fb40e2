Pad ports on Metal5
===================

Every chip configuration's limits set ``[routing] top_layer = "Metal5"``,
from the specification's rule that signals route on Metal1 to Metal5, and
the sign-off command's ``routing`` check counts port pins as it counts
wires ("ports count too", in its help on the layout checks). This record
follows the pad ports from TopMetal2 to Metal5: the finding, its cause, the
stage that moves them on ECO 3's chip, the derivative's floorplan, and the
runs that judged both.

Finding
-------

``routing:top_layer`` failed on every chip configuration from the chip's
first pass on, with the same 32 items: each signal port's single pin on its
bond pad's TopMetal2 (``busy`` at 1707.000 2649.000 um and ``clk`` at
387.000 105.000 um on the two-lane chips, ``busy`` at 1861.000 2883.000 um
and ``clk`` at 391.000 105.000 um on the derivative). The pending list
booked the item as a fault of the command ("tool:" rows) and the own layer
check (``scripts/own/layers.tcl``) stood in for it. The command counts the
pins as its help says, so the item was a miss of the layout, and the own
check, which printed those pins as not judged and failed only on wires and
vias, judged nothing of what the sign-off check measures. The records from
the chip's second pass to release 1.3 and the derivative's first full pass
(``chip_second_pass.rst``, ``closure.rst``, ``release.rst``,
``release_1_1.rst`` to ``release_1_3.rst``, ``eco1.rst`` to ``eco3.rst``,
``x4.rst``) repeat the "tool:" reason; each now points here.

Cause
-----

Both chip floorplan scripts place the bond pads with ``place_bondpad`` and
then the ports with ``place_io_terminals`` on the bond pads' ``pad`` pins.
Without ``-allow_non_top_layer`` that command puts each terminal on the top
layer of the instance pin. The bond pad's LEF (``bondpad_70x70`` of the
flow's ihp-sg13g2 platform) gives its ``pad`` pin the same 0 0 70 70 um box
on Metal2, Metal3, Metal4, Metal5, TopMetal1 and TopMetal2, so the top layer
is TopMetal2, and a pin on Metal5 in the same box lies on the pad's own
shape.

ECO 3's chip: a stage on its final database
-------------------------------------------

ECO 3's scripts are frozen with their release, so the change is a stage of
its own after ECO 3's final stage (``flow/eco3_ports``, ``make
eco3-ports``, part of ``make eco3``):

- ``final.tcl`` reads ECO 3's final database, and for each signal port
  whose one pin lies above Metal5 checks that the box lies on a
  ``bondpad_70x70`` on the port's net whose ``pad`` pin has a Metal5 shape,
  destroys the pin and makes a new one with the same box on Metal5, with
  its placement status. It fails if a port has more than one pin or shape,
  if a box is not on such a pad, if any signal port keeps a pin above
  Metal5 afterwards, or if no pin moved. The supply ports keep their pins on
  the grid. No cell, wire or via changes. It then writes the database, DEF,
  netlist and extraction as ECO 3's final stage does, and the list of moved
  pins (``reports/ports.txt``).
- ``stream.sh`` runs ECO 3's own stream script unchanged (KLayout from the
  DEF, seal ring, critical nets, fill) in a work folder whose chip files are
  this stage's.
- The chip's sign-off configuration, the hand-off (``make handoff-eco3``)
  and ECO 3's own checks on the chip's layout read ``build/eco3/ports``.
  The ECO's ``[frozen]`` table lists the 32 ports under ``except`` with the
  reason that their pins move (``flow/eco3/frozen.py`` writes it from the
  stage's list; ``make eco3-frozen`` checks it). A trial of ``--only
  frozen`` with ``keep = ["pins"]`` on ECO 2's final chip with its pins
  moved by the same script failed with "32 changes: busy (was TopMetal2
  1672.0 2614.0 1742.0 2684.0, is Metal5 ...)", and passed with the ports
  under ``except``.

Runs on ECO 3's chip
--------------------

- ``make -j2 eco3 eco3-tb`` from an empty build folder (every stage from
  release 1.0's synthesis on, 4 threads a stage) rebuilt ECO 3's final
  chip byte for byte as release 1.3 recorded it (``final.odb`` SHA-256
  ``0fc03856bf342dc9...``); chip stages: patch 1,897 s, repair 888 and
  90 s, two timing rounds 453 and 465 s, unchain 399 s, slew 422 s, split
  439 s, payback 881 s, final 48 s.
- ``make eco3-ports``: "ports: 32 port pins moved from TopMetal2 to
  Metal5", setup WNS +0.024 ns (slow) and hold WNS +0.022 ns (fast) on
  its own extraction, as before the stage; final 53 s, stream 982 s.
- The first stream linked the DEF into its work folder. The technology
  file gives the LEF paths relative to the DEF's real folder, so KLayout
  printed "Macro not found in LEF file: uruk_lane" and placed the mirrored
  lane 850 um off; sign-off's ``lvs`` failed on it ("g_lane[0].u_lane
  (uruk_lane) is not at (801.80, 1890.00) in the GDS, only the GDS has a
  uruk_lane at (-48.20, 1890.00)") and that run was stopped. The stream
  now copies the DEF and fails on that warning; the GDS of the second
  stream has both lanes where the database has them.
- ECO 3's lane, whole sign-off with ``--record``
  (``build/signoff/uruk_lane_eco3_full``, ``-j 3``, 2,417 s to ``ir``):
  SIGNOFF PASS uruk_lane_eco3, 30 passed; setup +0.333 ns, hold +0.027 ns,
  13.782 mW, the figures of release 1.3.
- Own checks on the moved chip (``build/eco3/ports``): ``eco3-own-scan``
  (both chains shift in 5,119 cycles), ``eco3-own-area`` (hold buffers
  1.14%, utilization 53.0% flat) and ``eco3-frozen`` (the committed tables
  equal the generator's output) pass. The other own checks of ECO 3 were
  not run again on it; its cells, wires and netlist are those of ECO 3's
  final stage.

ECO 3's chip, whole sign-off with ``--record`` on the second stream
(``build/signoff/uruk_chip_eco3_full``, ``-j 6``, run at commit 72fa404
on the layout of b296425, 7,818 s): SIGNOFF PASS uruk_chip_eco3, 31
passed, none failed; not applicable: rebuilt, faults, record. Among them
``routing`` 6 of 6 (``top_layer`` with it), ``lvs`` 25 of 25, ``drc`` 3
of 3, ``frozen`` 7 of 7 (32 pin changes under ``except``), ``slack`` 39
of 39, ``bench`` 17 of 17, ``gatesim`` 24 of 24, ``mutants`` 2 of 2 (the
five survivors of release 1.3), ``levels`` (the lane's run above) and
``goals``. Figures, written to ``signoff.csv`` and equal to release
1.3's: setup +0.024 ns, hold +0.022 ns, 43.464 mW, cell area 631,555
um2, wire length 2,411,900 um. An earlier run of the same configuration
had stopped with the session after 26 checks.

ECO 3's own checks on the same layout (``make -k eco3-own``, at commit
72fa404): see `Own checks after the sign-off`_.

Own checks after the sign-off
-----------------------------

``make -k -j3 eco3-own`` at commit 72fa404, on the chip with its ports on
Metal5 and the rebuilt lane, read beside the sign-off run's folders: every
target passed. Scan shift: both chains in 5,119 cycles. Area: hold buffers
1.14% of the chip's standard-cell area and 0.93% of the lane's, 53.0%
utilization flat. Clocks, function and scan shift: insertion 3.067 ns,
skew 0.553 ns, no SRAM over 0.1 ns from its flops (0.081 ns at most).
Flat timing of both levels linked, both modes, slow and fast: chip setup
+0.024 ns, hold +0.022 ns (fast); lane +0.333 ns and +0.027 ns. The
workload on both final netlists (1,580 and 1,579 cycles a symbol and
pass), the benches of 1.0, ECO 1 and ECO 2 on ECO 3's netlists (36
netlist runs, each with its RTL run, all pass), the four-state run, the
RTL equivalence of the 14 changed modules, the lane's and chip's cut
proofs and ``eco3-frozen`` pass. Each figure equals release 1.3's.
``make handoff-eco3`` at commit 1e12828 (clean tree) wrote the 25 views
from this layout and the sign-off runs above; its checks pass (the
chip's LEF gives ``busy`` on Metal5 at 1672 2614 1742 2684 um; flat
timing and the views agree: setup +0.024 ns at slow, hold +0.022 ns at
fast).

The derivative: its floorplan script
------------------------------------

``flow/x4/chip/floorplan.tcl`` now moves each signal port's one pin to
Metal5 of the same box right after ``place_io_terminals``, and the
derivative's floorplan check (``flow/x4/chip/check_floorplan.tcl``) judges
every port pin, the bond pads' too. The derivative's chip was laid out again
with it (``make x4 THREADS=4``, lane unchanged): the placed chip passes
the check, 32 signal port pins on Metal5, and ``make x4-chip-check-bad``
(``flow/x4/chip/bad_port.tcl`` puts ``clk``'s pin back on TopMetal2) fails
it with "FAIL routing_layers: 1 faults / port clk has a pin on
TopMetal2". The run reached, by the closure flow of 2877389: global route
10,848 s (setup WNS -1.179 ns, hold -0.042 ns fast, 53.7% flat), detailed
route 9,337 s, the function ECO round 413 s (setup WNS -0.613 ns, hold
-0.191 ns fast), the scan ECO round 9,260 s (96 delay cells for scan
shift's hold, three antenna rounds of the router; scan hold -0.108 ns
fast), the last ECO round 5,968 s (function's setup from -1.758 ns on the
extraction of both rounds' routes to -0.955 ns by resizing, then routed)
and the final stage 64 s: setup WNS -1.356 ns (TNS -79.244 ns) at slow,
hold +0.050 ns at fast in function, 70.0% in the stage report's count.
The ECO rounds took longer than the closure run's, beside the ECO 3
sign-off runs and own checks. The lane, unchanged, was signed off
again at commit 72fa404 (``build/signoff/uruk_lane_x4_full``, ``-j 4``):
SIGNOFF PASS uruk_lane_x4, 28 passed. The chip's stream took 1,370 s
(``runs/x4_routed.png`` from its GDS: four lanes where the database has
them).

The derivative chip's whole sign-off with ``--record`` on that GDS
(``build/signoff/uruk_chip_x4_full``, ``-j 6``, started at commit ef250f1
and stopped after ``lvs``) reported ``routing`` 6 of 7 items passed; the
seventh failed with "nothing fails under the pending row
uruk_chip_x4:routing:top_layer: remove the row", so every port pin is at or
below Metal5 and the row is removed. The same run failed ``grid`` on 32
supply pins on no net, those of the 16 SRAM clock trims (``clk_trim_*``):
``clock_srams.tcl`` marks them dont_touch before its ``global_connect``,
which then skips them (ODB-0383), and so does every later one. The final
stage now frees each held cell with a supply pin on no net, connects it by
the same rules and holds it again (commit 145e81c: 16 cells, no supply pin
left on no net; setup and hold as before, GDS streamed again in 1,666 s).

The whole sign-off with ``--record`` was then run on that database
(``build/signoff/uruk_chip_x4_full``, ``-j 8``, at commit 145e81c, 5,992 s
to its last check; verdict lines in ``x4_ports_signoff.txt``): SIGNOFF FAIL
uruk_chip_x4 (not signed off), 28 passed; failed: ``slack``,
``electrical``. ``routing`` passes 6 of 6, ``drc`` 3 of 3 (the first
pass's Metal2 density window among them), ``lvs`` 27 of 27, ``grid`` 11 of
11, ``ir`` 2 of 2 (0.35% on VDD), ``gatesim`` 24 of 24, ``bench`` 17 of 17,
``mutants`` 27 of 30 and 17 of 20, ``power`` 56.21 mW, and ``levels``,
``goals``, ``macros``, ``clocks``, ``crossings``, ``equiv``, ``rtl``,
``coverage`` and the rest pass. The two failures are misses of the
derivative's closure, not of the ports:

- ``slack``: setup -1.356 ns in function at slow (decoder recursion,
  ``half_least`` to ``half_least``; 141 of 10,988 endpoints, TNS
  -79.24 ns) and hold -0.098 ns in scan at fast (4 endpoints, scan inputs of
  the regressor's file from the ingress FIFO).
- ``electrical``: 3 of 19 items passed. ``scan_en_core`` runs from the
  ``scan_en`` input pad to 5,123 loads with no buffer (slew 196.3 ns at
  slow, at most 2.507 ns, on 5,120 scan-enable pins): the closure flow's
  placement stages read the constraints as function does, which holds
  ``scan_en`` low, so no repair buffers that net. Also 9 pins over their
  capacitance limit (worst ``place26431/X``, 658 fF against 600) and one
  clock branch with a fanout of 12 (at most 8).

Own checks on the derivative's layout
-------------------------------------

``make -k -j4 x4-own`` at commit f9aae0b on the same databases and the
sign-off folders above (logs in ``build/x4/own``, the first pass's
overwritten; those figures stay in ``x4.rst``):

==================================== ==================================================
check                                result
==================================== ==================================================
flat timing, chip                    function setup -1.356 ns (FAIL), hold +0.050 ns
                                     fast; scan hold -0.098 ns fast (FAIL), setup
                                     +4.073 ns
flat timing, lane                    pass: setup +0.322 ns, hold +0.088 ns
clock insertion and skew, chip       FAIL: 4.084 ns (at most 3.5) at
                                     ``u_regressor.u_file[9]``; skew 1.024 ns in
                                     function, 1.139 ns in scan (at most 0.6)
SRAM clock against its flops, chip   FAIL: 2 SRAMs over 0.1 ns, largest 0.188 ns
clock slew, chip, typical            FAIL: 1,012.4 ps at ``clk_trim_2329042/A``, 50
                                     pins over 150 ps in function, 46 in scan
clock insertion, skew, slew, lane    pass: 1.627 ns, 0.264 ns, 101.9 ps
utilization, flat                    FAIL: 54.4% (target 53%)
hold buffers                         pass: chip 2.24%, lane 1.38% (under 8%)
scan shift                           pass: chains of 5,876 and 5,862 flops, 6,390 cycles
four-state release                   pass: 4,001 cycles, no unknown control output
workload, RTL and netlist            pass: 798 cycles a symbol and pass (T = 8),
                                     797 (T = 16)
TopMetal2 spacing                    pass: 184 lines
fill timing                          FAIL, could not run: the fill insert counts
                                     36,388 Metal3 squares in the database against
                                     36,389 read from the GDS, and stops
==================================== ==================================================

Against the first pass, clock insertion went from 3.474 to 4.084 ns and
skew from 0.539 to 1.024 ns. Read in the database: the trim with the worst
slew, ``clk_trim_2329042`` (sg13g2_buf_2, a trim of the clock tree stage by its number), sits
at (1567.2, 585.9) um, about 920 um from its driver
``clk_branch_datapath_0`` (sg13g2_buf_16 at (1504.8, 1508.2) um), the
branch that sign-off's ``electrical`` finds with a fanout of 12. The latest
leaf, ``u_regressor.u_file[9]``, is clocked through the regressor's bank 0
clock gate, four tree levels and a reach buffer; its path was not traced
further. These are misses of the derivative's closure, with the two
sign-off failures above.

Own layer check removed
-----------------------

The own layer check and its bad inputs (``scripts/own/layers.tcl``,
``scripts/own/bad_layers.tcl``, the ``own-layers`` targets of every
configuration) are removed, since the sign-off's ``routing`` check judges
what they stood in for. They run at commit 1b53162. The 1.0 chip's
floorplan check (``scripts/check_floorplan.tcl``, CI's ``chip-check``)
prints the 32 pad ports of the 1.0 floorplan on a ``MISS routing_layers``
line and still fails on any other port pin above Metal5.

Released layouts not laid out again
-----------------------------------

Releases 1.0 to 1.2 (``uruk_chip``, ``uruk_chip_eco1``,
``uruk_chip_eco2``) keep their layouts, so their ``routing:top_layer``
rows stay in the pending list as plain misses with the 32 pins.
