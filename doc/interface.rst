=======================
Verona-LLRF interface
=======================

Verona-LLRF has four interfaces, each on its own clock. The detector delivers probe samples and the block
returns drive samples on ``clk_dsp``. The timing receiver delivers event codes on ``clk_evt``, and the
system controller configures and reads the block over APB4 on ``clk_apb``. The test ports serve scan
only. The arithmetic behind the drive, the pipeline and the memories are given in the Verona-LLRF design
and plan.

Ports
=====

Budgets are the external input and output delays, minimum and maximum, counted from the mean clock
arrival at the block's registers. Every input is registered in the first register stage behind it, and
every output comes from a register. Outputs are 0 in reset.

.. list-table::
   :header-rows: 1
   :widths: 30 8 8 12 22 20

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Budget (ns)
   * - ``clk_dsp``
     - in
     - 1
     -
     - South, centre
     -
   * - ``rst_dsp_n``
     - in
     - 1
     -
     - South, centre
     -
   * - ``clk_evt``, ``rst_evt_n``
     - in
     - 1 each
     -
     - North, centre
     -
   * - ``clk_apb``, ``rst_apb_n``
     - in
     - 1 each
     -
     - North, centre
     -
   * - ``scan_clk``
     - in
     - 1
     -
     - South, west
     -
   * - ``probe_valid``
     - in
     - 1
     - ``clk_dsp``
     - West, south part
     - In 0.4 / 3.75
   * - ``probe_cav1_i``, ``probe_cav1_q``, ``probe_cav2_i``, ``probe_cav2_q``, ``probe_kly_i``,
       ``probe_kly_q``
     - in
     - 16 each
     - ``clk_dsp``
     - West, south part
     - In 0.4 / 3.75
   * - ``drive_valid``
     - out
     - 1
     - ``clk_dsp``
     - East, south part
     - Out -0.2 / 3.3
   * - ``drive_i``, ``drive_q``
     - out
     - 16 each
     - ``clk_dsp``
     - East, south part
     - Out -0.2 / 3.3
   * - ``evt_strobe``
     - in
     - 1
     - ``clk_evt``
     - North, centre
     - In 0.5 / 4.0
   * - ``evt_code``
     - in
     - 16
     - ``clk_evt``
     - North, centre
     - In 0.5 / 4.0
   * - ``apb_paddr``
     - in
     - 16
     - ``clk_apb``
     - North, centre
     - In 0 / 11
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - ``clk_apb``
     - North, centre
     - In 0 / 11
   * - ``apb_pwdata``
     - in
     - 32
     - ``clk_apb``
     - North, centre
     - In 0 / 11
   * - ``apb_pstrb``
     - in
     - 4
     - ``clk_apb``
     - North, centre
     - In 0 / 11
   * - ``apb_pprot``
     - in
     - 3
     - ``clk_apb``
     - North, centre
     - In 0 / 11
   * - ``apb_prdata``
     - out
     - 32
     - ``clk_apb``
     - North, centre
     - Out 0 / 11
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1 each
     - ``clk_apb``
     - North, centre
     - Out 0 / 11
   * - ``test_mode``
     - in
     - 1
     - Static
     - South, west
     -
   * - ``test_se``
     - in
     - 1
     - ``scan_clk``
     - South, west
     - In 0 / 10, ``shift``
   * - ``test_si``
     - in
     - 8
     - ``scan_clk``
     - South, west
     - In 0 / 10, ``shift``
   * - ``test_so``
     - out
     - 8
     - ``scan_clk``
     - South, west
     - Out 0 / 10, ``shift``

The periods of the four clocks are given in the Verona-LLRF design and plan, section Clocks. Probe samples
are signed Q1.15. ``apb_pprot`` is accepted and ignored. ``test_so`` is driven by the scan
chains that the flow inserts, each through an AND gate with ``test_mode``, so it is 0 whenever
``test_mode`` is 0, as in the RTL, and shows the last flop of its chain in ``test_mode``. The ``probe_*`` and ``drive_*`` budgets apply in mode ``func``, and the
``test_*`` budgets in mode ``shift``.

Probe and drive
===============

The block takes one probe sample at every rising edge of ``clk_dsp``, valid or not. ``probe_valid`` low
marks a missing sample, whose error is then zero. The drive of a sample appears on ``drive_*`` nine
cycles after its probe sample. If edge n samples the probe, edge n + 8 registers the drive and the
DAC interface samples it at edge n + 9. ``drive_valid`` repeats the ``probe_valid`` of the same sample, so
with ``probe_valid`` held high every cycle carries a valid drive sample.

