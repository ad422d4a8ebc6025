=============================
Verona-LLRF design and plan
=============================

Design
======

Verona-LLRF is the feedback core of the RF station controller. It sits between the IQ detector and the
klystron DAC interface and runs at one sample per ``clk_dsp`` cycle (120 MHz, locked to RF). You feed it
three calibrated IQ streams (cavity probe 1, cavity probe 2 and the klystron output), and it returns one
16-bit IQ drive sample per cycle, 480 samples per turn by default and up to 512.

The drive is built from four terms:

* a proportional-integral (PI) loop with complex gain on the error between the setpoint and the vector
  sum of the two probes,
* a one-turn comb correction, which filters the error of the previous turn with a short FIR and averages
  it over turns,
* a feedforward correction per sample position, learned from the PI output in the previous turns,
* a complex correction from a slow polar loop, which compares the klystron output with the drive that
  caused it and removes the klystron's gain and phase error.

The block is one flat level, ``llrf``, with six SRAM macros. Four two-port macros hold the comb histories
and the feedforward tables, and two single-port macros hold one turn of capture data each, frozen by a
fault event and read over APB. Configuration is written over APB into staged registers and moved into
shadow registers in ``clk_dsp`` at a turn boundary, so a set of settings always changes as a whole.

The ports, the register map and every transfer protocol are specified in the Verona-LLRF interface
specification. This document gives the arithmetic, the pipeline, the memories, the clocking and the
physical plan.

Data flow
=========

A sample enters on ``probe_*`` at the west edge, is registered in stage 1, and moves east through
one pipeline to ``drive_*`` at the east edge. The error stage forms the vector sum and the error, the PI
stages turn it into the proportional and integral terms, and the sum stage adds the comb and feedforward
terms. The output stages apply the polar correction and the drive limit.

The comb and feedforward units read their memories ahead of the sample that they correct, so their own
depth adds nothing to the latency. The comb unit writes each error into the error history and reads it
again one turn later. The feedforward unit updates its tables from the PI output of stage 6. The polar
unit taps the uncorrected drive of stage 6 and the klystron input of stage 1 and updates the correction
once per decimation period. The capture unit records stage-2 and stage-9 data of every sample.

Notation
========

All data are two's complement unless called unsigned. ``>>>`` is an arithmetic right shift, which rounds
towards minus infinity. ``sat16(x)`` clamps to [-32768, 32767] and ``satN`` to the range of N-bit two's
complement. ``clamp(x, lo, hi)`` limits x to [lo, hi]. ``{a, b}`` places a in the upper bits. ``wrap16(x)``
is x modulo 2\ :sup:`16` read as a signed 16-bit value. Cycle and edge numbers count rising edges of
``clk_dsp`` from cycle 0, which is defined in section Resets. Sample n is the one sampled on ``probe_*``
at edge n.

Number formats
==============

Every gain and coefficient is a 16-bit field. The format names the fraction bits that the
equations below assume.

.. list-table::
   :header-rows: 1
   :widths: 34 14 52

   * - Quantity
     - Format
     - Bits
   * - Probe and drive samples, error, setpoint
     - Q1.15
     - Signed, 15 fraction bits, full scale 1.0
   * - Proportional gain kp
     - Q4.11
     - Signed, 11 fraction bits, range -16 to +16
   * - Integral gain ki, learning gain l
     - Q0.15
     - Signed, 15 fraction bits
   * - Comb gain g
     - Q2.13
     - Signed, 13 fraction bits, -8192 is -1.0
   * - Comb coefficients c\ :sub:`j`
     - Q1.15
     - Signed, 15 fraction bits
   * - Polar correction c
     - Q2.14
     - Signed, 14 fraction bits, unity is 16384
   * - Polar amplitude limits
     - Q2.14
     - Unsigned, 14 fraction bits
   * - Drive limit lim
     -
     - Unsigned, 15 bits
   * - Polar gains ka, kph, threshold thr
     -
     - Unsigned, 16 bits
   * - Angles (CORDIC, phase limit plim)
     - Binary angle
     - 65536 is a full circle
   * - Feedforward table entries
     -
     - Signed, 32 bits, the term is the upper 16

Units
=====

Input and error
---------------

Stage 1 registers ``probe_valid``, the six probe components and the position P(n) of the sample. Stage 2
forms the vector sum and the error. The error of an invalid sample is zero.

::

    vsum_i = (cav1_i + cav2_i) >>> 1            17-bit sum, 16-bit result
    vsum_q = (cav1_q + cav2_q) >>> 1
    err_i  = valid ? sat16(setpoint_i - vsum_i) : 0
    err_q  = valid ? sat16(setpoint_q - vsum_q) : 0

The klystron components and the valid bit travel along the pipeline with their sample.

Proportional-integral loop
--------------------------

Stage 3 forms eight 32-bit products, stage 4 combines them, and stage 5 holds the integrator. The
integrator's accumulate and saturate take exactly one cycle, because the approved loop gain depends on it.

::

    stage 3   kp_i*err_i   kp_q*err_q   kp_i*err_q   kp_q*err_i
              ki_i*err_i   ki_q*err_q   ki_i*err_q   ki_q*err_i

    stage 4   p_i   = sat16((kp_i*err_i - kp_q*err_q) >>> 11)
              p_q   = sat16((kp_i*err_q + kp_q*err_i) >>> 11)
              inc_i = (ki_i*err_i - ki_q*err_q) >>> 7              26 bits
              inc_q = (ki_i*err_q + ki_q*err_i) >>> 7

    stage 5   pi_enable = 1:   acc = sat24(acc + inc)    s5_p = p
              pi_enable = 0:   acc = 0                   s5_p = 0
              I = acc >>> 8                                         16 bits

Each line applies to both components.

Sum and output
--------------

Stage 6 adds the four terms. The sum of the proportional and integral terms alone is kept as the
learning input of the feedforward unit. Stages 7 and 8 apply the polar correction c and the drive limit,
and stage 9 is the output register.

::

    stage 6   u6     = sat16(s5_p + I + comb_term + ff_term)        18-bit sum
              pi_out = sat16(s5_p + I)

    stage 7   c_i*u6_i   c_q*u6_q   c_i*u6_q   c_q*u6_i             32 bits each

    stage 8   d_i = clamp(sat16((c_i*u6_i - c_q*u6_q) >>> 14), -lim, lim)
              d_q = clamp(sat16((c_i*u6_q + c_q*u6_i) >>> 14), -lim, lim)

    stage 9   drive_i = d_i    drive_q = d_q    drive_valid = valid of the sample

Comb filter
-----------

The comb unit has ``COMB_TAPS`` = T taps. The parameter accepts 3 to 5 and is set to 3 (section Area and
core size). The error of sample n, ``{err_i, err_q}``, is written into the error history at address P(n).
For sample n at position p the unit computes, for each component:

::

    h_j   = e_hist[(p + D - j) mod len]          j = 0 .. T-1
    acc   = sum over j of c_j * h_j               35 bits
    fir   = sat16(acc >>> 15)
    y_old = y_hist[p]
    y_new = sat16(y_old + ((((fir - y_old) << (16 - w)) + dith) >>> 16))
    y_hist[p] = y_new
    comb_term_i = sat16((g_i*y_i - g_q*y_q) >>> 13)
    comb_term_q = sat16((g_i*y_q + g_q*y_i) >>> 13)      with y = y_new

Here h\ :sub:`j` is the entry as written one turn earlier, that is the error of sample n - len + D - j, or 0
if that write has not happened since the last clear sweep. y_old is the average written for sample
n - len, or 0 in the same case. D is the comb delay (0 to 127), which compensates the loop delay, and w is
the averaging weight exponent, taken as min(weight, 8). The comb term is zero while ``comb_enable`` is
clear, but the history and the average are kept up to date either way. Coefficients above c\ :sub:`T-1`
have no effect.

The average is stored in 16 bits, so a plain rounding would stop it from moving whenever
``|fir - y_old|`` is below 2\ :sup:`w` LSB. To avoid this, a dither value is added below the LSB before the
shift. The dither comes from a 16-bit Fibonacci LFSR with L(0) = 16'hACE1 at cycle 0 and

