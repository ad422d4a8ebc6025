==========================
Verona-LLRF design review
==========================

The plan was reviewed against the requirements alone before design work started. Every finding below was
shown with a concrete failing case, and its fix is part of the Verona-LLRF design and plan and the
Verona-LLRF interface. R12 to R16 came from a second pass over the refined design.

.. list-table::
   :header-rows: 1
   :widths: 5 9 32 30 24

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - High
     - A single held event code with one toggle can change again within one ``clk_evt`` period, which is
       shorter than a ``clk_dsp`` period. A fault on the cycle after another event is lost or taken as
       the wrong code.
     - Decode the used codes on ``clk_evt`` and cross each on its own path, the fault as a held request
       and the turn marker as a toggle with an overrun flag.
     - ``test=events``: an unrelated event, a marker and a fault on three consecutive ``clk_evt`` cycles,
       repeated at phase steps across the beat of the two clocks
   * - R2
     - High
     - After an odd number of events, ``rst_dsp_n`` alone clears the receiving side of a toggle while the
       sending side stays set, so a fault that never happened freezes the capture. ``rst_evt_n`` alone
       does the mirror image.
     - Clear both ends of every crossing on either domain's reset, each end synchronously in its own
       clock.
     - ``test=resets``: each reset alone after odd and even event counts, in mid-traffic, and one event
       in the first cycle after each release
   * - R3
     - High
     - If the polar loop compares the klystron with the corrected drive, a klystron gain error gives the
       same error whatever the correction, and the integrators run away. If learning takes the full
       stage-6 sum, the table learns from itself and grows without limit.
     - The polar reference is the uncorrected drive of stage 6 behind a programmable delay. Learning
       takes the PI output only.
     - ``model/test_model.py``, ``test=polar``: a klystron of 0.9 at +10 degrees with 60 samples of delay
       settles at 1.11 and -10 degrees. ``test=learning``: with a PI output of zero the tables stay
       unchanged
   * - R4
     - High
     - With RF off the CORDIC vectors noise, the phase error walks at random, and a stored correction
       near 180 degrees makes the loop positive feedback at turn-on.
     - Hold the polar integrators below an amplitude threshold, limit the correction, start it at unity
       and size the CORDIC for its gain of 1.647.
     - ``test=polar``: zero drive with noise on the klystron input, then a setpoint step. A full-scale
       vector through the CORDIC in ``model/test_model.py``
   * - R5
     - High
     - ``rst_apb_n`` alone, while a commit waits for the turn boundary, clears the staged registers before
       the shadow load. Zero gains, or a half-cleared turn length, load without a commit.
     - Clear staged registers only while both resets are asserted, load the shadows as one set, and
       clamp the turn length on the ``clk_dsp`` side.
     - ``test=resets``: ``rst_apb_n`` at every ``clk_dsp`` offset around the boundary, with a staged
       change from 480 to 512
   * - R6
     - High
     - The macros' supply pins are Metal4 stripes. On the two rotated histories they run east-west,
       parallel to the Metal5 straps, which cross none of them, so both macros are unpowered.
     - Join the rotated macros' stripes to the vertical TopMetal1 straps by stacked vias. Metal5 straps
       only over the four unrotated macros.
     - ``make floorplan``, whose power grid step runs ``check_power_grid`` (no unconnected macro pin),
       ``scripts/check_floorplan.tcl`` (orientations), and the grid, static drop and LVS in
       ``signoff run signoff/llrf.toml``
   * - R7
     - Medium
     - Nine register stages give nine cycles from port to port, not eight, so four added stages would
       exceed the limit of 12.
     - Count the latency as nine cycles and allow at most three added registers.
     - ``test=latency``: an impulse with comb, feedforward and polar loop off, ``FIGURE latency_cycles``
   * - R8
     - Medium
     - The comb average is stored in 16 bits. With a weight of 1/16 and a constant input of 7 LSB the
       update rounds to zero every turn and the average stays at 0.
     - Add LFSR dither below the LSB before the average is stored.
     - ``test=comb_dither`` and ``model/test_model.py``: the mean drive over a turn after 20 turns is
       within 1 LSB of 7
   * - R9
     - Medium
     - Re-aligning on every turn marker slips the count by one whenever the crossing latency changes by
       a cycle, so a position repeats or is skipped and every table entry moves by one bunch.
     - Align once after an arm command, then wrap. Compare later markers and report an offset above one
       cycle.
     - ``test=align``: ``clk_evt`` off nominal so that the marker phase crosses ``clk_dsp`` edges
   * - R10
     - Medium
     - A count jump equal to a macro's read-to-write distance makes both ports address one word in one
       cycle. The macro has no conflict handling and the feedforward accumulator keeps the error.
     - An alignment that changes the count starts a clear sweep, which stops all data-path access to
       the two-port macros. The wrapper asserts on any same-word access.
     - ``test=align``: markers early and late by 1 to depth + 1 cycles and by a whole turn, with the
       wrapper assertion enabled
   * - R11
     - Medium
     - In ``shift`` all three trees carry ``scan_clk``, and a staged register clocked early feeds a shadow
       register clocked late. Hold fails on several hundred crossing paths that the scan enable makes
       false.
     - Define the three trees as generated clocks of ``scan_clk``, keep every chain within one tree, and
       bound the paths between trees like functional crossings, with no hold check.
     - ``signoff run signoff/llrf.toml``, timing in mode ``shift`` at both corners
   * - R12
     - High
     - Learning without delay compensation corrects each entry from a response that belongs to another
       sample. Near revolution harmonics where the loop delay is half a cycle, the update has the wrong
       sign and the table diverges.
     - Update entry ``(p - Lf) mod len`` from the PI output of the sample at p, with Lf set to the loop
       delay.
     - ``model/test_model.py``, ``test=learning``: with a plant delay and Lf equal to it, the error falls
       turn by turn
   * - R13
     - High
     - ``rst_apb_n`` alone, cleared asynchronously into the ``clk_dsp`` end of the commit crossing, can
       land in the middle of a shadow load and tear it.
     - Synchronize the assertion of every foreign reset into the receiving clock, and never clear staged
       registers on ``rst_apb_n`` alone.
     - ``test=resets``: ``rst_apb_n`` at each ``clk_dsp`` offset around a commit boundary, the shadows
       hold one whole set
   * - R14
     - Medium
     - ``rst_dsp_n`` alone while a readback waits leaves the acknowledge low forever, so the APB bus
       hangs. A pending commit is silently lost.
     - Complete the waiting access once with PSLVERR, or with the response that ``clk_dsp`` had already
       served (the served word and error are held through the reset), refuse readbacks and commits while
       the APB side sees the reset, and report the cancelled commit in ``COMMIT``.
     - ``test=resets``: a ``rst_dsp_n`` pulse while ``apb_pready`` is low, and at every 5 ns of a
       ``POSITION`` and a ``CAPTURE`` readback. ``test=apb`` for the error cases
   * - R15
     - Medium
     - Full scan has no legal capture cycle. ``test_mode`` may change only in reset, yet capture needs
       the resets inactive, and a scanned reset synchronizer can reset its domain during test.
     - Allow ``test_mode`` to change with all clocks stopped low, capture in ``func`` one clock at a
       time, and bypass the reset synchronizers in ``test_mode``.
     - ``test=scan_mode`` (the design runs from ``scan_clk`` with the reset bypass),
       ``scripts/scan_shift_sim.sh`` through every chain, ``scripts/reset_xcheck.sh``, and
       ``make scan-capture``, which follows the capture procedure for one pulse of each functional clock
       on the routed netlist and compares every flop with the netlist's own next state
   * - R16
     - Medium
     - An alignment that changes the count leaves every stored comb and feedforward entry at its old
       position, so the corrections act on the wrong bunches.
     - Start a clear sweep at an alignment that changes the count and at a change of turn length.
     - ``test=align``: learn a table, arm with a marker at count 200, the feedforward term is zero
       through the sweep and the table restarts from zero

