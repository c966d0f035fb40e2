# Uruk-TEQ

Uruk-TEQ is a turbo-equalizing receiver chip for long-range underwater
acoustic modems, on IHP SG13G2 at 115 MHz. Four hydrophones feed a 32-tap
decision-feedback equalizer that recursive least squares adapts every symbol,
a second-order phase loop derotates its output, and a 16-state max-log-MAP
decoder feeds its extrinsic information back for the next pass. The design
has two levels: the hardened RLS lane `uruk_lane`, placed twice, and the top
`uruk_chip` with eight SRAMs and a 64-pad ring. The derivative `uruk_chip_x4`
places four lanes `uruk_lane_x4` (ten SRAMs) for half the cycles a symbol,
in the same package (`runs/x4.rst`).

![routed chip, ECO 3](runs/eco3_routed.png)

## Releases

| release | commit | content | verdicts of its release run |
|---|---|---|---|
| 1.0 | 12023f0 (tag v1.0, layout of 99019b0) | both levels from RTL to GDS | lane SIGNOFF PASS; chip SIGNOFF FAIL on `routing` alone: 32 pad ports on TopMetal2, a miss of the layout |
| 1.1 | 6f73a98 | ECO 1 on the 1.0 chip: `TRAIN_LEN` (0x0A), 8 or 16 training symbols | lane as 1.0; ECO chip SIGNOFF FAIL on the same miss |
| 1.2 | bbf73be | ECO 2 on the 1.0 lane and the ECO 1 chip: the P restart that keeps the RLS update in range at high SNR | lane and ECO 2 lane SIGNOFF PASS; ECO 2 chip SIGNOFF FAIL on the same miss |
| 1.3 | 9c06448 | ECO 3 on ECO 2's lane and chip: clock gates for power, 43.46 mW on the workload against 48.88 | ECO 3 lane SIGNOFF PASS; ECO 3 chip SIGNOFF FAIL on the same miss |

After release 1.3, ECO 3's chip has its pad ports' pins on Metal5
(`flow/eco3_ports`, `runs/ports.rst`). On that layout (b296425) ECO 3 is
**signed off at both levels**: chip SIGNOFF PASS, 31 passed, run at
72fa404 (`runs/eco3_ports_signoff.txt`); lane SIGNOFF PASS, 30 passed.
The derivative's chip, laid out again with its ports on Metal5 too, is
**not signed off**: SIGNOFF FAIL at 145e81c, 28 passed, failed `slack` and
`electrical` (`runs/x4_ports_signoff.txt`); its lane SIGNOFF PASS, 28 passed.
Releases 1.0 to 1.3 keep their layouts and are not signed off; records:
`runs/release*.rst`, `runs/eco1.rst` to `runs/eco3.rst`, `runs/x4.rst`.

## Targets

1.0 from its release run, ECO 1 from the release 1.1 run, ECO 2 from its
development build (commit a321a5e), whose sign-off figures the release 1.2
run repeated, ECO 3 from its development build: lane at b762ce8, chip at
8ef08c7, whose layouts and sign-off figures the release 1.3 run repeated.
x4 chip from its sign-off and own checks on the layout with its ports on
Metal5 (145e81c, `runs/ports.rst`); lane from its closure build (64d02c1).