Positions in the turn count from cycle 0, which is the third ``clk_dsp`` edge that samples ``rst_dsp_n``
high. Until the turn counter is aligned, position 0 falls on cycle 0 and on every turn length after it.

Timing events
=============

An event is a ``clk_evt`` cycle with ``evt_strobe`` high, and ``evt_code`` is read in that cycle.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Code
     - Event
     - Action
   * - 16'h0070
     - Turn marker
     - Aligns the turn counter once after an arm command, and is compared with it afterwards
   * - 16'h00E0
     - Fault
     - Freezes both capture buffers
   * - Any other
     -
     - Dropped

Events may come on consecutive ``clk_evt`` cycles, and each one is handled. Faults that arrive while an
earlier fault is still crossing are taken once after it, so if a commit releases the buffers or changes
``fault_mute`` in between, the later fault freezes released buffers again and is judged by the new
``fault_mute``. A turn marker that arrives before the previous marker has been acknowledged, a few cycles
later, is dropped and sets ``STATUS.marker_overrun``. Counting the first ``clk_dsp`` edge after the
``clk_evt`` edge that samples an event as edge 0, a fault is taken (edge F) and a marker detected at edge 3
or 4, and ``marker_overrun`` reads 1 from edge 1 or 2 after a dropped marker. You locate a fault in the
capture buffers from ``CAPTURE_LAST``. ``TURN_OFFSET`` shows the offset of every compared marker, and
``offset_error`` sets when one exceeds one cycle.

Drive mute
==========

With ``CONTROL.fault_mute`` in effect, the fault event that freezes the capture buffers also mutes the
drive. ``drive_i`` and ``drive_q`` then carry 0 until the buffers are released, and ``drive_valid`` keeps
repeating the ``probe_valid`` of each sample. With ``fault_mute`` clear, a fault only freezes the buffers,
and the drive is never muted.

Let F be the ``clk_dsp`` edge that takes the fault and freezes the buffers. The edges of the mute are
counted from F.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Edge
     - Event
   * - F - 3
     - Drive of sample F - 11 registered. It is the last sample that buffer 1 holds, at the position that
       ``CAPTURE_LAST[24:16]`` reads
   * - F - 2 to F
     - Drives of samples F - 10 to F - 8 registered. They reach the port but not the buffer
   * - F
     - ``frozen`` and ``muted`` set
   * - F + 1
     - First drive of 0 registered, in place of sample F - 7, whose position is ``CAPTURE_LAST[24:16]`` + 4
       modulo the turn length

The first muted sample is therefore the fourth after the last captured one, and its zero reaches the port
4 cycles after that sample's drive. A fault is judged by the ``fault_mute`` in effect before its edge.
Because ``fault_mute`` loads into its shadow at the commit's turn boundary b, like every staged bit, it
applies to faults taken at b + 1 and later. A fault taken while the buffers are already frozen freezes
nothing new, but with ``fault_mute`` in effect it still sets the mute from that edge.

The mute ends when a commit that carries ``capture_rearm`` releases the buffers. For a commit that loads
at boundary b, ``frozen`` and ``muted`` clear at edge b + 1, the drive registered at b + 2 is that of
sample b - 6, and from there every drive sample is the computed one. A fault at the release edge wins: the
buffers stay frozen and the mute stays. A second fault while muted changes nothing, and a commit that
clears ``fault_mute`` without ``capture_rearm`` leaves the mute in place. ``rst_dsp_n`` clears it, and
``rst_evt_n`` and ``rst_apb_n`` do not touch it. ``STATUS.muted`` reads 1 from edge F until the mute ends.

The mute acts on the drive port alone. The loops keep running on the probe samples, so while the cavity
decays the integrator accumulates the growing error until it saturates, the comb averages keep updating,
and the feedforward tables keep learning if ``ff_learn`` is set. Restart the loop in two commits:

#. As soon as ``STATUS.muted`` reads 1, commit ``CONTROL`` with ``pi_enable`` and ``ff_learn`` clear and
   ``fault_mute`` still set. From this boundary the integrator is held at 0 and the tables stop learning.
   Read the capture buffers.
#. Commit ``CONTROL`` with ``capture_rearm``, ``pi_enable`` and the other enables that you want. The drive
   returns with an integrator that starts from 0.

Clearing ``pi_enable`` in the same commit as ``capture_rearm`` is not enough, because samples b - 6 to
b - 4 pass stage 5 before the new ``pi_enable`` is taken at edge n + 4, so the first three driven samples
still carry the saturated integrator.

