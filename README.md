# Verona-LLRF

Verona-LLRF is the feedback core of an RF station controller: a storage-ring cavity field controller
with one-turn comb feedback. It takes three calibrated 16-bit IQ streams at 120 MS/s (two cavity
probes and the klystron output), closes a proportional-integral loop with complex gain on the vector
sum, adds a one-turn comb correction and a learned feedforward correction per sample position,
corrects the klystron's gain and phase through a slow polar loop, and sends one 16-bit IQ drive sample
per cycle to the DAC interface. It is one flat block, `llrf`, in IHP SG13G2 at 120 MHz with six SRAM
macros, configured over APB4 and frozen for readback by timing-system fault events.

![Placed layout: the six macros in blue, the cells shaded by the unit of their flops](runs/placed.png)

The picture is the placed database of run r04 (commit 07870c5): capture buffers on the north edge,
error history west, comb output history east, feedforward tables south with the clock entry between
them.

## Targets and results

Figures come from the runs named in the table; "not measured yet" marks a target that no run has
reached. The commit of each run is in [runs/README.rst](runs/README.rst).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Drive samples per 1,000 cycles | at least 1,000 | 1,000 | bench, commit 07870c5 |
| Latency, probe port to drive port | at most 12 cycles | 9 cycles | bench, commit 07870c5 |
| Integrator accumulate and saturate | one cycle | one cycle (stage 5) | RTL |
| Standard cells | about 32,000 (estimate) | 56,085 logic cells at `COMB_TAPS` = 3 | r04 |
| Utilization at the floorplan | 56% | 56.48% (56% before tie cells) | r04 |
| Die width over height | 1.5 | 1.503 (2152.6 x 1432.6 um) | r04 |
| Placed clk_dsp WNS, slow corner | -0.42 ns or better | -0.108 ns legalized, +0.061 ns after placement repair | r04 |
| clk_dsp insertion delay | at most 2.7 ns | 2.318 ns routed | r05 |
| Skew among unscheduled flops | at most 0.6 ns | 0.205 ns routed | r05 |
| Scheduled offsets (S1, S2 at -0.8 ns) | at most 1.0 ns, within 150 ps | -0.797 to -0.894 ns routed; both loops net to 0.000 ns | r05 |
| Setup, routed, both modes, slow corner | met | func -0.013 ns on 1 of 10,235 endpoints (pending); shift +26.66 ns | r05 |
| Hold, routed, both modes, slow and fast | met | +0.221 ns slow, +0.033 ns fast, in both modes | r05 |
| Hold buffers | under 8% of cell area | 0.58% (342 delay cells) | r05 |
| Static IR drop per rail | at most 3% | 0.317% (3.8 mV), straps fed at both ends | r05 |
| Mutants caught | 85% of 30, 70% of 20 control | 27 of 30, 18 of 20 | signoff, commit 857ef3b |
| Coverage of lines and branches | 90% | 99.19% lines, 98.77% branches | signoff, commit 857ef3b |
| Global-route overflow, router markers | none | 0, 0 | r05 |
| Slew, capacitance at macro pins | Liberty limits | 3 slew and 24 load misses at SRAM pins (pending) | r05 |

The RTL is frozen at commit 07870c5. At freeze the standard cells take 765,124 um2 with tie cells, and
56% utilization at width 1.5 times height gives a die of 2152.6 x 1432.6 um, or 3,083,926 um2, which
`signoff/llrf.toml` holds as a goal. A later RTL change needs a reason from a report, a review or a
failing test. Coverage runs in CI from the freeze on.

The design is not signed off. Run r05 took the frozen RTL through routing and GDS and ran every
sign-off group on it. Lock, design, bench, coverage, mutants, gatesim, size, structure, crossings,
equivalence, RTL match, corners, parasitics, clocks, constraints, exceptions, placement, macros, grid,
antennas, routing, power and static drop pass. Three items fail and stand in `signoff/pending` with their figures:
one setup endpoint misses by 0.013 ns at the slow corner in mode `func`, 27 SRAM pins exceed their
slew or load limit on the wire to the first cell, and the four-state reset check sees `test_so[0]`
unknown in mode `func`, because chain 0 ends on a register of SRAM read data. LVS passes. DRC had not reached a verdict when
these figures were taken and is still to be run in full. An ECO trial on the routed database (run r06) cleared the
setup, slew and load misses with 43 buffers at the SRAM pins and one resize, but left two antenna nets
and has not been streamed to GDS, so sign-off still names run r05's database. The planned size of 32,000 cells is corrected by the first synthesis, as
run r01 explains. The locked limits give `cells = 64000`, so the size check allows 96,000 cells and does
not hold the design to the requirements' estimate.

Figures in this README come from the RTL of commit 07870c5, the flow of commit 6bbd2e8 and the runs named in the table.

## Building and testing

The test command, which CI runs from `.ci/run`:

    make -j3 ci NUM_CORES=8

It runs the model's self-test and checks that the committed vector cases are the model's output, builds
the documents, runs `signoff run signoff/llrf.toml --only lock,design,bench,coverage,mutants`, runs the flow
through detailed placement with the floorplan check and `signoff run --early` on the placed database,

and shows that the floorplan check fails on a database with a macro turned the wrong way. It takes about
20 minutes on eight cores.

Other targets:

| Target | What it does |
|---|---|
| `make` | Synthesis, floorplan, scan replacement, power grid, placement and placement repair, in `build/flow` |
| `make placed-timing` | Slow-corner WNS, TNS and failing endpoints per clock on the placed database |
| `make cts route final gds` | The later stages, each restarted only when its inputs change |
| `make eco` | The engineering-change stage on the routed database |
| `make signoff` | The whole run and the full sign-off, then the project's own checks (scan shift simulation, four-state reset simulation, hold-buffer share, skew schedule, floorplan) |
| `make cases` | Regenerates `tests/cases/` from the reference model |
| `make bench` | The bench alone under `signoff` |

## Tools

The project needs these installed tools:

- `signoff`, the sign-off command, which judges the design, bench, constraints and layout; only its
  SIGNOFF PASS signs the design off
- OpenROAD-flow-scripts with OpenROAD and Yosys (`read_slang`), at `$FLOW_HOME`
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
| `flow/` | ORFS settings and the project's hooks: floorplan, pins, power grid, scan, clock tree |
| `scripts/` | The project's own checks |
| `signoff/` | The sign-off configuration and the locked limits |
| `doc/` | The specification (`plan.rst`), the interface (`interface.rst`) and the review table |
| `runs/` | The table of runs, the run records and the layout pictures |

Flat timing across a hierarchy does not apply here: the design is one flat level, so the sign-off
timing of `llrf` is the whole of it.
