=====================================
r17 ECO trial: setup and port hold
=====================================

Run r15 signed the compact outline off with +0.148 ns of setup (release 1.0: +0.215 ns) and +0.047 ns of
output hold at ``drive_q[14]`` (run r08: +0.162 ns). Both figures were set by the ECO: its setup sizing
stopped at its 0.15 ns margin, and its hold repair treated the drive ports like any endpoint, at 0.06 ns.
Run r17 tried the ECO of commit c807c76 on r15's routed database (``6_final``, run r13), to judge the
change before a full run.

What changed in the ECO
-----------------------

* The setup sizing margin went from 0.15 to 0.25 ns.
* During the hold repair, the drive ports' minimum output delay is lowered by 0.15 ns and put back right
  after it, on the same clock reference, so that these ports are repaired to 0.21 ns in the ECO's view.
  The ECO times the slow and fast corners in one session, where the port budgets' reference register
  differs from sign-off's, which times the fast corner alone: on r13's final database the ECO read
  ``drive_q[14]`` at +0.087 ns, and sign-off read the same port at +0.047 ns after r15's ECO, which left
  its path untouched.

How it was run
--------------

A copy of r13's build folder in a checkout of commit c807c76, ``make eco NUM_CORES=4``: every stage key up
to ``final`` matched, and only the ECO stage ran, beside two full runs of eight threads each. Then
``signoff run signoff/llrf_compact.toml --only timing -j 4`` with its own output folder on the new
``7_eco`` database. No other sign-off group, and neither ``make checks`` nor the GDS, was run on it.

Results
-------

The ECO changed 53 cells, 22 of them new, and rerouted 128 nets in 1,393 s (the whole stage 1,951 s):

.. list-table::
   :header-rows: 1

   * - Change
     - r15
     - r17
   * - Clock buffers for the capture registers
     - 2
     - 2
   * - Setup sizing (cells resized), the ECO's own slack after it
     - 15, +0.152 ns
     - 33, +0.261 ns
   * - Delay cells for hold
     - 11
     - 20
   * - Drive ports' worst hold in the ECO's view, before and after the repair
     - +0.087 ns, not repaired
     - +0.087 ns, +0.221 ns (``drive_q[10]``)
   * - SRAM pins, port drivers
     - 0, 0
     - 0, 0

Sign-off's timing groups (8 of 8 passed, SIGNOFF PARTIAL since the rest was not run):

.. list-table::
   :header-rows: 1

   * - Slack (ns)
     - r15
     - r17
   * - Setup, func, slow
     - +0.148
     - +0.212 (``u_pi.s5_p_i[1]`` to ``u_sum.s6_polar_drive_i[2]``)
   * - Hold between registers, func, fast
     - +0.057
     - +0.057 (``u_capture.write_data0[62]`` to ``u_config.cfg_polar_kph[1]``)
   * - Output hold of the drive ports, func, fast
     - +0.047 (``drive_q[14]``)
     - +0.173 (``drive_q[10]``)
   * - Output hold of every output, func, fast
     - +0.047
     - +0.147 (``apb_prdata[2]``)
   * - Hold, shift, fast
     - +0.032
     - +0.032 (``test_si[0]``)

The drive ports' figures are sign-off's per-endpoint table (``timing/func/fast_1p32V_m40C/sta.tsv``); for
r15 the same table gives +0.047 ns at ``drive_q[14]``.

Decision
--------

The change goes into the full run from an empty folder (run r18). Setup comes to +0.212 ns, 3 ps under
release 1.0's +0.215 ns: the sizing reached +0.261 ns in the ECO's view, and rerouting and sign-off's
extraction took 0.049 ns of it. The drive ports' output hold is back over run r08's +0.162 ns.
