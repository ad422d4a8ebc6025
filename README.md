# Verona-LLRF

Verona-LLRF is the feedback core of an RF station controller: a storage-ring cavity field controller
with one-turn comb feedback. It takes three calibrated 16-bit IQ streams at 120 MS/s (two cavity
probes and the klystron output), closes a proportional-integral loop with complex gain on the vector
sum, adds a one-turn comb correction and a learned feedforward correction per sample position,
corrects the klystron's gain and phase through a slow polar loop, and sends one 16-bit IQ drive sample
per cycle to the DAC interface. It is one flat block, `llrf`, in IHP SG13G2 at 120 MHz with six SRAM
macros, configured over APB4 and frozen for readback by timing-system fault events.

![Layout of release 1.1: the six SRAM macros around the core of the compact outline, the flops coloured by unit](runs/layout.png)

The picture is the database of release 1.1 (run r15), drawn by `make picture`: capture buffers on the
north edge, comb error history west, comb output history east, feedforward tables south with the clock
entry between them. Each unit's flops take its colour and other cells are grey. `runs/routed.png` shows
the same database with its wires.

## Releases

| Release | Outline | Die | Run | Commit of the release run | Verdict |
|---|---|---|---|---|---|
| 1.0 | `OUTLINE=base` | 2,152.625 x 1,432.635 um, 3,083,926 um2 | r12 | c9defb6 (records at c17782e) | SIGNOFF PASS with `--release`, 30 checks |
| 1.1 | `OUTLINE=compact`, the default | 2,062.5 x 1,375.0 um, 2,835,938 um2 | r15 | 6e5b397 (ECO a7d6bc4) | SIGNOFF PASS with `--release`, 30 checks; `make checks` fails the slow timing model |

Each release is rebuilt by `make signoff RELEASE=1` in a checkout of its commit, with `OUTLINE=compact`
for release 1.1, since the compact outline became the default only after it. Release 1.0 was tagged
`v1.0` in its working copy, but no tag reaches the repository, so this table gives the commits.

Release 1.1 recovers area. The RTL, constraints and testbench are those of release 1.0, and only the
floorplan, pin plan, supply feed, placement, clock tree, routing and ECO changed. The compact outline keeps
the macros, their halos and channels, and takes its 8% out of the standard-cell region between them
(plan, section Area and core size). The drive registers are now fixed next to their pins in both
outlines, and the ECO repairs hold after every resize and buffers clock sinks at the end of long leaf
wires.

Run r13 ran the whole flow of the compact outline from an empty build folder as one `make signoff
OUTLINE=compact` (commit 5f34ae6). Its sign-off failed the clock slew of nine capture registers (171.6 ps
of 150 ps at the typical corner), and the run was stopped. Run r15 reran only the ECO stage of that
database with the clock-sink repair (commit a7d6bc4), and `make signoff OUTLINE=compact` ended SIGNOFF
PASS (29 checks pass). `make checks` then passed six of its seven checks on the same database and
failed the timing-model check at the slow corner (see Open items). The release run, `signoff run
signoff/llrf_compact.toml --release` in a clean checkout of commit 6e5b397, which adds the record,
ended SIGNOFF PASS: 30 checks pass, the record check among them. The records are
[runs/r13_compact_outline.rst](runs/r13_compact_outline.rst) and [runs/r15_release.rst](runs/r15_release.rst).
Figures in this README come from commits c9defb6 (release 1.0, run r12) and 6e5b397 (release 1.1, run
r15) and the runs that they name.

## Targets and results

The commit of each run is in [runs/README.rst](runs/README.rst): r12 is commit c9defb6 on r11's
database, r15 is commit a7d6bc4 (record at 6e5b397) on r13's database.

