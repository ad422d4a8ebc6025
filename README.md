# Verona-LLRF

Verona-LLRF is the feedback core of an RF station controller: a storage-ring cavity field controller
with one-turn comb feedback. It takes three calibrated 16-bit IQ streams at 120 MS/s (two cavity
probes and the klystron output), closes a proportional-integral loop with complex gain on the vector
sum, adds a one-turn comb correction and a learned feedforward correction per sample position,
corrects the klystron's gain and phase through a slow polar loop, and sends one 16-bit IQ drive sample
per cycle to the DAC interface. It is one flat block, `llrf`, in IHP SG13G2 at 120 MHz with six SRAM
macros, configured over APB4 and frozen for readback by timing-system fault events.

![Layout of release 1.3: the six SRAM macros around the core of the compact outline, the flops coloured by unit and the cells of the drive mute ECO marked](runs/layout.png)

The picture is the database of release 1.3 (run r26), drawn by `make picture`: capture buffers on the
north edge, comb error history west, comb output history east, feedforward tables south with the clock
entry between them. Each unit's flops take its colour, other cells are grey, and the cells that the
drive mute ECO added are marked in magenta. `runs/routed.png` shows the same database with its wires.

## Releases

| Release | Outline | Die | Run | Commit of the run; of the release run | Verdict |
|---|---|---|---|---|---|
| 1.0 | `OUTLINE=base` | 2,152.625 x 1,432.635 um, 3,083,926 um2 | r12 | c9defb6; records at c17782e | SIGNOFF PASS with `--release`, 30 checks |
| 1.1 | `OUTLINE=compact` at 1c654fd | 2,062.5 x 1,375.0 um, 2,835,937.5 um2 | r18 | c807c76; record at 547a367 | SIGNOFF PASS with `--release`, 30 checks; `make checks` passes |
| 1.2 | `OUTLINE=compact` at 88e8779 | 2,062.5 x 1,375.0 um, 2,835,937.5 um2 | r23 | 0b5b600; record at 88e8779 | SIGNOFF PASS with `--release`, 30 checks; `make checks` passes; 101.33 mW |
| 1.3 | `OUTLINE=compact`, the default: release 1.2 and the drive mute ECO | 2,062.5 x 1,375.0 um, 2,835,937.5 um2 | r26 | 6e2d9a7; no release run | Not signed off: SIGNOFF FAIL, one new path at -0.116 ns of setup; four checks open on the locked testbench |

Each release is rebuilt by `make signoff RELEASE=1` in a checkout of its commit, where the default
outline is the release's own. Release 1.0 was tagged `v1.0` in its working copy, but no tag reaches the
repository, so this table gives the commits.

