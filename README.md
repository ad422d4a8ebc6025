# Verona-LLRF

Verona-LLRF is the feedback core of an RF station controller: a storage-ring cavity field controller
with one-turn comb feedback. It takes three calibrated 16-bit IQ streams at 120 MS/s (two cavity
probes and the klystron output), closes a proportional-integral loop with complex gain on the vector
sum, adds a one-turn comb correction and a learned feedforward correction per sample position,
corrects the klystron's gain and phase through a slow polar loop, and sends one 16-bit IQ drive sample
per cycle to the DAC interface. It is one flat block, `llrf`, in IHP SG13G2 at 120 MHz with six SRAM
macros, configured over APB4 and frozen for readback by timing-system fault events.

![Layout of release 1.5: the six SRAM macros around the core of the compact outline, the flops coloured by unit](runs/layout.png)

The picture is the database of release 1.5 (run r32), drawn by `make picture`: capture buffers on the
north edge, comb error history west, comb output history east, feedforward tables south with the clock
entry between them. Each unit's flops take its colour, and other cells are grey. `runs/routed.png` shows
the same database with its wires.

## Releases

| Release | Outline | Die | Run | Commit of the run; of the release run | Verdict |
|---|---|---|---|---|---|
| 1.0 | `OUTLINE=base` | 2,152.625 x 1,432.635 um, 3,083,926 um2 | r12 | c9defb6; records at c17782e | SIGNOFF PASS with `--release`, 30 checks |
| 1.1 | `OUTLINE=compact` at 1c654fd | 2,062.5 x 1,375.0 um, 2,835,937.5 um2 | r18 | c807c76; record at 547a367 | SIGNOFF PASS with `--release`, 30 checks; `make checks` passes |
| 1.2 | `OUTLINE=compact` at 88e8779 | 2,062.5 x 1,375.0 um, 2,835,937.5 um2 | r23 | 0b5b600; record at 88e8779 | SIGNOFF PASS with `--release`, 30 checks; `make checks` passes; 101.33 mW |
| 1.3 | `OUTLINE=compact` at 6eaa5d2: release 1.2 and the drive mute ECO | 2,062.5 x 1,375.0 um, 2,835,937.5 um2 | r26 | 6e2d9a7; no release run | Not signed off: SIGNOFF FAIL, one new path at -0.116 ns of setup; four checks open on the locked testbench |
| 1.4 | `OUTLINE=compact` at 24636b8: the drive mute and five RTL mends, laid out by the flow | 2,062.5 x 1,375.0 um, 2,835,937.5 um2 | r27, r28 | 58e50bd (r27), a6ace3e (r28); record at a50931f | SIGNOFF PASS with `--release`, 30 checks; `make checks` passes; 101.68 mW |
| 1.5 | `OUTLINE=compact`, the default: release 1.4 with the foreign-reset copies mended, laid out by the flow | 2,062.5 x 1,375.0 um, 2,835,937.5 um2 | r32 | 552ad50 (flow), aa14823 (sign-off); record at 21f0aec | SIGNOFF PASS with `--release`, 30 checks; `make checks` passes; 101.90 mW |

Each release is rebuilt by `make signoff RELEASE=1` in a checkout of its commit, where the default
outline is the release's own. Release 1.0 was tagged `v1.0` in its working copy, but no tag reaches the
repository, so this table gives the commits.

Main's default build, `make signoff`, is release 1.5. Release 1.1 rebuilds from commit 1c654fd, whose
flow is that of c807c76 and which holds release 1.1's records; release 1.2 rebuilds from commit 88e8779,
whose flow is that of 0b5b600 and which holds release 1.2's records; release 1.3 rebuilds from commit
6eaa5d2, where `make signoff` runs release 1.2's flow and then the drive mute ECO of `eco/`; release 1.4
rebuilds from commit 24636b8, which holds release 1.4's record.