| Target | Specification | Release 1.0 (r12) | Release 1.1 (r15) |
|---|---|---|---|
| Drive samples per 1,000 cycles | at least 1,000 | 1,000 | 1,000 |
| Latency, probe port to drive port | at most 12 cycles | 9 cycles | 9 cycles |
| Integrator accumulate and saturate | one cycle | one cycle (stage 5, RTL) | same RTL |
| Standard cells | about 32,000 (estimate) | 56,285 logic cells at `COMB_TAPS` = 3; the size check allows 96,000 | 56,285 |
| Die area | 3,083,926 um2 at most; 2,837,000 for the compact outline | 3,083,926 um2 | 2,835,938 um2 |
| Shape | width 1.5 times height | 1.503 | 1.500 |
| Utilization at the floorplan | 56% (1.0 outline); the compact outline's own 61.5% | 56.35% (r11) | 61.52% (r13) |
| Placed clk_dsp WNS, slow corner | -0.42 ns or better | -0.326 ns legalized, +0.001 ns repaired (r11) | -0.774 ns legalized, +0.006 ns repaired (r13) |
| clk_dsp insertion delay | at most 2.7 ns | 2.320 ns routed | 2.363 ns routed |
| Skew among unscheduled flops | at most 0.6 ns | 0.227 ns routed | 0.246 ns routed |
| Scheduled offsets (S1, S2 at -0.8 ns) | at most 1.0 ns, within 150 ps | -0.795 to -0.839 ns routed; both loops net to 0.000 ns | -0.806 to -0.839 ns routed; both loops net to 0.000 ns |
| Setup, routed, both modes, every corner | met | func +0.215 ns (slow); shift +26.214 ns | func +0.148 ns (slow); shift +26.315 ns |
| Hold, routed, both modes, every corner | met | +0.038 ns (output `drive_q[5]`), +0.057 ns between registers | +0.032 ns (`test_si[0]`, shift), +0.047 ns (output `drive_q[14]`), +0.057 ns between registers |
| Hold buffers | under 8% of cell area | 0.54% (315 delay cells) | 0.53% (309 delay cells) |
| Static IR drop per rail | at most 3% | 0.325% on VDD, 0.317% on VSS | 0.313% on VDD, 0.311% on VSS |
| Power on the workload, typical corner | not a target | 120.4 mW | 120.5 mW |
| Mutants caught | 85% of 30, 70% of 20 control | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 |
| Coverage of lines and branches | 90% | 99.21% lines, 98.80% branches | 99.21%, 98.80% |
| Global-route overflow, router violations | none | 0, 0 (r11, r12) | 0, 0 (r13, r15) |
| Slew, capacitance at macro and port pins | Liberty limits | met; worst SRAM input 0.413 of 0.595 ns | met; worst SRAM input 0.437 of 0.595 ns |
| DRC, LVS | no marker, match | 0 markers from the kit's 590 main rules; LVS 11 of 11 | 0 markers, 590 main rules; LVS 11 of 11 |
| Scan | full scan, shift and capture | 8 chains shift; capture of each clock matches all 4,929 flops | 8 chains shift; capture of each clock matches all 4,929 flops |
| Timing models | match the block | 245 ports per corner within 10 ps | typical and fast within 10 ps; **slow fails**: 62 misses, up to 11.3 ps on early arrivals of `apb_prdata` |

## Open items

- Timing model at the slow corner. `make timing-model-check` fails on release 1.1: the slow model gives the
  early arrivals of `apb_prdata` and `apb_pslverr` up to 11.3 ps later than the block, over the check's
  10 ps (62 misses; typical and fast pass). The model keeps one clock-to-output table from the late
  paths, so it is optimistic for hold at these outputs by that much. Release 1.0's largest difference was
  8.7 ps. `make checks` therefore ends with this one check failed (run r15).
- Placed slack of the compact outline. Legalized, the worst clk_dsp path was at -0.774 ns (run r13),
  beyond the -0.42 ns that the plan allows before repair. Three weak gates on long wires of the stage 6
  adder, from the PI unit west of the centre to the sum stage east of it, lose about 2.2 ns, and
  placement repair mended it with 12 changes (+0.006 ns). The run was let go on, and setup ends at
  +0.148 ns.
