==============================================
r25: first sign-off of the drive mute ECO
==============================================

Run r25 is the first ``make signoff NUM_CORES=8`` of release 1.3. Its build folder started empty: ``make
eco-gds`` at commit ea8e076 rebuilt release 1.2 there, and every stage key from synthesis to
``eco-gds`` equals run r23's, with ``7_eco.def`` the same byte for byte. ``make signoff`` at commit
245f3d1 then ran ``mute-synth`` (109 s), ``mute`` (2,578 s) and ``mute-gds`` (26 s) and the sign-off of
``signoff/llrf_mute.toml``.

::

    mute: all 459 changed nets routed
    mute: 2 antenna rounds after detailed routing
    mute: paths through new cells: worst setup 1.4612 ns (slow), worst hold 0.2183 ns (fast)
    mute: paths through new cells: worst shift hold 0.2183 ns (fast)
    mute: done in 2578 s

Sign-off ended SIGNOFF FAIL with 25 checks passed. Routing, antenna, DRC (0 markers), LVS (11 of 11),
grid, drop, placement, frozen, equivalence, clocks, slack and the goals (power 101.42 mW) passed. The
locked testbench's ``test=apb`` is open in ``bench``, ``coverage`` and ``mutants`` and failed in
``gatesim``, which then had no pending row. ``electrical`` failed on slew:

::

    FAIL  electrical   17 of 19 items passed, 280 s
            fail slew/func/slow_1p08V_125C: 6 pins over; worst u_output.drive_q[2]$_DFF_PN0_/D 2.623 ns
            (at most 2.507), eco_mute_295/Y 2.619 ns (at most 2.507)

Causes and fixes
================

The gate of ``drive_q[2]`` stood at the centre of its pins, 370 um from its register beside the east
pin, and drove 1,034 um of wire. The ECO's own check read 2.35 ns there at the nominal extraction and
counted it as within the limit, where sign-off extracts 12% more capacitance at the slow corner. Commit
c9ae222 places the gate that drives each changed register beside it and holds the new nets to 85% of
their slew limit; on this run's routed database that check fails on the three drive registers.

Setup met, but at +0.034 ns, against +0.254 ns in release 1.2 and release 1.1's +0.212 ns. The worst
path is release 1.2's own, from ``u_turn.position[1]`` through the sweep logic to
``u_comb.history_write_data[26]``, and it lost its margin at the start:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Point of the path
     - Run r23 (ns)
     - Run r25 (ns)
   * - ``u_turn.position[1]`` clock to Q
     - 0.575
     - 0.640
   * - Arrival at ``history_write_data[26]/D``
     - 9.673
     - 9.899
   * - Slack
     - +0.254
     - +0.034

The copied cones load release 1.2's register outputs directly, and the added gates and wire slowed the
paths that start there. Commit 6e2d9a7 gives every touched net a buffer beside its driver that takes
its new data loads, which also keeps every such net within the fanout limit. Run r26 is the sign-off
of that commit.

Figures
=======

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Run r23 (release 1.2)
     - Run r25
   * - Setup, func slow
     - +0.254 ns
     - +0.034 ns
   * - Hold, func fast
     - +0.061 ns
     - +0.062 ns
   * - Power on the workload, typical corner
     - 101.33 mW
     - 101.42 mW
   * - Registers, logic cells
     - 4,929, 56,285
     - 4,932, 56,309
   * - cells_added, cells_removed, cells_moved, nets_rerouted
     - --
     - 317, 15, 0, 862
   * - Static drop
     - 0.241%
     - 0.242%