Main's default build, `make signoff`, is release 1.3, which is not signed off. Release 1.1 rebuilds from
commit 1c654fd, whose flow is that of c807c76 and which holds release 1.1's records; release 1.2 rebuilds
from commit 88e8779, whose flow is that of 0b5b600 and which holds release 1.2's records. On main, `make
eco-gds` still builds release 1.2's database (`7_eco`), since release 1.3 starts from it.

Release 1.3 adds the drive mute (`CONTROL[5]` `fault_mute`, `STATUS[7]` `muted`; interface
specification, section Drive mute) as a functional ECO on release 1.2's routed database, so the pins,
outline, abstract and clock entry stay release 1.2's. The RTL of release 1.2 stays in `rtl/`, and the
change is `eco/fault_mute.patch`, which make applies to a copy in `build/fault-mute/rtl`. `make mute`
synthesizes the patched RTL, copies the cones of the changed registers into `7_eco`, sweeps 15 dead
gates, joins the three new registers to clock leaves, resets and scan chains, buffers the new loads of
release 1.2's nets beside their drivers, and places, repairs and routes the change with every cell of
release 1.2 locked (plan, section Drive mute ECO). `signoff/llrf_mute.toml` signs it off with a
`[frozen]` table against release 1.2's database and release 1.3's netlist for equivalence.

Run r26 (`make signoff NUM_CORES=8` at commit 6e2d9a7, in a build folder where release 1.2's stages
were built from empty at ea8e076 with every stage key and `7_eco.def` equal to run r23's) ended SIGNOFF
FAIL: 25 checks pass, among them frozen (cells_added 442, cells_removed 15, cells_resized 0,
cells_moved 0, nets_rerouted 979), equivalence, DRC, LVS, electrical, clocks, power (101.43 mW) and the
goals, and one path of the new `rb_data[7]` cone misses setup by 0.116 ns at the slow corner. The ECO
stage took 2,615 s against 7,007 s for release 1.2's flow through its ECO in the same folder. The
record is [runs/r26_mute_release.rst](runs/r26_mute_release.rst), with the trials of run r24 and the
first sign-off, run r25, beside it.

Release 1.2 recovers power on the compact outline. The RTL, constraints, testbench, outline, macros, halos
and pin edges are those of release 1.1. The clock tree is sized to its loads (`sg13g2_buf_2` leaves,
`sg13g2_buf_2` to `sg13g2_buf_8` trunk cells, `sg13g2_buf_16` only in the SRAM clock branch and at
the scan clock, no dummy loads), the probe registers are fixed next to their
west pins, placement keeps the SRAM input buffers off the macros, and the ECO repairs hold in both modes.
On the workload it draws 101.33 mW at the typical corner, 15.9% under release 1.1's 120.46 mW and under
the goal of 111.0 mW, which its sign-off configuration adds. Nearly all of the saving is the clock
network's (29.84 to 11.02 mW), and the macros, registers and logic are within 0.31 mW of release 1.1.

Run r23 built release 1.2 in one command: `make signoff NUM_CORES=8` in a clean checkout of commit
0b5b600 with an empty build folder ran the whole flow and the ECO, and its sign-off ended SIGNOFF PASS
(29 checks pass, the power and both die-area goals among them). `make checks`, in the same command,
passed all eight own checks on the same database. The release run, `signoff run
signoff/llrf_compact.toml --release` in a clean checkout of commit 88e8779, which adds r23's record, on
the same build folder, ended SIGNOFF PASS: 30 checks pass, the record check among them. The record,
with release 1.1 against release 1.2, is [runs/r23_release.rst](runs/r23_release.rst), and the power
split by group, unit and clock-tree level is [runs/r23_power.txt](runs/r23_power.txt).

Release 1.1 recovered area. The RTL, constraints and testbench are those of release 1.0, and only the
floorplan, pin plan, supply feed, placement, clock tree, routing and ECO changed. The compact outline keeps
the macros, their halos and channels, and takes its 8% out of the standard-cell region between them
(plan, section Area and core size). The drive registers are fixed next to their pins in both outlines. The
ECO buffers clock sinks at the end of long leaf wires, sizes setup paths to a margin of 0.25 ns, and
repairs hold after every resize, with 0.15 ns more at the drive ports.

Run r18 built release 1.1 in the same way: `make signoff NUM_CORES=8` in a clean checkout of commit
c807c76 with an empty build folder ran the whole flow and the ECO, and its sign-off ended SIGNOFF PASS
(29 checks pass, both die-area goals among them). `make checks`, in the same command, passed all seven
own checks on the same database. The release run, `signoff run signoff/llrf_compact.toml --release` in a
clean checkout of commit 547a367, which adds r18's record, on the same build folder, ended SIGNOFF PASS:
30 checks pass, the record check among them. The record is [runs/r18_release.rst](runs/r18_release.rst).

Earlier runs of the compact outline: r13 ran the whole flow (commit 5f34ae6) and failed the clock slew of
nine capture registers; r15 reran only its ECO stage with the clock-sink repair and passed with +0.148 ns
of setup and +0.047 ns of output hold; r16 showed that one `make signoff` at commit fd9453e gives r15's
database byte for byte, and passed; r17 tried the ECO's new margins on that database. Their records are in
[runs/](runs/README.rst). Run r19 tried eight clock trees on r18's placement, r20 took the chosen one
through global routing, r21 tried the placement fixes of release 1.1's review, and r22 built release
1.2's flow to routing and tried the ECO's power recovery, which broke the electrical limits and stays off.
Figures in this README come from commits c9defb6 (release 1.0, run r12), c807c76 (release 1.1, run r18),
0b5b600 (release 1.2, run r23) and 6e2d9a7 (release 1.3, run r26) and the runs that they name.

## Targets and results

The commit of each run is in [runs/README.rst](runs/README.rst): r12 is commit c9defb6 on r11's
database, r18 is commit c807c76 and r23 commit 0b5b600, each from an empty build folder, and r26 is commit
6e2d9a7 on release 1.2's stages built from an empty folder at ea8e076.

| Target | Specification | Release 1.0 (r12) | Release 1.1 (r18) | Release 1.2 (r23) | Release 1.3 (r26) |
|---|---|---|---| --- | --- |
| Drive samples per 1,000 cycles | at least 1,000 | 1,000 | 1,000 | 1,000 | 1,000 |
| Latency, probe port to drive port | at most 12 cycles | 9 cycles | 9 cycles | 9 cycles | 9 cycles |
| Integrator accumulate and saturate | one cycle | one cycle (stage 5, RTL) | same RTL | same RTL | same RTL; the mute leaves the loops alone |
| Standard cells | about 32,000 (estimate) | 56,285 logic cells at `COMB_TAPS` = 3; the size check allows 96,000 | 56,285 | 56,285 | 56,309 |
| Die area | 3,083,926 um2 at most; 2,837,000 for the compact outline | 3,083,926 um2 | 2,835,937.5 um2 | 2,835,937.5 um2 | 2,835,937.5 um2 |
| Shape | width 1.5 times height | 1.503 | 1.500 | 1.500 | 1.500 |
| Utilization at the floorplan | 56% (1.0 outline); the compact outline's own 61.5% | 56.35% (r11) | 61.52% (r18, as r13) | 61.52% | release 1.2's floorplan |
| Placed clk_dsp WNS, slow corner | -0.42 ns or better | -0.326 ns legalized, +0.001 ns repaired (r11) | -0.774 ns legalized, +0.006 ns repaired (r18, as r13) | -0.355 ns legalized, -0.010 ns repaired (r23, as r22; `make placed-timing`, which reads r18 at -0.774 and -0.005 ns) | release 1.2's placement; the ECO's new cells read -0.764 ns placed and +0.117 ns repaired (estimates) |
| clk_dsp insertion delay | at most 2.7 ns | 2.320 ns routed | 2.382 ns | 2.190 ns (2.275 ns on sign-off's extraction) | 2.193 ns (ECO's extraction) |
| Skew among unscheduled flops | at most 0.6 ns | 0.227 ns routed | 0.265 ns | 0.375 ns (0.409 ns on sign-off's extraction) | 0.379 ns (0.414 ns in sign-off's clock check) |
| Scheduled offsets (S1, S2 at -0.8 ns) | at most 1.0 ns, within 150 ps | -0.795 to -0.839 ns routed; both loops net to 0.000 ns | -0.806 to -0.839 ns; both loops net to 0.000 ns | S1 -0.801 to -0.818 ns, S2 -0.908 and -0.898 ns (S1 -0.833 to -0.851, S2 -0.940 and -0.930 ns on sign-off's extraction); both loops net to 0.000 ns | S1 -0.801 to -0.818 ns, S2 -0.908 and -0.899 ns (ECO's extraction); both loops net to 0.000 ns |
| Setup, routed, both modes, every corner | met; not below release 1.0 without a written reason | func +0.215 ns (slow); shift +26.214 ns | func +0.212 ns (slow, 3 ps under 1.0, on the stage 6 path, run r18 record); shift +26.315 ns | func +0.254 ns (slow); shift +26.071 ns | **missed**: func -0.116 ns (slow, new `rb_data[7]` cone); +0.136 ns on release 1.2's worst path; shift +26.086 ns |
| Hold, routed, both modes, every corner | met | +0.038 ns (output `drive_q[5]`), +0.057 ns between registers | +0.032 ns (`test_si[0]`, shift), +0.057 ns between registers, +0.147 ns at outputs (`apb_prdata[2]`) | +0.061 ns (fast, both modes, between registers), +0.074 ns at `test_si[4]`, +0.176 ns at outputs (`apb_prdata[24]`) | +0.064 ns (fast, both modes); new paths +0.216 ns (ECO's extraction) |
| Drive outputs | no port driver resized by the ECO; output hold near r08's +0.162 ns (fast) | 20 port drivers resized; +0.038 ns | none resized; +0.173 ns (`drive_q[10]`) | none resized; +0.240 ns (`drive_i[4]`) | no port driver touched; 32 drive registers take the mute gate on D |
| Hold buffers | under 8% of cell area | 0.54% (315 delay cells) | 0.54% (318 delay cells) | 0.61% (341 delay cells) | 0.60% (341 delay cells) |
| Static IR drop per rail | at most 3% | 0.325% on VDD, 0.317% on VSS | 0.313% on VDD, 0.311% on VSS | 0.241% on VDD, 0.242% on VSS | 0.242% |
| Power on the workload, typical corner | recorded beside release 1.0; at most 111.0 mW for release 1.2 | 120.4 mW | 120.5 mW | 101.33 mW (goal at most 111.0 mW) | 101.43 mW (goal at most 111.0 mW) |
| Mutants caught | 85% of 30, 70% of 20 control | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 | open in the release configuration; 29 of 30, 20 of 20 without the locked `test=apb` (`make mute-function`) |
| Coverage of lines and branches | 90% | 99.21% lines, 98.80% branches | 99.21%, 98.80% | 99.21%, 98.80% | open; 99.1%, 97.9% without the locked `test=apb` |
| Global-route overflow, router violations | none | 0, 0 (r11, r12) | 0, 0 (r18) | 0, 0 (r23) | 0 router violations (r26) |
| Slew, capacitance at macro and port pins | Liberty limits | met; worst SRAM input 0.413 of 0.595 ns | met; worst SRAM input 0.445 of 0.595 ns | met; worst SRAM input 0.418 of 0.595 ns | met (electrical 19 of 19) |
| DRC, LVS | no marker, match | 0 markers from the kit's 590 main rules; LVS 11 of 11 | 0 markers, 590 main rules; LVS 11 of 11 | 0 markers, 590 main rules; LVS 11 of 11 | 0 markers, 590 main rules; LVS 11 of 11 |
| Scan | full scan, shift and capture | 8 chains shift; capture of each clock matches all 4,929 flops | 8 chains shift; capture of each clock matches all 4,929 flops | 8 chains shift; capture of each clock matches all 4,929 flops | 8 chains shift; capture of each clock matches all 4,932 flops |
| Timing models | match the block | 245 ports per corner within 10 ps | 245 ports per corner within 2.1 ps | 245 ports per corner within 1.9 ps | see the views of run r26 |

## Open items

- Release 1.3 is not signed off. In run r26 the new cone of `u_config.rb_data[7]` (the STATUS readback of
  `muted`) misses setup by 0.116 ns at the slow corner: its gates sit at the centres of their pins across
  the capture and configuration logic, and single-drive gates drive up to 169 fF. The ECO repaired it on
  placement estimates and read +0.508 ns through new cells after routing on its own nominal extraction,
  0.62 ns more than sign-off's slow-corner extraction gives. A sizing round on the routed database with
  sign-off's parasitics, limited to the new cells as in release 1.2's ECO, and a wider margin for new
  paths before routing are the fix; neither has been run.
- Release 1.2's worst path (`u_turn.position[1]` to `u_comb.history_write_data[26]`) is at +0.136 ns in
  release 1.3, under release 1.1's +0.212 ns: the cones still load `position[1]` through the buffer
  beside its driver, and the router rerouted 979 nets, 395 more than the ECO dropped.
- The locked testbench's `test=apb` writes all ones to `CONTROL` and expects bit 5 to read 0, where
  release 1.3 defines `CONTROL[5]` as `fault_mute`. Its run fails on release 1.3, so `bench`, `coverage`,
  `mutants` and `gatesim` of `signoff/llrf_mute.toml` stand in `signoff/pending` until the specification's
  lock takes the mask 0x3F. `make mute-function` measures coverage and mutants without that run (run
  r26: 99.1% of lines, 97.9% of branches, 29 of 30 and 20 of 20 mutants); this signs nothing off. No
  `--release` run was made of release 1.3.
- No draw of the mutant check placed a mutant in the new logic: the default draw and seeds 1 to 6 of
  `make mute-function` (seeds 4 to 6 run for run r26's record) did not. Seeds 4 and 5 left survivors in
  release 1.2's logic that the default draw does not show, among them `u_event_rx.fault_idle` stuck at 1,
  `u_event_rx.u_fault_sync.stage2` without reset and `u_apb.write_staged` stuck at 1 for `FF_GAIN`; they
  need better tests. Seed 5's draw fails the bar at 25 of 30.
- After a mute, the comb averages and feedforward tables learn from the undriven cavity until the first
  restart commit loads, and a fault taken at the boundary of a rearm commit is released with the buffers
  (review table, R40 and R41). Both are left to the controller, as the interface specification says.
- Power recovery from sized-up logic (release 1.2's work item on the logic) is not done, in the flow or in
  the ECO. The flow's `RECOVER_POWER` step stops with STA-0103, since its `report_power` needs a scene
  when the slow and fast corners are both loaded (run r20). The ECO's recovery, tried in run r22, resized
  1,198 cells but left SRAM inputs at up to 1.98 ns of slew and one register driving 409 fF, and
  `repair_design` after it stopped with RSZ-0074 on the routed database; sign-off then read 101.16 mW,
  0.17 mW under run r23 on the same routed database without it. The recovery is off by default (`ECO_RECOVER_POWER=0`),
  and the combinational logic draws what it drew in release 1.1 (12.83 mW, run r23).
- 2,186 registers toggle in under 1% of their clock cycles and draw 11.39 mW with their leaf
  buffers (run r23). Only enables in the RTL could gate them; the goal closes without that, so the RTL is
  unchanged and they are the reserve for a later release.
- The skew among unscheduled registers rose from 0.265 ns to 0.375 ns with the new tree (0.409 ns on
  sign-off's extraction, limit 0.6 ns), and the S2 offsets lead their plan by 98 and 108 ps, or by 130
  and 140 ps on sign-off's extraction, of the 150 ps window. They are the scheduled pins nearest to
  their limit (run r23): with the branch unchanged, registers clocked about 10 ps later would bring them to it.
- Release 1.1's review findings are closed in release 1.2 (run r23): the probe registers lie within 62 um
  of their pins (median 44 um), placed slack is -0.355 ns legalized against the -0.42 ns allowance, every
  SRAM input is within 0.659 of its slew limit at placement, shift-mode hold is +0.061 ns at the fast
  corner, and setup is +0.254 ns, above both earlier releases.
- The kit's extra DRC rules and its density rules were not run, as for every release above 10,000
  cells, and the block has no fill. The chip must run them; see [doc/integration.rst](doc/integration.rst).
- One mutant survives, `u_comb.write_allowed` stuck at 1. The test notes (`tb/notes.rst`) argue that no
  legal input tells it apart, against the clear-sweep rule of the design and plan; this is an analysis,
  not a proof. Sign-off proves the second former survivor, `u_apb.u_commit_ack_sync.stage1` without
  reset, equivalent.
- The scan capture test holds the SRAM read data at fixed values and runs without delays, so it does
  not exercise the macros or the capture timing, and it uses one pattern per clock.
- The timing models carry no OCV derate, cover mode `func` only, and cannot carry the block's
  latency-free `set_max_delay` bounds (resets, `test_si`, crossings). They are written with the test
  clock multiplexers' select arcs disabled, since `test_mode` is held low in `func`; the block's own
  sign-off keeps those arcs, whose slew makes its late `clk_apb` paths up to 11 ps longer at the slow
  corner (integration guide, section Views).
- The planned size of 32,000 cells is corrected by the first synthesis, as run r01 explains. The locked
  limits give `cells = 64000`, so the size check allows 96,000 cells and does not hold the design to the
  requirements' estimate.

## Hand-off views

`make views` builds the views of the block drop into the outline's build folder (`build/compact/handoff/`
for the compact outline, `build/handoff/` for the 1.0 outline) from the release's database (`8_mute` for
release 1.3, `7_eco` for the 1.0 outline) and the sign-off run in `build/signoff/llrf-mute` or
`build/signoff/llrf`, with `manifest.csv` giving each file's size and sha256. None of them is committed;
each release record lists the sums. `make views-compare` then builds release 1.2's LEF and Liberty from
`7_eco` in the same folder, requires the LEFs to be equal, and lists every port whose timing moved
(`scripts/compare_models.py`; run r26: LEF equal, 234 of 266 pins moved at the slow corner,
`runs/r26_models.txt`).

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
corner, within 10 ps. The models and the block side of the check read `constraints/llrf_func_model.sdc`,
which disables the test clock multiplexers' select arcs, held still in mode `func`. [doc/integration.rst](doc/integration.rst) is the guide for the chip team.

## Building and testing

The test command, which CI runs from `.ci/run`:

    make -j3 ci NUM_CORES=8

It runs the model's self-test, checks that the committed vector cases are the model's output and that
the compact outline's supply feed is the generator's output, builds the documents, runs `signoff run
--only lock,design,bench,coverage,mutants` with release 1.3's configuration (SIGNOFF OPEN, with the
locked `test=apb` listed) and with `signoff/llrf_mute_function.toml`, runs the flow of the default outline through detailed
placement with the floorplan check, the SRAM input check and `signoff run --early` on the placed
database, and shows that the floorplan check fails on a rotated macro, on a moved outline and on a drive
or probe register away from its pin, and the SRAM input check on a weak buffer far from its pin.

`OUTLINE` selects the outline for every target: `compact` (release 1.3 on main, release 1.2 at 88e8779,
release 1.1 at 1c654fd; the default) builds in `build/compact/` and signs off with `signoff/llrf_mute.toml`
(release 1.2's `signoff/llrf_compact.toml` judges its flow and ECO), and `base` (release 1.0) builds in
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
| `make sram-pins` | Every SRAM input's slew against the kit's limit on the placed databases, and how far legalization moved their buffers |
| `make stage-power` | Power of a stage's database (default after the tree) on the workload activity of an earlier sign-off run |
| `make power-report` | Power by group and unit, the clock network by clock, cell size, level and wire, idle registers and top nets, from a sign-off run |
| `make cts route final gds` | The later stages, each restarted only when its inputs change |
| `make eco eco-gds` | Sign-off's parasitics of the final database, the ECO on it (`7_eco.odb`) and its GDS |
| `make mute-synth mute mute-gds` | Release 1.3: synthesis of the patched RTL, the drive mute ECO on `7_eco` (`8_1_netlist` to `8_mute.odb`) and its GDS |
| `make mute-function` | Coverage and mutants of release 1.3 without the locked `test=apb` (`signoff/llrf_mute_function.toml`) |
| `make signoff` | The whole flow with both ECOs, `signoff run --record` with the release's configuration, `make mute-function`, then the project's own checks |
| `make checks` | The own checks: scan shift, scan capture, four-state reset, hold-buffer share, skew schedule, floorplan, SRAM inputs at placement, timing model |
| `make views` | The hand-off views and their manifest |
| `make picture`, `make routed-picture` | `runs/layout.png` and `runs/routed.png` from the signed-off database |
| `make power-sources` | Writes `signoff/llrf_compact.power.toml` from the compact outline's core |
| `make cases` | Regenerates `tests/cases/` from the reference model |
| `make bench` | The bench alone under `signoff` |

Each own check has a fault target (`check-floorplan-fault`, `check-schedule-fault`, `scan-sim-fault`,
`scan-capture-fault`, `reset-xcheck-fault`, `sram-pins-fault`, `timing-model-check-fault`) that shows it
failing on a bad input, and so has the power report (`power-report-fault`).

## Tools

The project needs these installed tools:

- `signoff`, the sign-off command, which judges the design, bench, constraints and layout; only its
  SIGNOFF PASS signs the design off
- OpenROAD-flow-scripts with OpenROAD (built with its GUI, drawn offscreen for the routed picture),
  OpenSTA (`sta`) and Yosys (`read_slang`), at `$FLOW_HOME`
- KLayout, which streams the ECO database to GDS
- the IHP SG13G2 PDK at `$PDK_ROOT/ihp-sg13g2`, with its SRAM macros
- Verilator 5 and Icarus Verilog
- Python 3.11 with docutils, GNU patch, and ImageMagick for the pictures

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, as release 1.2 |
| `eco/` | Release 1.3's RTL patch, its list of changed registers, design files and the drive mute ECO scripts |
| `tb/` | The self-checking testbench, its notes, and the scan and reset simulations |
| `model/` | The bit-exact reference model and the generator of `tests/cases/` |
| `constraints/` | SDC for the modes `func` and `shift`, the flow's SDC, the timing models' additions and the skew schedule |
| `flow/` | ORFS settings, one file for each outline, and the project's hooks: floorplan, pins, input and output stages, power grid, scan, SRAM input buffers, clock tree, routing, ECO, views |
| `mk/` | Make rules of the views, the timing-model check and the scan capture test |
| `scripts/` | The project's own checks, the stage power and power report, and the run excerpts |
| `signoff/` | The sign-off configuration of each outline and of release 1.3, the settings common to them, the compact outline's supply feed, the open items and the locked limits |
| `doc/` | The specification (`plan.rst`), the interface (`interface.rst`), the review table and the integration guide |
| `runs/` | The table of runs, the run records, the pictures and the sign-off record |

Flat timing across a hierarchy does not apply here: the design is one flat level, so the sign-off
timing of `llrf` is the whole of it.
