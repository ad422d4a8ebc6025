=================
r15 release 1.1
=================

Run r18 (record r18 release 1.1) replaced this run as release 1.1: it gives the same placement and routing
from one ``make signoff`` with an ECO that keeps more setup and output hold margin. This record stays as
the run that first signed the compact outline off.

Release 1.1 is the compact outline of the RTL of release 1.0: a die of 2062.5 x 1375.0 um
(2,835,938 um\ :sup:`2`), 8.04% under release 1.0. Its database is that of run r13, which ran the whole
flow from an empty build folder in one ``make signoff OUTLINE=compact``, taken through the ECO of commit
a7d6bc4. Only the ECO stage changed after r13 (the clock-sink repair), so every earlier stage's key
matched r13's and was reused, in the same checkout and build folder.

ECO
---

On sign-off's parasitics of r13's final database the ECO found -0.155 ns of setup and +0.032 ns of hold.
It changed 27 cells and rerouted 64 nets in 608 s, and the whole stage took 1,038 s.

.. list-table::
   :header-rows: 1

   * - Change
     - Cells
     - Reason
   * - Clock buffers ``sg13g2_buf_8`` for the capture registers beside the drive registers
     - 2 new
     - 9 clock pins of ``u_capture.write_data1`` at 0.207 to 0.215 ns of slew (slow)
   * - Setup sizing
     - 15
     - 12 endpoints under the 0.15 ns margin, the worst at -0.155 ns
   * - Delay cells for hold at the fast corner
     - 11 new
     - 16 endpoints under the 0.06 ns margin
   * - SRAM pins, port drivers
     - 0
     - none near its limit

Sign-off
--------

``signoff run signoff/llrf_compact.toml --record`` (the sign-off step of ``make signoff OUTLINE=compact``)
at commit a7d6bc4 wrote the compact outline's rows of ``runs/signoff.csv`` and ended SIGNOFF PASS: 29
checks pass, among them both die-area goals (2,835,938 um\ :sup:`2`, at most 3,083,926 and 2,837,000), and
frozen, rebuilt, levels, faults and record have nothing to judge. The kit's extra DRC rules and its density
rules were left out, as for release 1.0.

A release compares its figures with a record written by an earlier run, so the release ran next, in a
clean checkout of commit 6e5b397 (which adds that record) on the same build folder:
``signoff run signoff/llrf_compact.toml --release``, with its own output folder
(``--out build/compact/signoff-release``) so that the record run's folder stayed for the checks. It ended SIGNOFF PASS with the release bars: 30
checks pass, the record check among them (17 items, every recorded figure within its band), and frozen,
rebuilt, levels and faults have nothing to judge. Every stage key up to the ECO's GDS at that commit is
r15's, so ``make signoff RELEASE=1 OUTLINE=compact`` finds the flow up to date.

The sign-off step was followed by ``make checks`` on the same database, in the same command, and six of
the seven own checks passed: every chain shifts its pattern; the capture of each functional clock matches
all 4,929 flops with no mismatch; no output is unknown after any reset; the hold buffers are 309 delay
cells, 0.53% of the cell area; the skew schedule holds (insertion 2.363 ns, skew 0.246 ns, every offset
within 39 ps of plan, both loops at 0.000 ns); and the floorplan check passes, with all 33 drive registers
within 150 um of their pins. The timing-model check failed at the slow corner and passed at the typical
and fast corners:

::

    model check: slow_1p08V_125C: largest hold difference +11.3 ps (apb_prdata[26])
    model check: slow_1p08V_125C: largest early difference +11.3 ps (apb_prdata[28])
    model check: slow_1p08V_125C: 245 ports compared, tolerance 10 ps
    model check: slow_1p08V_125C: FAIL: 62 misses
    model check: typ_1p20V_25C: largest early difference +5.8 ps (apb_prdata[29])
    model check: fast_1p32V_m40C: largest early difference +2.4 ps (apb_prdata[26])

Every miss is an early arrival of ``apb_prdata`` or ``apb_pslverr``, which the slow model gives 10.1 to
11.3 ps later than the block. The model keeps one clock-to-output table, built from the late paths, for
early and late alike, so the spread between the rising and falling paths of these outputs shows up as
the difference; in release 1.0 it was at most 8.7 ps. The model is thus optimistic for hold at the APB
read data by up to 11.3 ps at the slow corner, where those outputs change at least 1.44 ns after the
clock. The check stays at its 10 ps tolerance and is listed as a miss of release 1.1.

Release 1.0 against release 1.1
-------------------------------