The bench runs in the last column pass on the RTL of release 1.0 under ``signoff``, and
``model/test_model.py`` passes. Two of them were extended after the RTL freeze and failed on the frozen
RTL (commit 07870c5) in runs r07 and r08. In ``test=resets`` a ``POSITION`` read cut by ``rst_dsp_n``
82 ns after its start ended with neither PSLVERR nor the served word (R14), and in ``test=align`` the
clear sweep of a turn-length change started two edges after the boundary (R16). Commit b51fdf3 fixes
both. A later check in ``test=resets`` starts an access in the first ``clk_apb`` cycle after
``rst_apb_n``, which the RTL before commit 5be0325 never answered. That fault is no finding of this
review, and commit 5be0325 fixes it.

Run r12, the release, signs the block off on the RTL of commit 5be0325 with SIGNOFF PASS. Every routed
check named in the last column passes there, those of R6 and R11 among them. Every macro supply pin is
on the grid, the static drop is 0.325% on VDD and 0.317% on VSS, LVS matches 11 of 11 items, and mode
``shift`` meets setup and hold at every corner, with a worst hold slack of +0.057 ns at the fast corner.
The project's own checks (``scripts/scan_shift_sim.sh``, ``scripts/scan_capture_sim.sh``,
``scripts/reset_xcheck.sh``, ``scripts/check_hold_buffers.tcl``, ``scripts/check_schedule.tcl``,
``scripts/check_floorplan.tcl`` and ``scripts/check_timing_model.tcl``) pass on the r12 database. For R15
the capture test compares all 4,929 flops after a pulse of each functional clock, with no mismatch.
``test=workload`` and ``test=saturation`` cover no finding of their own and check the data path bit for
bit against the model, and ``test=capture`` covers the freeze and readback that R1 and R14 rely on.