::

    L(c+1) = {L(c)[14:0], L(c)[15] ^ L(c)[13] ^ L(c)[12] ^ L(c)[10]}

Sample n uses ``dith_i = L(n)`` and ``dith_q = {L(n)[7:0], L(n)[15:8]}``, both unsigned. The RTL may run
the LFSR ahead of or behind its pipeline as long as this mapping holds.

Feedforward
-----------

The feedforward tables T\ :sub:`i` and T\ :sub:`q` hold one 32-bit signed accumulator per position.
For sample n at position p the term is ``(T_i[p] >>> 16, T_q[p] >>> 16)`` while ``ff_enable`` is set and
zero otherwise. The entry is read on port A ahead of use and is the value last written before that read.

Learning uses the PI output of stage 6 without the comb and feedforward terms, so that the table cannot
learn from itself. A learning delay Lf (0 to 127) compensates the loop delay, so that an entry is
corrected from the response that it caused Lf samples later. Set Lf to the loop delay in samples, that
is the nine cycles inside the block plus the delay of the plant.

While ``ff_learn`` is set and no clear sweep runs, a sample m with valid set at position p\ :sub:`m`
updates entry ``q = (p_m - Lf) mod len`` when bit 0 of p\ :sub:`m` equals ``turn_parity`` (the parity in
effect when sample m is in stage 1):

::

    T_i[q] = sat32(T_i[q] + 2 * (l_i * u_i - l_q * u_q))
    T_q[q] = sat32(T_q[q] + 2 * (l_i * u_q + l_q * u_i))         u = pi_out of sample m

Each turn therefore updates half of the entries, and every entry is updated once in two turns. The
reason is port B of each table, which must carry one read and one write per update while port A serves
the use read every cycle. Port B reads in cycles of one parity and writes in cycles of the other. Within
a turn the updating samples are two cycles apart. Where ``turn_parity`` changes from 1 to 0, the samples
at positions len - 1 and 0 both update and arrive in consecutive cycles, so the update pipeline must be
able to hold one update for up to two cycles. The update of an entry always completes before that
entry's next use read and before its next update. A commit that changes Lf at a boundary can give one
entry two updates whose port B reads are two cycles apart, the second one cycle before the first write
reaches the macro, so an update whose entry is being written on port B takes the write data in place of
the read data.

Polar loop
----------

The polar unit compares the decimated uncorrected drive with the decimated klystron output, delayed so
that both windows cover the same samples. Decimation period j covers cycles [512j, 512j + 512).

::

    a_d = (sum of u6 over the 256 samples whose stage-6 edge is in [512j, 512j + 256)) >>> 8
    a_k = (sum of kly over the 256 samples whose stage-1 edge is in [512j + Dp, 512j + Dp + 256)) >>> 8

    (mag_d, ph_d) = vectoring(a_d)
    (mag_k, ph_k) = vectoring(a_k)

    if polar_enable and (mag_d >>> 2) >= thr and (mag_k >>> 2) >= thr:
        amp_acc = clamp(amp_acc + (((mag_d - mag_k) * ka) >>> 16), amp_min << 8, amp_max << 8)
        ph_acc  = clamp(ph_acc + ((wrap16(ph_d - ph_k) * kph) >>> 16), -(plim << 8), plim << 8)
        polar_hold = 0
    else:
        polar_hold = 1                        integrators unchanged

    a_c = amp_acc >>> 8
    phi = ph_acc >>> 8
    (c_i, c_q) = rotation(a_c, phi)

Dp is the polar loop delay (0 to 127). Set it to the plant delay in samples plus 4, which covers stages
7 to 9 and the DAC edge. amp_acc is 24 bits unsigned and ph_acc 24 bits signed. Stage 7 uses the new
correction from edge 512(j + 1) on. While ``polar_enable`` is clear, and after reset, amp_acc is
16384 << 8, ph_acc is 0 and the correction is (16384, 0) from the next period edge on. The threshold holds
the integrators when RF is off, and the limits keep a stale correction from turning the loop into positive
feedback.

CORDIC
------

One iterative CORDIC, ``u_cordic``, performs the two vectoring operations and the rotation of each
decimation period one after another, one iteration per cycle. x and y are 20 bits, z is a 16-bit binary
angle, and the arctangent table is

::

    ATAN = 8192 4836 2555 1297 651 326 163 81 41 20 10 5 3 1 1 0

The operations are defined as follows.

::

    vectoring(vi, vq):                   vi, vq signed 16 bits
        x = vi << 2;  y = vq << 2;  z = 0
        if x < 0 and y >= 0:  (x, y, z) = (y, -x, 16384)
        if x < 0 and y < 0:   (x, y, z) = (-y, x, -16384)
        for i in 0 .. 15:
            if y >= 0:  (x, y, z) = (x + (y >>> i), y - (x >>> i), z + ATAN[i])
            else:       (x, y, z) = (x - (y >>> i), y + (x >>> i), z - ATAN[i])
        return x, wrap16(z)              x is the magnitude times 4 * 1.6468

    rotation(a, phi):                    a unsigned Q2.14, phi signed 16 bits
        x = (a * 39797) >>> 14;  y = 0;  z = phi
        if z > 16384:   (x, y, z) = (-y, x, z - 16384)
        if z < -16384:  (x, y, z) = (y, -x, z + 16384)
        for i in 0 .. 15:
            if z >= 0:  (x, y, z) = (x - (y >>> i), y + (x >>> i), z - ATAN[i])
            else:       (x, y, z) = (x + (y >>> i), y - (x >>> i), z + ATAN[i])
        return sat16(x >>> 2), sat16(y >>> 2)

Both pre-rotation tests of an operation use the values before either is applied. The constant 39797 is
4 / 1.6468 in Q2.14, so the rotation returns the amplitude a without the CORDIC gain.

Turn counter
------------

The turn length in effect, len, is the ``TURN_LENGTH`` shadow clamped to [256, 512] with bit 0 cleared,
so 481 becomes 480, 255 becomes 256 and 601 becomes 512. It is always even, which the parity schedule of
the feedforward tables needs.

The position counter starts at P(0) = 0 and then counts P(n + 1) = P(n) + 1, wrapping to 0 when
P(n) + 1 = len. A turn boundary is every edge at which the sample entering stage 1 gets position 0,
whether by wrapping or by alignment. ``turn_parity`` is 0 in the turn that starts at cycle 0 and toggles
at every boundary after it.

The counter is aligned once to the ring's turn marker. An arm command, applied at a commit, sets
``armed``. The first turn marker detected in ``clk_dsp`` while armed aligns the counter. If it is detected
at edge e, the sample entering stage 1 at edge e + 1 gets position 0, ``armed`` clears and ``aligned``
sets. If free running would have given that sample another position, the count has changed and a clear
sweep starts. After that the counter only wraps, because ``clk_dsp`` is locked to RF, and a re-alignment
needs a new arm command. Re-aligning on every marker would slip the count by one whenever the crossing
latency changed by a cycle.

While aligned and not armed, each marker is compared instead. The offset is the position that free
running gives the sample entering stage 1 at edge e + 1, as a signed value in (-len/2, len/2]. It is shown
in ``TURN_OFFSET``, and an offset with magnitude above 1 sets the sticky ``offset_error`` flag. Markers
that arrive before the first alignment are ignored. An aligning marker leaves ``TURN_OFFSET`` unchanged,
and ``aligned`` stays set while a new arm waits.

Capture
-------

The capture unit writes one 64-bit word per sample into each buffer at address P(n), whether the sample
is valid or not:

* buffer 0 gets ``{vsum_i, vsum_q, err_i, err_q}`` in the cycle after stage 2,
* buffer 1 gets ``{drive_i, drive_q, kly_i, kly_q}`` in the cycle after stage 9, with the klystron input
  of the same sample.

A fault event detected in ``clk_dsp`` stops all writes from that edge on and sets ``frozen``.
``CAPTURE_LAST`` then gives the last address written in each buffer, which locates the fault in the
buffer. A later fault while frozen has no effect. A capture rearm command, applied at a commit, clears
``frozen`` and writing resumes. While frozen, the single port of each buffer is free for APB reads.

