# Uruk-TEQ

Uruk-TEQ is a turbo-equalizing receiver chip for long-range underwater
acoustic modems, on IHP SG13G2 at 115 MHz. Four hydrophones feed a 32-tap
decision-feedback equalizer that recursive least squares adapts every symbol,
a second-order phase loop derotates its output, and a 16-state max-log-MAP
decoder feeds its extrinsic information back for the next pass. The design
has two levels: the hardened RLS lane `uruk_lane`, placed twice, and the top
`uruk_chip` with eight SRAMs and a 64-pad ring.

![routed chip](runs/chip_routed.png)

**Release 1.0** (commit 12023f0): the layout of commit 99019b0, with its
release run recorded in `runs/release.rst`; the release commit adds only
documents and run records to that commit. Under `--release` the lane gives
SIGNOFF PASS (29 passed) and the chip SIGNOFF FAIL (30 passed; failed:
`routing`), since a release run fails on the chip's one pending row, whose
reason starts with 'tool:' (see Status). The design is therefore **not
signed off** as a whole.

**ECO 1** (layout of commit 273e6fd): the register `TRAIN_LEN` (0x0A) lets
the host choose 8 or 16 training symbols a frame, made as an ECO on the
release 1.0 chip's database (see "ECO 1" below). Its whole sign-off gives
SIGNOFF OPEN, open only on the same 'tool:' row as the 1.0 chip. Release 1.1
is not cut yet: its release run from a clean checkout has not been made.

## Targets and results

"Sign-off" is the `signoff` command on its own extraction, in both modes at
every corner. Every layout figure below is from the release run
(`runs/release.rst`): the chip rebuilt from its clock stage at commit
99019b0 in the build of the closing run, then `make signoff` with both
whole sign-offs recorded and every own script run. A clean clone of commit 12023f0
with an empty `build/` then ran `make -j2 signoff` in 93 minutes and gave
the same layout (both levels' final databases and the chip's GDS byte for
byte) and every figure below again. That repeat is not assured: the chip's
first ECO round (`eco_func`) orders each SRAM's flops by the timer's pin
handles, which are memory addresses, so from that stage on a rebuild can
differ from the release by a few clock trim cells. Two reruns of that stage
here gave two other databases, and a rebuild on another machine gave the
same verdicts with the chip's figures a little apart (cell area +9 um2,
setup +0.0003 ns, hold +0.0011 ns). Every stage before it repeats exactly
(`runs/rebuild_repeat.rst`, stage hashes in `runs/release_stage_hashes.txt`).
The 1.0 flow is kept as it is, so that it still builds release 1.0.

