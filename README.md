# Uruk-TEQ

Uruk-TEQ is a turbo-equalizing receiver chip for long-range underwater
acoustic modems, on IHP SG13G2 at 115 MHz. Four hydrophones feed a 32-tap
decision-feedback equalizer that recursive least squares adapts every symbol,
a second-order phase loop derotates its output, and a 16-state max-log-MAP
decoder feeds its extrinsic information back for the next pass. The design
has two levels: the hardened RLS lane `uruk_lane`, placed twice, and the top
`uruk_chip` with eight SRAMs and a 64-pad ring.

![routed chip](runs/chip_routed.png)

## Releases

| release | commit | content | verdicts of its release run |
|---|---|---|---|
| 1.0 | 12023f0 (tag v1.0, layout of 99019b0) | both levels from RTL to GDS | lane SIGNOFF PASS; chip SIGNOFF FAIL on its one pending 'tool:' row (`routing`) |
| 1.1 | 6f73a98 | ECO 1 on the 1.0 chip: `TRAIN_LEN` (0x0A), 8 or 16 training symbols | lane as 1.0; ECO chip SIGNOFF FAIL on the same row |
| 1.2 | bbf73be | ECO 2 on the 1.0 lane and the ECO 1 chip: the P restart that keeps the RLS update in range at high SNR | lane and ECO 2 lane SIGNOFF PASS; ECO 2 chip SIGNOFF FAIL on the same 'tool:' row |

No release is signed off as a whole: only SIGNOFF PASS at every level,
with every own script passing, is. Release records: `runs/release.rst`,
`runs/release_1_1.rst`, `runs/release_1_2.rst`; ECO records: `runs/eco1.rst`, `runs/eco2.rst`; the
README of release 1.1, with the rebuild history and the ECO 1 tables, is
kept whole in `runs/readme_release_1_1.md`.

## Targets

Each figure names its run: 1.0 from the release run, ECO 1 from the release
1.1 run, ECO 2 from its development build at the commit in the Status line,
whose sign-off figures the release 1.2 run repeated.

