=======================================
r24: trials of the drive mute ECO
=======================================

Run r24 tried release 1.3's functional ECO on a copy of run r23's build folder, whose ``7_eco`` is
release 1.2's routed database, before the release run. Each trial ran ``eco/mute_netlist.py`` and
``eco/mute_eco.tcl`` by hand in a folder of its own (``mute1`` to ``mute3``) on the netlist that
``make mute-synth`` wrote for the patched RTL, at four or six threads. The trials and the review of the
change (review table, R35 to R41) shaped the scripts of commit 245f3d1, which run r25 ran.

Netlist change
==============

The first netlist step took the registers whose cones read a new register in release 1.3's netlist.
That gave 53 registers, 16 of them staged registers' bit 5, whose cones read ``staged_control[5]``
only through the APB read multiplexer that merges the byte strobes. Their next state does not change,
so the list of changed registers is now written out (``eco/fault_mute.registers``): the 32 drive
registers, ``u_apb.apb_prdata[5]`` and ``u_config.rb_data[7]``, besides the three new ones. The step then
copied 303 cells and swept 15.

::

    mute netlist: 3 registers added: u_apb.staged_control\[5\] u_capture.muted u_config.cfg_fault_mute
    mute netlist: 303 cells copied from release 1.3's netlist
    mute netlist: 15 cells swept

Sign-off's equivalence check passed on the first routed trial against release 1.3's netlist, and its
frozen check listed exactly the 15 swept gates and the 3 new clock sinks, which the configuration now
names:

::

    PASS  equiv        6 of 6 items passed, 105 s
    FAIL  frozen       4 of 6 items passed, 170 s
            fail placement: 15 changes: _192083_ (removed), _192138_ (removed), _192139_ (removed), ...
            fail clock_tree: 3 changes: u_apb.staged_control[5]$_DFFE_PN0P_ (added), ...
    figures: cells_added 312, cells_removed 15, cells_resized 0, cells_moved 0, nets_rerouted 316

Failures and fixes
==================

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Trial
     - What failed
     - Fix
   * - ``mute1``
     - The repair stopped on RSZ-3006: the resizer can't buffer a net whose loads are all marked
       don't-touch.
     - Only new cells, the nets that they drive and those nets' loads are free.
   * - ``mute1``
     - Detailed routing took 1,796 s at four threads, and 8 antenna diodes then took a second pass.
     - None needed; the release run takes eight threads.
   * - ``mute1``
     - The last check held the whole design to 0.057 ns of hold on the flow's extraction, where release
       1.2 reads +0.054 ns (R36), and ``u_config.serve_addr[2]`` came to 11 loads (R38).
     - The check judges the paths through new cells and counts fanout without diodes. A buffer takes the
       new loads of a net over the limit.
   * - ``mute2``
     - ``cfg_turn_length[9]`` had eight loads before the change, so a buffer for its two new loads made
       nine.
     - The buffer also takes one old load, a scan input first.
   * - review
     - ``u_apb.staged_control[5]`` sat 208 um from its clock leaf (R39), and copied gates loaded eight
       ``apb_paddr`` ports directly (R37).
     - The nearest leaf buffer with room is taken and the register moves to 30 um from it; the port
       buffer is found with its antenna diode left aside.
   * - ``mute3``
     - With diodes placed on the global routes before detailed routing, the router stopped on three scan
       inputs beside them: ``[ERROR DRT-1231] Pin u_pi.s4_valid$_DFF_PN0_/SCD does not have access
       point``.
     - Antennas are repaired after detailed routing, as in release 1.2's ECO.
   * - ``mute3``
     - Sign-off on the result (``--only logic,timing,layout``) found the new nets without wires:
       ``fail slow_1p08V_125C: 318 of 67355 loaded nets have no or partial parasitics (unrouted or
       open?): eco_mute_net_2, ...``. Incremental global routing reroutes a net only when its pins
       differ from those it saw when it started, and the netlist step had made its changes in another
       session, so the new nets got no guides and the touched ones kept release 1.2's.
     - One pin of each changed net is held off while incremental routing starts and connected again
       after it. A trial of the global routing alone then rerouted 310 of 310 such nets. The route step
       now stops on a changed net without a wire (commit 245f3d1).

Result of ``mute3``
===================

The third trial ran the scripts of commit 71e129e from placement on, with the netlist of the commit before
it, which joined a scan enable through a fanout buffer where the release run finds a net with room. Its
own check passed because the new nets had no parasitics at all, so the figures below for ``mute3`` are
not valid for the new nets, and sign-off's parasitics check failed on it. The other checks of that
sign-off run passed: size, structure, crossings, antenna, placement, grid, equivalence, frozen (with
the 15 removed gates and 3 new clock sinks named), electrical, slack and corners.

::

    mute: routed in 928 s
    mute: 1 antenna rounds after detailed routing
    mute: paths through new cells: worst setup 3.7344 ns (slow), worst hold 0.1316 ns (fast)
    mute: paths through new cells: worst shift hold 0.1543 ns (fast)
    mute: written to 8_mute.odb

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - ``mute1``
     - ``mute3``
     - Bar
   * - Cells added, removed
     - 312, 15
     - 318 and diodes, 15
     - --
   * - Worst setup through new cells, slow
     - +3.729 ns
     - +3.734 ns
     - +0.212 ns
   * - Worst hold through new cells, fast
     - +0.095 ns
     - +0.132 ns
     - +0.070 ns
   * - Worst shift hold through new cells, fast
     - +0.168 ns
     - +0.154 ns
     - +0.070 ns
   * - Fanout over 8 on touched nets
     - 5
     - 0
     - 0

Whole-design figures on the flow's extraction were +0.458 ns of setup and +0.054 ns of hold, as for
release 1.2 on the same extraction. Sign-off's figures are those of run r25.