Release 1.3 adds the drive mute of ``CONTROL.fault_mute``. The capture unit keeps one more state register,
``muted``, beside ``frozen``:

::

    edge that takes a fault, fault_mute in effect     muted = 1
    edge that takes a rearm command and no fault      muted = 0
    rst_dsp_n                                         muted = 0

    stage 9   drive_i = muted ? 0 : d_i    drive_q = muted ? 0 : d_q

The stage 9 register of the drive takes ``muted`` as it stands before its edge, so a fault taken at edge
F zeroes the drive registered at F + 1 and later. Capture buffer 0 writes the word of sample n at edge
n + 3 and buffer 1 at edge n + 10, two edges after the stage 2 and stage 9 registers, because each word
passes the write register behind the clock gate first. The edge F writes nothing, so ``CAPTURE_LAST[8:0]``
is P(F - 4), the last word in buffer 1 is that of sample F - 11 and the first muted drive is that of
sample F - 7, four samples later. Driving the 32 output gates from a register of its own, rather than
from the fault pulse, costs one cycle of that margin but lets the register sit beside the output stage,
while the fault pulse comes from the crossing at the north edge. The interface specification, section
Drive mute, gives the edges at the port and the restart of the loop.

The mute leaves every loop register alone, so no path of the PI, comb, feedforward or polar loop changes.
While the drive is muted the integrator keeps adding the increment of each valid sample and stops at the
limit of its 24-bit range, and the feedforward tables keep learning while ``ff_learn`` is set. The polar
loop holds its integrators once the klystron amplitude falls below its threshold.

Events
------

``evt_strobe`` and ``evt_code`` are registered on ``clk_evt``, and the codes that the block uses are
decoded there. Every other code is dropped. Each decoded event crosses into ``clk_dsp`` on its own path,
so events on consecutive ``clk_evt`` cycles are each handled. The fault crosses as a held request.
A fault that arrives while the request is busy is kept in one pending flag and sent after it, which is
enough because the freeze is idempotent. The turn marker crosses as a toggle with an acknowledge toggle
back. A marker that arrives before the previous one is acknowledged is dropped and sets the sticky
``marker_overrun`` flag.

Configuration
-------------

Staged registers live in ``clk_apb`` and shadow registers in ``clk_dsp``. A commit request is held until
the first turn boundary that comes three or more cycles after ``clk_dsp`` sees it. Whether the turn
length changes is decided that early, so that a new turn length can start its clear sweep at the boundary
itself. At that boundary edge b every shadow register loads from its staged register, and the arm and
rearm commands are issued, which act at b + 1. A register that loads at edge e computes with the shadow
values as they stand just before e, so registers that load at b + 1 and later use the new set.

Sample n takes each setting at one edge, given in the table below relative to its stage-1 edge n, and
uses the new value when that edge is later than b. Most settings are taken in the stage that uses them.
The comb reads its history and average ahead of the sum stage, so it takes its delay and coefficients
before the sample enters stage 1, and tap j takes the delay with the history read of sample n - j. With
three taps, the samples from b - 3 to b + 8 can mix the previous and the new comb settings.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Setting
     - Edge at which sample n takes it
   * - Setpoint
     - n + 1
   * - kp, ki
     - n + 2
   * - ``pi_enable``
     - n + 4
   * - Comb delay D, for tap j
     - n - 6 - j
   * - Comb coefficients
     - n - 2
   * - Comb weight w
     - n
   * - Comb gain
     - n + 2
   * - ``comb_enable``, ``ff_enable``
     - n + 4
   * - ``ff_learn``, learning delay Lf
     - n + 1
   * - Learning gain
     - n + 6 at an odd position, n + 7 at an even position
   * - Drive limit lim
     - n + 7
   * - Polar ka, kph
     - 512j + 418, 512j + 419 of period j
   * - ``polar_enable``, thr, amplitude and phase limits
     - 512j + 421 of period j
   * - Polar delay Dp
     - n + 1, when the klystron sum adds the sample
   * - Turn length
     - b

``fault_mute`` is taken by the capture unit at the edge that takes a fault, so the value loaded at b
applies to faults from b + 1 on.

The polar settings taken in period j act on the correction of the next period, so a boundary late in a
period reaches the correction one period later. Because Dp is compared with the period count at every
edge, a boundary that changes Dp inside the old or the new klystron window can shorten, extend or restart
it. The update of that period then uses an unspecified a_k, and the next period is exact.

A change of the turn length in effect at a boundary starts a clear sweep at that boundary. At a boundary
made by an alignment that changed the count, the alignment's own sweep serves instead, from the edge after
the boundary.

Pipeline and latency
====================

The stage k register of sample n loads at edge n + k - 1.

.. list-table::
   :header-rows: 1
   :widths: 10 20 20 50

   * - Stage
     - Unit
     - Edge
     - Registers
   * - 1
     - ``llrf_input``
     - n
     - Probe bus, valid, position P(n)
   * - 2
     - ``llrf_error``
     - n + 1
     - Vector sum, error, klystron, valid
   * - 3
     - ``llrf_pi``
     - n + 2
     - Eight gain products
   * - 4
     - ``llrf_pi``
     - n + 3
     - Proportional term, integrator increment
   * - 5
     - ``llrf_pi``
     - n + 4
     - Integrator, proportional term
   * - 6
     - ``llrf_sum``
     - n + 5
     - Uncorrected drive u6, learning input
   * - 7
     - ``llrf_output``
     - n + 6
     - Correction products
   * - 8
     - ``llrf_output``
     - n + 7
     - Corrected and limited drive
   * - 9
     - ``llrf_output``
     - n + 8
     - ``drive_i``, ``drive_q``, ``drive_valid``

Latency is counted from the edge that samples ``probe_*`` to the edge at which the DAC interface samples
the matching ``drive_*``. It therefore equals the number of register stages, nine cycles, against the
specification's limit of 12. The bench reports it as ``FIGURE latency_cycles``. At most three pipeline
registers may be added where placement shows that the west-to-east run needs them, and none inside the
integrator. With ``probe_valid`` held high the block delivers 1000 valid drive samples per 1000 cycles in
steady state (``FIGURE drive_per_kcycle``).

Memories
========

.. list-table::
   :header-rows: 1
   :widths: 22 28 20 15 15

   * - Instance
     - Macro
     - Content
     - Port A
     - Port B
   * - ``u_comb.u_error_hist``
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - Error, one turn
     - Read
     - Write
   * - ``u_comb.u_output_hist``
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - Comb average
     - Read
     - Write
   * - ``u_ff.u_table_i``
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - Feedforward I
     - Use read
     - Update read and write
   * - ``u_ff.u_table_q``
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - Feedforward Q
     - Use read
     - Update read and write
   * - ``u_capture.u_buffer0``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - Vector sum, error
     - Write, or APB read while frozen
     -
   * - ``u_capture.u_buffer1``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - Drive, klystron
     - Write, or APB read while frozen
     -

Each macro stands inside ``llrf_sram_2p`` or ``llrf_sram_1p`` as ``u_macro``. The BIST ports are tied
off, ``A_DLY`` and ``B_DLY`` are tied to 1, bit masks are all ones, and the memory enables are held low
while ``test_se`` is high. Read data are registered in a flop before any logic.

Address rules
-------------

The two-port macros have no conflict handling. In every two-port macro the port A and port B addresses
of a cycle therefore differ by a fixed, non-zero distance modulo len. The wrapper holds an assertion that
fails on any cycle in which both ports are enabled on one word.

The distance of each macro is its delay setting plus its depth, where the depth is the number of cycles
from the port A read that serves a sample to the last port B access that the same sample causes.

.. list-table::
   :header-rows: 1
   :widths: 25 30 25 20

   * - Macro
     - Port A address
     - Port B address
     - Distance A - B
   * - Error history
     - P(n) + D
     - P(n) for the written sample
     - D + depth
   * - Comb output history
     - P(n)
     - P(n) of the same sample, later
     - depth
   * - Feedforward tables
     - P(n)
     - P(m) - Lf
     - Lf + depth

