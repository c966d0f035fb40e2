Runs
====

One row a run that decided something. Slack in ns at the slow corner, area
in um2 of standard cells without fill. Each run has its record beside this
file.

============================ ======================= ============ ======== ======= ============= ======== ====== ======= ============================
run                          stage reached           commit       WNS      TNS     hold          overflow DRC    area    record
============================ ======================= ============ ======== ======= ============= ======== ====== ======= ============================
lane, first synthesis        synthesis               420a9bf      \-       \-      \-            \-       \-     257,411 first_synthesis.rst
chip, first synthesis        synthesis               420a9bf      \-       \-      \-            \-       \-     478,258 first_synthesis.rst
chip, stand-in lane          detailed placement      cd56142      -0.422   -2.53   -0.54 slow    \-       \-     597,587 chip_placement.rst
chip, measured lane          detailed placement      272cedd      +0.039   0       -0.386 slow   0        \-     598,044 chip_placement.rst
lane, first pass             GDS, whole sign-off     db00f75      -0.052   -0.103  +0.025 fast   2        0      354,768 lane_first_pass.rst
lane, second pass            GDS, SIGNOFF PASS       db00f75      +0.266   0       +0.043 fast   0        0      358,801 lane_first_pass.rst
lane, same layout again      GDS, SIGNOFF PASS       ce51f1d      +0.266   0       +0.043 fast   0        0      358,801 chip_second_pass.rst
chip, first pass             GDS, SIGNOFF FAIL       4220e80      +0.073   0       +0.013 fast   0        dens.  646,609 chip_first_pass.rst
chip, routed lane views      GDS, SIGNOFF FAIL       4bd387e      +0.126   0       -0.190 slow   0        dens.  670,778 chip_second_pass.rst
chip, first ECO              GDS, run stopped        e37d921      \-       \-      \-            0        \-     \-      chip_second_pass.rst
chip, trunk, fill, ECO       GDS, SIGNOFF FAIL       75625ae      +0.008   0       +0.025 fast   0        0      679,095 chip_second_pass.rst
chip, ECO with test_mode     GDS, SIGNOFF OPEN       efe1ac0      +0.084   0       +0.023 fast   0        0      679,095 chip_second_pass.rst
lane, closing run            GDS, SIGNOFF PASS       243b678      +0.258   0       +0.045 fast   0        0      339,280 closure.rst
chip, clean build            GDS, run stopped        243b678      +0.106   0       +0.033 fast   0        opens  630,179 closure.rst
chip, closing run            GDS, SIGNOFF OPEN       e6d0516      +0.107   0       +0.031 fast   0        0      630,179 closure.rst
chip, latest-sink balance    GDS, own clocks         e488758      +0.043   0       +0.031 fast   0        \-     \-      release.rst
chip, MISO and floor         GDS, own clocks         842f0f2      +0.023   0       +0.031 fast   0        \-     \-      release.rst
chip, sinks behind gates     GDS, own clocks         ad8c935      +0.169   0       -0.014 fast   0        \-     632,823 release.rst
chip, SRAMs on routed DB     GDS, final stage        bae8974      -0.022   -0.022  +0.044 fast   0        \-     \-      release.rst
chip, last ECO round         GDS, run stopped        912ccc7      +0.116   0       +0.035 fast   0        opens  \-      release.rst
lane, release run            GDS, SIGNOFF PASS       99019b0      +0.258   0       +0.045 fast   0        0      339,280 release.rst
chip, release run            GDS, SIGNOFF OPEN       99019b0      +0.116   0       +0.043 fast   0        0      631,161 release.rst
lane, empty build/           GDS, SIGNOFF PASS       12023f0      +0.258   0       +0.045 fast   0        0      339,280 release.rst
chip, empty build/           GDS, SIGNOFF OPEN       12023f0      +0.116   0       +0.043 fast   0        0      631,161 release.rst
chip, ECO 1 first patch      partial sign-off        eea13a4      +0.116   0       +0.045 fast   0        opens  632,181 eco1.rst
chip, ECO 1                  GDS, SIGNOFF OPEN       273e6fd      +0.117   0       +0.047 fast   0        0      632,335 eco1.rst
lane, 1.0 on ECO commit      GDS (databases)         2423082      \-       \-      \-            0        \-     339,280 eco1.rst
chip, 1.0 on ECO commit      GDS (databases)         2423082      \-       \-      \-            0        \-     \-      eco1.rst
lane, release 1.1 run        GDS, SIGNOFF PASS       6f73a98      +0.258   0       +0.045 fast   0        0      339,280 release_1_1.rst
chip, release 1.1 run        GDS, SIGNOFF OPEN       6f73a98      +0.116   0       +0.043 fast   0        0      631,161 release_1_1.rst
chip, ECO 1 release 1.1 run  GDS, SIGNOFF OPEN       6f73a98      +0.117   0       +0.047 fast   0        0      632,335 release_1_1.rst
lane, ECO 2 first layout     GDS, SIGNOFF PASS       90795d9      +0.231   0       +0.050 fast   0        0      339,264 eco2.rst
chip, ECO 2 DEF read         patch, route stopped    <eec4cc5     \-       \-      \-            0        12-35  \-      eco2.rst
chip, ECO 2 patch            GDS, repair extraction  eec4cc5      +0.117   0       +0.052 fast   0        0      \-      eco2.rst
lane, ECO 2 far leaf         GDS, SIGNOFF FAIL       371760c      +0.266   0       +0.029 fast   0        0      339,269 eco2.rst
lane, ECO 2 nearest leaves   GDS, SIGNOFF PASS       a321a5e      +0.267   0       +0.050 fast   0        0      339,264 eco2.rst
chip, ECO 2 twin leaf        GDS, SIGNOFF OPEN       a321a5e      +0.117   0       +0.047 fast   0        0      632,456 eco2.rst
lane, release 1.2 run        GDS, SIGNOFF PASS       bbf73be      +0.258   0       +0.045 fast   0        0      339,280 release_1_2.rst
chip, release 1.2 run        GDS, SIGNOFF OPEN       bbf73be      +0.116   0       +0.043 fast   0        0      631,161 release_1_2.rst
chip, ECO 1 release 1.2 run  GDS, SIGNOFF OPEN       bbf73be      +0.117   0       +0.047 fast   0        0      632,335 release_1_2.rst
lane, ECO 2 release 1.2 run  GDS, SIGNOFF PASS       bbf73be      +0.267   0       +0.050 fast   0        0      339,264 release_1_2.rst
chip, ECO 2 release 1.2 run  GDS, SIGNOFF OPEN       bbf73be      +0.117   0       +0.047 fast   0        0      632,456 release_1_2.rst
lane, ECO 3 whole sign-off   GDS, SIGNOFF PASS       b762ce8      +0.333   0       +0.027 fast   0        0      339,509 eco3.rst
chip, ECO 3 slew stage       GDS, run stopped        635d159      \-       \-      \-            0        \-     \-      eco3.rst
chip, ECO 3 split stage      GDS, run stopped        8d6621e      \-       \-      \-            0        \-     \-      eco3.rst
chip, ECO 3 first payback    GDS, run stopped        3a54456      \-       \-      \-            0        \-     \-      eco3.rst
chip, ECO 3 whole sign-off   GDS, SIGNOFF FAIL       8ef08c7      +0.024   0       +0.022 fast   0        0      631,555 eco3.rst
lane, release 1.3 run        GDS, SIGNOFF PASS       9c06448      +0.258   0       +0.045 fast   0        0      339,280 release_1_3.rst
chip, release 1.3 run        GDS, SIGNOFF OPEN       9c06448      +0.116   0       +0.043 fast   0        0      631,161 release_1_3.rst
chip, ECO 1 release 1.3 run  GDS, SIGNOFF OPEN       9c06448      +0.117   0       +0.047 fast   0        0      632,335 release_1_3.rst
lane, ECO 2 release 1.3 run  GDS, SIGNOFF PASS       9c06448      +0.267   0       +0.050 fast   0        0      339,264 release_1_3.rst
chip, ECO 2 release 1.3 run  GDS, SIGNOFF OPEN       9c06448      +0.117   0       +0.047 fast   0        0      632,456 release_1_3.rst
lane, ECO 3 release 1.3 run  GDS, SIGNOFF PASS       9c06448      +0.333   0       +0.027 fast   0        0      339,509 release_1_3.rst
chip, ECO 3 release 1.3 run  GDS, SIGNOFF OPEN       9c06448      +0.024   0       +0.022 fast   0        0      631,555 release_1_3.rst
x4 lane, first synthesis     synthesis               69b7847      \-       \-      \-            \-       \-     234,145 x4.rst
x4 lane, first route         GDS, final stage        69b7847      -0.076   -0.076  -0.001 fast   0        \-     288,441 x4.rst
x4 lane, chains out          GDS, SIGNOFF PASS       9218fb8      +0.102   0       +0.089 fast   0        0      288,484 x4.rst
x4 chip, first synthesis     synthesis               f765a3a      \-       \-      \-            \-       \-     524,389 x4.rst
x4 chip, first placement     detailed placement      f765a3a      -1.261   -15.83  -0.191 fast   \-       \-     \-      x4.rst
x4 chip, phase loop fixed    detailed placement      97fcc64      -0.811   -15.94  -0.197 fast   \-       \-     \-      x4.rst
x4 chip, regressor fixed     detailed placement      445d1f0      +0.059   0       -0.190 fast   0        \-     \-      x4.rst
x4 chip, first full pass     GDS, whole sign-off     4dfdeed      -1.337   -30.51  +0.045 fast   0        M2Fil  669,911 x4.rst
lane, ECO 3 rebuilt          GDS, SIGNOFF PASS       c58ed02      +0.333   0       +0.027 fast   0        0      339,509 ports.rst
chip, ECO 3 ports on Metal5  GDS, SIGNOFF PASS       72fa404      +0.024   0       +0.022 fast   0        0      631,555 ports.rst
x4 lane, signed off again    GDS, SIGNOFF PASS       72fa404      +0.322   0       +0.088 fast   0        0      286,826 ports.rst
x4 chip, ports on Metal5     GDS, SIGNOFF FAIL       145e81c      -1.356   -79.24  -0.098 fast   0        0      701,841 ports.rst
============================ ======================= ============ ======== ======= ============= ======== ====== ======= ============================

``dens.``: only the kit's density rules failed, before the GDS had fill.
``M2Fil``: one Metal2 density window failed with the fill in place.
``opens``: three clock nets open at a pin (at 243b678 in sign-off's router
check, with six minimum-area faults on them; at 912ccc7 in its parasitics
check); each run was stopped before drc and lvs. Rows without a DRC figure
were judged by the flow's final stage and the own clock check on a
``parasitics``-only sign-off run, not by a whole sign-off.

``signoff.csv`` holds the recorded sign-off figures of both levels, which the
sign-off's ``record`` check compares with each new run.
