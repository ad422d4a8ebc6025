=================
r18 release 1.1
=================

Release 1.1 is the compact outline of the RTL of release 1.0: a die of 2062.5 x 1375.0 um
(2,835,937.5 um\ :sup:`2`), 8.04% under release 1.0. Run r18 built it in one command, ``make signoff
NUM_CORES=8``, in a clean checkout of commit c807c76 with an empty build folder, and that command's sign-off
ended SIGNOFF PASS and its own checks all passed. It replaces run r15 as the database of release 1.1: r15
was r13's database with the ECO stage rerun, and it kept +0.148 ns of setup and +0.047 ns of output hold.

Flow
----

Every stage key up to ``final`` equals r13's and r16's, and the DEF of ``6_final`` is byte for byte
theirs, so placement, tree and routing are r13's: utilization 61.52% at the floorplan, clk_dsp at
-0.774 ns legalized and +0.006 ns after placement repair, no global-route overflow, and 0 router
violations. Stage times, with run r16 running beside it until its end: synthesis 141 s, floorplan 30 s,
global placement 694 s, legalization 119 s, placement repair 90 s, clock tree 259 s, routing 3,259 s,
final 367 s, ECO 1,117 s, GDS 46 s.

ECO
---

On sign-off's parasitics of the final database the ECO found -0.155 ns of setup and +0.032 ns of hold. It
changed 53 cells, 22 of them new, and rerouted 128 nets in 719 s. Its changes are those of the trial r17
on the same database:

.. list-table::
   :header-rows: 1

   * - Change
     - Cells
     - Reason
   * - Clock buffers ``sg13g2_buf_8`` for the capture registers beside the drive registers
     - 2 new
     - 9 clock pins of ``u_capture.write_data1`` at 0.207 to 0.215 ns of slew (slow)
   * - Setup sizing
     - 33
     - 25 endpoints under the 0.25 ns margin, the worst at -0.155 ns; the ECO's own slack after it +0.261 ns
   * - Delay cells for hold at the fast corner
     - 20 new
     - 25 endpoints under the 0.06 ns margin, or under 0.21 ns at the drive ports, whose worst was
       +0.087 ns in the ECO's view
   * - SRAM pins, port drivers
     - 0
     - none near its limit

Each drive port is still driven by its ``sg13g2_buf_1``; the new delay cells sit between the register and
the port buffer.

Sign-off
--------

``signoff run signoff/llrf_compact.toml --record``, the sign-off step of the same command, wrote the
compact outline's rows of ``runs/signoff.csv`` (committed at 547a367) and ended SIGNOFF PASS: 29 checks
pass, among them both die-area goals (2,835,937.5 um\ :sup:`2`, at most 3,083,926 and 2,837,000), and
frozen, rebuilt, levels, faults and record have nothing to judge. The kit's extra DRC rules and its density
rules were left out, as for release 1.0.

The same command then ran ``make checks`` on the same database, and all seven own checks passed: every
chain shifts its pattern; the capture of each functional clock matches all 4,929 flops with no mismatch; no
output is unknown after any reset (6,237 samples); the hold buffers are 318 delay cells, 0.54% of the cell
area; the skew schedule holds (insertion 2.382 ns, skew 0.265 ns, every offset within 39 ps of plan, both
loops at 0.000 ns); the floorplan check passes (61.52% at the floorplan, all 33 drive registers within
150 um of their pins); and the timing models match the block at every corner:

::

    model check: slow_1p08V_125C: largest late difference -2.0 ps (apb_prdata[12])
    model check: slow_1p08V_125C: largest early difference -1.6 ps (apb_prdata[12])
    model check: slow_1p08V_125C: PASS
    model check: typ_1p20V_25C: largest late difference -2.1 ps (apb_prdata[31])
    model check: typ_1p20V_25C: largest early difference +1.4 ps (apb_prdata[29])
    model check: typ_1p20V_25C: PASS
    model check: fast_1p32V_m40C: largest late difference -1.9 ps (apb_pready)
    model check: fast_1p32V_m40C: largest early difference -1.6 ps (apb_prdata[31])
    model check: fast_1p32V_m40C: PASS
    timing-model-check: all corners passed
    checks: all passed

The models are written with the test clock multiplexers' select arcs disabled
(``constraints/llrf_func_model.sdc``, commit a417971), and the check times the block with the same
additions; r16's record gives the cause.

