====
Runs
====

Each row is one run of the flow on the full design. Times are at the slow corner (1.08 V, 125 C)
with 5% derate, scan flops and clock gates in, and the 3% setup uncertainty. Placed figures use
ideal clocks and parasitics estimated from placement. A dash means the run did not reach the stage
that gives the figure.

.. list-table::
   :header-rows: 1
   :widths: 8 12 16 12 12 10 10 10 14

   * - Run
     - Commit
     - Stage reached
     - clk_dsp WNS (ns)
     - clk_dsp TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Standard-cell area (um2)
   * - r01
     - bceddd5
     - synthesis
     - --
     - --
     - --
     - --
     - --
     - 50,310 logic cells
   * - r02
     - 24314f6
     - detailed placement
     - -0.568
     - not kept
     - --
     - --
     - --
     - not kept
   * - r03
     - 2796c18
     - clock tree
     - -0.298
     - -2.489
     - --
     - --
     - --
     - 718,646
   * - r04
     - 07870c5
     - clock tree
     - -0.108 legalized, +0.061 repaired
     - -0.471, 0.000
     - --
     - --
     - --
     - 765,124
   * - r05
     - 07870c5, flow 6bbd2e8
     - GDS and sign-off
     - -0.013
     - -0.013
     - +0.033 (fast)
     - 0
     - 0 router markers
     - 957,722 (final, fill excluded)
   * - r06
     - r05 database, ECO trial
     - ECO, not streamed
     - +0.143
     - 0.000
     - +0.027 (fast)
     - --
     - 2 antenna nets
     - r05 plus 43 buffers

Records of the runs that decided something:

* `r01 first synthesis <r01_first_synthesis.rst>`_: the cell count and the choice of ``COMB_TAPS``.
* `r02 trial placement <r02_trial_placement.rst>`_: multiplier stages too long after placement.
* `r03 placement with split multipliers <r03_placement.rst>`_: placed timing within the pre-route limit.
* `r04 RTL freeze, placement and the clock tree <r04_freeze.rst>`_: area at freeze and the skew schedule.
* `r05 first full pass and sign-off <r05_first_full_pass.rst>`_: routing, GDS and every sign-off group.
* `r06 ECO trial <r06_eco_trial.rst>`_: buffers at the SRAM pins and one resize clear the timing misses of r05.
