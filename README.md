# Verona-LLRF

Verona-LLRF is the feedback core of an RF station controller: a storage-ring cavity field controller
with one-turn comb feedback. It takes three calibrated 16-bit IQ streams at 120 MS/s (two cavity
probes and the klystron output), closes a proportional-integral loop with complex gain on the vector
sum, adds a one-turn comb correction and a learned feedforward correction per sample position,
corrects the klystron's gain and phase through a slow polar loop, and sends one 16-bit IQ drive sample
per cycle to the DAC interface. It is one flat block, `llrf`, in IHP SG13G2 at 120 MHz with six SRAM
macros, configured over APB4 and frozen for readback by timing-system fault events.

![Routed layout of run r08: the six macros around the core, signal wires on Metal2 to Metal5](runs/routed.png)

The picture is the routed database after the ECO stage in run r08 (frozen RTL 07870c5), drawn by
`make routed-picture`: capture buffers on the north edge, error history west, comb output history east,
feedforward tables south with the clock entry between them. `runs/placed.png` shows the placed cells
of run r04 by unit.

## Targets and results

Figures come from the runs named in the table; the commit of each run is in
[runs/README.rst](runs/README.rst). Runs r07 and r08 lay out the RTL frozen at 07870c5; the RTL
changes of commit b51fdf3 are not laid out yet.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Drive samples per 1,000 cycles | at least 1,000 | 1,000 | bench, commit b51fdf3 |
| Latency, probe port to drive port | at most 12 cycles | 9 cycles | bench, commit b51fdf3 |
| Integrator accumulate and saturate | one cycle | one cycle (stage 5) | RTL |
| Standard cells | about 32,000 (estimate) | 56,085 logic cells at `COMB_TAPS` = 3 | r04 |
| Utilization at the floorplan | 56% | 56.48% (56% before tie cells) | r04 |
| Die width over height | 1.5 | 1.503 (2152.6 x 1432.6 um) | r04 |
| Placed clk_dsp WNS, slow corner | -0.42 ns or better | -0.108 ns legalized, +0.061 ns after placement repair | r04 |
| clk_dsp insertion delay | at most 2.7 ns | 2.334 ns routed | r08 |
| Skew among unscheduled flops | at most 0.6 ns | 0.223 ns routed | r08 |
| Scheduled offsets (S1, S2 at -0.8 ns) | at most 1.0 ns, within 150 ps | -0.800 to -0.831 ns routed; both loops net to 0.000 ns | r08 |
| Setup, routed, both modes, every corner | met | func +0.120 ns (clk_dsp, slow); shift +26.43 ns | r08 |
| Hold, routed, both modes, every corner | met | +0.203 ns slow, +0.102 ns typical, +0.044 ns fast (clk_dsp, both modes) | r08 |
| Hold buffers | under 8% of cell area | 0.54% (314 delay cells) | r08 |
| Static IR drop per rail | at most 3% | 0.319% on VDD (3.83 mV), 0.313% on VSS, straps fed at both ends | r08 |
| Mutants caught | 85% of 30, 70% of 20 control | 29 of 30, 19 of 20 | signoff, commit b51fdf3 |
| Coverage of lines and branches | 90% | 99.20% lines, 98.79% branches | signoff, commit b51fdf3 |
| Global-route overflow, router markers | none | 0, 0 | r07 (flow), r08 (after the ECO) |
| Slew, capacitance at macro pins | Liberty limits | met (the ECO added 68 buffers at SRAM pins and resized 25 cells) | r08 |
| DRC, LVS | no marker, match | DRC 0 markers from the kit's main rules (extra and density rules not run); LVS 11 of 11 | r08 |

The RTL was frozen at commit 07870c5. At freeze the standard cells take 765,124 um2 with tie cells, and
56% utilization at width 1.5 times height gives a die of 2152.6 x 1432.6 um, or 3,083,926 um2, which
`signoff/llrf.toml` holds as a goal. Checks written after the freeze found two faults in the frozen RTL,
and commit b51fdf3 fixes them: a readback cut by `rst_dsp_n` could end with neither PSLVERR nor the served
word, and the clear sweep of a turn-length change started two edges after the boundary. The same commit
settles which read stops a table update at the end of a sweep. Coverage runs in CI from the freeze on.