| target | limit | 1.0 | ECO 1 | ECO 2 | ECO 3 | x4 |
|---|---|---|---|---|---|---|
| cycles per symbol and pass, workload | at most 1,600 | 1,580 | 1,580 (T = 8), 1,579 (T = 16) | as ECO 1 | 1,580 (T = 8), 1,579 (T = 16), RTL and netlists | 798 (limit 800), RTL and netlists |
| gain and decision feedback latency | 12 and 6 cycles | 11 and 4 | 11 and 4 | 11 and 4 | 11 and 4 (latency unit bench) | 11 and 4 |
| bench, RTL and netlists, bit-exact | every run | 12 of 12; gatesim 24 of 24 | as 1.0 | chip 17 of 17, lane 12 of 12; gatesim 18/18, 24/24 | chip 17 of 17, gatesim 24 of 24; lane 12 of 12, 18 of 18 | chip 17 of 17, gatesim 24 of 24; lane 12 of 12, 18 of 18 |
| coverage, lines and branches | 90% | 99.59%, 98.95% | 99.59%, 98.97% | 99.59%, 98.98% | chip 99.61%, 99.02%; lane 100%, 100% | chip 99.61%, 99.01%; lane 100%, 100% |
| mutants, all and control | 26 of 30, 14 of 20 | 28, 16 | 28, 16 | 27, 17 | chip 27, 18 (five survivors, equivalent at the pins); lane 86.7%, 85% | chip 27, 17 (six survivors); lane 27, 17 (six) |
| sign-off | SIGNOFF PASS | lane PASS; chip OPEN (`routing`, a miss) | chip OPEN | lane PASS (30); chip OPEN (30) | lane PASS (30); chip PASS (31), ports on Metal5 (at 1.3: OPEN on `routing`) | lane PASS (28); chip FAIL (28 passed; failed `slack`, `electrical`), ports on Metal5 |
| workload power, check, typical, function | ECO 3: chip at most 43.99 mW | chip 48.93 mW, lane 14.157 | chip 48.96 | chip 48.88, lane 14.175 | chip 43.46 (-11.1%), lane 13.782; idle 23.64 (30.55), cfo run 47.65 (52.78) | chip 56.21, lane 10.09 |
| power with SRAM accesses counted | reported | chip 53.64 mW | - | chip 53.59, lane 16.48 | chip 48.17, lane 16.09 | not measured |
| setup (slow), hold (fast), chip | 0 or more | +0.116, +0.043 ns | +0.117, +0.047 | +0.117, +0.047 | +0.024, +0.022 | -1.356, -0.098 (scan shift) |
| setup, hold, lane | 0 or more | +0.258, +0.045 ns | as 1.0 | +0.267, +0.050 | +0.333, +0.027 | +0.322, +0.088 |
| clock insertion and skew, flat | 3.5 ns, 0.6 ns | 3.043, 0.535 | 3.053, 0.542 | 3.053, 0.542 both modes | 3.067, 0.553 both modes; slew 134.7 ps | 4.084, 1.024 and 1.139 (missed); slew 1,012 ps at one trim's input, 50 pins over 150 ps |
| SRAM clock against its flops | 0.1 ns | 0.074 | 0.072 | 0.072 | 0.081 | 0.188 (2 over) |
| core utilization, flat | 53% | 52.97% | 52.997% | 52.999% | 52.989% | 54.4% (missed) |
| static IR drop, chip and lane | 2% and 1% | 0.22%, 0.022% | 0.22% | 0.22%, 0.022% | 0.20%, 0.022% | 0.348%, 0.018% |
| scan shift, both chains | pattern out | 5,113 cycles | 5,115 | 5,119 | 5,119 | 6,390 cycles |
| ECO cells added, removed, resized | tens to hundreds | - | 249, 132, 0 | lane 27, 2, 182; chip 26, 0, 32 | chip 1,821, 2,567, 124; lane 287, 377, 69 | - |
| `LAMBDA` 2 to 16, `P_INIT` 0 and 2, 30 and 40 dB | 20 of 20 frames | missed at 111 of 128 | as 1.0 | missed at 1 of 128 | as ECO 2 (function unchanged) | as ECO 2 (same function) |
| CI | about 20 minutes | 629 s | 948 s | 1,234 s at the last landing | 652 s at the landing of 9c06448 | 950 s, a clean clone of 43ee29b |

## Status

Figures: ECO 3 from its development build (lane b762ce8, chip 8ef08c7),
repeated by the release 1.3 run at 9c06448 and, for the chip with its ports
on Metal5, by its sign-off at 72fa404; x4 chip from its sign-off and own
checks at 145e81c, lane 64d02c1.

Closed:
- Releases 1.0 to 1.3, as recorded, with hand-off views of each (`make handoff`); ECO 3 at 43.46 mW against 43.99.
- ECO 3 signed off at both levels, with its pad ports on Metal5; ECO 3's own checks pass on that layout (`runs/ports.rst`).
- Derivative x4 to RTL freeze and a first full pass: specification, model test, RTL and bench patches, unit benches, 798 cycles a symbol and pass, lane PASS (28).

