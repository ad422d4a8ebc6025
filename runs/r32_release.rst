=================
r32 release 1.5
=================

Release 1.5 is release 1.4 with one RTL mend. After ``rst_apb_n`` ended while ``rst_dsp_n`` was still
asserted, the APB slave took its first access at edge a + 3 as if ``clk_dsp`` ran. A ``COMMIT`` write got
OKAY, set ``commit_pending`` and turned into ``cancelled`` one edge later, so ``COMMIT`` read 4, and a
``STATUS`` read started a readback and ended with PSLVERR after one wait state. The interface
specification asks for PSLVERR without wait states and no commit (section Errors).

The cause was the copy of the ``clk_dsp`` reset in ``clk_apb`` (``u_apb_sees_dsp_reset``), a two-stage
``llrf_sync`` that ``rst_apb_n`` cleared to 0, the value for a running ``clk_dsp``. It passed the true
level only two edges after the APB logic left reset. The other three foreign-reset copies
(``u_evt_sees_dsp_reset``, ``u_dsp_sees_apb_reset``, ``u_dsp_sees_evt_reset``) were built the same way.
All four now use ``llrf_sync`` with ``CLEAR = 0``, whose stages have no reset and follow the other
domain's level at every edge of their own clock, also while their own domain is in reset (commit
552ad50). With the other domain running a copy reads 0, as before, so ``rst_apb_n`` alone behaves as in
release 1.4.

The rule bench's new run ``apb_dsp_held`` (commit aa14823) aims a ``COMMIT`` write and a ``STATUS`` read
at each of the edges a + 1 to a + 4 under three reset orders, holds one ``COMMIT`` write through the
release, and repeats the accesses after ``rst_apb_n`` alone with ``clk_dsp`` running.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - ``apb_dsp_held``
     - Release 1.4's RTL (24636b8)
     - Release 1.5's RTL (552ad50)
   * - ``COMMIT`` write at a + 1, a + 2, a + 3
     - OKAY after 2, 1 and 0 wait states, ``COMMIT`` reads 4
     - PSLVERR after 2, 1 and 0 wait states, ``COMMIT`` reads 0
   * - ``COMMIT`` write held through the release
     - OKAY, ``COMMIT`` reads 4
     - PSLVERR after 6 wait states, ``COMMIT`` reads 0
   * - ``STATUS`` read at a + 3
     - PSLVERR, data 0, 1 wait state
     - PSLVERR, data 0, no wait state
   * - Accesses at a + 4, and after ``rst_apb_n`` alone
     - As specified
     - As specified
   * - Verdict
     - BENCH FAIL, 10 errors
     - BENCH PASS

These runs used sign-off's Verilator command on copies of each RTL. The new run also passed with eight
seeds of ``+verilator+rand+reset+2``, and the other 15 runs of the rule bench passed on the mended RTL.

How the runs were built
-----------------------

Run r32 is ``make signoff NUM_CORES=8`` in a clean checkout with an empty build folder
(``/var/cache/llrf-r32``). The command started at commit 552ad50. While routing ran, the checkout moved
to commit aa14823, which adds only the rule bench's run and its plusarg, so the flow is that of 552ad50
and sign-off and the own checks judged aa14823. The flow, the ECO and the GDS took 2,616 s, and sign-off
with ``--record`` and ``make checks`` brought the whole command to 4,049 s. Stage times at eight threads:
synthesis 79 s, floorplan 16 s, global placement 227 s, legalization 68 s, placement repair 28 s, clock
tree 84 s, routing 1,470 s, final 136 s, ECO 488 s, GDS 10 s, ECO GDS 10 s.

The record went into ``runs/signoff.csv`` at commit 21f0aec. ``make signoff RELEASE=1 NUM_CORES=8`` in
the same checkout at that commit found every stage up to date and ran ``signoff run --release`` and
``make checks`` again (1,417 s). ``make views``, ``make picture`` and ``make routed-picture`` followed on
the same folder.

Placement, tree and routing
---------------------------

* Placement repair found no setup violation (``make placed-timing``: clk_dsp +0.033 ns legalized, +0.022
  ns after the hold repair) and inserted 309 hold cells.
* Global routing used 32.99% of the resources, with no overflow. Repair at global routing found 259
  setup endpoints at up to -0.918 ns, the worst at ``u_output.s7_product_iq_low[22]``, and ended at
  -0.042 ns on the flow's estimate with 21 buffers inserted, 2 removed and 76 cells resized, and hold
  repair added 8 delay cells.
* Detailed routing ended with 0 violations, and the antenna check found 0 nets and 0 pins.

ECO
---