The first commit must load at the first or second boundary after the fault. Until it loads, the tables
learn from the undriven cavity, and the comb averages keep following its error. In the model's fault loop,
a first commit 20 turns late drives every sample of the first turn after the release at the drive limit.
After a late first commit, release with ``comb_enable`` and ``ff_enable`` clear as well, and clear both
memories before you enable them again: a commit that changes ``TURN_LENGTH`` and a second one that
restores it each start a clear sweep.

After the release, capture buffer 1 writes again from sample b - 7, whose word holds the muted drive of
0, and sample b - 8 is never written.

A fault taken at the boundary b of a commit that carries ``capture_rearm`` freezes and mutes at b, and the
release at b + 1 then clears both, as it clears a freeze alone, so that fault leaves no trace.
Because the crossing latency of a fault varies by one cycle, a fault event that arrives within a cycle of
that boundary can end either way.

APB
===

The slave follows APB4. ``apb_paddr`` is a byte address, and bits [1:0] are ignored. Byte strobes apply to
staged registers, and ``COMMIT`` ignores them. ``apb_prdata`` is 0 except in the completing cycle of a
read, and ``apb_pslverr`` is valid only with ``apb_pready``.

Accesses to staged registers, ``ID`` and ``COMMIT`` complete without wait states, with ``apb_pready``
high in the first access cycle, and so does an access that gets PSLVERR without being served in
``clk_dsp``. Readback registers and ``CAPTURE`` are served in ``clk_dsp``, so the slave holds
``apb_pready`` low until the data return. The number of wait states depends on the phase of the two
clocks. It is at least two and at most 16, including the wait for the previous readback handshake to
return to idle.

Errors
------

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Access
     - Response
   * - Any address that is not in the register map
     - PSLVERR, read data 0, write ignored
   * - Write to ``ID``, a readback register or ``CAPTURE``
     - PSLVERR, write ignored
   * - Write to a staged register or to ``COMMIT`` while a commit is pending
     - PSLVERR, nothing changes
   * - Write to ``COMMIT`` with bit 0 set while the APB side sees the ``clk_dsp`` domain in reset
     - PSLVERR, no commit starts
   * - Read of a readback register or ``CAPTURE`` while the APB side sees the ``clk_dsp`` domain in reset
     - PSLVERR, data 0
   * - Read of ``CAPTURE`` while the buffers are not frozen
     - PSLVERR, data 0
   * - ``rst_dsp_n`` asserted while a readback waits
     - The access completes once with PSLVERR, data 0, or with the response that ``clk_dsp`` had
       already served

Register map
------------

Reserved bits read 0 and ignore writes. The reset value of a staged register is the value after
power-up, when both ``rst_apb_n`` and ``rst_dsp_n`` are asserted. Readback values are taken at the
``clk_dsp`` edge that serves the request.