A release compares its figures with a record written by an earlier run, so the release ran next, in a
clean checkout of commit 547a367 (which adds r18's record) on the same build folder:
``signoff run -j 8 signoff/llrf_compact.toml --release --out build/compact/signoff-release``, with its own
output folder so that the record run's folder stayed for the checks. It ended SIGNOFF PASS with the
release bars: 30 checks pass, the record check among them (17 items, every recorded figure within its
band; power 120.46 against 120.47 mW recorded, the rest equal), and frozen, rebuilt, levels and faults
have nothing to judge. Every stage key at that commit is r18's, so ``make signoff RELEASE=1`` there finds
the flow up to date. Worst-path excerpts of the release run are in ``r18_excerpts.txt``.

Release 1.0 against release 1.1
-------------------------------

Release 1.0 is run r12 (commit c9defb6). Run r15 is the first database of the compact outline, and run r18
is release 1.1. Slacks are sign-off's, with 5% OCV and the clock uncertainties of the specification.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Release 1.0 (r12)
     - r15
     - Release 1.1 (r18)
   * - Die (um)
     - 2152.625 x 1432.635
     - 2062.5 x 1375.0
     - 2062.5 x 1375.0
   * - Die area (um\ :sup:`2`)
     - 3,083,926
     - 2,835,938 (-8.04%)
     - 2,835,938 (-8.04%)
   * - Core (um)
     - 2117.28 x 1394.82
     - 2027.04 x 1334.34
     - 2027.04 x 1334.34
   * - Utilization at the floorplan, after the ECO
     - 56.35%, 63.06%
     - 61.52%, 68.83%
     - 61.52%, 68.84%
   * - Standard-cell area (um\ :sup:`2`)
     - 959,466
     - 958,831
     - 959,056
   * - Wire length (um), vias
     - 3,368,232, 439,332
     - 3,365,559, 441,839
     - 3,365,948, 441,926
   * - Power on the workload, typical (mW)
     - 120.4
     - 120.5
     - 120.5
   * - Setup, func: slow, typical, fast (ns)
     - +0.215, +3.117, +3.534
     - +0.148, +2.977, +3.513
     - +0.212, +2.977, +3.513
   * - Hold, func: slow, typical, fast (ns)
     - +0.248, +0.136, +0.038
     - +0.253, +0.135, +0.047
     - +0.253, +0.136, +0.057
   * - Setup, shift: slow, typical, fast (ns)
     - +26.214, +27.278, +27.893
     - +26.315, +27.342, +27.931
     - +26.315, +27.342, +27.931
   * - Hold, shift: slow, typical, fast (ns)
     - +0.248, +0.136, +0.057
     - +0.211, +0.099, +0.032
     - +0.211, +0.099, +0.032
   * - Hold between registers, fast (ns)
     - +0.057
     - +0.057
     - +0.057
   * - Output hold at ``drive_*``, fast (ns)
     - +0.038 (``drive_q[5]``)
     - +0.047 (``drive_q[14]``)
     - +0.173 (``drive_q[10]``)
   * - Output hold at every output, fast (ns)
     - +0.038
     - +0.047
     - +0.147 (``apb_prdata[2]``)
   * - ECO cells
     - 16 delay cells, 23 resized (20 port drivers)
     - 2 clock buffers, 11 delay cells, 15 resized (no port driver)
     - 2 clock buffers, 20 delay cells, 33 resized (no port driver)
   * - Hold buffers, share of cell area
     - 315, 0.54%
     - 309, 0.53%
     - 318, 0.54%
   * - clk_dsp insertion, skew among unscheduled flops (ns)
     - 2.320, 0.227
     - 2.363, 0.246
     - 2.382, 0.265
   * - Scheduled offsets S1, S2 (ns)
     - -0.829 to -0.839, -0.795 and -0.806
     - -0.830 to -0.839, -0.806 and -0.819
     - -0.830 to -0.839, -0.806 and -0.819
   * - Static drop, VDD and VSS
     - 0.325%, 0.317%
     - 0.313%, 0.311%
     - 0.313%, 0.311%
   * - DRC (main rules), LVS
     - 0, 11 of 11
     - 0, 11 of 11
     - 0, 11 of 11

The drive ports' output hold is sign-off's per-endpoint table at the fast corner
(``timing/func/fast_1p32V_m40C/sta.tsv`` of the sign-off folder).

Margins
-------

The worst setup path is the one that placement found worst, from ``u_pi.s5_p_i[1]`` through the stage 6
adder to ``u_sum.s6_polar_drive_i[2]``, at +0.212 ns, 3 ps under release 1.0's +0.215 ns. The PI unit lies
west of the core's centre and the sum stage east of it, so the path crosses most of the narrower field,
and it was -0.155 ns before the ECO. The ECO sized it to +0.261 ns in its own view, and rerouting with
sign-off's extraction took 0.049 ns of that. The 3 ps are the cost of the compact field on this one path;
a larger sizing margin was not tried in a full run.

Between registers the fast-corner hold is +0.057 ns in both modes, as in release 1.0. The drive outputs'
hold is +0.173 ns at the fast corner, above run r08's +0.162 ns, and no port driver was resized. In mode
``shift`` the input path from ``test_si[0]`` to the first flop of chain 0 (``u_pi.s3_ki_qq_high[20]``) is at
+0.032 ns: the ECO repairs hold in mode ``func`` only, so this path keeps what the flow left of its 0.05 ns
margin after routing.

The worst load of a register output is 285.6 fF of 300 fF at the slow corner, as in r15
(``u_capture.write_data1[63]``, which drives the capture buffer's data pin from the south-east corner); the
ECO checks SRAM pins and port drivers near their limits, not register outputs.

Views
-----

``make views NUM_CORES=8 SIGNOFF_OUT=build/compact/signoff-release`` then built the 13 views of the drop
into ``build/compact/handoff/`` from the released database and the release run's sign-off folder, in the
clean checkout of commit 547a367. None of them is committed. The session that wrote the slow model read
a worst slack of 0.212 ns for setup and 0.258 ns for hold on the model's constraints. Their sums, from
``manifest.csv``:

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - File
     - Bytes
     - sha256
   * - ``llrf.gds``
     - 80,090,128
     - ``09908bf5994569b9798c8ec21733e975d956d0ce0e7f3decf705700673796aac``
   * - ``llrf.lef``
     - 44,421
     - ``84f27461062568d6bef3152fe01616f78f35552457951caa95e7d0d4594a2e91``
   * - ``llrf.v``
     - 7,462,672
     - ``ca01e0fb317444c97ee2c59266dd37c3d342cb38be6d6d3dba310eb2d450e2fc``
   * - ``llrf.pg.v``
     - 9,479,608
     - ``79aa22a2d1ab892d1369462d55cc9c12604857a5244e0d1fa3a1dc69414f085f``
   * - ``llrf_slow_1p08V_125C.lib``
     - 175,331
     - ``af57d8ac057cfe1930eddf0227aecd3f2e285145bb38d9e0242697ca88198a49``
   * - ``llrf_typ_1p20V_25C.lib``
     - 175,327
     - ``737bc0fb612cbe13f0ec6f2b4f7145717940826e799586ce26a84d1c02e39554``
   * - ``llrf_fast_1p32V_m40C.lib``
     - 175,329
     - ``df1d2efd3e0a01a9e3d70b6f9db3eae6b4861e0dde09b2ddef326dfbd84d1fab``
   * - ``llrf_slow_1p08V_125C.spef``
     - 66,403,584
     - ``76e34956b1f5bf764d89ab7aaf41c433ee639d7b29ee45f92ac6f871a3d075fa``
   * - ``llrf_fast_1p32V_m40C.spef``
     - 66,403,584
     - ``d697808e3e30ebe9830f1451ae599c4253d949c68a89a80358300268355b1394``
   * - ``llrf_func.sdc``
     - 117,244
     - ``cb6fc45380ac7304e240411eea1ad0905bf0057061cb7db31d212dfe62eb5891``
   * - ``llrf_shift.sdc``
     - 81,329
     - ``6923a2983cf8db22f96ce5cf1e080a1f9908e9d0d832413a38f6d22055cc0c16``
   * - ``skew_schedule.csv``
     - 2,248
     - ``d7188533eb9ad6e8e15dcca3619df58325384be6d57ec300ce780bafaf48ca3e``
   * - ``skew_arrivals.csv``
     - 804
     - ``b529b5ff2a4e67925bdfc85b14126ffc085aa496021621a2a923dc1373569c74``