On sign-off's parasitics of the final database the ECO found -0.301 ns of setup at 84 endpoints and
+0.062 ns of hold. It resized 13 cells for setup, added no clock buffer and repaired no SRAM pin, and
resized no port driver. The drive ports' hold, with the ECO's raised margin, was -0.029 ns at
``drive_q[15]``, so 6 delay cells went in, and with the constraint put back the drive ports read
+0.214 ns. Mode ``shift`` needed no delay cell. The ECO changed 18 cells, 6 of them new, and rerouted 54
nets in 241 s. Its own view after routing read +0.478 ns of setup and +0.056 ns of hold.

Sign-off
--------

Run r32's sign-off ended SIGNOFF PASS with 29 checks: equivalence (4,933 registers with their clocks and
resets, 67 outputs and 1,816 macro inputs against the synthesized netlist), DRC (0 markers, 590 rules),
LVS (11 of 11), electrical (19 of 19), clocks, IR and the goals (5 of 5, ``power_mw`` 101.90 against at
most 111.0). Coverage with every bench was 99.22% of lines and 98.84% of branches, and the default draw
caught 29 of 30 mutants and 20 of 20 control mutants, the survivor being ``u_comb.write_allowed`` stuck
at 1. The eight own checks passed.

The release run ended SIGNOFF PASS with 30 checks, the record check among them (17 of 17 items). At a
release coverage counts the design's own bench alone, which gave 99.06% of lines and 98.14% of branches
(at least 90%). Frozen, rebuilt, levels and faults have nothing to judge. ``make checks`` passed all eight
own checks again. Worst paths and the checks' log of the release run are in ``r32_excerpts.txt``.

.. code-block:: text

   func slow_1p08V_125C setup
     +0.258  u_sum.s6_drive_q[6]$_DFF_PN0_/D  <-  u_pi.integrator_q[8]$_DFF_PN0_/Q
   func fast_1p32V_m40C hold
     +0.063  u_sum.s6_valid$_DFF_PN0_/SCD  <-  u_capture.write_data0[50]$_DFF_PN0_/Q
   schedule: ok   insertion delay 2.160 ns (limit 2.7)
   schedule: ok   skew among unscheduled registers 0.333 ns (limit 0.6)
   hold-buffers: 323 hold buffers of 67462 cells, 5274.5 of 929074.4 um2, 0.57% of standard-cell area
   reset-xcheck: PASS, no output is unknown after any reset

The eight flops of the four copies are ``sg13g2_sdfrbpq_1`` cells whose ``RESET_B`` a tie cell holds high,
and sign-off's equivalence check proves every register's reset equal to the synthesized netlist's.

Release 1.4 against release 1.5
-------------------------------

