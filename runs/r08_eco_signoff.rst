=====================
r08 ECO and sign-off
=====================

Run r07's final database (frozen RTL 07870c5) was taken through the ECO stage again with the script of
commit 23d48e5, which writes the database before extraction and takes SRAM pins from 75% of their
limit. The whole sign-off then ran on it once, ``signoff run signoff/llrf.toml --record`` at commit
080d7bd, in both modes at the slow, typical and fast corners, with the own checks (``make checks``)
beside it.

ECO
---

Sign-off's parasitics of the final database gave the ECO +0.038 ns of setup and +0.046 ns of hold.
It buffered 68 SRAM pins and resized 25 cells (24 drivers of SRAM inputs, one on the setup path), then
rerouted 188 nets in 913 s. No antenna repair was needed. The whole stage took 1,543 s. On its own
extraction setup came out at +0.338 ns and hold at +0.046 ns.

Sign-off
--------

The verdict is SIGNOFF OPEN: 25 checks pass, and bench, gatesim, coverage and mutants stand in the
pending list of that commit.

.. list-table::
   :header-rows: 1
   :widths: 24 10 66

   * - Check
     - Verdict
     - Figure
   * - slack
     - PASS
     - worst setup +0.120 ns (func, clk_dsp, slow), worst hold +0.044 ns (clk_dsp, fast)
   * - electrical
     - PASS
     - every SRAM pin within its slew and load limit (r07: one output at 67.8 fF)
   * - routing
     - PASS
     - 0 markers, 0 opens, 0 shorts; 3,406,242 um of wire, 436,420 vias (r07: 9,672 markers)
   * - drc
     - PASS
     - 0 markers from 590 rules of the kit's main deck; extra and density rules not run
   * - lvs
     - PASS
     - 11 of 11, the kit's SRAMs as black boxes
   * - power, ir
     - PASS
     - 120.4 mW on the workload at the typical corner; static drop 0.319% on VDD, 0.313% on VSS
   * - clocks, exceptions, constrained, sdc, corners, parasitics
     - PASS
     - port skew at most 0.129 ns (clk_apb), clock slew 50 ps at typical
   * - lock, design, size, structure, crossings, equiv, rtl, placement, macros, grid, antenna, goals
     - PASS
     - die 3,083,926 um2 against the goal of the freeze; 957,891 um2 of standard cells
   * - bench, gatesim
     - OPEN
     - ``test=resets`` and ``test=align`` fail on the frozen RTL, on both netlists too
   * - coverage, mutants
     - OPEN
     - not measured while a bench run fails

Worst slack by clock (ns), from sign-off's reports:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup clk_dsp
     - Setup clk_evt
     - Setup clk_apb
     - Hold clk_dsp
     - Hold clk_evt
     - Hold clk_apb
   * - func, slow
     - +0.120
     - +2.888
     - +0.123
     - +0.203
     - +0.468
     - +0.385
   * - func, typical
     - +3.070
     - +3.259
     - +3.556
     - +0.102
     - +0.273
     - +0.219
   * - func, fast
     - +3.568
     - +3.450
     - +5.444
     - +0.044
     - +0.161
     - +0.122
   * - shift, slow
     - +26.430
     - +26.612
     - +26.872
     - +0.203
     - +0.468
     - +0.385
   * - shift, typical
     - +27.405
     - +27.514
     - +27.666
     - +0.102
     - +0.272
     - +0.219
   * - shift, fast
     - +27.955
     - +28.025
     - +28.110
     - +0.044
     - +0.161
     - +0.122

In ``shift`` the clocks are ``scan_clk_dsp``, ``scan_clk_evt`` and ``scan_clk_apb``. The own checks all
passed: every chain shifts its pattern, no output is unknown after any reset, 314 hold buffers take
0.54% of the standard-cell area, and the schedule check reads 2.334 ns of insertion, 0.223 ns of skew,
S1 at -0.814 to -0.831 ns and S2 at -0.800 and -0.806 ns, with both loops netting to 0.000 ns.

What is not covered: the layout holds the frozen RTL, so the RTL fixes of commit b51fdf3 are not laid
out; the kit's extra DRC rules and density rules were not run; the SRAMs are black boxes to DRC and LVS.
