==============================================
r14 1.0 outline with the output stage fixed
==============================================

Run r14 took the 1.0 outline through the flow of commit 5f34ae6, which fixes the drive registers at their
pins and repairs hold last in the ECO, to show what these scripts do to the outline of release 1.0.
It ran ``make eco-gds OUTLINE=base NUM_CORES=6`` in a clean checkout with an empty build folder, beside
run r13, and then ``signoff run signoff/llrf.toml --only parasitics,slack,clocks,electrical,corners``.
It has no DRC, LVS, bench or own checks, and its ECO is the one before the clock-sink repair of commit
4b5b7aa.

Placement put the drive pins next to their registers, and ``scripts/check_floorplan.tcl`` passes with
all 33 drive registers within 150 um of their pins. The ECO resized no port driver. It found two SRAM
inputs over 75% of their slew limit, ``u_capture.u_buffer1.u_macro/A_DIN[61]`` at 0.734 ns of 0.595 ns
among them, and strengthened their drivers.

.. list-table::
   :header-rows: 1

   * - Figure
     - r12 (release 1.0)
     - r14
   * - clk_dsp WNS legalized, after placement repair (ns)
     - -0.326, +0.001 (r11)
     - -0.226, +0.008
   * - Setup, func, slow (ns)
     - +0.215
     - +0.176
   * - Hold, func, fast (ns)
     - +0.038 (output ``drive_q[5]``), +0.057 between registers
     - +0.062 between registers
   * - Output hold at ``drive_*``, fast (ns)
     - +0.038
     - +0.112 (``drive_i[0]``)
   * - Hold, shift, fast (ns)
     - +0.057
     - +0.014 (``test_si[0]`` to ``u_pi.s3_ki_qq_high[17]``)
   * - ECO cells
     - 16 delay cells, 23 resized
     - 13 new, 3 resized, no port driver
   * - Mean clk_dsp arrival, func, slow; skew (ns)
     - 2.288, 0.226
     - 2.296, 0.214

The output hold came back from +0.038 ns to +0.112 ns, short of the +0.162 ns of run r08. The worst hold
of mode ``shift`` fell to +0.014 ns on the path from the ``test_si[0]`` pin to the first flop of chain 0.
The ECO repairs hold in mode ``func`` only, so this input path was left at the flow's margin less the
routed wire. It is positive and was not repaired further in this run.