Compact outline
===============

The compact outline (section Area and core size of the plan) and the drive registers fixed at their pins
revised the floorplan after release 1.0. The revised plan was reviewed again against the requirements
alone, and R17 to R23 are that review's findings.

.. list-table::
   :header-rows: 1
   :widths: 5 9 32 30 24

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R17
     - High
     - The requirements start the floorplan at 56% utilization. The compact core starts at 61.5%, and its
       check band of 59.5% to 63.5% would fail a placed design that the scan flops take to 64.2%.
     - None to the outline, which exists to recover area after release 1.0. The 56% stays the figure of
       the 1.0 outline, which stays selectable, and the compact outline has its own. The plan now says
       that the check measures before scan replacement.
     - ``make check-floorplan OUTLINE=compact`` on run r13: 61.52%
   * - R18
     - Medium
     - Fixing the drive registers also changes the 1.0 outline. Its 33 drive pins move into a 42 um span,
       so ``make signoff`` at a later commit no longer rebuilds the pins of release 1.0.
     - None to the flow. The cause, registers far from their pins, is the same in both outlines, so both
       get the fix. Release 1.0 rebuilds from its own commit, which the README's table of releases gives.
     - Run r14 (1.0 outline with the output stage at its pins)
   * - R19
     - Medium
     - With the registers at their pins, a drive output may change less than 0.25 ns after the mean clock
       arrival at the fast corner, because the long wire that delayed it is gone. The plan gave only the
       setup budgets.
     - The plan states the hold budget. Hold repair in the flow and in the ECO covers the output paths,
       the ECO resizes no port driver after its hold repair, and its hold repair asks 0.15 ns more of the
       drive ports.
     - Sign-off of run r15: output hold of ``drive_*`` at the fast corner, +0.047 ns at ``drive_q[14]``
       before the drive ports' extra margin; run r18: +0.173 ns at ``drive_q[10]``
   * - R20
     - Medium
     - The compact cell region's density is 3.5 points above the 1.0 field, and with the cells of run r12
       the compact field would reach 57.8% placed, leaving ``PLACE_DENSITY`` 0.60 little room.
     - Figures restated. The outline is judged at placement (placed slack within -0.42 ns) and at global
       routing (no overflow) before detailed routing.
     - Run r13: overflow 0 at global routing, but -0.774 ns legalized, beyond the allowance, and
       +0.006 ns after placement repair (listed as open)
   * - R21
     - Low
     - The region table counted the west and east channels beside the capture buffers' halos, which
       already hold them, so every cell-region area and density was off by 17,703 um\ :sup:`2`.
     - The table counts them once and restates the densities.
     - The plan's table
   * - R22
     - Low
     - The plan said that the halos held 3.8% of the cells when routed. That is the density of the halos,
       which held 0.7% of the cells.
     - Reworded.
     - The plan's text
   * - R23
     - Low
     - The plan's track use of the north pin segment, one track in ten, holds for the 1.0 outline only.
       The compact segment is 457.76 um long, one track in 8.4.
     - Both figures stated.
     - Pin-edge items of ``make check-floorplan OUTLINE=compact`` on run r13

Run r15 first signed the compact outline off, and its timing-model check failed at the slow corner (62
early arrivals of the APB read data up to 11.3 ps off, over its 10 ps). Run r18, release 1.1, signs it off
from one ``make signoff`` in an empty build folder, with the timing models written without the test
multiplexers' select arcs; every own check, the timing-model check among them, passes on it.

