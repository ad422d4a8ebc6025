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
   * - r07
     - 07870c5, flow 2e145fb, sign-off 17e1ff8
     - GDS, ECO and sign-off
     - +0.120
     - 0.000
     - +0.044 (fast)
     - 0
     - no verdict (extra rules unfinished); 9,672 router markers after the ECO
     - 957,417 (ECO, fill excluded)
   * - r08
     - r07 database, flow 23d48e5, sign-off 080d7bd
     - ECO, GDS and sign-off
     - +0.120
     - 0.000
     - +0.044 (fast)
     - 0
     - 0 (main rules)
     - 957,891 (ECO, fill excluded)
   * - r09
     - b51fdf3, flow 23d48e5
     - placement repair
     - -0.554 legalized, +0.024 repaired
     - -2.858, 0.000
     - --
     - --
     - --
     - not kept
   * - r10
     - b51fdf3, flow 802e550
     - ECO and GDS, sign-off stopped
     - +0.074 legalized, +0.090 routed
     - 0.000
     - +0.036 (fast)
     - 0
     - not run
     - not kept
   * - r11
     - 3e0a53c (RTL 5be0325)
     - ECO, GDS and sign-off
     - -0.326 legalized, +0.094 routed
     - 0.000
     - +0.022 (fast)
     - 0
     - 0 (main rules)
     - 959,052 (ECO, fill excluded)
   * - r12
     - r11's final database, ECO and sign-off at 5891356 and c9defb6
     - ECO, GDS and release sign-off
     - +0.215
     - 0.000
     - +0.038 (fast, output), +0.057 between registers
     - 0
     - 0 (main rules)
     - 959,466 (ECO, fill excluded)
   * - r13
     - 5f34ae6, compact outline
     - ECO, GDS and sign-off, stopped on the clock check
     - -0.774 legalized, +0.006 repaired, -0.013 global route
     - 0.000 after the ECO's repair
     - +0.032 (fast, before the ECO)
     - 0
     - 0 (main rules)
     - not kept
   * - r15
     - r13's final database, ECO a7d6bc4, record 6e5b397
     - ECO, GDS, sign-off and release sign-off
     - +0.148
     - 0.000
     - +0.032 (shift, fast, input), +0.047 (output), +0.057 between registers
     - 0
     - 0 (main rules)
     - 958,831 (ECO, fill excluded)
   * - r14
     - 5f34ae6, 1.0 outline
     - ECO and GDS, sign-off timing groups only
     - -0.226 legalized, +0.176 routed
     - 0.000
     - +0.062 (func, fast), +0.014 (shift, fast)
     - 0
     - not run
     - not kept
   * - r16
     - fd9453e, compact outline, empty build folder
     - one ``make signoff``: ECO, GDS, sign-off and own checks
     - +0.148 (r15's database byte for byte)
     - 0.000
     - +0.032 (shift, fast, input), +0.047 (output), +0.057 between registers
     - 0
     - 0 (main rules)
     - 958,831 (ECO, fill excluded)
   * - r17
     - r13's final database, ECO c807c76
     - ECO, sign-off timing groups only
     - +0.212
     - 0.000
     - +0.032 (shift, fast, input), +0.147 (output), +0.057 between registers
     - 0
     - not run
     - not kept
   * - r18
     - c807c76, compact outline, empty build folder; record 547a367
     - one ``make signoff``: ECO, GDS, sign-off and own checks; release sign-off
     - -0.774 legalized, +0.006 repaired; +0.212 routed
     - 0.000
     - +0.032 (shift, fast, input), +0.147 (output), +0.057 between registers
     - 0
     - 0 (main rules)
     - 959,056 (ECO, fill excluded)
   * - r19
     - c807c76 with the tree variants (be26607 for h); r18's placement
     - clock tree, eight variants, four threads each
     - not judged (power, insertion, skew and the schedule were)
     - --
     - --
     - --
     - --
     - not kept
   * - r20
     - be26607 on r18's placement
     - global routing; the flow's power recovery stopped (STA-0103)
     - -0.937 before repair, +0.002 after (global route)
     - not kept
     - not judged (16 hold cells)
     - 0
     - --
     - not kept
   * - r21
     - 1c654fd with one change each, on r18's floorplan
     - placement, three trials and two more tried alone
     - -0.351 legalized, +0.002 repaired (trial a)
     - not kept
     - --
     - --
     - --
     - not kept
   * - r22
     - eb2143c, empty build folder, moved to 0b5b600 for the ECO
     - routing; ECO trials; one sign-off of the ECO with power recovery (7fdcf80)
     - -0.355 legalized, -0.010 repaired; -0.198 after global route repair; +0.357 (ECO's own view, 7fdcf80)
     - not kept
     - not judged at sign-off
     - 0
     - 0 router violations
     - not kept
   * - r23
     - 0b5b600, compact outline, empty build folder; record 88e8779
     - one ``make signoff``: ECO, GDS, sign-off and own checks; release sign-off
     - -0.355 legalized, -0.010 repaired; +0.254 routed
     - 0.000
     - +0.061 (fast, both modes), +0.074 (shift, ``test_si[4]``), +0.176 (output)
     - 0
     - 0 (main rules)
     - 917,573 (ECO, fill excluded)
   * - r24
     - 28677a2 to 71e129e, a copy of r23's build folder
     - trials of the drive mute ECO on r23's ``7_eco``; sign-off of the third without DRC and LVS
     - +3.73 through new cells (ECO's view, new nets unrouted)
     - not kept
     - +0.095 through new cells (first trial)
     - --
     - not judged
     - not kept
   * - r25
     - ea8e076 for release 1.2's stages from an empty build folder, then 245f3d1
     - ``make eco-gds``, then ``make signoff`` of release 1.3; SIGNOFF FAIL on slew
     - +0.034 routed (release 1.2's worst path)
     - not kept
     - +0.062 (fast, both modes)
     - --
     - 0 (main rules)
     - 920,262
   * - r26
     - 6e2d9a7, r25's build folder
     - ``make signoff`` of release 1.3 (mute ECO, GDS, sign-off, own checks); SIGNOFF FAIL on one setup path
     - -0.116 routed (new ``rb_data[7]`` cone), +0.136 on release 1.2's worst path
     - not kept
     - +0.064 (fast, both modes)
     - --
     - 0 (main rules)
     - 921,405
   * - r27
     - 58e50bd, from an empty build folder
     - ``make signoff`` of release 1.4 (flow, ECO, GDS, sign-off, own checks); SIGNOFF PASS
     - +0.237 routed (``u_comb.step_i[14]``)
     - 0.000
     - +0.063 (fast, both modes), +0.151 (output ``drive_q[14]``)
     - 0
     - 0 (main rules)
     - 929,205 (ECO, fill excluded)
   * - r28
     - a6ace3e, r27's build folder; release run at a50931f
     - ``make signoff`` with the rule bench, every stage up to date, then the release run
     - r27's database
     - r27's
     - r27's
     - --
     - r27's
     - r27's
   * - r29
     - 3e029d8 to e22c508, from an empty build folder
     - release 1.4 with release 1.2's pins, and then with the pad cells barred; ECO stopped on slew
     - -0.144 (ECO, sign-off's parasitics before routing), +0.174 (ECO's view after)
     - not kept
     - +0.072 (ECO's view)
     - 0
     - not run
     - not kept
   * - r30
     - a00faf6, from an empty build folder
     - ``make signoff`` of release 1.4 again (flow, ECO, GDS, sign-off, own checks); SIGNOFF PASS
     - +0.237 routed, r28's record unchanged
     - 0.000
     - +0.063 (fast, both modes)
     - 0
     - 0 (main rules)
     - r27's
   * - r31
     - a150715, r30's build folder
     - ``make signoff`` with the rule bench's ``read_release``, every stage up to date; SIGNOFF PASS
     - r30's database
     - r30's
     - r30's
     - --
     - r30's
     - r30's
   * - r32
     - 552ad50 for the flow, aa14823 for sign-off, from an empty build folder; release run at 21f0aec
     - ``make signoff`` of release 1.5 (flow, ECO, GDS, sign-off, own checks), then ``make signoff
       RELEASE=1``; SIGNOFF PASS, 30 checks with the record at release
     - +0.258 routed (``u_sum.s6_drive_q[6]``)
     - 0.000
     - +0.063 (fast, both modes), +0.147 (output ``drive_i[1]``)
     - 0
     - 0 (main rules)
     - 929,074 (ECO, fill excluded)

Records of the runs that decided something:

* `r01 first synthesis <r01_first_synthesis.rst>`_: the cell count and the choice of ``COMB_TAPS``.
* `r02 trial placement <r02_trial_placement.rst>`_: multiplier stages too long after placement.
* `r03 placement with split multipliers <r03_placement.rst>`_: placed timing within the pre-route limit.
* `r04 RTL freeze, placement and the clock tree <r04_freeze.rst>`_: area at freeze and the skew schedule.
* `r05 first full pass and sign-off <r05_first_full_pass.rst>`_: routing, GDS and every sign-off group.
* `r06 ECO trial <r06_eco_trial.rst>`_: buffers at the SRAM pins and one resize clear the timing misses of r05.
* `r07 rebuild, ECO and sign-off <r07_rebuild_and_eco.rst>`_: the flow again from synthesis, the ECO stage
  end to end and a whole sign-off run, with the ECO's lost router patches and the first faults of the new
  bench checks.
* `r08 ECO and sign-off <r08_eco_signoff.rst>`_: the corrected ECO and the whole sign-off, SIGNOFF OPEN
  with only the frozen RTL's bench misses open.
* `r09 placement of the fixed RTL <r09_fixed_rtl_placement.rst>`_: the RTL fixes place and meet timing after
  placement repair.
* `r10 fixed outline and SRAM pin trial <r10_fixed_outline_trial.rst>`_: the freeze's outline as
  coordinates and the SRAM pins repaired before routing leave the ECO nothing to do.
* `r11 full run of the fixed RTL <r11_full_run.rst>`_: one ``make signoff`` from an empty build folder,
  SIGNOFF FAIL on two port buffers over their load limit.
* `r12 release 1.0 <r12_release.rst>`_: the ECO that mends r11's misses, the release sign-off, the views
  and their sums.
* `r13 compact outline <r13_compact_outline.rst>`_: the compact outline in one ``make signoff``, placed
  slack beyond the allowance, and nine capture registers over the clock slew target.
* `r14 1.0 outline with the output stage fixed <r14_base_output_stage.rst>`_: the new output stage and ECO order on the
  1.0 outline, output hold back to +0.112 ns.
* `r15 first sign-off of the compact outline <r15_release.rst>`_: the ECO that mends r13's clock slew, the
  first release sign-off of the compact outline, release 1.0 against it, the views and their sums; run r18
  replaced it as release 1.1.
* `r16 one make signoff of release 1.1's database <r16_clean_run.rst>`_: r15's database from an empty build
  folder in one command, byte for byte, and the timing-model check with the models' additions.
* `r17 ECO trial <r17_eco_margins.rst>`_: a setup margin of 0.25 ns and 0.15 ns more hold at the drive ports,
  on r15's routed database.
* `r18 release 1.1 <r18_release.rst>`_: release 1.1 from one ``make signoff``, its release sign-off, release
  1.0 against 1.1, the views and their sums.
* `r19 clock tree trials <r19_clock_tree.rst>`_: the tree's cells sized to their loads, the repeater
  spacing bound by the skew schedule.
* `r20 the new tree at global routing <r20_global_route.rst>`_: the new tree routes and closes, and the
  flow's power recovery stops with two corners loaded.
* `r21 placement trials <r21_placement_trials.rst>`_: the probe registers at their pins, the SRAM input
  buffers off the macros, and the placement settings that were not taken.
* `r22 release 1.2 trial <r22_release.rst>`_: release 1.2's flow to routing from an empty build folder,
  and the ECO trials that leave its power recovery off.
* `r23 release 1.2 <r23_release.rst>`_: release 1.2 from one ``make signoff`` at 101.33 mW, its release
  sign-off, release 1.1 against 1.2, the views and their sums.
* `r24 trials of the drive mute ECO <r24_mute_trials.rst>`_: the list of changed registers, the repairs
  kept to the new nets, the antennas after routing, and the new nets that incremental routing left
  without wires.
* `r25 first sign-off of the drive mute ECO <r25_first_mute_signoff.rst>`_: slew at three drive registers,
  and release 1.2's worst path slowed by the cones' loads.
* `r26 release 1.3 <r26_mute_release.rst>`_: release 1.3 from ``make signoff``, SIGNOFF FAIL on one path of
  the new ``rb_data[7]`` cone, the frozen and equivalence figures, release 1.2 against 1.3.
* `r27 release 1.4 <r27_release.rst>`_: release 1.4 laid out by the flow from an empty build folder, its
  sign-off and release run (r28), release 1.2 against 1.4, the views and their sums.
* `r29 release 1.4 with release 1.2's pins <r29_pins_trial.rst>`_: the pins kept, the pad cells that ABC
  used as buffers, and the ECO's stop on slew at a drive register.
* `r30 and r31 <r30_rerun.rst>`_: release 1.4's flow again from an empty build folder with r28's record
  unchanged, and its sign-off with the rule bench's ``read_release``.
* `r32 release 1.5 <r32_release.rst>`_: the foreign-reset copies without a reset of their own, laid out
  by the unchanged flow from an empty build folder, its sign-off and release run, release 1.4 against
  1.5, the pins that moved, the views and their sums.

Generated files: ``signoff.csv`` is written by ``signoff run --record``, its ``llrf`` rows with
``signoff/llrf.toml`` (run r12), its ``llrf-compact`` rows with ``signoff/llrf_compact.toml`` (run r32;
run r28's are at commit a50931f, run r23's at commit 88e8779 and run r18's at commit 547a367) and its ``llrf-mute`` rows with
release 1.3's configuration (run r26, whose sign-off failed), and sign-off's record check compares later
runs with them. ``layout.png`` is drawn by ``make picture`` and ``routed.png`` by ``make routed-picture``,
both from the r32 database. The ``*_excerpts.txt`` files are written by ``scripts/run_excerpts.py`` from
the sign-off folder and the log of ``make checks`` of their run, with the build folder's paths cut to the
repository's, ``r26_models.txt`` by ``scripts/compare_models.py`` from the timing models of release 1.2
and 1.3, and the ``*_power.txt`` files by ``scripts/power_report.py`` (``make power-report``) from their
run's sign-off folder.
