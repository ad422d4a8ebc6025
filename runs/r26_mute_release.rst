=========================================
r26: release 1.3 sign-off of the mute ECO
=========================================

Run r26 is ``make signoff NUM_CORES=8`` of release 1.3 at commit 6e2d9a7, in the build folder of run
r25. Release 1.2's stages in that folder were built from an empty folder by ``make eco-gds`` at commit
ea8e076, with every stage key equal to run r23's and ``7_eco.def`` the same byte for byte, so every
release 1.2 stage was up to date and ``make`` ran the drive mute's stages alone. Release 1.3 is not
signed off: one new path misses setup.

Run time
========

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Stage
     - Run r26 (s)
     - Release 1.2's flow in the same folder, ``make eco-gds`` at ea8e076 (s)
   * - Release 1.2, synthesis to ``eco-gds``
     - up to date
     - 7,007 (126 + 24 + 531 + 121 + 79 + 205 + 4,278 + 287 + 1,322 + 17 + 17)
   * - ``mute-synth``
     - up to date (109 in run r25)
     - --
   * - ``mute``, from release 1.2's database
     - 2,615
     - --
   * - ``mute-gds``
     - 22
     - --
   * - Sign-off (``signoff run --record``)
     - about 1,600, its slowest check (DRC) 1,583
     - --

The ECO stage takes 44 minutes at eight threads against 117 minutes for release 1.2's flow through
its ECO in the same folder. Detailed routing took 943 s and its two antenna rounds most of the rest.

What the ECO changed
====================

::

    mute netlist: 303 cells copied from release 1.3's netlist
    mute netlist: 15 cells swept
    mute: 130 nets of release 1.2 pass their new loads to a buffer beside their driver
    mute: 136 cells added by the repairs
    mute: all 584 changed nets routed
    mute: 2 antenna rounds after detailed routing

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Figure of sign-off's frozen check
     - Run r26
   * - cells_added
     - 442 (303 cone cells, 3 registers, 130 buffers beside drivers, 6 repair buffers, diodes)
   * - cells_removed
     - 15, each named in ``signoff/llrf_mute.toml``
   * - cells_resized
     - 0
   * - cells_moved
     - 0
   * - nets_rerouted
     - 979

The frozen check passed with ports, pins, pin order, outline, placement and clock tree kept, and
equivalence with release 1.3's netlist passed (6 of 6 items, undecided points none).

Verdict
=======

``SIGNOFF FAIL llrf-mute (not signed off): 25 passed; failed: slack; open: bench, coverage, mutants,
gatesim``. The open checks are the locked testbench's ``test=apb`` on ``CONTROL[5]``
(``signoff/pending``). The miss:

::

    FAIL  slack        38 of 39 items passed, 306 s
            fail setup/func/slow_1p08V_125C: -0.11648 ns (at least 0), u_config.serve_addr[9]$_DFFE_PN0P_/Q
            to u_config.rb_data[7]$_DFFE_PP_/D; 1 of 10236 endpoints miss, by 0.1165 ns in all

The path is the new cone of the STATUS bit ``rb_data[7]``. Its gates were placed at the centres of their
pins across the capture and configuration logic, and single-drive gates drive long wires:

::

       55.6190    1.1020    0.9699    4.8904 ^ eco_mute_267/Y (sg13g2_nor3_1)
      116.7283    0.7741    0.9937    5.8841 v eco_mute_269/Y (sg13g2_nand2_2)
      169.1245    1.1177    1.2538    7.1379 ^ eco_mute_268/Y (sg13g2_inv_1)
      158.6896    1.5606    1.7964    8.9344 v eco_mute_264/Y (sg13g2_a22oi_1)

The ECO repaired this cone on placement estimates to its 0.25 ns margin, and its own check after routing,
on the flow's nominal extraction, read +0.508 ns through new cells. Sign-off's extraction at the slow
corner reads 0.62 ns more on this wire-bound path. Release 1.2's own worst path, from
``u_turn.position[1]`` to ``u_comb.history_write_data[26]``, is at +0.136 ns (+0.254 ns in release 1.2,
+0.034 ns in run r25 before the buffers beside the drivers).

The fix that follows from this is a sizing round on the routed database with sign-off's parasitics, as
release 1.2's ECO makes (``flow/eco.tcl``), limited to the new cells, and a wider repair margin for new
paths before routing. It was not run in this session.

Worst paths through the new logic
=================================

On the ECO's own extraction, at the end of ``make mute`` (slack in ns; the ``rb_data[7]`` path reads
-0.116 ns in sign-off):