.. list-table::
   :header-rows: 1
   :widths: 10 18 12 44 16

   * - Address
     - Name
     - Access
     - Fields
     - Reset
   * - 16'h0000
     - ``ID``
     - RO
     - [31:0] 32'h4C4C5246
     -
   * - 16'h0004
     - ``CONTROL``
     - RW staged
     - [0] ``pi_enable``, [1] ``comb_enable``, [2] ``ff_enable``, [3] ``ff_learn``, [4] ``polar_enable``,
       [5] ``fault_mute``, [8] ``arm`` (command), [9] ``capture_rearm`` (command)
     - 0
   * - 16'h0008
     - ``COMMIT``
     - W, R
     - Write [0] 1 starts a commit, and a write with [0] clear has no effect. Read [0] ``pending``,
       [1] ``done``, [2] ``cancelled``
     - 0
   * - 16'h0010
     - ``SETPOINT``
     - RW staged
     - [15:0] I, [31:16] Q (Q1.15)
     - 0
   * - 16'h0014
     - ``KP``
     - RW staged
     - [15:0] I, [31:16] Q (Q4.11)
     - 0
   * - 16'h0018
     - ``KI``
     - RW staged
     - [15:0] I, [31:16] Q (Q0.15)
     - 0
   * - 16'h001C
     - ``COMB_GAIN``
     - RW staged
     - [15:0] I, [31:16] Q (Q2.13)
     - 0
   * - 16'h0020
     - ``COMB_COEF01``
     - RW staged
     - [15:0] c0, [31:16] c1 (Q1.15)
     - 0
   * - 16'h0024
     - ``COMB_COEF23``
     - RW staged
     - [15:0] c2, [31:16] c3 (Q1.15)
     - 0
   * - 16'h0028
     - ``COMB_COEF4``
     - RW staged
     - [15:0] c4 (Q1.15)
     - 0
   * - 16'h002C
     - ``COMB_CONFIG``
     - RW staged
     - [6:0] comb delay D, [11:8] weight exponent w (values above 8 act as 8)
     - 0
   * - 16'h0030
     - ``FF_GAIN``
     - RW staged
     - [15:0] I, [31:16] Q of the learning gain (Q0.15)
     - 0
   * - 16'h0034
     - ``FF_CONFIG``
     - RW staged
     - [6:0] learning delay Lf
     - 0
   * - 16'h0038
     - ``POLAR_GAIN``
     - RW staged
     - [15:0] ka, [31:16] kph (unsigned)
     - 0
   * - 16'h003C
     - ``POLAR_CONFIG``
     - RW staged
     - [6:0] polar delay Dp, [31:16] threshold (unsigned)
     - 0
   * - 16'h0040
     - ``POLAR_AMP_LIMIT``
     - RW staged
     - [15:0] ``amp_min``, [31:16] ``amp_max`` (unsigned Q2.14)
     - 32'h6000_2AAB
   * - 16'h0044
     - ``POLAR_PHASE_LIMIT``
     - RW staged
     - [14:0] phase limit (binary angle)
     - 8192
   * - 16'h0048
     - ``DRIVE_LIMIT``
     - RW staged
     - [14:0] lim
     - 32767
   * - 16'h004C
     - ``TURN_LENGTH``
     - RW staged
     - [9:0] turn length
     - 480
   * - 16'h0100
     - ``STATUS``
     - RO readback
     - [0] ``aligned``, [1] ``armed``, [2] ``frozen``, [3] ``sweep_busy``, [4] ``offset_error``,
       [5] ``marker_overrun``, [6] ``polar_hold``, [7] ``muted``
     - 0
   * - 16'h0104
     - ``TURN_OFFSET``
     - RO readback
     - [9:0] last offset, signed
     - 0
   * - 16'h0108
     - ``CAPTURE_LAST``
     - RO readback
     - [8:0] last address written in buffer 0, [24:16] in buffer 1
     - 0
   * - 16'h010C
     - ``POLAR_CORRECTION``
     - RO readback
     - [15:0] c_i, [31:16] c_q (Q2.14)
     - 32'h0000_4000
   * - 16'h0110
     - ``POLAR_STATE``
     - RO readback
     - [15:0] amplitude a_c, [31:16] phase phi
     - 32'h0000_4000
   * - 16'h0114
     - ``POSITION``
     - RO readback
     - [8:0] position of the sample entering stage 1, [25:16] turn length in effect
     -
   * - 16'h4000 to 16'h5FFF
     - ``CAPTURE``
     - RO readback
     - Address bit 12 selects the buffer, bits [11:3] the word, bit 2 the half (0 for bits 31:0, 1 for
       bits 63:32)
     -

Coefficients beyond ``COMB_TAPS`` are stored and read back but have no effect. The turn length in effect
is ``TURN_LENGTH`` clamped to 256 to 512 with bit 0 cleared. ``POLAR_AMP_LIMIT`` resets to a maximum of
1.5 and a minimum of 0.667, and ``POLAR_PHASE_LIMIT`` to 45 degrees. If ``amp_min`` exceeds ``amp_max``,
each update of the polar loop sets the amplitude to ``amp_max``. ``POLAR_STATE`` and ``STATUS.polar_hold``
change at edge 512j + 423 of decimation period j, and ``POLAR_CORRECTION`` reads the correction that
stage 7 uses, loaded at edge 512j + 511.

A buffer 0 word holds ``{vsum_i, vsum_q, err_i, err_q}`` and a buffer 1 word
``{drive_i, drive_q, kly_i, kly_q}``, from bit 63 down. The word at address p belongs to the last sample
at position p before the freeze.

``offset_error`` is cleared only by ``rst_dsp_n``, and ``marker_overrun`` by ``rst_evt_n`` or
``rst_dsp_n``.

Commit
------

A commit moves every staged register into its shadow at one turn boundary, so the data path does not see
half of a change.

#. Write the staged registers. Set ``CONTROL.arm`` to align the turn counter to the next turn marker, and
   ``CONTROL.capture_rearm`` to release frozen capture buffers.