The design is not signed off. Run r08 made the whole sign-off (`signoff run signoff/llrf.toml --record`
at commit 080d7bd) on the ECO database of the frozen RTL, and ended SIGNOFF OPEN: 25 checks pass, DRC and
LVS among them. Setup and hold are met in both modes at the slow, typical and fast corners, and every
SRAM pin meets its slew and load limit. The four open checks are bench, gatesim, coverage and mutants:
the two checks written after the freeze fail on the frozen RTL that this layout holds. The RTL of commit
b51fdf3 passes them, but it has only been placed (run r09: clk_dsp -0.554 ns legalized, over the -0.42 ns
allowed before repair, and +0.024 ns after placement repair), and the row `layout-rtl` in
`signoff/pending` says so.
The kit's extra DRC rules were not run, because two of their six rule files had not finished after 90
minutes (run r07), and the release leaves them out above 10,000 cells as well; the density rules were not
run either. The project's own checks (scan shift, four-state reset, hold buffers, skew schedule,
floorplan) pass on the r08 database. `runs/signoff.csv` holds r08's figures.

Other open items:

- Two mutants survive on the fixed RTL. `u_comb.write_allowed` stuck at 1 lets through only comb-average
  writes of samples whose reads fell inside a sweep, and those write zero to words the sweep has already
  cleared. `u_apb.u_commit_ack_sync.stage1` without reset always samples the cleared acknowledge while
  `rst_apb_n` is held for its 80 ns with the clocks running. No legal input observes either; this is an
  analysis, not a proof.
- The scan capture procedure is specified but not simulated, since the project has no pattern generator.
- The legalized placement of the fixed RTL misses the -0.42 ns allowed before repair (run r09).

The planned size of 32,000 cells is corrected by the first synthesis, as run r01 explains. The locked
limits give `cells = 64000`, so the size check allows 96,000 cells and does not hold the design to the
requirements' estimate.

Figures in this README come from the runs named in the table: r07 and r08 used the frozen RTL of
07870c5 with the flow of commits 2e145fb (r07) and 23d48e5 (r08), and their sign-off ran at commits
17e1ff8 (r07) and 080d7bd (r08); bench, coverage and mutant figures are from commit b51fdf3.

## Building and testing

The test command, which CI runs from `.ci/run`:

    make -j3 ci NUM_CORES=8

It runs the model's self-test and checks that the committed vector cases are the model's output, builds
the documents, runs `signoff run signoff/llrf.toml --only lock,design,bench,coverage,mutants`, runs the flow
through detailed placement with the floorplan check and `signoff run --early` on the placed database,
and shows that the floorplan check fails on a database with a macro turned the wrong way. It took
17 minutes on an idle machine with eight cores, and 28 minutes beside a sign-off run.

Other targets:

| Target | What it does |
|---|---|
| `make` | Synthesis, floorplan, scan replacement, power grid, placement and placement repair, in `build/flow` |
| `make placed-timing` | Slow-corner WNS, TNS and failing endpoints per clock on the placed database |
| `make cts route final gds` | The later stages, each restarted only when its inputs change |
| `make eco eco-gds` | Sign-off's parasitics of the final database, the ECO on it (`7_eco.odb`) and its GDS |
| `make signoff` | The whole flow with the ECO, `signoff run signoff/llrf.toml`, then the project's own checks |
| `make checks` | The own checks alone: scan shift simulation, four-state reset simulation, hold-buffer share, skew schedule, floorplan |
| `make routed-picture` | Draws the signed-off database into `runs/routed.png` |
| `make cases` | Regenerates `tests/cases/` from the reference model |
| `make bench` | The bench alone under `signoff` |

Each own check has a fault target (`check-floorplan-fault`, `check-schedule-fault`, `scan-sim-fault`,
`reset-xcheck-fault`) that shows it failing on a bad input.

## Tools

The project needs these installed tools:

- `signoff`, the sign-off command, which judges the design, bench, constraints and layout; only its
  SIGNOFF PASS signs the design off
- OpenROAD-flow-scripts with OpenROAD (built with its GUI, drawn offscreen for the picture) and Yosys
  (`read_slang`), at `$FLOW_HOME`
- KLayout, which streams the ECO database to GDS
- the IHP SG13G2 PDK at `$PDK_ROOT/ihp-sg13g2`, with its SRAM macros
- Verilator 5 and Icarus Verilog
- Python 3.11 with docutils

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | The self-checking testbench with twelve runs |
| `model/` | The bit-exact reference model and the generator of `tests/cases/` |
| `constraints/` | SDC for the modes `func` and `shift`, and the flow's SDC |
| `flow/` | ORFS settings and the project's hooks: floorplan, pins, power grid, scan, clock tree, routing, ECO |
| `scripts/` | The project's own checks |
| `signoff/` | The sign-off configuration and the locked limits |
| `doc/` | The specification (`plan.rst`), the interface (`interface.rst`) and the review table |
| `runs/` | The table of runs, the run records and the layout pictures |

Flat timing across a hierarchy does not apply here: the design is one flat level, so the sign-off
timing of `llrf` is the whole of it.