- Setup margin. +0.148 ns is under release 1.0's +0.215 ns, on the same PI to sum path; the ECO sizes up
  to 0.15 ns and no further (run r15 record, section Margins).
- Output hold. With the drive registers at their pins the output hold of the drive ports is +0.047 ns
  (`drive_q[14]`), set by the hold repair's margin, not the +0.162 ns of run r08. A larger hold margin on
  these ports would be needed to get it back.
- Shift-mode hold at `test_si[0]`. The ECO repairs hold in mode `func` only, and the path from `test_si[0]`
  to the first flop of chain 0 is at +0.032 ns (compact) and +0.014 ns (1.0 outline, run r14).
- Probe registers. The plan said that every port is registered next to its pin. The flow fixes only the
  drive registers there; the klystron input's stage 1 registers lie up to 1.92 mm from their pins (run
  r15, median of the probe registers 633 um, and likewise in r12). Probe setup is met, but the input
  timing depends on the placement.
- SRAM inputs before the tree. In both outlines placement buffered `u_capture.u_buffer0.u_macro/A_DIN[2]`
  on top of the error history, and legalization moved the buffer 251 um away, so the pin stood at 103% of
  its slew limit until global routing repaired it (runs r13 and r14).
- One command from an empty folder. Release 1.1, like 1.0, is a full run from an empty folder (r13) whose ECO stage
  was rerun after a fix (r15); no single `make signoff` from an empty folder has produced its database.
- The kit's extra DRC rules and its density rules were not run, as for every release above 10,000
  cells, and the block has no fill. The chip must run them; see [doc/integration.rst](doc/integration.rst).
- One mutant survives, `u_comb.write_allowed` stuck at 1. The test notes (`tb/notes.rst`) argue that no
  legal input tells it apart, against the clear-sweep rule of the design and plan; this is an analysis,
  not a proof. Sign-off proves the second former survivor, `u_apb.u_commit_ack_sync.stage1` without
  reset, equivalent.
- The scan capture test holds the SRAM read data at fixed values and runs without delays, so it does
  not exercise the macros or the capture timing, and it uses one pattern per clock.
- The timing models carry no OCV derate, cover mode `func` only, and cannot carry the block's
  latency-free `set_max_delay` bounds (resets, `test_si`, crossings).
- The planned size of 32,000 cells is corrected by the first synthesis, as run r01 explains. The locked
  limits give `cells = 64000`, so the size check allows 96,000 cells and does not hold the design to the
  requirements' estimate.

## Hand-off views

`make views` builds the views of the block drop into the outline's build folder (`build/compact/handoff/`
for the compact outline, `build/handoff/` for the 1.0 outline) from the signed-off database (`7_eco`)
and the sign-off run in `build/signoff/llrf-compact` or `build/signoff/llrf`, with `manifest.csv`
giving each file's size and sha256. None of them is committed; each release record lists the sums.

| File | View |
|---|---|
| `llrf.gds` | The ECO's GDS |
| `llrf.lef` | Abstract: signal pins on their edges and layers, the TopMetal2 straps as `VDD` and `VSS` pins, obstructions over Metal1 to Metal5 and TopMetal1 |
| `llrf_slow_1p08V_125C.lib`, `llrf_typ_1p20V_25C.lib`, `llrf_fast_1p32V_m40C.lib` | Timing models in mode `func`, one session a corner, clock insertion in the arcs, no port driver |
| `llrf.v`, `llrf.pg.v` | Netlists without and with supply pins, fill left out |
| `llrf_slow_1p08V_125C.spef`, `llrf_fast_1p32V_m40C.spef` | Sign-off's extraction |
| `llrf_func.sdc`, `llrf_shift.sdc` | The constraints with their port budgets, resolved on the routed tree |
| `skew_schedule.csv`, `skew_arrivals.csv` | The skew schedule and the routed arrivals that its check read |

`make timing-model-check` compares every port of each model with the block's own timing at the same
corner, within 10 ps. [doc/integration.rst](doc/integration.rst) is the guide for the chip team.

## Building and testing