Every read comes before the write that it must not see, so each distance is at least 1. The entry that a
read must see was written one turn earlier, so each distance must also stay below len. With delays of at
most 127 and a minimum turn length of 256, this holds for every depth up to 128 cycles, and the RTL keeps
each depth far below that. For the tables the depth includes the wait of up to two cycles in the update
pipeline. The same bound makes every table update complete before the entry's next use read.

Clear sweep
-----------

Memory contents are random at power-up, and entries written under an old count or turn length belong to
the wrong positions. A clear sweep takes 512 cycles, in which port B of all four two-port macros writes
zero at addresses 0 to 511 in order and port A is idle. It starts:

* at cycle 0 after a ``clk_dsp`` reset,
* at an alignment that changed the count, from edge e + 2 for a marker detected at edge e,
* at a turn boundary where the turn length in effect changes.

A sweep that starts at edge s writes address k at edge s + k. A new trigger during a sweep restarts it
at address 0. ``STATUS.sweep_busy`` is set while it runs. The comb and feedforward terms are zero for
samples s - 5 to s + 511. During the sweep learning is off and the data path writes none of the four
macros. Error-history writes resume with sample s + 511, and comb-average and table writes with sample
s + 512. A learning sample whose use read fell inside the sweep makes no table update, even though its
update read on port B comes after the sweep. Every read that fell inside the sweep counts as zero.

The capture buffers are not swept. They are overwritten within one turn.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 15 15 25 45

   * - Clock
     - Period
     - Uncertainty (setup, hold)
     - Domain
   * - ``clk_dsp``
     - 8.333 ns
     - 0.25 ns, 0.05 ns
     - Data path, memories, shadow registers. Main clock
   * - ``clk_evt``
     - 8.0 ns
     - 0.24 ns, 0.05 ns
     - Event receiver. Asynchronous
   * - ``clk_apb``
     - 20.0 ns
     - 0.60 ns, 0.05 ns
     - APB slave, staged registers. Asynchronous
   * - ``scan_clk``
     - 40.0 ns
     - 1.20 ns, 0.05 ns
     - Scan shift only

Each functional clock passes ``llrf_clock_mux`` at its root (``u_clk_dsp_mux``, ``u_clk_evt_mux``,
``u_clk_apb_mux``), which selects ``scan_clk`` while ``test_mode`` is high. The outputs are the nets
``clk_dsp_root``, ``clk_evt_root`` and ``clk_apb_root``. Two clock gates (``sg13g2_slgcp_1`` with
``test_se`` on SCE) cover the capture write registers (``u_capture.u_write_gate``, enabled while not
frozen) and the feedforward update pipeline (``u_ff.u_update_gate``, enabled while a learning sample is
in flight).

Resets
======

Each domain has its own reset port, asserted asynchronously and released through ``llrf_reset_sync``
after two rising edges of its clock. If ``rst_dsp_n`` is first sampled high at edge a, registers update
from edge a + 2 on. Edge a + 2 is cycle 0, and it samples sample 0 at position 0. The other domains leave
reset in the same way.

Each domain also receives a synchronized copy of each other domain's reset, with the assertion
synchronized too (``dsp_sees_apb_reset``, ``dsp_sees_evt_reset``, ``apb_sees_dsp_reset``,
``evt_sees_dsp_reset``). The crossing ends in a domain are cleared synchronously by these copies, not
asynchronously by a foreign reset. A reset of one domain alone therefore never creates, repeats or tears
a transfer.

The copies have no reset of their own, because their true value does not depend on the receiving
domain's reset. Each follows the other domain's reset level at every edge of its own clock, also while
its own domain is in reset, so it already holds that level when its domain leaves reset and takes its
first transfer. Each reset is held for at least 80 ns with all functional clocks running, which is at
least four edges of every functional clock and more than the two that a copy needs. With ``rst_dsp_n``
held, the APB slave therefore refuses a ``COMMIT`` write or a readback from its first access after
``rst_apb_n`` ends, at edge a + 3, without wait states.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Reset alone
     - Own domain
     - Other domains
   * - ``rst_dsp_n``
     - Pipeline, shadows, turn counter, polar state and capture control take their reset values. A clear
       sweep starts at cycle 0. The drive is zero with ``drive_valid`` low until valid samples reach
       stage 9
     - A pending commit is cancelled and a waiting readback ends with an error, or with its data if
       ``clk_dsp`` served it before the reset. Commits and readbacks are refused while the APB side sees
       the reset. Events are dropped. Staged registers keep their values
   * - ``rst_evt_n``
     - Event registers, both event crossings at the ``clk_evt`` end and ``marker_overrun`` are cleared
     - The ``clk_dsp`` ends are cleared. The counter keeps its count and alignment. No event is created or
       repeated
   * - ``rst_apb_n``
     - APB slave and the APB ends of the commit and readback crossings are cleared. Staged registers keep
       their values
     - The ``clk_dsp`` ends are cleared at a ``clk_dsp`` edge, so a shadow load has either happened in full
       or does not happen. The data path runs on with its shadows

Staged registers are cleared only while both ``rst_apb_n`` and ``rst_dsp_n`` are asserted, as at
power-up, so a shadow load always takes one whole set. The turn length is also clamped on the
``clk_dsp`` side.

Modes and scan
==============

.. list-table::
   :header-rows: 1
   :widths: 15 15 15 55

   * - Mode
     - ``test_mode``
     - ``test_se``
     - Clocks
   * - ``func``
     - 0
     - 0
     - Functional clocks on their own trees
   * - ``shift``
     - 1
     - 1
     - ``scan_clk`` on all three trees, as the generated clocks ``scan_clk_dsp``, ``scan_clk_evt`` and
       ``scan_clk_apb``

Scan is full scan with eight chains (``test_si[7:0]`` to ``test_so[7:0]``). Each chain stays within one
clock tree, is stitched by placement after global placement, and never ends on the first stage of a
synchronizer. Each chain's last flop reaches its ``test_so`` port through an AND gate with ``test_mode``,
so the scan outputs stay at 0 outside test mode, where the last flop may hold data that is unknown after
reset (SRAM read data, say), and the tester reads the first captured bit once ``test_mode`` has risen.
In ``test_mode`` the reset synchronizers are bypassed, so the reset ports act directly,
and the foreign reset copies are forced to 0.

``test_mode`` may change only while all three resets are asserted, or while all three functional clocks
and ``scan_clk`` are stopped low with the resets inactive. The test multiplexers could otherwise cut a
clock pulse shorter than the macros' minimum pulse width of 0.4 ns. Scan patterns are captured in
``func``, with one functional clock pulsed at a time. A pattern is therefore shifted in ``shift``, the
clocks are stopped, ``test_mode`` and ``test_se`` fall, one functional clock is pulsed, the clocks are
stopped again, and both signals rise for the next shift.

Crossings
=========

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Crossing
     - Direction
     - Method
   * - Commit
     - APB to DSP
     - Four-phase request and acknowledge, staged data held stable while pending
   * - Readback
     - APB to DSP and back
     - Four-phase request and acknowledge, address held by the APB side, data and error held by the DSP
       side
   * - Fault
     - EVT to DSP
     - Held four-phase request with one pending flag
   * - Turn marker
     - EVT to DSP
     - Toggle with an acknowledge toggle back
   * - ``marker_overrun``
     - EVT to DSP
     - Level through a two-stage synchronizer
   * - Foreign resets
     - Every pair
     - Two-stage ``llrf_sync`` of the other domain's active reset level

Every synchronizer is an ``llrf_sync`` with two stages (``stage1``, ``stage2``). Each crossing path is
bounded by a maximum delay of one period of the receiving clock and carries no hold check. In ``shift``
the paths between the three generated clocks are bounded in the same way, because ``test_se`` selects
the scan input of every flop.

Physical plan
=============

Area and core size
------------------

The first estimate was about 31,000 standard cells at four taps, close to the requirements' 32,000. The
first synthesis (run r01) gave 50,310 logic cells at four taps, because a 16 x 16 multiplier takes about
1,270 cells with Booth encoding rather than the 800 assumed, and the design has 29 of them. Every
permitted tap count lies above 32,000, so ``COMB_TAPS`` is set to 3, the nearest, and the planned size is
corrected rather than met. No logic is added or removed to move the count.