Release 1.2
===========

Release 1.2 recovers power on the compact outline. Its first four rows are the findings of the review of
release 1.1, and the rest come from the review of the revised plan (section Clock tree and power), which
the reviewer read with the requirements alone.

.. list-table::
   :header-rows: 1
   :widths: 5 9 32 30 24

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R24
     - Medium
     - The plan registers every port next to its pin, but the 97 stage-1 registers of the probe inputs lay
       up to 1,933 um from their west pins (median 643 um) in run r18.
     - ``flow/input_stage.tcl`` fixes them at the west edge before the pins are placed, and the floorplan
       check holds them within 150 um, with a fault target that moves one 400 um.
     - Run r21 trial a; ``make check-floorplan`` in run r23: median 44 um, worst 62 um
   * - R25
     - Medium
     - Shift-mode hold was +0.032 ns at ``test_si[0]`` at the fast corner, because the ECO repaired hold in
       the functional mode only.
     - The ECO repairs hold in the shift mode too, at the fast corner, after its setup and hold repair
       in the functional mode and after the power recovery when that is asked for, and stops if shift
       hold got worse.
     - Sign-off of run r23: shift hold +0.061 ns at the fast corner, ``test_si[0]`` at +0.244 ns
   * - R26
     - Medium
     - Legalized placement left ``clk_dsp`` at -0.774 ns, beyond the plan's -0.42 ns, on the stage 6 adder
       from the PI unit to the sum stage, across the core on weak gates.
     - The placement of run r22 takes the probe registers to their pins, which brought the stage 6 path to
       -0.180 ns legalized. A timing-driven global placement setting was tried alone and gave -0.157 ns,
       but was not combined.
     - Runs r21, r22 and r23: legalized -0.355 ns, worst on the output history read
   * - R27
     - Medium
     - Repair put the buffer of ``u_capture.u_buffer0.u_macro/A_DIN[2]`` over the error history,
       legalization moved it 255 um, and the pin stood at 103% of its slew limit until global routing.
     - ``flow/sram_buffers.tcl`` moves the buffers of SRAM inputs off the macros next to their pins and
       repairs again before legalization. ``make sram-pins`` fails on any SRAM input over its limit.
     - Runs r22 and r23: worst SRAM input at 66% of its limit at 3_5 and 3_place; ``make sram-pins``
       in run r23's own checks
   * - R28
     - High
     - The plan set the SRAM leads by the trunk's repeater spacing. With the branch fixed, a trunk 0.2 to
       0.5 ns slower would take the macros that led by 0.65 ns at 300 um beyond the 150 ps window, so the
       spacings that the plan said met the schedule could not all have.
     - The plan now says that ``flow/skew.tcl`` delays each macro's branch to its offset, so only a branch
       that is too late fails, and the spacing must leave the fastest branch room. It gives the measured
       tree.
     - Run r19 variant h: every offset within 75 ps of plan after the tree; run r23 routed: S1 within
       18 ps and S2 within 108 ps of plan on the flow's extraction, S1 within 51 ps and S2 within 140 ps
       on sign-off's
   * - R29
     - Medium
     - If the update gate closed with ``ff_learn`` alone, an update in flight would be frozen and written
       into a table that a clear sweep had emptied.
     - None to the RTL, whose enable already holds the gate open while a learning sample is in flight. The
       plan now states that enable.
     - ``rtl/llrf_feedforward.sv`` (``update_enable``); ``test=align`` of the testbench checks the
       feedforward drive through and after a clear sweep
   * - R30
     - Medium
     - The port budgets count from the registers' mean clock arrival, which the new tree moves, so a chip
       balanced to release 1.1 would see the drive ports later or earlier than budgeted.
     - The constraints take the mean from the built tree and the timing views carry it. The integration
       notes give the mean of release 1.2, and the chip balances to the views of the release that it takes.
     - Sign-off's clock check of run r23 (the means in the integration notes); the timing-model check
       of run r23, within 1.9 ps
   * - R31
     - Medium
     - The budget kept the registers at 25.6 mW while saying that nothing changed for them.
     - The budget keeps r18's 26.0 mW, and the total becomes 103.3 mW.
     - The plan's table; sign-off power of run r23: registers 25.67 mW, total 101.33 mW
   * - R32
     - Low
     - The r18 column added up to 120.4 mW, not the 120.5 mW stated.
     - Figures given to two decimals.
     - The plan's table
   * - R33
     - Low
     - Seven levels of branching do not follow from 590 leaves at a fanout of 8.
     - The plan says that the seven levels are the H-tree's halvings, with repeaters on the longer
       segments.
     - The plan's text
   * - R34
     - Low
     - The idle registers were called the CORDIC's, which iterates in about 54 of 512 cycles, and their
       leaf share was taken from the ``clk_dsp`` tree for the APB registers too.
     - The count comes from the workload's activity, and the text names the polar loop's correction and
       decimation registers and each register's own clock tree.
     - ``runs/r18_power.txt``