Release 1.5 is release 1.4 with one RTL mend. Each domain sees the other domains' resets through a
two-stage copy of their level (`apb_sees_dsp_reset`, `evt_sees_dsp_reset`, `dsp_sees_apb_reset`,
`dsp_sees_evt_reset`). The copies have no reset of their own and follow the other domain's level also
while their own domain is in reset (plan, section Resets). With `rst_dsp_n` held, the APB slave therefore
answers a `COMMIT` write or a readback with PSLVERR from its first access after `rst_apb_n` ends, as the
interface specification's Errors table requires. The rule bench's run `apb_dsp_held` fails on release
1.4's RTL (10 errors) and passes on release 1.5's. The whole design was laid out again by release 1.4's
flow, unchanged, and the scripts of release 1.3's ECO stay in `eco/`, outside the build and CI, and run at
commit 6eaa5d2.

Run r32 (`make signoff NUM_CORES=8` in a clean checkout with an empty build folder) ran the flow of commit
552ad50 and the ECO in 2,616 s. The checkout moved to commit aa14823, which adds only the rule bench's
`apb_dsp_held` run, before sign-off started, so sign-off and the own checks judged aa14823: SIGNOFF PASS
with 29 checks (equivalence, DRC, LVS, electrical, clocks, IR, power 101.90 mW and the goals among them),
and all eight own checks passed. Its record went into `runs/signoff.csv` at commit 21f0aec, and `make
signoff RELEASE=1 NUM_CORES=8` at that commit on the same build folder ended SIGNOFF PASS with 30 checks,
the record check among them, and passed the own checks again. The record, with release 1.4 against
release 1.5 and the pins that moved, is [runs/r32_release.rst](runs/r32_release.rst).

Release 1.4 was release 1.3's function, the drive mute (`CONTROL[5]` `fault_mute`, `STATUS[7]` `muted`;
interface specification, section Drive mute), with five RTL mends: a `COMMIT` write starts a commit
whatever its byte strobes, the polar amplitude integrator saturates at `amp_max << 8` instead of
wrapping, turn markers before the first alignment are ignored, a staged write abandoned by `rst_apb_n`
has no effect, and two feedforward updates of one entry that meet across a change of Lf both count. The
drive mute went into `rtl/`, and the whole design was laid out by the flow of release 1.2 on the compact
outline, with the same floorplan, pin edges, clock tree settings and ECO.

Run r27 (`make signoff NUM_CORES=8` in a clean checkout of commit 58e50bd with an empty build folder)
ran the flow and the ECO in 3,113 s and ended SIGNOFF PASS: 29 checks pass, among them equivalence, DRC,
LVS, electrical, clocks, power (101.68 mW) and the goals, and `make checks` passed all eight own checks on
the same database. Run r28 repeated `make signoff` on r27's build folder at commit a6ace3e, after the rule bench joined the
configuration: every stage was up to date, sign-off ended SIGNOFF PASS with 29 checks, and the own
checks passed again. The release run, `signoff run signoff/llrf_compact.toml --release` in a clean
checkout of commit a50931f, which adds r28's record, on the same build folder, ended SIGNOFF PASS: 30
checks pass, the record check among them. The record, with release 1.2 against release 1.4, is
[runs/r27_release.rst](runs/r27_release.rst).

Run r30 repeated r27's `make signoff NUM_CORES=8` from an empty build folder at commit a00faf6 (2,451 s
for the flow): SIGNOFF PASS with r28's record unchanged, and the own checks passed. Run r31 signed off
commit a150715, which adds the rule bench's `read_release` run, on r30's build folder: SIGNOFF PASS, with
the same coverage, mutant and timing figures ([runs/r30_rerun.rst](runs/r30_rerun.rst)).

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
0b5b600 (release 1.2, run r23), 6e2d9a7 (release 1.3, run r26), 58e50bd (release 1.4, run r27),
a6ace3e (release 1.4, run r28), 552ad50 and aa14823 (release 1.5, run r32) and 21f0aec (release 1.5's
release run) and the runs that they name.

## Targets and results

The commit of each run is in [runs/README.rst](runs/README.rst): r12 is commit c9defb6 on r11's
database, and r18 is commit c807c76, r23 commit 0b5b600, r27 commit 58e50bd and r32 commits 552ad50
(flow) and aa14823 (sign-off), each from an empty build folder. Release 1.3 (run r26, not signed off) is in its record.

