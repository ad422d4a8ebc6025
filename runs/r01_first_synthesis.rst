=====================
r01 first synthesis
=====================

The first synthesis of the whole RTL (commit bceddd5, ``COMB_TAPS`` = 4) in the flow's own synthesis
(Booth multipliers, Kogge-Stone adders, ABC area script, flat) gave 102,829 cells. Of these 52,513 are
ABC buffers and 6 are macros, which leaves 50,310 logic cells against the planned 32,000.

A quick Yosys synthesis of the same RTL at each permitted setting gave the spread per tap:

.. list-table::
   :header-rows: 1

   * - ``COMB_TAPS``
     - Cells, default multipliers
     - Cells, Booth multipliers
     - Flops
   * - 3
     - 61,325
     - 42,252
     - 4,088
   * - 4
     - 65,121
     - 44,787
     - 4,200
   * - 5
     - 69,024
     - 47,046
     - 4,312

Every setting lies above the planned size, so ``COMB_TAPS`` was set to 3, the nearest (commit
24314f6). The planned size is corrected rather than met: most of the area is in the 29 complex and real
16 x 16 multipliers of the PI loop, output correction, comb filter and gain, learning gain and polar
loop, each about 1,270 cells with Booth encoding against the plan's estimate of 800. No logic was
removed or added to move the count.
