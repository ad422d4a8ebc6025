=================
r27 release 1.4
=================

Release 1.4 is release 1.3's function, the drive mute, with five RTL mends, laid out by a new run of the
flow on the compact outline of release 1.2 (die 2062.5 x 1375.0 um, macros, halos, pin edges, clock
tree settings and ECO unchanged). The mends:

* A ``COMMIT`` write starts a commit on bit 0 of the data whatever the byte strobes.
* The polar amplitude integrator compares its full-width sum with both bounds, so it saturates at
  ``amp_max << 8`` instead of wrapping at 2\ :sup:`24`.
* Turn markers before the first alignment are ignored instead of compared.
* A staged write takes effect at the edge that completes its access, so ``rst_apb_n`` between the setup
  and access phases drops it.
* A feedforward update whose entry is being written on port B takes the write data in place of the
  read data, so two updates of one entry that meet across a change of Lf both count.

Release 1.3's ECO made the drive mute on release 1.2's database and did not sign off (run r26). With
the RTL changed again, the drive mute went into ``rtl/`` and the whole design was laid out once.

How the runs were built
-----------------------

Run r27 is ``make signoff NUM_CORES=8`` in a clean checkout of commit 58e50bd with an empty build folder
(``/var/cache/llrf-r27``). It ran the whole flow and the ECO, streamed the GDS, ran ``signoff run
signoff/llrf_compact.toml --record``, which ended SIGNOFF PASS (29 checks), and then ``make checks``, whose
eight own checks all passed. At that commit the configuration ran only the drive mute bench beside the
locked testbench.

Run r28 is the same command at commit a6ace3e on r27's build folder, after the rule bench and its
fourteen runs joined the configuration. Every stage was up to date, so only sign-off and the own checks
ran; its record and the release run that compares with it are given below.

Stage times at eight threads on this machine: synthesis 64 s, floorplan 13 s, global placement 291 s,
legalization 71 s, placement repair 32 s, clock tree 96 s, routing 1,486 s, final 166 s, ECO 872 s, GDS
11 s, ECO GDS 11 s, 3,113 s in all. Release 1.2's flow took 7,007 s at eight threads on another machine
(record of run r26), so the times do not compare.

Placement, tree and routing
---------------------------

* Placement repair started from -0.023 ns legalized and ended at +0.076 ns; it inserted 300 hold cells.
* Global routing used 33.00% of the resources, with no overflow. Repair at global routing found 168
  setup endpoints, the worst in the polar multiplier, and ended at 0.000 ns with 43 buffers and 52
  resized cells, and hold repair added 6 delay cells.
* Detailed routing ended with 0 violations, and one antenna round followed.

ECO
---

On sign-off's parasitics of the final database the ECO found +0.062 ns of setup and +0.030 ns of hold.
It added one clock buffer for eight sinks of the feedforward update gate's leaf at 0.215 ns of clock
slew, resized nine cells for setup and one ``sg13g2_buf_2`` driving
``u_comb.u_output_hist.u_macro/B_DIN[29]`` (0.478 of 0.595 ns) to ``sg13g2_buf_8``, and added 17 delay
cells for hold in mode ``func`` and none in mode ``shift``. No port driver was resized. It changed 30
cells, 20 of them new, and rerouted 69 nets in 307 s. Its own view after routing read +0.491 ns of
setup and +0.065 ns of hold.

Sign-off
--------

Run r27's sign-off ended SIGNOFF PASS: 29 checks pass, among them equivalence (4,933 registers and 67
outputs against release 1.4's netlist), DRC (0 markers, 590 rules), LVS (11 of 11), electrical (19 of
19), clocks, IR and the goals (5 of 5, ``power_mw`` 101.68 against at most 111.0, die 2,835,937.5
um\ :sup:`2`); frozen, rebuilt, levels, faults and record have nothing to judge. Coverage was 99.21% of
lines and 98.84% of branches, and the default draw caught 29 of 30 mutants and 20 of 20 control
mutants.

``make checks`` on the same database: every chain shifts its pattern (1,514 cycles, 0 mismatches); the
capture of each functional clock matches all 4,933 flops; no output is unknown after any reset (6,237
samples); the hold buffers are 325 delay cells, 0.57% of the cell area; the skew schedule holds
(insertion 2.106 ns, skew 0.340 ns, S1 -0.799 to -0.820 ns, S2 -0.907 and -0.888 ns, both loops at
0.000 ns); the floorplan check passes (62.00% at the floorplan, drive registers within 73 um and probe
registers within 62 um of their pins); every SRAM input is within its limit at placement; and the timing
models match the block within 2.1 ps at every corner.