The outline was derived once, at the RTL freeze (run r04). The design then had 56,085 logic cells and
0.765 mm\ :sup:`2` of standard cells with tie cells, beside the six macros below.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Macro
     - Size (um)
     - Count
     - Area (mm\ :sup:`2`)
   * - RM_IHPSG13_2P_512x32_c2_bm_bist
     - 685.49 x 219.77
     - 4
     - 0.603
   * - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 784.48 x 191.34
     - 2
     - 0.300
   * - Total
     -
     - 6
     - 0.903

The core was sized so that the synthesized cells and macros fill 56% of it, as
``initialize_floorplan -utilization`` counts, and shaped so that the die, with a margin of 17.5 um
rounded up to the site and row grid, is 1.5 times as wide as it is high. The tie cells, which are added
later, raise the utilization to 56.48%. The result is the outline below (die width over height 1.503).

.. list-table::
   :header-rows: 1
   :widths: 16 24 24 20 16

   * - Box
     - Lower left (um)
     - Upper right (um)
     - Size (um)
     - Area (um\ :sup:`2`)
   * - Die
     - 0, 0
     - 2152.625, 1432.635
     - 2152.625 x 1432.635
     - 3,083,926
   * - Core
     - 17.76, 18.9
     - 2135.04, 1413.72
     - 2117.28 x 1394.82
     - 2,953,224

From the freeze on, the flow takes this die and core as fixed coordinates (``DIE_AREA`` and
``CORE_AREA`` in ``flow/outline_base.mk``), so an RTL fix no longer moves the outline, the macros, the
pins or the supply feed. The drive pins of the 1.0 outline move once more with the output stage (section
Floorplan), so its next run no longer rebuilds the pins of release 1.0, which stays at its own commit. The specification's locked limits hold the die area to 3,083,926 um\ :sup:`2` as
a goal. The fixed RTL of commit b51fdf3 synthesizes to 113,866 cells with ABC's buffers (run r09), and the
released RTL of commit 5be0325 to 113,964 (run r11), against 113,433 at freeze (run r04).

Compact outline
~~~~~~~~~~~~~~~

The block is priced by shuttle area, so the released RTL also has a compact outline, 8% smaller, which you
select with ``make OUTLINE=compact``. Its die area must stay at or below 2,837,000 um\ :sup:`2`, a goal of
its own sign-off configuration. The macros, their pin edges, orientations and halos are those of the 1.0
outline, and the area comes out of the standard-cell region between them.

The table below divides the core of release 1.0 (run r12) into the regions of the floorplan and gives the
density of standard cells placed in each, after placement repair and after the ECO. The west and east
channels lie inside the capture buffers' pin halos and are counted there.

.. list-table::
   :header-rows: 1
   :widths: 34 18 16 16 16

   * - Region of the 1.0 core
     - Area (um\ :sup:`2`)
     - Placed (%)
     - Routed (%)
     - Compact (um\ :sup:`2`)
   * - Pin halos, six macros, 40 um
     - 172,438
     - 0
     - 3.8
     - 172,438
   * - Clock gap
     - 13,281
     - 0
     - 0
     - 13,281
   * - Pin channel between the capture buffers
     - 105,643
     - 33.0
     - 37.2
     - 88,247
   * - South-west and south-east pockets
     - 326,666
     - 35.9
     - 37.3
     - 247,663
   * - Field between the histories and tables
     - 1,432,391
     - 51.7
     - 55.3
     - 1,280,327
   * - Cell region (channel, pockets, field)
     - 1,864,700
     - 47.9
     - 51.1
     - 1,616,237

Each fixed part of the floorplan is kept at its size for a reason that does not scale with the die:

* The 40 um pin halos hold the 288 buffers that the flow puts at the SRAM outputs and the first buffers of
  the address and data nets, and every signal that leaves a pin edge on Metal2 and Metal3. Routed, their
  cells filled 3.8% of them (0.7% of all cells), but they are the pins' only way out, so they are kept.
* The 60 um clock gap carries ``clk_dsp`` and ``rst_dsp_n`` from their pins to the middle of the register
  area. It and the halos take 7% of the core.
* The grid's pitch of 50.4 um does not depend on the outline. The compact core has 26 TopMetal2 straps
  of each net, against 27 and 28.

The cell region therefore shrinks by 248,463 um\ :sup:`2`, about the whole reduction of the die. Run r12
placed 0.893 mm\ :sup:`2` of cells there, and 0.953 mm\ :sup:`2` after routing, so the mean density of
the region rises from 47.9% to 55.2% when placed and from 51.1% to 59.0% when routed. That is 3.5 points
above the field of the 1.0 outline (51.7% and 55.3%), while its pockets and pin channel stayed at 33% to
39%. If every region kept the cells that it held in run r12, the compact field would be at 57.8% placed
and 61.9% routed, the pockets at 47% and the pin channel at 40%. Placement spreads the cells against a
target density (``PLACE_DENSITY``), which goes from 0.55 to 0.60, so that it stays above the mean placed
density as 0.55 did in the 1.0 outline. The margin over the field is smaller than in the 1.0 outline, so
the compact outline is judged at placement (worst placed setup slack within the -0.42 ns allowance) and at
global routing (no overflow) before it is routed.

The die is 1.5 times as wide as it is high, at the largest size under the goal on a 0.5 um step, and the
core keeps the margins of the 1.0 outline, rounded down to whole sites and rows.

.. list-table::
   :header-rows: 1
   :widths: 16 24 24 20 16

   * - Box
     - Lower left (um)
     - Upper right (um)
     - Size (um)
     - Area (um\ :sup:`2`)
   * - Die
     - 0, 0
     - 2062.5, 1375.0
     - 2062.5 x 1375.0
     - 2,835,938
   * - Core
     - 17.76, 18.9
     - 2044.8, 1353.24
     - 2027.04 x 1334.34
     - 2,704,761

The synthesized cells and macros fill 61.5% of the compact core at the floorplan, against 56.35% in the 1.0
outline, and the scan flops raise it to 64.2%. The requirements' starting utilization of 56% is that of
the 1.0 outline, and the compact outline, which exists to recover area, has 61.5% as its own.

``scripts/check_floorplan.tcl`` reads the outline's own file and reports its utilization at the floorplan,
before scan replacement, which must lie within 2 points of the outline's planned figure: 54% to 58% for the 1.0 outline (56.48% at
freeze in run r04, 56.35% for the released RTL in run r11), and 59.5% to 63.5% for the compact outline. An
RTL that leaves the band needs a new outline, derived as above, rather than a fuller or emptier core.

Floorplan
---------

Each macro faces its pin edge towards the logic that it serves. In R0 the pins of both macro types lie
along the south edge of the macro, so R0 faces them south, MX north, R90 east and R270 west.

::

                         north pins: APB, events, clk_evt, clk_apb
           +-------------------------+----------------------+-------------------------+
           | u_capture.u_buffer0     |                      | u_capture.u_buffer1     |
           | R0, pins south          |      APB slave,      | R0, pins south          |
           |-------------------------+    event receiver    +-------------------------|
           |        staged registers, capture control, readback                       |
           |+-------+                                                        +-------+|
           || error |                                                        | output||
           || hist  |  error, PI      comb FIR, average     sum, output      | hist  ||
           || R90   |                                                        | R270  ||
           || pins  |     CORDIC, decimators     feedforward update          | pins  ||
           || east  |                                                        | west  ||
           |+-------+                                                        +-------+|
   probe   | input stage                                                 output stage | drive
           |      +-------------------------+       +-------------------------+       |
           |      | u_ff.u_table_i          |  clk  | u_ff.u_table_q          |       |
           |      | MX, pins north          |  gap  | MX, pins north          |       |
           +------+-------------------------+-------+-------------------------+-------+
          scan ports               clk_dsp, rst_dsp_n (south pins)

Positions are lower-left corners in die coordinates. The floorplan script computes them from the core
box, so with a fixed outline they are the same in every run.