Release 1.3
===========

Release 1.3 adds the drive mute as a functional ECO on release 1.2's routed database. The change of
function (interface specification, section Drive mute), the patch, the ECO plan (plan, section Drive mute
ECO), its scripts and the sign-off configuration were reviewed by a reviewer who had no part in them,
before the release run. R35 to R41 are that review's findings. The review also worked through the mute
and release edges against the capture buffer, the fault at a commit boundary and at the release edge, a
second fault, each reset alone, the staged but uncommitted bit, the readback, the single new crossing
path under the commit protocol, the scan chains (8 chains and 4,932 flops traced on the trial database)
and the timing of the new paths, and found them sound.

The locked testbench holds ``CONTROL[5]`` reserved, so its ``test=apb`` run fails on release 1.3. That
is listed in ``signoff/pending`` and is not a finding of the design.

.. list-table::
   :header-rows: 1
   :widths: 5 9 32 30 24

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R35
     - High
     - The sign-off configuration read release 1.3's netlist from a folder that the build does not write,
       so equivalence, size, structure and gate simulation could not run.
     - The configuration names ``build/fault-mute``, where ``make mute-synth`` writes.
     - Sign-off's equivalence check on the ECO database (runs r24 and r25)
   * - R36
     - High
     - The ECO's last check held the whole design to 0.057 ns of hold on the flow's extraction, where
       release 1.2 itself reads +0.054 ns on an untouched scan path, so the ECO stopped without a fault
       of its own.
     - The check holds the paths through new cells to the margins, and sign-off judges the whole design.
     - ``make mute`` of run r25 (``mute:`` lines of its log)
   * - R37
     - High
     - The netlist step took a port's input buffer only when it was the port's single load, and the flow
       puts an antenna diode beside each, so copied gates loaded eight ``apb_paddr`` ports directly.
     - Antenna diodes are left out when the buffer is found.
     - Sign-off's electrical check (port buffers) of run r25
   * - R38
     - High
     - The copied cones took ``u_config.serve_addr[2]`` to 11 loads, ``cfg_turn_length[9]`` to 10 and
       ``input1502`` to 9, over the kit's limit of 8, and the last check counted only slew and load.
     - A buffer at the new loads' centre drives them, with one old load of a net that had eight, a scan
       input first. The last check counts fanout without diodes, as sign-off does.
     - Sign-off's electrical check of run r25
   * - R39
     - High
     - ``u_apb.staged_control[5]`` took the first leaf with room among its neighbours, 208 um from its
       ``sg13g2_buf_2``, which took the clock slew of all eight sinks of that leaf to 171 ps at the
       typical corner, over 150 ps.
     - The nearest leaf buffer with room is taken, and a register more than 40 um from it moves to 30 um
       from it.
     - Sign-off's clock check of run r25
   * - R40
     - High
     - Until the first restart commit loads, the feedforward tables learn from the undriven cavity and the
       comb averages follow its error. After 40 turns every sample of the first turn after the release
       stood at the drive limit.
     - None to the RTL, since the mute must leave every loop path alone. The interface specification has
       the first commit load within two boundaries of the fault, and after a late one release with the
       comb and feedforward terms off and the memories cleared.
     - Model check ``Late restart``: a prompt restart stays within the drive of the same turn without a
       fault, one 20 turns late drives all 480 samples at the limit, and the terms off give 3
   * - R41
     - Medium
     - A fault taken at the boundary b of the rearm commit freezes and mutes at b, and the release at b + 1
       clears both, so the fault leaves no trace, and a fault event near that boundary can end either way.
     - None to the RTL, since the freeze behaves so in release 1.2 and the change must keep it. The
       interface specification gives the outcome.
     - Bench ``test=edges``: a fault at the rearm commit's boundary edge is released with the buffers