| Target | Specification | Release 1.0 (r12) | Release 1.1 (r18) | Release 1.2 (r23) | Release 1.4 (r27) | Release 1.5 (r32) |
|---|---|---|---| --- | --- | --- |
| Drive samples per 1,000 cycles | at least 1,000 | 1,000 | 1,000 | 1,000 | 1,000 | 1,000 |
| Latency, probe port to drive port | at most 12 cycles | 9 cycles | 9 cycles | 9 cycles | 9 cycles | 9 cycles |
| Integrator accumulate and saturate | one cycle | one cycle (stage 5, RTL) | same RTL | same RTL | same RTL; the mute and the mends leave the integrator alone | same RTL |
| Standard cells | about 32,000 (estimate) | 56,285 logic cells at `COMB_TAPS` = 3; the size check allows 96,000 | 56,285 | 56,285 | 56,896 | 56,896 |
| Die area | 3,083,926 um2 at most; 2,837,000 for the compact outline | 3,083,926 um2 | 2,835,937.5 um2 | 2,835,937.5 um2 | 2,835,937.5 um2 | 2,835,937.5 um2 |
| Shape | width 1.5 times height | 1.503 | 1.500 | 1.500 | 1.500 | 1.500 |
| Utilization at the floorplan | 56% (1.0 outline); the compact outline's own 61.5% | 56.35% (r11) | 61.52% (r18, as r13) | 61.52% | 62.00% | 62.00% |
| Placed clk_dsp WNS, slow corner | -0.42 ns or better | -0.326 ns legalized, +0.001 ns repaired (r11) | -0.774 ns legalized, +0.006 ns repaired (r18, as r13) | -0.355 ns legalized, -0.010 ns repaired (r23, as r22; `make placed-timing`, which reads r18 at -0.774 and -0.005 ns) | -0.023 ns legalized, +0.076 ns repaired | +0.033 ns legalized, no setup repair needed; +0.022 ns after the hold repair |
| clk_dsp insertion delay | at most 2.7 ns | 2.320 ns routed | 2.382 ns | 2.190 ns (2.275 ns on sign-off's extraction) | 2.106 ns (2.168 ns on sign-off's extraction) | 2.160 ns (2.239 ns on sign-off's extraction) |
| Skew among unscheduled flops | at most 0.6 ns | 0.227 ns routed | 0.265 ns | 0.375 ns (0.409 ns on sign-off's extraction) | 0.340 ns (0.347 ns on sign-off's extraction) | 0.333 ns (0.354 ns on sign-off's extraction) |
| Scheduled offsets (S1, S2 at -0.8 ns) | at most 1.0 ns, within 150 ps | -0.795 to -0.839 ns routed; both loops net to 0.000 ns | -0.806 to -0.839 ns; both loops net to 0.000 ns | S1 -0.801 to -0.818 ns, S2 -0.908 and -0.898 ns (S1 -0.833 to -0.851, S2 -0.940 and -0.930 ns on sign-off's extraction); both loops net to 0.000 ns | S1 -0.799 to -0.820 ns, S2 -0.907 and -0.888 ns (S1 -0.828 to -0.853, S2 -0.938 and -0.918 ns on sign-off's extraction); both loops net to 0.000 ns | S1 -0.842 to -0.859 ns, S2 -0.828 and -0.841 ns (S1 -0.877 to -0.896, S2 -0.861 and -0.876 ns on sign-off's extraction); both loops net to 0.000 ns |
| Setup, routed, both modes, every corner | met; not below release 1.0 without a written reason | func +0.215 ns (slow); shift +26.214 ns | func +0.212 ns (slow, 3 ps under 1.0, on the stage 6 path, run r18 record); shift +26.315 ns | func +0.254 ns (slow); shift +26.071 ns | func +0.237 ns (slow); shift +26.279 ns | func +0.258 ns (slow); shift +26.080 ns |
| Hold, routed, both modes, every corner | met | +0.038 ns (output `drive_q[5]`), +0.057 ns between registers | +0.032 ns (`test_si[0]`, shift), +0.057 ns between registers, +0.147 ns at outputs (`apb_prdata[2]`) | +0.061 ns (fast, both modes, between registers), +0.074 ns at `test_si[4]`, +0.176 ns at outputs (`apb_prdata[24]`) | +0.063 ns (fast, both modes, between registers), +0.151 ns at outputs (`drive_q[14]`) | +0.063 ns (fast, both modes, between registers), +0.147 ns at outputs (`drive_i[1]`) |
| Drive outputs | no port driver resized by the ECO; output hold near r08's +0.162 ns (fast) | 20 port drivers resized; +0.038 ns | none resized; +0.173 ns (`drive_q[10]`) | none resized; +0.240 ns (`drive_i[4]`) | none resized; +0.151 ns (`drive_q[14]`) | none resized; +0.147 ns (`drive_i[1]`) |
| Hold buffers | under 8% of cell area | 0.54% (315 delay cells) | 0.54% (318 delay cells) | 0.61% (341 delay cells) | 0.57% (325 delay cells) | 0.57% (323 delay cells) |
| Static IR drop per rail | at most 3% | 0.325% on VDD, 0.317% on VSS | 0.313% on VDD, 0.311% on VSS | 0.241% on VDD, 0.242% on VSS | 0.246% on VDD, 0.246% on VSS | 0.250% on VDD, 0.245% on VSS |
| Power on the workload, typical corner | recorded beside release 1.0; at most 111.0 mW for release 1.2 | 120.4 mW | 120.5 mW | 101.33 mW (goal at most 111.0 mW) | 101.68 mW (goal at most 111.0 mW) | 101.90 mW (goal at most 111.0 mW) |
| Mutants caught | 85% of 30, 70% of 20 control | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 (r28, with the rule bench; draws of seeds 4 and 5: 30 of 30 and 29 of 30) | 29 of 30, 20 of 20 |
| Coverage of lines and branches | 90% | 99.21% lines, 98.80% branches | 99.21%, 98.80% | 99.21%, 98.80% | 99.21%, 98.84% (r28) | 99.22%, 98.84% with every bench; 99.06%, 98.14% by the locked testbench alone (release run) |
| Global-route overflow, router violations | none | 0, 0 (r11, r12) | 0, 0 (r18) | 0, 0 (r23) | 0, 0 (r27) | 0, 0 |
| Slew, capacitance at macro and port pins | Liberty limits | met; worst SRAM input 0.413 of 0.595 ns | met; worst SRAM input 0.445 of 0.595 ns | met; worst SRAM input 0.418 of 0.595 ns | met (electrical 19 of 19); the ECO strengthened the driver of one SRAM input at 0.478 of 0.595 ns | met (electrical 19 of 19); worst SRAM input 0.444 of 0.595 ns |
| DRC, LVS | no marker, match | 0 markers from the kit's 590 main rules; LVS 11 of 11 | 0 markers, 590 main rules; LVS 11 of 11 | 0 markers, 590 main rules; LVS 11 of 11 | 0 markers, 590 main rules; LVS 11 of 11 | 0 markers, 590 main rules; LVS 11 of 11 |
| Scan | full scan, shift and capture | 8 chains shift; capture of each clock matches all 4,929 flops | 8 chains shift; capture of each clock matches all 4,929 flops | 8 chains shift; capture of each clock matches all 4,929 flops | 8 chains shift; capture of each clock matches all 4,933 flops | 8 chains shift; capture of each clock matches all 4,933 flops |
| Timing models | match the block | 245 ports per corner within 10 ps | 245 ports per corner within 2.1 ps | 245 ports per corner within 1.9 ps | 245 ports per corner within 2.1 ps | 245 ports per corner within 2.2 ps |

## Open items

- Release 1.5 is laid out anew, so its LEF is not release 1.4's. It keeps the die, macros, supply straps,
  obstructions and every pin's edge and layer, but the pin placer placed the pins again: 116 of the 266
  pins moved along their edges, 101 of the 113 north pins by up to 90.24 um (`apb_pready`, with `clk_apb`
  7.68 um and `clk_evt` 5.76 um), 14 east drive pins by up to 19.32 um (`drive_i[10]`) and `test_si[0]`
  by 24.96 um (run r32 against run r30, which rebuilt release 1.4 with run r27's LEF, netlists and sign-off figures). The chip's
  wires must be routed to release 1.5's LEF, and release 1.4's timing models were not compared with
  release 1.5's. The flow places the pins again at every layout. Run r29 kept release 1.2's pins
  (commits 3e029d8 to e22c508) and did not close: after routing, the ECO read -0.646 ns of setup at
  `u_comb.step_i[14]` on sign-off's parasitics and stopped on slew at `u_output.drive_i[1]` (2.534 of
  2.507 ns) ([runs/r29_pins_trial.rst](runs/r29_pins_trial.rst)).
- The kit's I/O pad cells are not barred from synthesis. Run r29's netlist, with release 1.2's pins, held
  11 of them (`sg13g2_IOPadIn`, `sg13g2_IOPadOut4mA`) used as buffers, and global placement stopped on one
  (RSZ-2001). Release 1.5's synthesized netlist and run r32's databases from `1_synth` to `7_eco` hold
  none, and neither do run r30's from `1_synth` to `3_4_place_resized`. Barring them (commit e22c508) is
  not in the released flow, since its run did not close.
- Two mutants are left uncaught and are argued equivalent at the ports, by analysis and simulation, not
  proved. `u_comb.write_allowed` stuck at 1 (default draw) adds comb-average writes only at the two edges
  after a clear sweep, whose data are 0 on entries that the sweep has just cleared (`tb/notes.rst`; a
  monitor saw only zero data in every bench run). `u_apb.word[9]` stuck at 0 in the `CONTROL` decode
  (draw of seed 5) matters only if `PADDR` changes between the setup and access phases, which APB4
  forbids; a probe saw no difference over about 430 staged writes of every bench run.
- Three runs of the rule bench catch their mutant at one clock phase only (`commit_again` in the first
  of its eight commits, `reset_kly` when the fault is taken at edge 10, `rearm_align` by aiming a
  marker and a fault at one edge), and `reset_capture` rests on the plan's edge for capture buffer 0. `apb_dsp_held` releases `rst_apb_n`
  at one phase of `clk_apb` only, does not judge the wait states of accesses aimed at edges a + 1 and
  a + 2 (which start before the APB logic leaves reset and may wait), and covers the APB copy of the
  `clk_dsp` reset only. No port shows the mend of the other three foreign-reset copies, since the far
  ends of their crossings are held in reset while a copy could read wrong, so no test covers them.
  They hold at the bench's fixed clocks; other clock phases could weaken them. `read_release` is of the
  same kind: a `CAPTURE` read whose error flag is judged one `clk_dsp` edge before the buffer is read
  (`rtl/llrf_capture.sv`, `if (rd_pulse)` inverted) answers a read that meets a release with the
  previous read's word and no PSLVERR, but only in 3 of the run's 25 read starts, those 42.5 to 37.5 ns
  before the release boundary (runs on a copy of `rtl/` with that change; the mutation check's default
  draw does not include it). The same fault turns a read that meets a fault event into PSLVERR with data
  0, which the specification allows, so no output shows that half of it. Local Verilator builds of
  the benches with `+verilator+rand+reset+1` stop at 1 ns on the two-port wrapper's assertion for
  address 511; sign-off's own builds are not affected, and the cause was not traced.
- A boundary that raises Dp while the klystron window is open can extend the window to up to 383
  samples, and the 24-bit klystron sum then wraps. The plan leaves a_k of that period unspecified and
  makes the next period exact, so the RTL is unchanged; the update of that period can take a large step,
  which the amplitude and phase limits bound.
- After `rst_dsp_n`, capture buffer 1 writes the reset pipeline's zero words to address 0 at edges 1 to
  9, so a fault taken by edge 10 finds word 0 holding zeros. No rule of the specification is broken.
- The skew among unscheduled registers is 0.333 ns (0.354 ns on sign-off's extraction, limit 0.6 ns),
  and the S1 offsets lead their plan by 42 to 59 ps, or by 77 to 96 ps on sign-off's extraction, of the
  150 ps window (run r32). They are the scheduled pins nearest to their limit.
- Output hold at the drive ports is +0.147 ns at the fast corner (`drive_i[1]`, run r32), against
  +0.240 ns in release 1.2.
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
- The kit's extra DRC rules and its density rules were not run, as for every release above 10,000
  cells, and the block has no fill. The chip must run them; see [doc/integration.rst](doc/integration.rst).
- The scan capture test holds the SRAM read data at fixed values and runs without delays, so it does
  not exercise the macros or the capture timing, and it uses one pattern per clock.
- The timing models carry no OCV derate, cover mode `func` only, and cannot carry the block's
  latency-free `set_max_delay` bounds (resets, `test_si`, crossings). They are written with the test
  clock multiplexers' select arcs disabled, since `test_mode` is held low in `func`; the block's own
  sign-off keeps those arcs, whose slew makes the late arrival at every `clk_apb` output 13 ps later at
  the slow corner without derates (run r32; integration guide, section Views).
- The planned size of 32,000 cells is corrected by the first synthesis, as run r01 explains. The locked
  limits give `cells = 64000`, so the size check allows 96,000 cells and does not hold the design to the
  requirements' estimate.

## Hand-off views

`make views` builds the views of the block drop into the outline's build folder (`build/compact/handoff/`
for the compact outline, `build/handoff/` for the 1.0 outline) from the release's database (`7_eco`) and
the sign-off run in `build/signoff/llrf-compact` or `build/signoff/llrf`, with `manifest.csv` giving each
file's size and sha256. None of them is committed; each release record lists the sums.

| File | View |
|---|---|
| `llrf.gds` | The GDS of the ECO database |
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
--only lock,design,bench,coverage,mutants` with the release's configuration, whose coverage and mutants
include the drive mute bench and the rule bench, runs the flow of the default outline through detailed
placement with the floorplan check, the SRAM input check and `signoff run --early` on the placed
database, and shows that the floorplan check fails on a rotated macro, on a moved outline and on a drive
or probe register away from its pin, and the SRAM input check on a weak buffer far from its pin.

`OUTLINE` selects the outline for every target: `compact` (release 1.5 on main, release 1.4 at 24636b8, release 1.3 at 6eaa5d2,
release 1.2 at 88e8779, release 1.1 at 1c654fd; the default) builds in `build/compact/` and signs off
with `signoff/llrf_compact.toml`, and `base` (release 1.0) builds in `build/` and signs off with
`signoff/llrf.toml`. A release runs the whole flow, records the sign-off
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
| `make signoff` | The whole flow with its ECO, `signoff run --record` with the release's configuration, then the project's own checks |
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
- Python 3.11 with docutils, and ImageMagick for the pictures

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, as release 1.5 |
| `eco/` | Release 1.3's drive mute ECO: its RTL patch, list of changed registers, scripts and sign-off configurations, which run at commit 6eaa5d2 |
| `tb/` | The self-checking testbench, its notes, the drive mute and rule benches, and the scan and reset simulations |
| `model/` | The bit-exact reference model and the generator of `tests/cases/` |
| `constraints/` | SDC for the modes `func` and `shift`, the flow's SDC, the timing models' additions and the skew schedule |
| `flow/` | ORFS settings, one file for each outline, and the project's hooks: floorplan, pins, input and output stages, power grid, scan, SRAM input buffers, clock tree, routing, ECO, views |
| `mk/` | Make rules of the views, the timing-model check and the scan capture test |
| `scripts/` | The project's own checks, the stage power and power report, and the run excerpts |
| `signoff/` | The sign-off configuration of each outline, the settings common to them, the compact outline's supply feed and the locked limits |
| `doc/` | The specification (`plan.rst`), the interface (`interface.rst`), the review table and the integration guide |
| `runs/` | The table of runs, the run records, the pictures and the sign-off record |

Flat timing across a hierarchy does not apply here: the design is one flat level, so the sign-off
timing of `llrf` is the whole of it.
