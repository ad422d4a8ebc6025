=====================================
r03 placement with split multipliers
=====================================

Commit 2796c18, the flow of commit c72ac67, eight threads.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Logic cells without ABC buffers
     - 54,629 (4,507 flops)
   * - Standard-cell area
     - 718,646 um2
   * - Macro area
     - 902,805 um2
   * - Core
     - 2094.24 x 1379.70 um
   * - Die
     - 2129.5 x 1417.4 um (width over height 1.502)
   * - Utilization at the floorplan
     - 56.0% sized, 56.48% with the tie cells added after sizing
   * - Scan chains
     - 8, with 4,022 / 29 / 456 flops in clk_dsp / clk_evt / clk_apb

Placed timing (``make placed-timing``)::

    placed timing: clk_apb    WNS   0.744 ns  TNS     0.000 ns  failing endpoints 0
    placed timing: clk_dsp    WNS  -0.298 ns  TNS    -2.489 ns  failing endpoints 26
    placed timing: clk_evt    WNS   3.250 ns  TNS     0.000 ns  failing endpoints 0

The clk_dsp WNS of -0.298 ns lies within the pre-route limit of -0.42 ns (5% of the period). The worst
paths::

    -0.298 u_ff.select_now_i            -> u_ff.learn_product_ii_low[23]
    -0.173 u_comb.gain_product_iq_high[1] -> u_comb.comb_term_q[4]
    -0.171 u_comb.history_data[1]       -> u_comb.tap_product_q[92]
    -0.137 u_error.s2_error_ki_q[4]     -> u_pi.s3_ki_qq_low[22]

The learning path still carries the operand multiplexer and its select fanout ahead of the partial
product, and the comb paths a sum of partial products and a saturation in one stage. Both are the
next RTL work.

Stage times: synthesis 135 s, floorplan 24 s (with scan replacement and the power grid), global
placement 766 s (658 s of it timing-driven), detailed placement 99 s, clock tree 86 s.

Note that the kit's own Liberty revision 0.1.4 in the PDK reads this database 0.3 ns worse (clk_dsp WNS
-0.604 ns, 301 failing endpoints) than revision 0.1.3, which the flow platform ships and which sign-off
reads. All figures in these records use the platform's revision.

After the tree, before repair, the SRAM clock pins arrived about 1.9 ns after the registers (1.18 ns
insertion at the registers, 3.07 ns at the macros' A_CLK pins), the opposite of the skew schedule's
-0.8 ns. The tree step that places them early is not written yet.
