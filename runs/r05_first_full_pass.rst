==================================
r05 first full pass and sign-off
==================================

Run r04's database (RTL freeze 07870c5, flow of commit 6bbd2e8 with the scan port budgets counted from
the scan trees) was taken on through global and detailed routing, antenna repair, fill and GDS, eight
threads. The sign-off groups then ran side by side on it, each with its own output folder
(``signoff run signoff/llrf.toml --only GROUP -D results=build/flow-r4/...``), in both modes at the
slow, typical and fast corners.

Routing
-------

Global routing ended with no overflow on any layer (Metal2 55.3%, Metal3 54.9%, Metal4 20.0%, Metal5
15.2% of capacity). Its repair left setup at -0.015 ns on four endpoints and inserted 49 hold buffers for
53 endpoints. Detailed routing converged to zero violations, found 16 antenna violations, repaired
them and converged to zero again. Wire length 3,403,369 um, 436,569 vias. Stage times: clock tree 181 s,
routing 2,913 s (detailed routing 38 minutes), final 290 s, GDS 22 s.

The first attempt at this stage stopped in global-route repair: 3,101 endpoints missed hold, 1,730 of
them from ``test_se`` to the scan enables, because the flow constraints budgeted the scan ports from
the source of ``scan_clk`` and so counted the whole 1.7 ns tree as hold requirement. The clock tree stage
now reads ``constraints/llrf_flow_tree.sdc``, which counts them from each scan tree's mean arrival as
the shift mode does; 53 hold misses were left for the repair.

Sign-off
--------

.. list-table::
   :header-rows: 1
   :widths: 20 12 68

   * - Check
     - Verdict
     - Figure or cause
   * - lock, design, bench, coverage, gatesim
     - PASS
     - gatesim 24 of 24 runs on the synthesized and the final netlist
   * - size, structure, crossings, equiv, rtl
     - PASS
     - 478 crossings in ten schemes; equiv 6 of 6, rtl 7 of 7
   * - corners, parasitics, clocks, sdc, constrained, exceptions
     - PASS
     - clock skew 0.215 ns, clock slew 59 ps at typical, port skew 0.120 ns
   * - slack
     - FAIL
     - setup in ``func`` at the slow corner -0.0127 ns on 1 of 10,235 endpoints
       (``u_ff.operand_q[2]`` to ``u_ff.learn_product_qq_low[23]``); every other mode and corner met
   * - electrical
     - FAIL
     - slew at 3 SRAM input pins up to 0.843 ns against 0.595 ns, load on 24 SRAM output pins up to
       93.2 fF against 64 fF, all on the wires between the macros' pin edges and their first cells
   * - placement, macros, grid, antenna, routing, power
     - PASS
     - router checker 0 markers; every macro supply pin on the grid; utilization 63.0% after the tree,
       repair and fill-free cells; 120.45 mW on the workload (macros 51.86 mW, clock 29.99 mW)
   * - ir
     - PASS
     - worst static drop 0.317% (3.8 mV) with the TopMetal2 straps fed at both ends
   * - lvs
     - PASS
     - 11 of 11 items; the two kit SRAMs are black boxes whose pins are compared
   * - drc
     - not reached
     - the kit's deck with the extra rules, partly in tiles, had run for 60 minutes without a verdict
       when this record was written; DRC is still to be run in full
   * - record
     - open
     - no ``runs/signoff.csv`` yet

Timing by mode and corner (worst slack, ns):

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup slow
     - Setup typical
     - Setup fast
     - Hold slow
     - Hold typical
     - Hold fast
   * - func
     - -0.013
     - +3.068
     - +3.546
     - +0.221
     - +0.107
     - +0.033
   * - shift
     - +26.662
     - +27.536
     - +28.025
     - +0.221
     - +0.107
     - +0.033

Shift mode meets hold at the slow and fast corners (review finding R11).

The project's own checks on the final database:

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Figure
   * - ``make check-schedule`` (routed, 6_final.spef)
     - PASS
     - insertion 2.318 ns, skew 0.205 ns among 4,446 registers, offsets -0.797 to -0.894 ns, both loops
       net to 0.000 ns
   * - ``make hold-buffers``
     - PASS
     - 342 ``sg13g2_dlygate4sd3_1``, 5,585 um2, 0.58% of standard-cell area
   * - ``make scan-sim``
     - PASS
     - every chain shifts its length plus 32 bits
   * - ``make reset-xcheck``
     - FAIL
     - 5,907 unknown samples of ``test_so[0]`` in mode ``func``: chain 0 now ends on
       ``u_capture.held_data0[27]``, which holds SRAM read data that stays unknown until the first readback
   * - ``make check-floorplan``
     - PASS
     -

The slack and electrical misses are small and local: the ECO stage on the routed database is the next
step (buffers at the SRAM pins, one resize on the learning path). The scan output needs either a chain
that ends on a register with a known value after reset or a gate on ``test_so`` while ``test_mode`` is 0.
