=============================================
r04 RTL freeze, placement and the clock tree
=============================================

Commit 07870c5 is the RTL freeze. The run used the flow of commit da64668 (placement repair,
the SRAM clock branch, the clock multiplexers moved to their pins), eight threads, in a work folder of
its own.

Figures at freeze
-----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Logic cells without ABC buffers
     - 56,085 (4,931 flops), ``COMB_TAPS`` = 3
   * - Standard-cell area with tie cells
     - 765,124 um2
   * - Macro area
     - 902,805 um2
   * - Utilization at the floorplan
     - 56.48% (the core is sized at 56% before the tie cells are added)
   * - Core area
     - 2,953,224 um2
   * - Die
     - 2152.6 x 1432.6 um, 3,083,926 um2, width over height 1.503

The die area of 3,083,926 um2 (sign-off's ``die_area_um2`` of this database, 3,083,925.9 um2) is the
outline that 56% utilization gives at width 1.5 times height. It joins the sign-off configuration as a
goal (``die_area_um2`` at most that figure).

Placement
---------

``make placed-timing`` on the legalized database (3_5_place_dp) and after the placement repair
(3_place)::

    legalized  clk_dsp    WNS  -0.108 ns  TNS    -0.471 ns  failing endpoints 5
    repaired   clk_dsp    WNS   0.061 ns  TNS     0.000 ns  failing endpoints 0
    repaired   clk_apb    WNS   1.302 ns
    repaired   clk_evt    WNS   3.257 ns

The second RTL pass (split polar accumulate and multiplier, registered learning operands, earlier comb
history read) took the legalized WNS from -0.298 ns in r03 to -0.108 ns for 1,456 more cells.

Clock tree
----------

The SRAM clock pins are taken off the net before the tree is built and driven afterwards by one
``sg13g2_buf_16`` chain per macro, tuned in four rounds. ``make check-schedule`` on the tree database,
with parasitics estimated from placement::

    schedule: 4446 unscheduled clk_dsp registers, arrival 2.229 to 2.494 ns, mean 2.423 ns
    schedule: ok   insertion delay 2.494 ns (limit 2.7)
    schedule: ok   skew among unscheduled registers 0.264 ns (limit 0.6)
    schedule: ok   S1 u_comb.u_error_hist.u_macro/A_CLK offset -0.811 ns, plan -0.800
    schedule: ok   S1 u_ff.u_table_i.u_macro/A_CLK offset -0.824 ns, plan -0.800
    schedule: ok   S2 u_capture.u_buffer0.u_macro/A_CLK offset -0.766 ns, plan -0.800
    schedule: ok   S2 u_capture.u_buffer1.u_macro/A_CLK offset -0.850 ns, plan -0.800
    schedule: ok   loop comb nets -0.000 ns
    schedule: ok   loop feedforward nets +0.000 ns
    schedule: PASS

Before the branch existed (r03) the macros were clocked 0.01 to 0.19 ns after the registers and the
insertion delay was 2.84 ns, over its limit; the clock multiplexer of ``clk_dsp`` then stood 720 um
from its pin. The routed arrivals are not measured yet.