Run r28, ``make signoff NUM_CORES=8`` at commit a6ace3e on r27's build folder, found every stage up to
date and ran sign-off with the rule bench's fourteen runs in coverage and mutants. It ended SIGNOFF PASS
with 29 checks and every figure of run r27 but the RTL simulation time; coverage stayed at 99.21% of
lines and 98.84% of branches, and the default draw caught 29 of 30 and 20 of 20 mutants, the survivor
being ``u_comb.write_allowed`` stuck at 1. The eight own checks passed again. Its record went into
``runs/signoff.csv`` at commit a50931f.

The release ran next, in a clean checkout of commit a50931f on the same build folder: ``signoff run -j 8
signoff/llrf_compact.toml --release --out build/compact/signoff-release``. It ended SIGNOFF PASS with the
release bars: 30 checks pass, the record check among them (17 of 17 items), and frozen, rebuilt, levels
and faults have nothing to judge. Worst-path excerpts of the release run are in ``r28_excerpts.txt``,
and the power report of run r27's folder is ``r27_power.txt``.

Release 1.2 against release 1.4
-------------------------------

Release 1.2 is run r23 (commit 0b5b600), release 1.4 is run r27. Slacks are sign-off's; power is
sign-off's at the typical corner on the workload, split by ``scripts/power_report.py``
(``runs/r23_power.txt``, ``runs/r27_power.txt``).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.2 (r23)
     - Release 1.4 (r27)
   * - Logic cells, registers
     - 56,285, 4,929
     - 56,896, 4,933
   * - Utilization at the floorplan
     - 61.52%
     - 62.00%
   * - Standard-cell area (um\ :sup:`2`)
     - 917,573
     - 929,205 (+1.3%)
   * - Wire length (um), vias
     - 3,313,288, 438,895
     - 3,352,241, 441,788
   * - Power on the workload, typical (mW)
     - 101.33
     - 101.68
   * - Macros, clock network, registers, combinational (mW)
     - 51.81, 11.02, 25.67, 12.83
     - 51.81, 11.20, 25.66, 13.02
   * - Setup, func: slow, typical, fast (ns)
     - +0.254, +3.283, +3.556
     - +0.237, +3.303, +3.552
   * - Hold, func: slow, typical, fast (ns)
     - +0.179, +0.112, +0.061
     - +0.186, +0.122, +0.063
   * - Setup, shift: slow, typical, fast (ns)
     - +26.071, +27.202, +27.837
     - +26.279, +27.320, +27.908
   * - Hold, shift: slow, typical, fast (ns)
     - +0.179, +0.111, +0.061
     - +0.186, +0.122, +0.063
   * - Output hold at ``drive_*``, fast (ns)
     - +0.240 (``drive_i[4]``)
     - +0.151 (``drive_q[14]``)
   * - Hold buffers, share of cell area
     - 341, 0.61%
     - 325, 0.57%
   * - ``clk_dsp`` tree: cells, levels to the registers, to the macros, wire
     - 946, 11 to 12, 6 to 7, 121.93 mm
     - 960, 11 to 14, 6 to 7, 122.75 mm
   * - clk_dsp insertion, skew among unscheduled flops (ns)
     - 2.190, 0.375 (2.275, 0.409 on sign-off's extraction)
     - 2.106, 0.340 (2.168, 0.347 on sign-off's extraction)
   * - Scheduled offsets S1, S2 (ns)
     - -0.801 to -0.818, -0.908 and -0.898
     - -0.799 to -0.820, -0.907 and -0.888 (-0.828 to -0.853, -0.938 and -0.918 on sign-off's
       extraction)
   * - Worst clock-pin slew, typical (ps)
     - 127.1
     - 122.9
   * - Static drop, VDD and VSS
     - 0.241%, 0.242%
     - 0.246%, 0.246%
   * - DRC (main rules), LVS
     - 0, 11 of 11
     - 0, 11 of 11

The worst setup path at the slow corner runs from ``u_comb.average_data[17]`` to ``u_comb.step_i[14]``
(+0.237 ns), and the worst hold at the fast corner from ``u_ff.use_data_i[1]`` to the scan input of
``u_ff.table_old_i[21]`` (+0.063 ns). The mended logic is not near the limit at the slow corner: the
feedforward forwarding multiplexer, between the table's read data and ``table_old``, has +0.881 ns
(``u_ff.table_old_i[2]``, 687th of 10,646 setup endpoints), the full-width amplitude clamp +1.434 ns
(``u_polar.amp_accumulator[11]``), and the turn counter's compare +0.781 ns
(``u_turn.offset_error``), all from sign-off's timing tables. The S2 offset of
buffer 0 leads its plan by 138 ps on sign-off's extraction, of the 150 ps window, as in release 1.2.

Views
-----

``make views NUM_CORES=8`` built the 13 views of the drop from run r27's database and sign-off folder.
None of them is committed. The LEF is not release 1.2's: it has 44,439 bytes against 44,425, since the
flow placed the pins again (below). Sums from ``manifest.csv``:

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - File
     - Bytes
     - sha256
   * - ``llrf.gds``
     - 80,555,440
     - ``a78a8bcfd6a209884956f1d8c5ccc54a8f6118e881bd4905c30b9f54d9bbd201``
   * - ``llrf.lef``
     - 44,439
     - ``a07c2d867badbc705d29449af75d58871c7c839f4f57f21b817ac84da68c80c2``
   * - ``llrf.v``
     - 7,487,738
     - ``994d9b23dcf29941ea146d9208f9305fd1e1df7b97359ffe47620729ac546f29``
   * - ``llrf.pg.v``
     - 9,510,974
     - ``3ceb56183eda1fb42d248ab24cfbb16c90454d785bc07f1f2c3ab172c75c2710``
   * - ``llrf_slow_1p08V_125C.lib``
     - 175,320
     - ``e273a518bae4e4d86f7573bbe4d5343427cde3dbaeac6fa8e1c0278d8cab3a44``
   * - ``llrf_typ_1p20V_25C.lib``
     - 175,320
     - ``51ebc55ccf5daa145d714389d647e3c7e25c34902fdde7825169aac6fdab2c2e``
   * - ``llrf_fast_1p32V_m40C.lib``
     - 175,324
     - ``ae73b820901d7827fc075d500df599e326d587b77faa11d274135b4ae03ae97c``
   * - ``llrf_slow_1p08V_125C.spef``
     - 66,384,461
     - ``e0d3711afb865e080034095b23a3d1499f4eb7432be42f1efce6e7889bdf98d0``
   * - ``llrf_fast_1p32V_m40C.spef``
     - 66,384,461
     - ``ee1a256f9a534184766bab63b4064429e3f29e1b5b8b4198e48cd238dd16a39b``
   * - ``llrf_func.sdc``
     - 115,962
     - ``12000b00a4460a7c8e7a5b92fd812b68bb406c3f6f088a82e48c1cbda7607cb3``
   * - ``llrf_shift.sdc``
     - 81,273
     - ``d4fcb88682d611c1eefd2a77e6fbf930268cfd30f58c1f74b90343723576e7f1``
   * - ``skew_schedule.csv``
     - 2,248
     - ``d7188533eb9ad6e8e15dcca3619df58325384be6d57ec300ce780bafaf48ca3e``
   * - ``skew_arrivals.csv``
     - 804
     - ``0aafc3b80049383a6fd654eea1287ce6a14562aabec05da89030e20f2ff3597a``

Against release 1.2
~~~~~~~~~~~~~~~~~~~

Release 1.2's database was built again from an empty build folder at commit 88e8779 (``make eco-gds
NUM_CORES=6``), with every stage key of run r23 (ECO key 0747647595978ae5), and its LEF, written by
``flow/views_lef.tcl``, has r23's sha256 (``6720f779...``). Its block terminals were compared with run
r27's by reading both databases in OpenROAD. The die, core, macros, the 52 TopMetal2 supply straps, the
blockages and the obstructions are the same, and no pin changed edge, layer or size, but the pin placer
placed the pins again:

.. list-table::
   :header-rows: 1
   :widths: 16 12 24 48

   * - Edge
     - Pins
     - Moved
     - Largest move
   * - North
     - 113
     - 108
     - 241.92 um (``apb_prdata[31]``), median 45 um; ``apb_paddr[1:0]`` and ``apb_pprot[2:0]`` stay
   * - East
     - 33
     - 5
     - 16.80 um (``drive_i[10]``, ``drive_valid``, ``drive_q[4]``, ``drive_q[5]``, ``drive_i[12]``)
   * - South
     - 21
     - 1
     - 214.08 um (``test_si[0]``)
   * - West
     - 97
     - 0
     - --
   * - Supply
     - 2
     - 0
     - --

The clock entries moved along the north edge, ``clk_evt`` from x 868.32 to 821.28 um and ``clk_apb`` from
865.44 to 820.32 um. Release 1.2's timing models were not built again, so the models were not compared.

Not run
-------

The kit's extra DRC rules and its density rules were not run, and the block has no fill, as for every
earlier release. The ECO's power recovery stayed off. No run at another thread count was made, and the
flow was built once.