#. Write ``COMMIT`` with bit 0 set. ``pending`` sets, and ``done`` and ``cancelled`` clear.
#. The request reaches ``clk_dsp`` at the second ``clk_dsp`` edge after the ``clk_apb`` edge that
   completes the ``COMMIT`` write. At the first turn boundary that comes three or more cycles after that,
   every shadow loads and the commands act. The acknowledge then returns to ``clk_apb``.
#. At the third ``clk_apb`` edge after the load, the slave clears ``arm`` and ``capture_rearm`` in the
   staged ``CONTROL``, clears ``pending`` and sets ``done``. Poll ``COMMIT`` until ``done`` reads 1.
   This takes at most one turn plus the two crossings.

While ``pending`` is set the staged set stays stable. Reads of staged registers are answered as usual.
If ``rst_dsp_n`` is asserted while a commit is pending, the commit is cancelled: ``pending`` clears,
``cancelled`` sets and the shadows take their reset values.

Readback
--------

A read of a readback register or of ``CAPTURE`` raises a request with the address held stable. A
``clk_dsp`` edge takes the request and samples the value, or reads the frozen buffer, whose data are ready
two cycles later. The data and an error flag are held while the acknowledge returns, and the slave then
completes the access with the data or with PSLVERR. Request and acknowledge return to idle before the next
readback starts. A ``CAPTURE`` read is judged by ``frozen`` at the ``clk_dsp`` edge that takes the
request.

Where requests meet
===================

The outcome of every case in which two requests can meet on one address or resource is given below.
Where the order is free, either outcome is correct, and the testbench must accept both.

.. list-table::
   :header-rows: 1
   :widths: 25 35 40

   * - Resource
     - Requests
     - Outcome
   * - Error history, ports A and B
     - Read for one sample, write of an earlier sample's error
     - Different words in every cycle. The read returns the entry written one turn earlier
   * - Comb output history, ports A and B
     - Read of the old average, write of a new one
     - Different words in every cycle. The read returns the average written one turn earlier
   * - Feedforward table, ports A and B
     - Use read, update read or write
     - Different words in every cycle. Every update of an entry is written before that entry's next use
       read
   * - Feedforward table, port B
     - Update reads and update writes
     - Reads and writes alternate by cycle. At the boundary where ``turn_parity`` changes from 1 to 0 an
       update waits up to two cycles. The table contents do not depend on the wait
   * - Capture buffer port
     - Capture write, APB read
     - Writes happen only while not frozen and reads only while frozen, so they never meet
   * - Capture freeze
     - Fault event, ``CAPTURE`` read in flight
     - Order free. The read returns either PSLVERR with data 0, or the word of the frozen buffer
   * - Capture freeze
     - Release by a commit that carries ``capture_rearm``, ``CAPTURE`` read in flight
     - Order free. The read returns either the word of the frozen buffer at its address, or PSLVERR with
       data 0
   * - Capture freeze
     - Fault event, rearm command at the same edge
     - The fault wins and the buffers stay frozen. A mute stays, and is set if ``fault_mute`` is in effect
   * - Drive mute
     - Fault event, commit that changes ``fault_mute`` at the same edge
     - The fault is judged by the ``fault_mute`` in effect before the edge
   * - Capture freeze, drive mute
     - Fault held behind a crossing fault, commit that loads between the two
     - The held fault is taken after the commit. It freezes released buffers again and is judged by the
       new ``fault_mute``
   * - ``STATUS``, ``CAPTURE_LAST``, ``TURN_OFFSET``
     - Readback, change of the value
     - Order free. The read returns the value before or after the change, taken at one edge
   * - Staged registers, ``COMMIT``
     - APB write, pending commit
     - PSLVERR, nothing changes
   * - Shadow registers
     - Commit request, turn boundary
     - Order free. A request that reaches ``clk_dsp`` three or more cycles before a boundary edge loads
       at that edge, otherwise at the next boundary. A boundary made by an alignment counts like a wrap
   * - Turn counter
     - Arm command, turn marker
     - Order free. A marker that reaches ``clk_dsp`` in the cycles of the commit itself may be compared,
       or ignored before the first alignment, rather than used, and the next marker then aligns
   * - Turn counter
     - Turn marker, change of turn length
     - Both start a clear sweep. A second trigger restarts the sweep at address 0
   * - Event crossings
     - Events on consecutive ``clk_evt`` cycles
     - Each event is handled. A marker before the previous acknowledge is dropped and sets
       ``marker_overrun``

Resets
======