Release 1.4 is run r27. Run r30 rebuilt it from an empty build folder with r27's LEF, netlists, timing
models and sign-off figures, and release 1.4's figures here are read from run r30's build folder and
sign-off, or from r27's record. Slacks are sign-off's, and power is sign-off's at the typical corner on
the workload.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.4 (r27)
     - Release 1.5 (r32)
   * - Logic cells, registers
     - 56,896, 4,933
     - 56,896, 4,933
   * - Utilization at the floorplan
     - 62.00%
     - 62.00%
   * - Standard-cell area (um\ :sup:`2`)
     - 929,205
     - 929,074
   * - Wire length (um), vias
     - 3,352,241, 441,788
     - 3,353,674, 443,266
   * - Power on the workload, typical (mW)
     - 101.68
     - 101.90
   * - Macros, clock network, registers, combinational (mW)
     - 51.81, 11.18, 25.66, 13.04
     - 51.81, 11.31, 25.66, 13.13
   * - Setup, func: slow, typical, fast (ns)
     - +0.237, +3.303, +3.552
     - +0.258, +3.304, +3.549
   * - Hold, func: slow, typical, fast (ns)
     - +0.186, +0.122, +0.063
     - +0.191, +0.117, +0.063
   * - Setup, shift: slow, typical, fast (ns)
     - +26.279, +27.320, +27.908
     - +26.080, +27.208, +27.841
   * - Output hold at ``drive_*``, fast (ns)
     - +0.151 (``drive_q[14]``)
     - +0.147 (``drive_i[1]``)
   * - Hold buffers, share of cell area
     - 325, 0.57%
     - 323, 0.57%
   * - clk_dsp insertion, skew among unscheduled flops (ns)
     - 2.106, 0.340 (2.168, 0.347 on sign-off's extraction)
     - 2.160, 0.333 (2.239, 0.354 on sign-off's extraction)
   * - Scheduled offsets S1, S2 (ns)
     - -0.799 to -0.820, -0.907 and -0.888 (-0.828 to -0.853, -0.938 and -0.918 on sign-off's
       extraction)
     - -0.842 to -0.859, -0.828 and -0.841 (-0.877 to -0.896, -0.861 and -0.876 on sign-off's
       extraction)
   * - Worst clock-pin slew, typical (ps)
     - 122.9
     - 122.0
   * - Worst SRAM input slew at placement
     - 0.581 of 0.595 ns (``u_buffer0`` ``A_MEN``)
     - 0.363 of 0.595 ns (``u_table_q`` ``A_ADDR[3]``)
   * - Static drop, VDD and VSS
     - 0.246%, 0.246%
     - 0.250%, 0.245%
   * - Timing models against the block
     - within 2.1 ps
     - within 2.2 ps
   * - DRC (main rules), LVS
     - 0, 11 of 11
     - 0, 11 of 11

The power split is sign-off's own (``clock_power_mw``, ``sequential_power_mw``,
``combinational_power_mw``, ``macro_power_mw``), not ``scripts/power_report.py``'s, which gave 11.20 and
13.02 mW for release 1.4's clock network and logic. The S1 offsets now lead their plan by 42 to 59 ps on
the flow's extraction and by 77 to 96 ps on sign-off's, of the 150 ps window, and the S2 offsets by 28 and
41 ps, or 61 and 76 ps. The S1 group is now the one nearest to its limit.

Pins
----

The die, core, macros, supply straps and obstructions are release 1.4's, and no pin changed edge or layer,
but the pin placer placed the pins again. Against run r30's ``7_eco.def``, 116 of the 266 pins moved
along their edges:

.. list-table::
   :header-rows: 1
   :widths: 16 12 24 48

   * - Edge
     - Pins
     - Moved
     - Largest move
   * - North
     - 113
     - 101
     - 90.24 um (``apb_pready``); ``clk_apb`` 7.68 um, ``clk_evt`` 5.76 um
   * - East
     - 33
     - 14
     - 19.32 um (``drive_i[10]``)
   * - South
     - 21
     - 1
     - 24.96 um (``test_si[0]``)
   * - West
     - 97
     - 0
     - --

The comparison read the ``PINS`` section of both DEF files. The chip's wires must be routed to release
1.5's LEF.

Views
-----

``make views NUM_CORES=8`` built the 13 views from run r32's database and the release run's sign-off
folder. None of them is committed. Sums from ``manifest.csv``:

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - File
     - Bytes
     - sha256
   * - ``llrf.gds``
     - 80,790,940
     - ``58481cb35afdbfe937b5639a84b3af79750dc1c3c207bc7f6fcb416b8d02820e``
   * - ``llrf.lef``
     - 44,423
     - ``5a727e196220908ac277fd3b303cd2e43273f157591d149852a350f31778fab4``
   * - ``llrf.v``
     - 7,489,995
     - ``2c648ebbcba0bb9bc343419a536f5e69e5ba59f14a1ba18fff06be17ddf13e91``
   * - ``llrf.pg.v``
     - 9,514,251
     - ``7d50dd866a313a780d281964469089b9a83dcc9e906a47032faaf5d31fc07cdf``
   * - ``llrf_slow_1p08V_125C.lib``
     - 175,323
     - ``6ad6a5b8072c6553d92e8a82cd768f61967d5e2f42555f503a143a5096db2392``
   * - ``llrf_typ_1p20V_25C.lib``
     - 175,320
     - ``39d7e3aad484dfe2c04fd457eb21d71b0b178c62140ead554358a6d4235b9847``
   * - ``llrf_fast_1p32V_m40C.lib``
     - 175,323
     - ``e807a9a9328ab0f2dd49aa011cf7dee37d20d9a9eefc0d4e4fa59e4bc5ab6f9d``
   * - ``llrf_slow_1p08V_125C.spef``
     - 66,683,079
     - ``6044ca303846ea5617e39354140d38598114214dc31fb2eb63f564bde21e032e``
   * - ``llrf_fast_1p32V_m40C.spef``
     - 66,683,079
     - ``af1d2bc982f839389821272c2692163ebab0f9a5834ce24814f8615de7947d53``
   * - ``llrf_func.sdc``
     - 114,094
     - ``86e212c185103e43992080a881af9ec399e094fc706c75d1dc4510ed76534622``
   * - ``llrf_shift.sdc``
     - 81,201
     - ``88731895af30942e578e9d2c8e3d6c4f29c0a3308d424ea5bb2ff333c7ea4edf``
   * - ``skew_schedule.csv``
     - 2,248
     - ``d7188533eb9ad6e8e15dcca3619df58325384be6d57ec300ce780bafaf48ca3e``
   * - ``skew_arrivals.csv``
     - 804
     - ``22d8444afd6cb25dec5e094957f9a1f90fe2885468aaacad0976f377a5101f0c``

Not run
-------

The kit's extra DRC rules and its density rules were not run, and the block has no fill, as for every
earlier release. The ECO's power recovery stayed off. No port of the design shows the effect of the
other three copies' mend, because the far ends of their crossings are held in reset while a copy could
differ, so ``apb_dsp_held`` covers the APB copy only. Release 1.4's timing models were not compared with
release 1.5's. The flow was built once, at eight threads.