.. list-table::
   :header-rows: 1
   :widths: 24 8 10 18 18 22

   * - Instance
     - Orient
     - Pin edge
     - 1.0 outline (um)
     - Compact (um)
     - Rule
   * - ``u_capture.u_buffer0``
     - R0
     - South
     - 17.76, 1220.94
     - 17.76, 1160.46
     - North-west corner
   * - ``u_capture.u_buffer1``
     - R0
     - South
     - 1350.24, 1220.94
     - 1260.0, 1160.46
     - North-east corner
   * - ``u_comb.u_error_hist``
     - R90
     - East
     - 17.76, 495.18
     - 17.76, 434.7
     - West edge, 40 um below buffer 0
   * - ``u_comb.u_output_hist``
     - R270
     - West
     - 1915.2, 495.18
     - 1824.96, 434.7
     - East edge, 40 um below buffer 1
   * - ``u_ff.u_table_i``
     - MX
     - North
     - 360.48, 18.9
     - 315.36, 18.9
     - South edge, 30 um west of the core's centre
   * - ``u_ff.u_table_q``
     - MX
     - North
     - 1106.4, 18.9
     - 1061.28, 18.9
     - South edge, 30 um east of the core's centre

The capture buffers sit beside the APB pins that read them. The error history stands beside the error
stage that writes it, and the comb output history beside the sum stage that uses it. The feedforward
tables lie together along the south edge with a 60 um gap between them, through which ``clk_dsp`` enters
near the middle of the register area. The input stage fills the south-west corner below the error
history and the output stage the south-east corner.

The 33 drive registers (``u_output.drive_i``, ``drive_q`` and ``drive_valid``) are fixed before the pins are
placed, in three columns of eleven at the east edge of the core, two rows below the comb output history.
The pin placer then puts the drive pins beside them, and the port buffers follow their registers. Left to
the placer, these registers sat beside the comb output history up to 560 um from their pins, because
their outputs also feed the capture unit, and the ECO had to strengthen 20 port buffers (run r12). Fixed
at the pins, the long wire moves to the path from stage 8 to stage 9, which has a whole cycle, and to
the capture unit's input register.

The 97 stage 1 registers of the probe bus (``u_input.s1_*``) are fixed in the same way, in three columns of
33 at the west edge of the core, two rows below the error history. Left to the placer, the klystron
input's registers followed their loads east and lay up to 1.92 mm from their pins (run r15, median of the
probe registers 633 um). Fixed at the pins, the long wire moves to the paths that leave stage 1, which
have a whole cycle. The tightest of them is the polar unit's klystron sum, whose adder starts at
``s1_kly_*``. ``scripts/check_floorplan.tcl`` holds each drive and probe register within 150 um of its
pin.

Every macro keeps a 40 um halo on its pin edge, and the channels between macros carry soft placement
blockages. In the 1.0 outline the halos take 0.172 mm\ :sup:`2` and leave 1.88 mm\ :sup:`2` of the core
for standard cells, so the 0.765 mm\ :sup:`2` of cells at freeze (run r04) fill about 41% of the area
between the macros. The compact outline leaves 1.63 mm\ :sup:`2` (section Area and core size).

Ports by edge
-------------

.. list-table::
   :header-rows: 1
   :widths: 10 34 36 8 12

   * - Edge
     - Segment (um)
     - Ports
     - Pins
     - Layer
   * - North
     - Between the capture buffers, x 802.24 to 1350.24 (compact: to 1260.0)
     - ``apb_*``, ``evt_*``, ``clk_evt``, ``rst_evt_n``, ``clk_apb``, ``rst_apb_n``
     - 113
     - Metal2
   * - West
     - Below the error history, y 18.9 to 495.18 (compact: to 434.7)
     - ``probe_*``
     - 97
     - Metal3
   * - East
     - Below the comb output history, y 18.9 to 495.18 (compact: to 434.7)
     - ``drive_*``
     - 33
     - Metal3
   * - South
     - Gap between the tables, x 1045.97 to 1106.4 (compact: 1000.85 to 1061.28)
     - ``clk_dsp``, ``rst_dsp_n``
     - 2
     - Metal2
   * - South
     - West of ``u_table_i``, x 17.76 to 360.48 (compact: to 315.36)
     - ``scan_clk``, ``test_mode``, ``test_se``, ``test_si[7:0]``, ``test_so[7:0]``
     - 19
     - Metal2

The block has 264 signal pins. ``flow/io.tcl`` takes each segment from the placed macros, and the pin
placer chooses the place of each pin within it. North and south pins are on Metal2 (track pitch 0.48 um)
and west and east pins on Metal3 (0.42 um), so even the densest segment, on the north edge, needs only
about one track in ten (one in 8.4 in the compact outline). Every port is registered, and the port registers stay on the balanced clock tree. The flow fixes the
drive and probe registers next to their pins (section Floorplan) and leaves the others to the placer.

Power grid
----------

Signals route on Metal1 to Metal5. The grid has Metal1 rails along the standard-cell rows, vertical
TopMetal1 straps 2.2 um wide and horizontal TopMetal2 straps 4.0 um wide. Each net has one strap on each
layer every 50.4 um, and the two nets alternate 25.2 um apart. The TopMetal2 straps run across the whole
core and are the block's supply pins (``VDD``, ``VSS``). The first is a ``VSS`` strap 25.2 um above the
core's south edge, and the 1.0 outline has 27 ``VDD`` and 28 ``VSS`` straps, the compact outline 26 of
each. The chip feeds each strap at both ends, and sign-off takes those ends as the supply sources
(``scripts/power_sources.py`` writes them for the compact outline).

The macros bring their supplies (``VDD!``, ``VDDARRAY!`` to ``VDD`` and ``VSS!`` to ``VSS``) as Metal4
stripes that run across the macro at right angles to its pin edge. ``VDDARRAY!`` leaves out a band of
about 53 um (two-port) or 45 um (single-port) next to the pin edge.

* Over the four unrotated macros (R0 and MX) the stripes run north-south. Horizontal Metal5 straps over
  the ``VDDARRAY!`` part of each macro cross every stripe and are joined to the TopMetal1 straps above.
* On the two rotated histories (R90 and R270) the stripes run east-west, parallel to Metal5, so a Metal5
  strap would cross none of them. There the stripes are joined to the vertical TopMetal1 straps by
  stacked vias from Metal4 through Metal5, and no Metal5 strap is drawn. A history is 219.77 um wide, so
  four or five straps of each net cross it, and at least two of each fall on the ``VDDARRAY!`` part.

The static drop from the TopMetal2 pins must stay within 3% on each rail.

SRAM timing budget
------------------

The SRAMs set the hardest paths. At the slow corner the two-port macro's clock-to-output is 6.62 ns
(single-port 6.48 ns), about 6.95 ns with the 5% derate. The macros need 0.85 ns (address) to 1.05 ns
(data) of hold at the slow corner and about 0.4 ns at the fast corner. Their setup time is negative on
address and data and 0.4 to 0.5 ns on the enables. The fast-corner clock-to-output is 2.35 ns. The items
below for register clock-to-output, setup and clock OCV are estimates.

.. list-table::
   :header-rows: 1
   :widths: 28 10 44 18

   * - Path
     - Corner
     - Budget
     - Left
   * - SRAM output to first register, setup
     - Slow
     - 8.333 + 0.8 (early clock) - 0.25 - 6.95 - 0.3 (setup, clock OCV)
     - 1.63 ns for wire (0.83 ns without the advance)
   * - Register to SRAM input, setup
     - Slow
     - 8.333 - 0.8 (early clock) - 0.25 - 0.4 (clock-to-output) - 0.5 (enable setup) - 0.2 (OCV)
     - 6.18 ns for logic and wire
   * - Register to SRAM input, hold
     - Slow
     - Data must change no earlier than 1.05 + 0.05 - 0.8 = 0.30 ns after the register clock
     - About 20 ps
   * - Register to SRAM input, hold
     - Fast
     - Same, with 0.4 ns of macro hold and a smaller advance
     - About 50 ps
   * - SRAM output to register, hold
     - Fast
     - 2.35 - 0.8 (early clock) - 0.05
     - Above 1.4 ns

