==========================================
r29 release 1.4 with release 1.2's pins
==========================================

Run r27 laid release 1.4 out with pins that the io placer placed again, and 114 of the 266 pins moved
along their edges against release 1.2, whose abstract the chip integrates. Run r29 tried to keep
release 1.2's pins: ``make release-pins`` wrote release 1.2's 264 signal pins from its ``7_eco.odb``
(rebuilt at commit 88e8779 with every stage key of run r23) into ``flow/pins_compact.tcl``, and the flow
placed them instead of running the io placer. Each attempt was ``make signoff NUM_CORES=8`` in a clean
checkout with the build folder ``/var/cache/llrf-r29``.

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - Commit
     - Change
     - Result
   * - 3e029d8
     - pins placed at the floorplan (``FOOTPRINT_TCL``)
     - ``3_2_place_iop`` aborted in the io placer: ORFS clears the floorplan's settings before that step,
       so it ran ``place_pins`` on pins that were all placed
   * - f3e62f2
     - the pin step passes the database on
     - timing-driven global placement stopped with RSZ-2001 on ``_171393_/Y``, an inverter driving an
       ``sg13g2_IOPadOut4mA`` that ABC had used as a buffer
   * - b1ed15e
     - pins placed at the pin step, after the first global placement as in run r27
     - the same RSZ-2001
   * - e22c508
     - the kit's pad cells barred from synthesis (the netlist had 11, release 1.2's none)
     - placement +0.030 ns repaired, global routing 32.96% with no overflow, detailed routing clean; the
       ECO stopped (below)

On sign-off's parasitics of the final database the ECO found -0.646 ns of setup at
``u_comb.step_i[14]``, sized the path to -0.144 ns against its 0.25 ns margin, and after rerouting read
+0.174 ns on its own view, which read 0.254 ns more than sign-off in run r27. It then stopped on two
slew violations at the slow corner:

::

    u_output.drive_i[1]$_DFF_PN0_/D    limit 2.5074   slew 2.5341   -0.0267 (VIOLATED)
    _194825_/Y                         limit 2.5074   slew 2.5299   -0.0225 (VIOLATED)

Sign-off did not run. A fix needs the comb average path and the drive registers' input slew repaired
in the ECO before routing, and there was not time for another run of the flow, so the flow went back to
run r27's (commit 95bfed2) and release 1.4 is run r27 with its moved pins. Run r27's netlist also holds
the 11 pad cells; its later repairs removed all of them, and its database has none.
