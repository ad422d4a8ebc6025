============================
r13 compact outline, one run
============================

Run r13 is the first layout of the compact outline (2062.5 x 1375.0 um, 2,835,938 um\ :sup:`2`). It
ran ``make signoff OUTLINE=compact NUM_CORES=8`` in a clean checkout of commit 5f34ae6 with an empty
build folder, and it is also the first run with the drive registers fixed at their pins and with the ECO
repairing hold after every resize. Sign-off failed the clock slew of nine capture registers, and the run
was stopped there. Run r15 continues it from the ECO stage.

Placement and global routing
----------------------------

The synthesized cells and macros fill 61.52% of the core at the floorplan, inside the band of 59.5% to
63.5%. The global placer reported a minimum feasible density of 0.57 against the target of 0.60, and its
timing-driven passes raised the target to 0.64.

.. list-table::
   :header-rows: 1

   * - Figure
     - r11 (1.0 outline)
     - r14 (1.0 outline, new scripts)
     - r13 (compact)
   * - clk_dsp WNS legalized, slow (ns)
     - -0.326
     - -0.226
     - -0.774
   * - clk_dsp WNS after placement repair (ns)
     - +0.001
     - +0.008
     - +0.006
   * - Hold buffers from placement repair
     - --
     - 287
     - 274
   * - Global-route extra iterations, overflow
     - 5, 0
     - 6, 0
     - 10, 0
   * - clk_dsp WNS at global route, before and after repair (ns)
     - -0.572, +0.001
     - -0.866, +0.002
     - -0.692, -0.013
   * - Global-route wire length (um)
     - 4,461,336
     - 4,447,951
     - 4,443,508

The legalized slack of -0.774 ns misses the -0.42 ns that the plan allows before repair. The worst path
runs from ``u_pi.s5_p_i[1]`` through the stage 6 adder to ``u_sum.s6_drive_i[2]``. Its logic takes about
7 ns, and three weak gates lose the rest on long wires: a ``sg13g2_nand2_1`` at x 541 um drives a net
545 um long (0.770 ns), the ``sg13g2_xnor2_1`` at its end another 123 um (0.808 ns), and a
``sg13g2_nand2_1`` a net of 314 x 170 um to the register (0.657 ns). The PI unit lies west of the core's
centre and the sum stage east of it in both outlines, so this path is long in each. Placement repair
resized 8 cells, inserted 4 buffers and removed 5, and reached +0.006 ns, so the run went on.

Global routing needed ten extra iterations to clear its overflow, against five in run r11, and reached
-0.013 ns after repair with one endpoint open. Metal2 and Metal3 carried 59% and 57% of their capacity,
against 55% and 54% in run r11, and Metal4 and Metal5 24% and 18%.

Before the tree the SRAM inputs were not all within their margins. ``u_capture.u_buffer0.u_macro/A_DIN[2]``
had a slew of 0.611 ns, 103% of the kit's 0.595 ns, and four inputs were over 60%. Placement buffered that
net at x 47 um, on top of the error history, and legalization moved the buffer 251 um east, past the
history's halo. The 1.0 outline shows the same buffer in run r14 (102%), and run r11 did not (79%). The
repair at global routing and the ECO's SRAM pass both found it within limits later (0 SRAM pins to repair
in the ECO).

Routing and ECO
---------------

Detailed routing took 3,556 s and ended with no violation (14,369, 3,315 and 2,510 after the first three
passes). On sign-off's parasitics of the final database the ECO found -0.155 ns of setup and +0.032 ns of
hold. It resized 15 cells for setup, added 11 delay cells for hold, changed no SRAM pin and no port
driver, and rerouted 60 nets in 651 s.

Sign-off
--------

Twenty-one checks passed, DRC and LVS among them. The clock check failed:

::

    FAIL  clocks       20 of 22 items passed, 639 s
            fail slew/func/typ_1p20V_25C: 171.61 ps (at most 150), u_capture.write_data1[36]$_DFF_PN0_/CLK; 9 of 4929 pins over

The nine registers are capture registers of ``write_data1`` that take ``drive_i`` and ``drive_q``. With
the drive registers fixed at the east edge, placement pulled them to the south-east corner, about 230 um
from the leaf buffers that the tree had given them (``clkbuf_5_16_0`` and ``clkbuf_5_17_0`` of
``u_capture.u_write_gate.gclk``, both ``sg13g2_buf_16``). Their slew was 0.207 to 0.215 ns at the slow
corner, and the next clock pin of the block 0.139 ns. The run was stopped before the RTL, goal and record
checks and before ``make checks``.

The ECO of commit 4b5b7aa gives each leaf net's clock pins above 0.150 ns at the slow corner a
``sg13g2_buf_8`` of their own at their centre, ahead of its setup and hold repairs. Its first rerun found
the nine pins but passed them to ``insert_buffer`` by name, which the escaped register names did not match,
so no buffer was inserted; it was stopped during routing. Commit a7d6bc4 passes the pins as objects and
stops the ECO when a buffer is missing or a sink is not on it, and run r15 reran the ECO stage with it.