| target | limit | 1.0 | ECO 1 | ECO 2 |
|---|---|---|---|---|
| cycles per symbol and pass, workload, RTL and both final netlists | at most 1,600 | 1,580 | 1,580 (T = 8), 1,579 (T = 16) | 1,580 (T = 8), 1,579 (T = 16) |
| gain and decision feedback latency | 12 and 6 cycles | 11 and 4 | 11 and 4 | 11 and 4 |
| bench, RTL and netlists, bit-exact against the model | every run | 12 of 12; gatesim 24 of 24 | 12 of 12; 24 of 24 | chip 17 of 17, lane 12 of 12; gatesim lane 18 of 18, chip 24 of 24 |
| coverage, lines and branches | 90% | 99.59%, 98.95% | 99.59%, 98.97% | 99.59%, 98.98% |
| mutants, all modules and control | 26 of 30, 14 of 20 | 28, 16 | 28, 16 | 27, 17 (CI at 90795d9: 27, 17, one more of each proved equivalent) |
| sign-off, both modes, every corner | SIGNOFF PASS | lane PASS; chip OPEN (`routing` 'tool:' row) | chip OPEN (same row) | lane SIGNOFF PASS (30 passed); chip SIGNOFF OPEN (30 passed; open: the same 'tool:' row) |
| setup (slow) and hold (fast), chip | 0 or more | +0.116, +0.043 ns | +0.117, +0.047 ns | +0.117, +0.047 ns |
| setup and hold, lane | 0 or more | +0.258, +0.045 ns | as 1.0 | +0.267, +0.050 ns |
| clock insertion and skew, flat, function and scan shift | 3.5 ns, 0.6 ns | 3.043, 0.535 ns | 3.053, 0.542 ns | 3.053, 0.542 ns in both modes |
| SRAM clock against its flops | at most 0.1 ns | 0.074 ns | 0.072 ns | 0.072 ns |
| hold buffers | under 8% | 1.14% | 1.14% | 1.14% |
| core utilization, flat | 53% | 52.97% | 52.997% | 52.999% (53.0%) |
| static IR drop, chip and lane | 2% and 1% | 0.22%, 0.022% | 0.22% | 0.22%, 0.022% |
| scan shift through both chains | pattern out | 5,113 cycles | 5,115 cycles | 5,119 cycles |
| routing layers, four-state reset, TopMetal2 spacing | Metal5 highest; no unknown; 5 um | pass | pass | layers and four-state pass; TopMetal2 spacing as released (the grid is unchanged) |
| ECO cells added and removed | tens to a few hundred | - | 249, 132 | lane 27 and 2, 182 downsized; chip 26 (20 by the patch, 6 by its repair) and 0, 32 downsized |
| frames lost at 20 dB and above, reset settings (sweep) | none | missed at 100 of 208 points (1.1 arithmetic) | as 1.0 | none (`runs/eco2.rst`) |
| last pass no worse than the first (sweep) | every point | missed at 179 of 336 | as 1.0 | met |
| `LAMBDA` 2 to 16, `P_INIT` 0 and 2 at 30 and 40 dB | 20 of 20 frames | missed at 111 of 128 | as 1.0 | missed at 1 of 128 (`LAMBDA` 16, `P_INIT` 2) |
| CI | about 20 minutes | 629 s | 948 s | 1,189 s (15 steps passed, commit 90795d9, beside the ECO's layout runs); 1,362 s at the landing of ae1474b, over the aim |

## Status

Figures of ECO 2 are from its development build at commit a321a5e (the
whole sign-off of each level with `--record` and the own checks on the same
layouts); `runs/eco2.rst` says what ran.

Closed:
- Releases 1.0, 1.1 and 1.2, as recorded, with hand-off views of each (`make handoff`).
- Release 1.2 (commit bbf73be) from a clean checkout: every whole sign-off with `--record` and every `--release` run printed the development build's figures, and the databases of 1.0 and ECO 1 are release 1.1's byte for byte (`runs/release_1_2.rst`); its `make handoff-eco2` needs the hand-off script fix of commit 17d68d5, which changes no layout.
- ECO 2 diagnosis, fix, specification and model; the recorded sweep meets two of its three targets.
- ECO 2's lane: scripted stages on the 1.0 lane's final database, two new pins, 27 cells added, 2 removed, 182 downsized; SIGNOFF PASS (30 passed).
- ECO 2's chip: scripted stages on ECO 1's final database, 26 cells added (the restart flop on a leaf of its own), none removed, 32 downsized; SIGNOFF OPEN (30 passed; open: the 'tool:' row alone); utilization 53.0% flat (52.999%); the stricter antenna deck marks nothing on its GDS.
- The 1.0 bench's twelve runs and ECO 1's bench as they stand pass on ECO 2's RTL and both final netlists; scan shift, workload, four-state, routing-layer and flat lane timing checks pass on ECO 2's layout.

Open:
- `routing:top_layer`, a pending row whose reason starts with 'tool:': the command counts the 32 pad pins on TopMetal2 bond pads as nets above Metal5 (run again under `signoff` 1.6d: the same items); `make own-layers` and `eco2-own-layers` stand in and pass.
- `LAMBDA` 16 with `P_INIT` 2 loses 1 of 20 frames at some points from 21 dB up after three fixes; the specification's operating range tells the host not to use it above 20 dB.

Known weaknesses:
- The chip bench's runs take 110 s of RTL simulation in ECO 2's sign-off (the lane's 48 s), over the 40 s that sign-off's help gives, which makes gatesim and mutants slow.
- CI took 1,362 s at its last landing, over its 20-minute aim; ECO 2's mutants are its longest step.
- Downsized start cells are no change that `[frozen]` can name; they are counted by the goal `cells_resized` and listed in each patch stage's `resized.txt`.
- The fill's effect on timing is a bound with the fill grounded (`make own-fill-timing`).
- The stricter antenna deck of the kit's notes is an own script outside sign-off (`make eco2-antenna-strict`; ECO 1's and ECO 2's GDS: nothing marked).
- `rtl` compares functional mode only; the test-mode logic rests on the bench's `test_mode` runs, the scan shift and scan-mode timing.
- About 76,600 cells after synthesis against the planned 32,000, which set the die at 2,754 um.

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only `SIGNOFF PASS` at every level is signed off. It also needs OpenROAD,
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator 5,
Icarus Verilog, KLayout with its Python module (`$PYTHON_EXE`), Python 3
with NumPy and the IHP SG13G2 kit (`$PDK_ROOT`).

## Test command

    bash .ci/run

It installs what it uses, makes ECO 2's patched copies of the RTL and the
bench, and runs its steps in five groups side by side: the model tests, the
unit benches and `signoff run --only lock,design,bench` (with coverage on
the chip) of release 1.0; ECO 2's unit benches, its lane bench and its chip
bench with coverage; the mutants of the 1.0 chip and of ECO 2; and the lane
and chip to placement with `signoff run --early` and the floorplan check.
Logs are in `build/ci`.

## Build

    make lane-final chip-final      # release 1.0, both levels to GDS
    make signoff                    # 1.0, ECO 1 and ECO 2, each with its sign-off recorded and its own checks
    make eco1 eco1-signoff          # ECO 1 on the 1.0 chip
    make eco2 eco2-signoff          # ECO 2 on the 1.0 lane and the ECO 1 chip
    make handoff                    # hand-off views of 1.0, ECO 1 and ECO 2 and their checks
    make eco1-proofs                # proofs of ECO 1's mutant survivors
    make own-bad                    # each own check on a bad input
    python3 -m model sweep          # the operating-range sweep (about 30 minutes on 6 processes)

Stages run on 4 threads (the detailed routers on 8), so that runs repeat
exactly. Nothing that a stage builds is committed; the generated files that
are committed name their generator.
