===============================
r09 placement of the fixed RTL
===============================

The RTL of commit b51fdf3, with the fixes that the checks written after the freeze called for, went
through synthesis, floorplan, placement and placement repair with the flow of commit 23d48e5, eight
threads, in a clean checkout (the CI run of commit 60416af, then ``make place``). ``make placed-timing``
read the placed database at the slow corner with ideal clocks.

.. list-table::
   :header-rows: 1

   * - Figure
     - r04 (frozen RTL)
     - r09 (b51fdf3)
   * - Cells after synthesis, with ABC's buffers
     - 113,433
     - 113,866
   * - clk_dsp WNS, legalized
     - -0.108 ns
     - -0.554 ns (23 endpoints, TNS -2.858 ns)
   * - clk_dsp WNS after placement repair
     - +0.061 ns
     - +0.024 ns
   * - clk_apb, clk_evt WNS after repair
     - +1.302 ns, +3.257 ns
     - +0.698 ns, +3.261 ns

The legalized miss lies on wires, not on the new logic: from ``u_turn.position[3]`` through the comb's
address arithmetic to ``u_comb.average_write_address[6]``, where three ``sg13g2_buf_1`` cells drive long
nets for 1.8 ns. Placement repair sizes them up. The legalized figure is over the -0.42 ns that the plan
allows before repair, and the repaired one meets. The fixed RTL has not been taken through the clock tree,
routing or sign-off.