The single-port buffers gain 0.15 ns more on the first budget. The wire from the farthest pin of a
685 um pin edge to its register uses most of the 1.63 ns, which is why the SRAM clock is advanced. The hold
margin at the SRAM inputs is small, and the late end of the 150 ps window uses it up, so a few hundred
delay cells are expected. On the 0.958 mm\ :sup:`2` of standard cells of the routed design (run r08),
the hold-buffer limit of 8% is 0.077 mm\ :sup:`2`, or about 4,700 cells of ``sg13g2_dlygate4sd3_1``.

Skew schedule
-------------

The schedule moves the SRAM clock pins early and keeps every register on the balanced tree. The SRAM
clock pins are taken off the tree and driven by a branch of their own from the root multiplexer, which
``flow/skew.tcl`` builds and delays until each macro leads the registers' mean arrival by its offset.

.. list-table::
   :header-rows: 1
   :widths: 8 26 10 28 28

   * - Offset
     - Sinks
     - Plan
     - Relieves
     - Pays
   * - S1
     - ``A_CLK``, ``B_CLK`` of the four two-port macros
     - -0.8 ns
     - SRAM output to first register (setup), register to SRAM input (hold)
     - Register to SRAM address, data and enables (setup)
   * - S2
     - ``A_CLK`` of the two capture buffers
     - -0.8 ns
     - Same
     - Same

Around every recursion the offset is earned on the read and paid on the write, so it nets to zero:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Loop
     - Read
     - Write
     - Net
   * - Comb average (output history read, update, write)
     - +0.8 ns
     - -0.8 ns
     - 0
   * - Feedforward learning (port B read, update, port B write)
     - +0.8 ns
     - -0.8 ns
     - 0
   * - Error history (write, read one turn later)
     - +0.8 ns
     - -0.8 ns
     - 0
   * - Integrator (``acc`` to itself)
     - None
     - None
     - 0

The integrator register carries no offset. A register group joins the schedule only when a placed path
cannot be fixed in the RTL, and then with the path that it relieves and the path that pays. Each offset
is at most 1.0 ns and must lie within 150 ps of plan at the routed arrivals, which
``scripts/check_schedule.tcl`` checks. The rest of the ``clk_dsp`` tree is held to a skew of at most
0.6 ns and an insertion delay of at most 2.7 ns. Placed timing at the slow corner, with scan flops,
clock gates, OCV and uncertainty in, must come within 5% of the period (-0.42 ns) before routing starts.
Long paths are fixed in the RTL.

Clock tree and power
--------------------

Power is judged at the typical corner on the workload that sign-off simulates, with ``clk_dsp`` at
120 MHz, ``clk_evt`` at 125 MHz and ``clk_apb`` at 50 MHz. Release 1.1 (run r18) draws 120.5 mW, and
release 1.2 must draw at most 111.0 mW on the same outline with every timing target kept. The budget
below starts from the power of run r18 by group (``runs/r18_power.txt``).

.. list-table::
   :header-rows: 1
   :widths: 20 12 12 56

   * - Group
     - r18
     - Budget
     - Change
   * - Macros
     - 51.81 mW
     - 51.8 mW
     - None. Every macro is enabled in every cycle by function.
   * - Clock network
     - 29.84 mW
     - 12.0 mW
     - Tree cells sized to their loads, dummy loads left out
   * - Registers
     - 25.98 mW
     - 26.0 mW
     - None
   * - Combinational
     - 12.84 mW
     - 12.5 mW
     - Cells that repair sized up are sized down again where slack allows
   * - Hold buffers and ECO
     - in the above
     - +1.0 mW
     - Allowance for the delay cells and resizing that the new tree may need
   * - Total
     - 120.46 mW
     - 103.3 mW
     - 7.7 mW under the goal of 111.0 mW

The clock network is where the power goes that the function does not need. Left to choose, the tree
builder made all 1,215 of its cells ``sg13g2_buf_16``, whose internal energy is eight times that of
``sg13g2_buf_2``, and added 321 dummy loads to even out the leaf loads. The kit's limits force much
less than that:

* The fanout limit of 8 (Liberty and SDC) binds at every level, so each leaf buffer drives at most eight
  clock pins and each tree node at most eight children. The 3,842 ungated ``clk_dsp`` registers form 590
  leaf clusters. The builder's H-tree halves the sink region at each of its seven levels and adds
  repeaters along the longer segments, so a register sees 13 to 14 buffers from the root.
* Sign-off holds clock pins to 150 ps of slew at the typical corner. The Liberty slew limit of 2.5 ns
  does not bind. A ``sg13g2_buf_2`` driving eight clock pins within a 60 um cluster gives at most 128 ps
  after the tree, so the leaves are ``sg13g2_buf_2``.
* Nothing limits the trunk's cell size. The trunk takes ``sg13g2_buf_2`` to ``sg13g2_buf_8`` with a
  repeater every 200 um.
* The SRAM clock branch (``flow/skew.tcl``) runs from the root multiplexer to each macro with
  ``sg13g2_buf_16`` stages every 300 um, and then adds delay stages to each macro's branch until its
  offset is within one stage of plan. Only a branch that arrives too late cannot be mended, so the
  registers' tree must be slow enough for the fastest branch to lead it by 0.8 ns. With repeaters every
  300 um the tree's mean arrival fell by 0.28 ns, and the capture buffers and the error history then led
  by only 0.49 to 0.62 ns, whatever the branch's spacing (450 and 700 um were tried). With 200 um every
  branch is mended.

The tree chosen was measured after it was built, at the slow corner with parasitics estimated from
placement (run r19h), beside release 1.1's tree on the same placement:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.1 tree
     - Release 1.2 tree
   * - Clock cells (``clk_dsp``, ``clk_evt``, ``clk_apb``)
     - 1,215 ``sg13g2_buf_16``, 52 ``sg13g2_buf_8`` and 210 inverters as dummy loads
     - 687 ``sg13g2_buf_2``, 358 ``sg13g2_buf_8``, 28 ``sg13g2_buf_16`` (SRAM branch)
   * - Clock network power
     - 29.89 mW
     - 11.64 mW
   * - Insertion delay, skew among unscheduled registers
     - 2.550 ns, 0.244 ns
     - 2.300 ns, 0.374 ns
   * - Offsets S1, S2
     - S1 -0.801 to -0.835 ns, S2 -0.772 and -0.785 ns
     - S1 -0.805 to -0.875 ns, S2 -0.751 and -0.861 ns
   * - Worst clock-pin slew, typical corner
     - 97 ps
     - 128 ps

Each clock gate sits at the root of its own subtree, so a closed gate stops its buffers as well as its
registers. In the workload ``u_ff.u_update_gate``, which is enabled while a learning sample is in flight in the
update pipeline, passes 73% of clock edges. ``u_capture.u_write_gate``
passes all of them, because the capture buffers record until a fault event freezes them, and the
workload has none.

About 2,190 registers toggle in fewer than 1% of their clock cycles in the workload, mostly shadow
configuration (``u_config``), the polar loop's correction and decimation registers and the APB registers.
With their share of their own clock's leaf buffers they drew 16.0 mW in run r18. Only enables in the RTL could gate them, and the budget closes without that, so
the RTL is unchanged and these registers are the reserve for a later release.

The new tree moves the mean clock arrival at the registers, from which the port budgets count. The
constraints take that arrival from the built tree, and the timing views carry it, so the chip balances
its clock to the views of the release that it integrates (Verona-LLRF integration notes).

The change is judged after the tree with ``make stage-power``, which applies the activity of a sign-off
run of the same RTL to the clock-tree database. On release 1.1 it gives 120.37 mW after the tree against
sign-off's 120.46 mW on the routed netlist.

Release 1.2 (run r23) measured 101.28 mW after the tree and 101.33 mW at sign-off, 2.0 mW under the
budget, with every timing target kept:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 36

   * - Group
     - Budget
     - r23
     - Note
   * - Macros
     - 51.8 mW
     - 51.81 mW
     -
   * - Clock network
     - 12.0 mW
     - 11.02 mW
     - 30 ``sg13g2_buf_16`` (SRAM branch and scan), 309 ``sg13g2_buf_8``, 704 ``sg13g2_buf_2``
   * - Registers
     - 26.0 mW
     - 25.67 mW
     -
   * - Combinational
     - 12.5 mW
     - 12.83 mW
     - No cell was sized down, since the ECO's power recovery broke the electrical limits (run r22)
   * - Hold buffers and ECO
     - +1.0 mW
     - in the above
     - 341 delay cells, 47 ECO cells
   * - Total
     - 103.3 mW
     - 101.33 mW
     - 9.67 mW under the goal