A domain leaves reset at the second rising edge of its clock after its reset port is first sampled high.
No port accepts a transfer while the logic behind it is in reset, and a reset of one domain alone never
creates or repeats a transfer in another.

.. list-table::
   :header-rows: 1
   :widths: 14 28 28 30

   * - Reset alone
     - Probe and drive
     - Events
     - APB
   * - ``rst_dsp_n``
     - Probe samples are ignored and ``drive_*`` is 0. The first sample taken is sample 0 at cycle 0. A
       clear sweep runs and the shadows hold their reset values until the next commit. The freeze and
       the mute end
     - An event that ``clk_evt`` samples more than one ``clk_evt`` cycle before cycle 0 is dropped, one
       sampled one ``clk_evt`` cycle or more after cycle 0 is handled, and one in between is dropped or
       handled once
     - A pending commit is cancelled and a waiting readback ends with PSLVERR, unless ``clk_dsp`` had
       already served it. New commits and readbacks get PSLVERR until the APB side sees the release,
       two or three ``clk_apb`` cycles after cycle 0. Staged registers, ``ID`` and ``COMMIT`` work
       throughout
   * - ``rst_evt_n``
     - Unaffected. The turn counter keeps its count and alignment
     - Events are ignored. An event in flight is either delivered before the reset or lost, never
       repeated. The first event that the port samples as the logic leaves reset is handled once
     - Unaffected
   * - ``rst_apb_n``
     - Unaffected
     - Unaffected
     - ``apb_pready`` stays low. An access that the reset meets is abandoned, and a write that had not
       completed has no effect. A pending commit has either loaded in full or not at all, and ``COMMIT``
       then reads 0. An access that starts before the logic leaves reset waits and then completes
       normally

Integration notes
=================

Clock requirements
------------------

``clk_dsp`` must be locked to RF, because the turn counter wraps by itself once aligned. Its jitter must
fit within the setup uncertainty of the clock constraints. ``clk_evt`` and ``clk_apb`` are asynchronous
to it, and ``scan_clk`` runs only in ``shift``. Turn markers give offsets of at most 1 if ``clk_evt``
samples them within a span of one ``clk_dsp`` period at the same place in every turn. The port budgets
count from the mean clock arrival at the block's registers, which is the block's insertion delay after the
``clk_dsp`` pin. The chip's clock tree must therefore time the detector and DAC interface registers
against that arrival.

Reset requirements
------------------

Each reset may be asserted at any time, asynchronously. Hold it asserted for at least 80 ns (four
``clk_apb`` cycles) with all functional clocks running, so that every other domain sees it. At power-up,
assert all three resets together with the clocks running, which also clears the staged registers. After
``rst_apb_n`` alone, write ``CONTROL`` again before the next commit, because an ``arm`` or
``capture_rearm`` bit of an interrupted commit may still be staged. After ``rst_dsp_n`` alone, write
``COMMIT`` to load the staged set again. Read the capture buffers before you reset ``clk_dsp``, because a
reset releases the freeze and the buffers are overwritten within one turn.

Start-up
--------

After power-up, write the gains, limits and delays, set the enables in ``CONTROL`` together with ``arm``,
and commit. Wait for ``STATUS.aligned`` and for ``STATUS.sweep_busy`` to clear before you set
``ff_learn``. Set the learning delay Lf and the comb delay D to the loop delay in samples, and the polar
delay Dp to the plant delay plus 4.

Test mode
---------

Tie ``test_mode`` and ``test_se`` low in functional use. Change ``test_mode`` only while all three
resets are asserted, or while all functional clocks and ``scan_clk`` are stopped low with the resets
inactive. In ``test_mode`` the reset ports act directly on the flops, so hold them inactive during
shift. Capture scan patterns in ``func`` with one functional clock pulsed at a time.

Detector and DAC interfaces
---------------------------

The detector must deliver calibrated samples in Q1.15, registered on ``clk_dsp``, that change no earlier
than the minimum and settle no later than the maximum of the input budget. It must drive ``probe_valid``
low for any cycle without a sample. The DAC interface must sample ``drive_*`` on the rising edge of
``clk_dsp`` with a setup and hold, including its wiring, within the output budget, and must use
``drive_valid`` to qualify each sample. Set ``DRIVE_LIMIT`` to the largest drive that the DAC interface
and the klystron accept.

Power
-----

The block's supply pins are its TopMetal2 straps (``VDD``, ``VSS``). The block holds its own static drop within the
specification's limit, measured from those pins. The chip's drop up to the pins adds to it and must be budgeted separately.