Open:
- Derivative x4 chip (`runs/x4.rst`, `runs/ports.rst`): laid out again with its ports on Metal5 (flow of 2877389, final stage of 145e81c; lane unchanged, SIGNOFF PASS 28 again). Whole sign-off at 145e81c: SIGNOFF FAIL, 28 passed, `routing`, `drc`, `lvs`, `grid`, `ir` and `gatesim` among them; failed `slack` (setup -1.356 ns, decoder recursion, TNS -79.24 ns; scan-shift hold -0.098 ns, 4 endpoints) and `electrical` (`scan_en_core` drives 5,123 loads from its pad with no buffer, slew 196 ns; 9 pins over their capacitance limit; one clock branch with a fanout of 12). Its own checks on that layout miss flat setup and scan hold as sign-off does, clock insertion (4.084 ns) and skew (1.024 ns), clock slew (1,012 ps at one SRAM trim's input), two SRAM clock offsets (0.188 ns) and utilization (54.4% flat); the fill-timing check stops on a fill count (one Metal3 square). Not signed off.
- `routing:top_layer` on the layouts of 1.0 to 1.2 (pending rows): 32 pad ports' pins on their bond pads' TopMetal2, a miss of each layout, not laid out again. The own layer check that stood in is removed; it runs at 1b53162.
- `LAMBDA` 16 with `P_INIT` 2 loses 1 of 20 frames at some points from 21 dB up; the operating range tells the host not to use it above 20 dB.

Known weaknesses:
- The chip bench's runs take 110 s of RTL simulation in ECO 2's sign-off (268 s for the runs in ECO 3's chip sign-off at 72fa404), over the 40 s that sign-off's help gives; the bench is locked.
- The fill's effect on timing is a bound with the fill grounded (`make own-fill-timing`); the stricter antenna deck is an own script outside sign-off.
- The derivative's SRAM clock trims are marked dont_touch ahead of their stage's `global_connect` (`flow/x4/chip/clock_srams.tcl`), which skips them; the final stage connects them to the supplies. The stage itself is unchanged, so that the layout rebuilds as it was run.
- `rtl` compares functional mode only; test mode rests on the bench's `test_mode` runs, the scan shift and scan-mode timing.

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only `SIGNOFF PASS` at every level is signed off. It also needs OpenROAD,
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator 5,
Icarus Verilog, KLayout with its Python module (`$PYTHON_EXE`), Python 3
with NumPy and the IHP SG13G2 kit (`$PDK_ROOT`).

## Test command

    bash .ci/run

It installs what it uses, makes the patched copies of ECO 3 and the
derivative, and runs its steps in six groups side by side: the model tests,
unit benches and `signoff run --only lock,design,bench` (coverage on the
chip) of release 1.0; ECO 3's RTL proof, unit benches and benches; the
derivative's unit benches and benches; the derivative's chip mutants; and
the lane and chip of 1.0 and of the derivative to placement with `--early`
and the floorplan check. The 1.0 and ECO 3 chips' mutants run in their
whole sign-offs (`make signoff`). Logs are in `build/ci`.

## Build

    make lane-final chip-final      # release 1.0, both levels to GDS
    make signoff                    # 1.0, ECO 1, ECO 2 and ECO 3, each with its sign-off recorded and its own checks
    make eco1 eco1-signoff          # ECO 1 on the 1.0 chip
    make eco2 eco2-signoff          # ECO 2 on the 1.0 lane and the ECO 1 chip
    make eco3 eco3-signoff          # ECO 3 on ECO 2's lane and chip
    make handoff                    # hand-off views of 1.0, ECO 1, ECO 2 and ECO 3 and their checks
    make x4 x4-signoff              # the derivative to GDS, both sign-offs recorded, its own checks
    make eco1-proofs                # proofs of ECO 1's mutant survivors
    make own-bad                    # each own check on a bad input
    python3 -m model sweep          # the operating-range sweep (about 30 minutes on 6 processes)

Stages run on 4 threads (the detailed routers on 8), so that runs repeat
exactly. Nothing that a stage builds is committed; the generated files that
are committed name their generator.