The test command, which CI runs from `.ci/run`:

    make -j3 ci NUM_CORES=8

It runs the model's self-test, checks that the committed vector cases are the model's output and that
the compact outline's supply feed is the generator's output, builds the documents, runs `signoff run
--only lock,design,bench,coverage,mutants`, runs the flow of the default outline through detailed
placement with the floorplan check and `signoff run --early` on the placed database, and shows that the
floorplan check fails on a rotated macro, on a moved outline and on a drive register away from its pin.

`OUTLINE` selects the outline for every target: `compact` (release 1.1, the default) builds in
`build/compact/` and signs off with `signoff/llrf_compact.toml`, and `base` (release 1.0) builds in
`build/` and signs off with `signoff/llrf.toml`. A release runs the whole flow, records the sign-off
figures, and then signs off again against that record, which `signoff run --release` compares with:

    make signoff NUM_CORES=8             # flow, ECO, sign-off with --record, own checks
    git commit runs/signoff.csv          # the record of this database
    make signoff RELEASE=1 NUM_CORES=8   # every stage up to date, sign-off with --release
    make views

Other targets:

| Target | What it does |
|---|---|
| `make` | Synthesis, floorplan, scan replacement, power grid, placement and placement repair, in `build/compact/flow` |
| `make placed-timing` | Slow-corner WNS, TNS and failing endpoints per clock on the placed database |
| `make cts route final gds` | The later stages, each restarted only when its inputs change |
| `make eco eco-gds` | Sign-off's parasitics of the final database, the ECO on it (`7_eco.odb`) and its GDS |
| `make signoff` | The whole flow with the ECO, `signoff run --record` with the outline's configuration, then the project's own checks |
| `make checks` | The own checks: scan shift, scan capture, four-state reset, hold-buffer share, skew schedule, floorplan, timing model |
| `make views` | The hand-off views and their manifest |
| `make picture`, `make routed-picture` | `runs/layout.png` and `runs/routed.png` from the signed-off database |
| `make power-sources` | Writes `signoff/llrf_compact.power.toml` from the compact outline's core |
| `make cases` | Regenerates `tests/cases/` from the reference model |
| `make bench` | The bench alone under `signoff` |

Each own check has a fault target (`check-floorplan-fault`, `check-schedule-fault`, `scan-sim-fault`,
`scan-capture-fault`, `reset-xcheck-fault`, `timing-model-check-fault`) that shows it failing on a bad
input.

## Tools

The project needs these installed tools:

- `signoff`, the sign-off command, which judges the design, bench, constraints and layout; only its
  SIGNOFF PASS signs the design off
- OpenROAD-flow-scripts with OpenROAD (built with its GUI, drawn offscreen for the routed picture),
  OpenSTA (`sta`) and Yosys (`read_slang`), at `$FLOW_HOME`
- KLayout, which streams the ECO database to GDS
- the IHP SG13G2 PDK at `$PDK_ROOT/ihp-sg13g2`, with its SRAM macros
- Verilator 5 and Icarus Verilog
- Python 3.11 with docutils, and ImageMagick for the pictures

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | The self-checking testbench, its notes, and the scan and reset simulations |
| `model/` | The bit-exact reference model and the generator of `tests/cases/` |
| `constraints/` | SDC for the modes `func` and `shift`, the flow's SDC and the skew schedule |
| `flow/` | ORFS settings, one file for each outline, and the project's hooks: floorplan, pins, output stage, power grid, scan, clock tree, routing, ECO, views |
| `mk/` | Make rules of the views, the timing-model check and the scan capture test |
| `scripts/` | The project's own checks and the run excerpts |
| `signoff/` | The sign-off configuration of each outline, the settings common to both, the compact outline's supply feed and the locked limits |
| `doc/` | The specification (`plan.rst`), the interface (`interface.rst`), the review table and the integration guide |
| `runs/` | The table of runs, the run records, the pictures and the sign-off record |

Flat timing across a hierarchy does not apply here: the design is one flat level, so the sign-off
timing of `llrf` is the whole of it.