Release 1.0 is run r12 (commit c9defb6) and release 1.1 is run r15. Slacks are sign-off's, with 5% OCV and
the clock uncertainties of the specification.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.0 (r12)
     - Release 1.1 (r15)
   * - Die (um)
     - 2152.625 x 1432.635
     - 2062.5 x 1375.0
   * - Die area (um\ :sup:`2`)
     - 3,083,926
     - 2,835,938 (-8.04%)
   * - Core (um)
     - 2117.28 x 1394.82
     - 2027.04 x 1334.34
   * - Utilization at the floorplan, after the ECO
     - 56.35%, 63.06%
     - 61.52%, 68.83%
   * - Standard-cell area (um\ :sup:`2`)
     - 959,466
     - 958,831
   * - Wire length (um), vias
     - 3,368,232, 439,332
     - 3,365,559, 441,839
   * - Power on the workload, typical (mW)
     - 120.4
     - 120.5
   * - Setup, func: slow, typical, fast (ns)
     - +0.215, +3.117, +3.534
     - +0.148, +2.977, +3.513
   * - Hold, func: slow, typical, fast (ns)
     - +0.248, +0.136, +0.038
     - +0.253, +0.135, +0.047
   * - Setup, shift: slow, typical, fast (ns)
     - +26.214, +27.278, +27.893
     - +26.315, +27.342, +27.931
   * - Hold, shift: slow, typical, fast (ns)
     - +0.248, +0.136, +0.057
     - +0.211, +0.099, +0.032
   * - Hold between registers, fast (ns)
     - +0.057
     - +0.057
   * - Output hold at ``drive_*``, fast (ns)
     - +0.038 (``drive_q[5]``)
     - +0.047 (``drive_q[14]``)
   * - ECO cells
     - 16 delay cells, 23 resized (20 port drivers)
     - 2 clock buffers, 11 delay cells, 15 resized (no port driver)
   * - Hold buffers, share of cell area
     - 315, 0.54%
     - 309, 0.53%
   * - clk_dsp insertion, skew among unscheduled flops (ns)
     - 2.320, 0.227
     - 2.363, 0.246
   * - Scheduled offsets S1, S2 (ns)
     - -0.829 to -0.839, -0.795 and -0.806
     - -0.830 to -0.839, -0.806 and -0.819
   * - Static drop, VDD and VSS
     - 0.325%, 0.317%
     - 0.313%, 0.311%
   * - DRC (main rules), LVS
     - 0, 11 of 11
     - 0, 11 of 11

Margins
-------

The worst setup path is the one that placement found worst, from ``u_pi.s5_p_i[1]`` through the stage 6
adder to ``u_sum.s6_polar_drive_i[2]``, at +0.148 ns, under release 1.0's +0.215 ns. The PI unit lies
west of the core's centre and the sum stage east of it, so the path crosses most of the narrower field,
and it was -0.155 ns before the ECO. The ECO sizes such paths up to its margin of 0.15 ns and no further,
and sign-off read the result 2 ps under that margin. Release 1.0 kept more because its worst path before
the ECO was already above the margin.

Between registers the fast-corner hold is +0.057 ns in both modes, as in release 1.0. Two other holds are
lower:

* The output hold of ``drive_q[14]`` is +0.047 ns, above release 1.0's +0.038 ns but far from the
  +0.162 ns of run r08. With the registers at their pins the output paths are short, so hold repair in
  the flow (0.05 ns) and the ECO (0.06 ns) is what sets them, and sign-off read 13 ps under the ECO's
  margin.
* In mode ``shift`` the input path from ``test_si[0]`` to the first flop of chain 0
  (``u_pi.s3_ki_qq_high[20]``) is at +0.032 ns. The ECO repairs hold in mode ``func`` only, so this path
  keeps what the flow left of its 0.05 ns margin after routing. Run r14 shows the same path in the 1.0
  outline (+0.014 ns).

The worst load of a register output is 285.6 fF of 300 fF at the slow corner (``u_capture.write_data1[63]``,
which drives the capture buffer's data pin from the south-east corner); the ECO checks SRAM pins and port
drivers near their limits, not register outputs.

Views
-----

``make views OUTLINE=compact SIGNOFF_OUT=build/compact/signoff-release`` then built the 13 views of the
drop into ``build/compact/handoff/`` from the released database and the release run's sign-off folder, in
the checkout of commit a7d6bc4 that ran r15. None of them is committed. Their sums, from ``manifest.csv``:

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - File
     - Bytes
     - sha256
   * - ``llrf.gds``
     - 80,078,442
     - ``ac39f8bd4c8772d56c422dba2c289fb89ee7495d933519d96ec3cfdf9764ec31``
   * - ``llrf.lef``
     - 44,421
     - ``84f27461062568d6bef3152fe01616f78f35552457951caa95e7d0d4594a2e91``
   * - ``llrf.v``
     - 7,461,934
     - ``57154dc949edad34adada70376afbbd212654463936321d952e8d311200bb559``
   * - ``llrf.pg.v``
     - 9,478,600
     - ``f0b899dcfcc0e7e1e90b38ee417e4d2cdfc8a2b34312d03f940fc72d8a1ca8af``
   * - ``llrf_slow_1p08V_125C.lib``
     - 175,331
     - ``e40288ab5515d95354fe900c5e6d56efef5e83500ceb76acf32cdbe2a065716e``
   * - ``llrf_typ_1p20V_25C.lib``
     - 175,327
     - ``6dc2384c87514e32306ae98c4edb74c87b51559882a500725169a0a995c02276``
   * - ``llrf_fast_1p32V_m40C.lib``
     - 175,329
     - ``f7e919f1f4a684fb33779bd0ca6d11a26abd58b1d0d86650968b58b4d1e890fb``
   * - ``llrf_slow_1p08V_125C.spef``
     - 66,377,615
     - ``eefc28659fe586024ec604ac39a2e93832e3e30ca25ecffa3039ffd7e9a3b791``
   * - ``llrf_fast_1p32V_m40C.spef``
     - 66,377,615
     - ``e40f2319460df7068640839a5cee563a8497aa8590b6fa87cfbbc2433ec9ed90``
   * - ``llrf_func.sdc``
     - 115,684
     - ``66b7c555bb450eeb986e9586d8029b0aff32899b88bba77acb186214d0ed8971``
   * - ``llrf_shift.sdc``
     - 81,185
     - ``4bf739da990b76fe466dd6ee5b3d5b037aebeeb01d241e033bf86ad80ab09ca0``
   * - ``skew_schedule.csv``
     - 2,248
     - ``d7188533eb9ad6e8e15dcca3619df58325384be6d57ec300ce780bafaf48ca3e``
   * - ``skew_arrivals.csv``
     - 804
     - ``aaffd77122359a3ab227e0a5eddf1a3dc0a98786614fb146590660f00b404d0e``