::

    max_delay/setup group clk_dsp
    u_config.rb_data[7]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)    9.82    9.31    0.51 (MET)
    u_config.cfg_fault_mute$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)    9.70    6.20    3.50 (MET)
    u_capture.muted$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)    9.76    4.71    5.05 (MET)
    u_output.drive_q[10]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)    9.85    4.62    5.23 (MET)
    max_delay/setup group clk_apb
    u_apb.staged_control[5]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)   20.03   17.48    2.55 (MET)
    u_apb.apb_prdata[5]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)   19.98   17.15    2.82 (MET)
    min_delay/hold group clk_dsp
    u_config.cfg_fault_mute$_DFFE_PN0P_/SCD (sg13g2_sdfrbpq_1)    0.80    1.01    0.22 (MET)
    u_capture.muted$_DFFE_PN0P_/SCD (sg13g2_sdfrbpq_1)    0.83    1.08    0.25 (MET)
    min_delay/hold group clk_apb
    u_apb.staged_polar_config[30]$_DFFE_PN0P_/SCD (sg13g2_sdfrbpq_1)    0.38    0.62    0.24 (MET)
    u_apb.staged_control[5]$_DFFE_PN0P_/SCD (sg13g2_sdfrbpq_1)    0.37    0.65    0.29 (MET)

Own checks and views
====================

``make checks``, in the same ``make signoff``, passed all eight own checks on the ECO database: scan
shift through every chain, scan capture of each clock over all 4,932 flops (chains of 741, 741, 741, 741,
743, 737, 29 and 459 flops), the four-state reset, 341 hold buffers (0.60% of cell area), the schedule,
the floorplan, the SRAM inputs at placement, and the timing models within 10 ps of the block at every
corner. On sign-off's extraction the schedule reads an insertion delay of 2.278 ns, a skew of 0.414 ns,
S1 at -0.832 to -0.851 ns and S2 at -0.940 and -0.930 ns, 140 ps from plan as in release 1.2.

The LEF of release 1.3 equals release 1.2's byte for byte, and release 1.2's LEF rebuilt in this folder
equals run r23's. The timing models of release 1.3 move 234 of 266 pins by 0.5 ps or more at the slow
corner, 230 at the typical and 224 at the fast one, listed in ``runs/r26_models.txt``. The ``apb_paddr``
inputs' setup constraints grow by up to 0.36 ns at the slow corner, where the new cones' decoders read
their input buffers through the buffers beside them, and the drive ports' clock to output moves by -104 to +165 ps there (``drive_i[4]``
most). The ECO left the drive ports' nets alone, but the router rerouted them (``drive_i[4]``'s port wire
from 77.8 to 85.8 um), and the new gates of the drive registers stand beside them; the change of each
port was not traced further. The views were built from the database and sign-off folder of
run r26 with ``make`` targets of ``mk/views.mk`` and ``mk/mute.mk``; no manifest was written.

Figures against release 1.2
===========================

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.2 (run r23)
     - Run r26
   * - Setup, func slow / typical / fast
     - +0.254 / +3.283 / +3.556 ns
     - -0.116 / +3.288 / +3.556 ns
   * - Setup of release 1.2's worst path
     - +0.254 ns
     - +0.136 ns
   * - Hold, func slow / typical / fast
     - +0.179 / +0.112 / +0.061 ns
     - +0.186 / +0.116 / +0.064 ns
   * - Setup, shift slow / typical / fast
     - +26.071 / +27.202 / +27.837 ns
     - +26.086 / +27.210 / +27.842 ns
   * - Hold, shift slow / typical / fast
     - +0.179 / +0.111 / +0.061 ns
     - +0.186 / +0.115 / +0.064 ns
   * - Paths through new cells, ECO's own extraction
     - --
     - setup +0.508 ns, hold +0.216 ns, shift hold +0.216 ns
   * - Power on the workload, typical corner
     - 101.33 mW (macros 51.81, clock 11.00, registers 25.67, logic 12.85)
     - 101.43 mW (macros 51.81, clock 11.03, registers 25.62, logic 12.98)
   * - Registers, logic cells
     - 4,929, 56,285
     - 4,932, 56,309
   * - Standard-cell area, sign-off's figure
     - 917,573 um2
     - 921,405 um2
   * - Skew among registers, sign-off's clock check
     - 0.409 ns
     - 0.414 ns
   * - Static drop
     - 0.241% (VDD)
     - 0.242%
   * - DRC, LVS, router violations
     - 0 markers, 11 of 11, 0
     - 0 markers, 11 of 11, 0
   * - Electrical (slew, load, fanout)
     - met
     - met (19 of 19)
   * - Coverage, mutants (without the locked ``test=apb``)
     - 99.21% / 98.80%, 29 of 30 and 20 of 20
     - 99.1% / 97.9%, 29 of 30 and 20 of 20 (``make mute-function``)

Excerpts of the sign-off and of the own checks are in ``runs/r26_excerpts.txt``.