| target | limit | measured | run |
|---|---|---|---|
| cycles per symbol and pass, 24-symbol workload | at most 1,600 | 1,580 on RTL, 1,580 on both final netlists of the release layout together | bench `test=workload`; `scripts/own/workload_netlist.sh` |
| gain latency | at most 12 cycles | 11 | `tb/unit/latency_tb.sv` assertion |
| decision feedback latency | at most 6 cycles | 4 | `tb/unit/latency_tb.sv` assertion |
| bench on RTL and on both netlists, bit-exact against the model | every run passes | 12 of 12, and `gatesim` 24 of 24 | chip sign-off |
| coverage, lines and branches | 90% | 99.59% and 98.95% | release run |
| mutants, all modules and control | 26 of 30, 14 of 20 | 28 of 30, 16 of 20 (27 of 30 in the clean clone's release run, where one proof ran out of time); every survivor argued equivalent | release run; `doc/verification.rst` |
| chip sign-off, both modes, every corner | SIGNOFF PASS | SIGNOFF OPEN, 29 passed; open: `routing` (its 'tool:' row) | release run |
| chip setup, slow | 0 or more, with the fill's effect as margin | +0.116 ns (metric loop, `u_decoder.u_recursion`) | release run |
| chip hold, fast | 0 or more | +0.043 ns | release run |
| metal fill's effect, grounded bound | within the setup margin | worst setup -0.007 ns, hold +0.001 ns; up to -0.202 ns at a lane endpoint among the worst 25 | `make own-fill-timing` on the release layout |
| clock insertion, flat, function | at most 3.5 ns | 3.043 ns (mean 2.786 ns) | `make own-clocks-chip` |
| skew, flat, function | at most 0.6 ns | 0.535 ns (0.676 ns on the closing run) | `make own-clocks-chip` |
| clock insertion and skew, flat, scan shift | 3.5 ns, 0.6 ns | 3.043 ns and 0.535 ns (3.574 and 0.974 ns on the closing run) | `make own-clocks-chip-scan` |
| SRAM clock against its flops | useful skew at most 0.1 ns | largest 0.074 ns (`u_interleaver.u_memory1`), the lanes' banks +0.037 ns | `make own-clocks-chip` (`sram_useful_skew`) |
| flat timing, both levels linked, both modes, slow and fast | 0 or more | setup +0.116 ns, hold +0.043 ns | `make own-timing-chip` |
| chip hold buffers | under 8% | 1.14% | `make own-area-chip` |
| core utilization, flat | 53% | 52.97%, shown as 53.0% (55.1% on the second pass) | `make own-area-chip` |
| static IR drop, chip share | at most 2% | 0.22% | chip sign-off `ir` |
| chip power, workload | no limit | 48.93 mW (lanes 2 x 14.16 mW) | chip sign-off `power` |
| lane sign-off, both modes, every corner | SIGNOFF PASS | SIGNOFF PASS, 28 passed; setup +0.258 ns, hold +0.045 ns | release run |
| lane hold buffers | under 8% | 0.93% | `make own-area-lane` |
| lane static IR drop | at most 1% | 0.022% | lane sign-off |
| scan shift through both chains | pattern out after the chain length | pass, 5,113 cycles at 40 ns | `make own-scan` |
| routing layers, signal and clock nets | Metal5 at most | pass on both levels, Metal5 highest | `make own-layers` |
| four-state reset check | no control output unknown after reset | pass | `tb/fourstate_run.sh` |
| TopMetal2 spacing beside wide lines | 5 um beside lines over 5 um wide, over 50 um | pass | `make chip-check` |
| CI | about 20 minutes | 702 s for a clean run of commit f97da5b, about 11 minutes for commit 63d559f | `.ci/run` |

## Status

The design is **not signed off**. On the release run the `signoff` command
gives the lane SIGNOFF PASS, also under `--release`, and the chip SIGNOFF
OPEN: 29 checks passed, and `routing` is open on its 'tool:' row alone;
under `--release` the chip gives SIGNOFF FAIL on that row, 30 checks
passed. Every own check passes,
the clock checks in function and scan shift and the SRAMs' useful skew
among them. Only SIGNOFF PASS at every level with every own script passing
is signed off.

**RTL freeze** was declared at commit 18c9508. The RTL changed once after
it, at commits 3044283, 1bf88e4 and 38c123f, each naming the `rtl` report
lines that gave its reason: 45 registers were duplicates, copies of a sign
bit, constant or unread bits, or the decoder's coset sums that Yosys had
turned into a memory. The outline fixed at freeze, 2,754.24 um square with a
core of 2,030.40 x 2,033.64 um (design specification, "Floorplan"), has not
moved.

Closed:

- Specification, interface, unit interfaces, integration notes, design
  review and verification plan.
- Bit-accurate model with its own tests; generated vector cases.
- Full RTL of both levels; top-level bench of 12 runs, bit-exact against the
  model on RTL and on both netlists; unit benches with the two latency
  assertions; mutants and coverage in CI.
- Lane: scan segment, clock gates with test enable, clock tree with its
  buffers sized for slew and the bank within 0.05 ns of its flops, shared
  ties, routing, antenna repair, fill cells, GDS, timing views written one
  corner per run on corner-scaled parasitics, abstract; SIGNOFF PASS, also
  under `--release`.
- Chip: placed on the routed lane's views; two scan chains; the planned clock
  distribution, balanced so that each unit's latest sink meets the lanes'
  latest flop (the chip's taps 0.08 ns short), with the test clock muxes on a
  tap of their own read in scan shift and early leaves trimmed up to the
  lanes' earliest flops; routing, antenna repair; an ECO stage on the routed
  database that sets each SRAM's clock against its flops, repairs setup to
  0.2 ns in function and hold to 0.05 ns in both modes, and a last round
  that resizes gates on the routed result; seal ring and fill that keeps 2
  um from the nets that set the timing; whole sign-off in both modes at
  every corner.
- Clocks, flat on the routed chip in function and scan shift: insertion
  3.043 ns and skew 0.535 ns in both; every SRAM within 0.074 ns of its
  launching and capturing flops.
- `rtl` passes: each RTL register has its partner in the netlist (16 of
  15,857 compare points rest on random cycles, as the check notes).
- The flow's parasitics match sign-off's: vias at the technology LEF's 20
  ohms a cut (the platform's script gave 2), and the one nominal extraction
  read at slow and fast with sign-off's capacitance scale.
- Own scripts: flat timing of both levels linked, flat clock insertion and
  skew in function and scan shift, SRAM useful skew, hold-buffer area,
  utilization, scan shift, four-state reset check, floorplan check,
  routing layers, lane pins against the pre-route abstract, fill timing;
  each seen failing once on a bad input or a real layout (`make own-bad`).
- The release layout rebuilds from committed files: `make -j2 signoff` in a
  clean clone of commit 12023f0 with an empty `build/` reproduced both levels'
  databases byte for byte, both sign-off verdicts and every figure, and
  `make own-bad` on that build caught each of its 7 bad inputs
  (`runs/release.rst`, "Rebuild from an empty build/").

Open (figures in `signoff/pending` and `runs/`):

- `routing`, a row starting with 'tool:': the command counts the 32 pad
  ports' single pins, on the kit's TopMetal2 bond pads, as nets above
  Metal5. All 32 items are such pins, none a wire or via; the check still
  counts them under `signoff` 1.6d (tried again on the release layout with
  `--only routing`, the same 32 items).
  `make own-layers` stands in: it fails on any signal or clock wire, via or
  special wire above Metal5 on either level, and passes.

Known weaknesses:

- The stricter antenna deck of the kit's notes for this flow, run once on
  the release GDS, marks one SRAM input gate (`A_DIN[8]` of
  `u_decoder.u_forward_low`) at a cumulative ratio of 201.5 against 200,
  within the 220 those notes let stand. The kit's own deck marks nothing,
  and `signoff`'s `antenna` check passes. ECO 1 puts a diode on that net,
  and the stricter deck marks nothing on the ECO's GDS. Neither deck runs in
  `make own` or CI.
- `rtl` compares functional mode only, with `scan_en`, `test_mode` and the
  lanes' `scan_in` held at 0: the test-mode logic (clock muxes, reset
  bypass, the `spi_cs_n` mask) rests on the bench's `test_mode` run, the scan
  shift and the scan-mode timing.
- The fill's effect is a bound: the fill is tied to ground in the own check,
  and the lanes' own nets get no keep-out (one lane endpoint among the chip's
  worst 25 moves by 0.20 ns, against 0.258 ns of lane slack). The own fill
  check reads the extraction without sign-off's corner scale, so its
  absolute slacks are not sign-off's; its differences are the figure.
- The clock balance carries three allowances read from one routed layout
  each (the chip's taps 0.08 ns short of the lanes' latest flop, the floor
  0.08 ns above their earliest, the SRAM goals 0.1 ns later), since the clock
  stage's global routes read the routed arrivals only within about 0.15 ns.
  The skew keeps 0.065 ns of the 0.6 ns limit, 0.034 ns with the fill's
  grounded bound; utilization keeps 0.03 points (1,300 um2) of the 53%.
- The ECO's function round times its changed nets on placement estimates,
  which read the metric loop 0.27 ns better than its routes did; the last
  round's gate resizing on the routed result makes that up (+0.116 ns).
- Seven surviving mutants rest on hand equivalence arguments, two of them only
  for an SPI clock of 10 MHz or below.
- CI places the chip on the lane's pre-route abstract, so the chip's early
  sign-off there reads no lane Liberty (12 of its 19 `constrained` items);
  `make signoff` reads the routed views.
- The lane's Liberty lumps each port-to-register path into one arc; the chip
  on the hand-off views reads up to 0.35 ns more setup slack into the lanes
  than flat timing (within the hand-off check's stated margin).
- The power check reads the SRAMs' access energy low, because it takes the
  kit's clock-pin conditions on `A_MEN`, `A_WEN` and `A_REN` as independent.
  Counted accesses give 0.10 mW for the six chip-level SRAMs (check 6 uW)
  and 4.98 mW for each lane's bank (check 2.68 mW), 53.64 mW in all on the
  workload (integration notes, "SRAM access power").
- Algorithm limits found in the model: 8 training symbols lose 3 to 4 of 40
  benign frames of 64 symbols (ECO 1's `TRAIN_LEN` = 16 lost none);
  `P_INIT` and `LAMBDA` ranges were narrowed for that reason (design
  specification, "Operating range"). In a side run of the model outside the
  project's runs, two-path frames at 30 dB failed after the first pass (six
  of six frames of 128 symbols at T = 8 and at T = 16, and of 64 symbols at
  T = 8), where 20 and 25 dB decoded; this is in the 1.0 arithmetic, not
  looked into further, and no run in `runs/` records it.
- The design has about 76,600 cells after synthesis (chip 38,875, each lane
  18,844) against the planned 32,000, which moved the die from 2,410 to
  2,754 um.

## ECO 1: training length

`TRAIN_LEN` (0x0A, reset 8) holds 8 or 16: a write of 16 or more stores 16,
any other value 8. Each frame latches it with `FRAME_LEN` at its first word,
and at 16 a frame has at least 32 symbols (a `FRAME_LEN` below 32 is taken
as 32), which keeps the interleaver's M at 32 or more. With `TRAIN_LEN` = 8
every frame, port and register but 0x0A behaves as in release 1.0. In the
model's operating-range run on 200 frames of 64 symbols at 12 dB, T = 8 lost
10, 8, 8 and 7 frames in passes 1 to 4 and T = 16 none
(`runs/eco1_training.rst`).

The change is a patch of the RTL and the bench in `eco/`, applied to copies
under `build/eco1`; `rtl/` and `tb/` stay at 1.0, and `make signoff` still
builds release 1.0 first. `make eco1` synthesizes the patched RTL, finds the
patch as edits of the 1.0 chip's final netlist (`flow/eco1/cones.py`: the
changed endpoints' cones, 47 old nets moved onto the new logic, among them
the soft mapper's product enable), proves the patched netlist equal to the
new synthesis at every endpoint (`make eco1-formal`), and places and routes
the edits on the 1.0 `final.odb` among locked cells. `make eco1-signoff`
runs the ECO's whole sign-off (`signoff/uruk_chip_eco1.toml`, with its
`[frozen]` table and goals) with `--record` and every own check on its
layout. The run record is `runs/eco1.rst`.

| target | limit | ECO 1 | run |
|---|---|---|---|
| ECO sign-off, both modes, every corner | SIGNOFF PASS | SIGNOFF OPEN, 30 passed; open: `routing` (its 'tool:' row) | ECO sign-off |
| cells added, removed | tens to a few hundred | 249 and 132 (4 flops, 1 diode and 21 repair buffers among the added); 704 nets routed again | ECO sign-off `frozen` figures |
| start cells moved, resized | none | 0 and 0 | ECO sign-off `frozen` figures |
| frozen: ports, pins, pin order, outline, placement, clock tree | unchanged but the listed cells | pass, 7 of 7 | ECO sign-off |
| `equiv` with the patched synthesis, `rtl` with the patched RTL | pass | pass, pass (14 of 15,869 points on random cycles) | ECO sign-off |
| setup, slow | 0 or more, with the fill's effect as margin | +0.117 ns; the fill's grounded bound -0.007 ns setup, +0.002 ns hold, skew +0.006 ns (largest -0.202 ns at a lane endpoint, as at 1.0) | ECO sign-off; `make eco1-own-fill-timing` |
| hold, fast | 0 or more | +0.047 ns | ECO sign-off |
| clock insertion and skew, function and scan shift | 3.5 ns, 0.6 ns | 3.053 ns and 0.542 ns in both | `make eco1-own-clocks`, `eco1-own-clocks-scan` |
| SRAM useful skew | at most 0.1 ns | largest 0.072 ns | `make eco1-own-clocks` |
| hold buffers | under 8% | 1.14% | `make eco1-own-area` |
| core utilization, flat | 53% | 52.997% (shown as 53.0%) | `make eco1-own-area` |
| static IR drop | at most 2% | 0.22% | ECO sign-off `ir` |
| cycles per symbol and pass, workload at T = 8 and at T = 16 (32 symbols) | at most 1,600 | 1,580 and 1,579 on RTL; 1,580 and 1,579 on the ECO chip's and the lane's final netlists together | bench; `make eco1-own-workload` |
| 1.0 bench, twelve runs at T = 8 | every run passes | pass on the ECO's RTL and both final netlists | `make eco1-own-bench10` |
| ECO bench: the 1.0 bench's twelve tests and eleven at T = 16, in twelve runs | every run passes, bit-exact | 12 of 12 (run `eco1_fold_bench`, commit def8885); `gatesim` 24 of 24 in the ECO sign-off, whose bench then held the workload and the eleven T = 16 tests, not rerun on the twelve-run grouping | ECO bench; ECO sign-off |
| coverage, lines and branches | 90% | 99.59% and 98.97% by the ECO bench alone | ECO bench run `eco1_fold_bench` |
| mutants, all modules and control | 26 of 30, 14 of 20 | 28 of 30 and 16 of 20 by the ECO bench alone (survivors 5, 15, 93, 95, 96 and 110, the 1.0 draw's, argued in the verification plan) | CI run of commit def8885 |
| scan shift through both chains | pattern out after the chain length | pass, 4,601 and 4,586 flops, 5,115 cycles | `make eco1-own-scan` |
| stricter antenna deck on the GDS | nothing marked | nothing marked (one gate at 201.5 on 1.0, cleared by a diode) | run once, `runs/eco1.rst` |
| hand-off views of the ECO chip | built and checked | 25 views, 20 of 20 checks pass (setup and hold on the views within +0.000 ns of flat, +0.350 ns into the lanes) | `make handoff-eco1` |

Open for ECO 1 and release 1.1:

- Release 1.1 is not cut: the release run from a clean checkout (`make
  signoff` with the ECO, then `signoff run --release` on the lane and on
  the ECO configuration) has not been made.
- `make signoff` on the ECO's commit rebuilt the lane's final database byte
  for byte, but not the chip's: from the chip's `eco_func` stage on the
  rebuild differs from release 1.0 (`runs/eco1.rst`), for the cause given
  under "Targets and results". The ECO was made on the release's own
  database.
- `routing:top_layer`, the 1.0 chip's 'tool:' row, stands for the ECO too.
- The ECO's whole sign-off ran with its earlier bench (the workload and
  the eleven T = 16 tests, with the 1.0 bench beside it as an extra bench,
  where the ECO bench alone caught 20 of 30 mutants). The ECO bench now holds
  all 23 tests in its twelve runs (bench, coverage and mutants pass on it,
  above); `gatesim` was not rerun on that grouping.

## Hand-off views

`make handoff` writes the views of both levels into `build/handoff/` from
their final databases and then checks them by use. A second run does nothing
unless a database or a script has changed.

| folder | `uruk_lane` | `uruk_chip` |
|---|---|---|
| `gds/` | the lane's GDS, as the chip merged it | sealed and filled |
| `lef/` | the routed lane's abstract that the chip read | outline with its 32 signal and 4 supply pins on the bond pads |
| `lib/` | slow, typ and fast, each written with one corner loaded | timing model at slow, typ and fast, in function, with no driving cell on the clock ports and the lanes by their Liberty |
| `verilog/` | final netlist, and with supply pins (`.pg.v`) | the same |
| `spef/` | slow, typ and fast | the same |
| `sdc/` | `func` and `scan`, read on the final netlist and written back | the same |
| `clocks/` | \- | insertion, skew and each SRAM's clock arrival against its launching and capturing flops, flat, in both modes at slow and fast |

The kit's extraction rules have one nominal set, so each level has one
extraction; its slow and fast SPEF carry a capacitance unit of 1.12 and 0.88
pF, as sign-off times those corners. `MANIFEST.tsv` lists every file with
its level, kind, corner or mode, size, sha256, the commit it was built from
and whether the tree was clean. The target fails when a check misses: the
lane's LEF and GDS must be identical to those that the chip's sign-off
configuration names, the SPEF to sign-off's own but for the date, and the
chip timed on the hand-off views must agree with flat timing in function at
slow and fast within 0.45 ns of setup and 0.10 ns of hold, over all paths and
over the paths into and out of the lanes. `make handoff-bad` runs the checks
on bad views, each of which must fail. The views need the whole sign-off runs
of the same databases (`make signoff` first).

On the release layout `make handoff`, run in a clean checkout of commit
63d559f, built its 25 views and passed its 20 checks (`runs/release.rst`).
The integration notes for the package and board team are in
`doc/integration.rst`.

## Layout of the repository

| path | content |
|---|---|
| `doc/` | specification (plan of record, floorplan, clocking, power), interface (pins, SPI, registers), unit interfaces, design review, verification plan, integration notes |
| `model/` | bit-accurate reference model in Python, which also generates `tests/cases/` |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench `uruk_tb.sv`, its extra cases and the unit benches in `tb/unit/` |
| `tests/` | model tests and generated vector cases |
| `eco/` | ECO 1: the RTL and bench patches, its T = 16 cases (generated by the model) and the proof's counterexample vectors |
| `flow/` | constraints and the OpenROAD stages of both levels, after ORFS synthesis; ECO 1's stages (`flow/eco1/`); hand-off views |
| `scripts/` | the own checks (`scripts/own/`), the floorplan check and the pinout generator |
| `signoff/` | sign-off configurations; the `*.limits.toml` files are the specification's limits |
| `designs/` | design descriptions read by sign-off |
| `runs/` | table of runs, records of runs that decided something, layout pictures |

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only
`SIGNOFF PASS` at every level is signed off. It also needs OpenROAD,
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator 5,
Icarus Verilog, KLayout with its Python module (`$PYTHON_EXE`), Python 3 and
the IHP SG13G2 kit (`$PDK_ROOT`).

## Test command

    bash .ci/run

This installs what it uses, makes ECO 1's patched copies of the RTL and the
bench, then runs four groups of steps side by side and prints one summary
line. The first group runs the model tests, the unit benches with the
four-state reset check, `signoff run --only lock,design,bench` on the lane
and `--only lock,design,bench,coverage` on the chip, then ECO 1's patched
unit benches and `--only lock,design,bench,coverage` on its configuration.
The second and third run the mutants of the chip and of ECO 1, each on four
cores. The fourth builds the lane to placement and its abstract, places the
chip on that abstract, and runs `signoff run --early` on each placed
database and the floorplan check. Each step's log is in `build/ci`. A clean
run of commit def8885 took about 25 minutes (14 steps passed), over the
20-minute aim: ECO 1's mutants took 1,198 s, and the first group 1,470 s,
of which ECO 1's bench and coverage 842 s.

CI does not route the lane. `make signoff` does, and `make own-lane-pins`
then holds the routed lane's pins to the abstract's.

## Build

    make lane-final                 # lane: synthesis to GDS and the routed lane's views
    make chip-place                 # chip: synthesis to detailed placement on those views
    make chip-early chip-check      # early sign-off and the floorplan check
    make chip-final                 # chip: clock tree, routing, ECO, GDS with seal ring and fill
    make signoff                    # both levels to GDS, whole sign-offs recorded, own checks, then ECO 1's
    make eco1                       # ECO 1 on the 1.0 chip's final database: patch, proof, GDS
    make eco1-signoff               # ECO 1's whole sign-off recorded and its own checks
    make handoff                    # hand-off views and their checks, after make signoff
    make handoff-eco1               # the same for the ECO 1 chip
    make own-fill-timing            # the fill's effect on timing, after make signoff
    make eco1-own-fill-timing       # the same on the ECO 1 layout
    make own-bad                    # each own check on a bad input

Stages run on 4 threads (the detailed routers on 8), so that runs repeat
exactly, but for the chip's `eco_func` stage (see "Targets and results").
Nothing that a stage builds is committed: `build/` holds every database,
netlist, SPEF, Liberty, LEF, GDS and log. The generated files that are
committed name their generator: the model's cases, the ECO's counterexample
vectors (`eco/vectors.txt`) and `[frozen]` table
(`signoff/uruk_chip_eco1.frozen.toml`), and the release's stage hashes.