Port timing
-----------

Port budgets count from the mean clock arrival at the registers. Inside the block a probe input has
8.333 - 3.75 - 0.25 = 4.33 ns to its register, and a drive output has 8.333 - 3.3 - 0.25 = 4.78 ns from its
register. Event inputs have 3.76 ns and APB inputs and outputs 8.4 ns. The APB budget is large because
the controller sits across the die.

For hold, a drive output must change no earlier than 0.2 + 0.05 = 0.25 ns after the mean clock arrival at
the fast corner, plus however much earlier its own register's clock arrives. With the registers at their
pins, the clock-to-output of the register and the port buffer alone may fall short of that, so the flow's
hold repair and the ECO add delay cells on these paths as on any other, and the ECO resizes no port
driver after its hold repair.

Arithmetic widths
-----------------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Item
     - Derivation
   * - CORDIC x, y
     - A full-scale vector (32767, 32767) has magnitude 46,341, which the gain of 1.6468 takes to about
       76,300. With two guard bits this becomes about 305,300, below 2\ :sup:`19` = 524,288, so 20 bits
       hold every legal input exactly with 0.78 bit to spare. A rotation ends near 4a, at most 262,140.
   * - CORDIC timing
     - The klystron window closes at most 383 cycles into a period. The three operations take about 18
       cycles each, so the new correction is ready about 70 cycles before it is used.
   * - Integrator
     - An increment is at most 2 x 2\ :sup:`30` >>> 7 = 2\ :sup:`24` and needs 26 bits. ``acc`` has 24
       bits and 8 fraction bits, so its saturation limit is exactly the 16-bit range of I and the
       integrator cannot wind up beyond full scale. The accumulate is one 27-bit add and one compare.
   * - Sum
     - Four 16-bit terms need 18 bits before saturation.
   * - Comb FIR
     - Five products of at most 2\ :sup:`30` need 34 bits. The accumulator has 35.
   * - Comb average
     - A weight exponent of up to 8 leaves 8 dithered fraction bits in the 16-bit shift.
   * - Feedforward table
     - An update adds 2 x l x u to an entry, which is l x u / 32768 drive LSB. The term takes the upper
       16 bits, so the lower 16 keep the fraction and the entry fills the 32-bit word of the macro.
   * - Decimators
     - A sum of 256 samples of 16 bits needs 24 bits.

Layout of releases 1.3 to 1.5
-----------------------------

Release 1.3 added the drive mute to release 1.2's routed database as a functional ECO, whose scripts stay
in ``eco/`` and run at commit 6eaa5d2 (run r26, not signed off). Release 1.4 carries the drive mute in
``rtl/`` together with five mends of the RTL, and the flow of release 1.2 lays the whole design out again
on the compact outline, so the pins are placed again and the abstract is release 1.4's own. Release 1.5
changes only the copies of the other domains' resets (section Resets). The same flow lays the whole
design out once more, so the pins are placed again and release 1.5 has an abstract of its own as well.

Measured figures
----------------

The figures below come from the runs named in the last column, which are recorded in the project's
run table. Runs r04 to r08 lay out the RTL frozen at commit 07870c5, and runs r11 to r23 the RTL of
commit 5be0325, which release 1.0 (run r12, 1.0 outline), release 1.1 (run r18, compact outline) and
release 1.2 (run r23, compact outline with the tree sized to its loads) sign off. Run r18's placement and
routing are those of run r13. Run r27 lays out release 1.4's RTL (commit 58e50bd) with release 1.2's flow,
and run r32 lays out release 1.5's RTL (commit 552ad50) with the same flow.

.. list-table::
   :header-rows: 1
   :widths: 40 20 25 15

   * - Figure
     - Estimate
     - Measured
     - Run
   * - Standard cells after synthesis
     - 31,000
     - 50,310 at four taps, 56,085 at three taps at freeze, 56,285 in the release; release 1.4 56,896;
       release 1.5 56,896
     - r01, r04, r12, r27, r32
   * - ``COMB_TAPS`` after trial synthesis
     - 4
     - 3
     - r01
   * - Standard-cell area
     - 0.55 mm\ :sup:`2`
     - 0.765 mm\ :sup:`2` at freeze, 0.959 mm\ :sup:`2` routed; release 1.2 0.918 mm\ :sup:`2`; release
       1.4 0.929 mm\ :sup:`2`; release 1.5 0.929 mm\ :sup:`2`
     - r04, r12, r23, r27, r32
   * - Die size
     - 2,008 x 1,350 um (core and 17.5 um margins)
     - 2,152.6 x 1,432.6 um; compact outline 2,062.5 x 1,375.0 um
     - r04, fixed from r10 on; r13
   * - Utilization at the floorplan
     - 56%, compact outline 61.5%
     - 56.48% at freeze, 56.35% for the released RTL, 61.52% in the compact outline; release 1.4 62.00%;
       release 1.5 62.00%
     - r04, r11, r13, r27, r32
   * - Placed worst setup slack, slow corner
     - above -0.42 ns
     - -0.108 ns legalized, +0.061 ns repaired at freeze. Released RTL: -0.326 ns legalized, +0.001 ns
       repaired. Compact outline: -0.774 ns legalized, +0.006 ns repaired; with the probe registers at
       their pins -0.355 ns legalized, -0.010 ns repaired. Release 1.4: -0.023 ns legalized, +0.076 ns
       repaired. Release 1.5: +0.033 ns legalized, no setup repair, +0.022 ns after the hold repair
     - r04, r11, r13, r23, r27, r32
   * - Hold-buffer share of standard-cell area
     - below 8%
     - 0.54% (315 delay cells); compact outline 0.54% (318); release 1.2 0.61% (341); release 1.4 0.57%
       (325); release 1.5 0.57% (323)
     - r12, r18, r23, r27, r32
   * - ``clk_dsp`` insertion delay, skew
     - 2.7 ns, 0.6 ns at most
     - 2.320 ns, 0.227 ns (routed); compact outline 2.382 ns, 0.265 ns; release 1.2 2.190 ns, 0.375 ns (2.275 ns, 0.409 ns on
       sign-off's extraction); release 1.4 2.106 ns, 0.340 ns (2.168 ns, 0.347 ns); release 1.5 2.160 ns,
       0.333 ns (2.239 ns, 0.354 ns)
     - r12, r18, r23, r27, r32
   * - Routed offsets S1, S2
     - -0.8 ns
     - S1 -0.829 to -0.839 ns, S2 -0.795 and -0.806 ns; compact outline S1 -0.830 to -0.839 ns, S2
       -0.806 and -0.819 ns; release 1.2 S1 -0.801 to -0.818 ns, S2 -0.908 and -0.898 ns (S1 -0.833
       to -0.851 ns, S2 -0.940 and -0.930 ns on sign-off's extraction); release 1.4 S1 -0.799 to -0.820
       ns, S2 -0.907 and -0.888 ns (S1 -0.828 to -0.853 ns, S2 -0.938 and -0.918 ns); release 1.5 S1
       -0.842 to -0.859 ns, S2 -0.828 and -0.841 ns (S1 -0.877 to -0.896 ns, S2 -0.861 and -0.876 ns)
     - r12, r18, r23, r27, r32
   * - Static drop, VDD and VSS
     - below 3%
     - 0.325% on VDD, 0.317% on VSS; compact outline 0.313% and 0.311%; release 1.2 0.241% and 0.242%;
       release 1.4 0.246% and 0.246%; release 1.5 0.250% and 0.245%
     - r12, r18, r23, r27, r32
   * - Power on the workload, typical corner
     - 103.3 mW budget for release 1.2, 111.0 mW goal
     - 120.4 mW, compact outline 120.5 mW; release 1.2 101.33 mW; release 1.4 101.68 mW;
       release 1.5 101.90 mW
     - r12, r18, r23, r27, r32
