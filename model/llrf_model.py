"""Verona-LLRF reference model.

Llrf.write() and Llrf.commit() stage and commit registers as over APB, and
Llrf.step() takes one probe sample (valid, cav1_i, cav1_q, cav2_i, cav2_q,
kly_i, kly_q) per clk_dsp edge and returns (drive_valid, drive_i, drive_q) as
they stand after that edge. Edge 0 is the first edge after reset.
Llrf.fault() names a clk_dsp edge that takes a fault event.
"""

from collections import namedtuple

COMB_TAPS = 3
TURN_MIN = 256
TURN_MAX = 512
MEMORY_WORDS = 512
SWEEP_CYCLES = 512
POLAR_PERIOD = 512
POLAR_WINDOW = 256
UNITY = 16384
LFSR_SEED = 0xACE1
CORDIC_ATAN = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0)
ROTATION_GAIN = 39797
CORDIC_WIDTH = 20

# Timing choices where the data path leaves the edge open. Edge 0 is not a
# turn boundary, so turn k (samples k*len to k*len+len-1) learns at the
# positions of parity k mod 2. Sample n reads the comb history (address
# P(n) + D), the comb average and the tables at its stage-1 edge, writes its
# error at its stage-2 edge, and forms its comb and feedforward terms and
# memory writes at its stage-6 edge. A sweep runs on the edges
# [start, start + 512). A read on a sweep edge counts as zero and drops the
# comb-average and table writes of its sample. On a sweep edge both terms are
# zero and no write is made.
PARITY_AT_RESET = 0

# Edge, counted from the stage-1 edge n of a sample, at which the data path
# takes each setting for that sample. The shadows load at a turn boundary b,
# so a setting taken at edge b + 1 or later is the new one. Comb tap j takes
# its delay at edge n + COMB_DELAY_EDGE - j, and the learning gain is taken
# one edge later for an even position than for an odd one.
SETPOINT_EDGE = 1
PI_GAIN_EDGE = 2
PI_ENABLE_EDGE = 4
COMB_DELAY_EDGE = -6
COMB_COEF_EDGE = -2
COMB_WEIGHT_EDGE = 0
COMB_GAIN_EDGE = 2
COMB_ENABLE_EDGE = 4
FF_ENABLE_EDGE = 4
FF_LEARN_EDGE = 1
FF_GAIN_EDGE_ODD = 6
FF_GAIN_EDGE_EVEN = 7
DRIVE_LIMIT_EDGE = 7
SHADOW_HISTORY = 64

# The polar loop takes its gains and limits at fixed edges of each period and
# applies the new correction from the next period edge. While enabled it
# always rotates, so an enabled loop that holds at unity applies
# rotation(16384, 0) rather than exactly (16384, 0). The klystron sum adds
# the sample of stage-1 edge e - 1 at edge e, with the Dp in effect at edge e.
POLAR_KA_EDGE = 418
POLAR_KPH_EDGE = 419
POLAR_SETTINGS_EDGE = 421
POLAR_UPDATE_EDGE = POLAR_PERIOD - 1

# Command bits of CONTROL, which the slave clears once their commit is done
ARM = 1 << 8
CAPTURE_REARM = 1 << 9

REGISTER_RESET = {
    0x004: 0,
    0x010: 0,
    0x014: 0,
    0x018: 0,
    0x01C: 0,
    0x020: 0,
    0x024: 0,
    0x028: 0,
    0x02C: 0,
    0x030: 0,
    0x034: 0,
    0x038: 0,
    0x03C: 0,
    0x040: 0x6000_2AAB,
    0x044: 8192,
    0x048: 32767,
    0x04C: 480,
}

REGISTER_MASK = {
    0x004: 0x0000_033F,
    0x010: 0xFFFF_FFFF,
    0x014: 0xFFFF_FFFF,
    0x018: 0xFFFF_FFFF,
    0x01C: 0xFFFF_FFFF,
    0x020: 0xFFFF_FFFF,
    0x024: 0xFFFF_FFFF,
    0x028: 0x0000_FFFF,
    0x02C: 0x0000_0F7F,
    0x030: 0xFFFF_FFFF,
    0x034: 0x0000_007F,
    0x038: 0xFFFF_FFFF,
    0x03C: 0xFFFF_007F,
    0x040: 0xFFFF_FFFF,
    0x044: 0x0000_7FFF,
    0x048: 0x0000_7FFF,
    0x04C: 0x0000_03FF,
}

Settings = namedtuple("Settings", [
    "pi_enable", "comb_enable", "ff_enable", "ff_learn", "polar_enable",
    "fault_mute", "setpoint_i", "setpoint_q", "kp_i", "kp_q", "ki_i", "ki_q",
    "comb_gain_i", "comb_gain_q", "comb_coef", "comb_delay", "comb_weight",
    "ff_gain_i", "ff_gain_q", "ff_delay",
    "polar_ka", "polar_kph", "polar_delay", "polar_threshold",
    "polar_amp_min", "polar_amp_max", "polar_phase_limit",
    "drive_limit", "turn_length",
])


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    if value > high:
        return high
    if value < -high - 1:
        return -high - 1
    return value


def sat16(value):
    if value > 32767:
        return 32767
    if value < -32768:
        return -32768
    return value


def clamp(value, low, high):
    # Apply the upper bound last, so it wins when a limit pair is inverted
    if value < low:
        value = low
    if value > high:
        value = high
    return value


def wrap16(value):
    return signed16(value)


def turn_length(register):
    length = clamp(register & 0x3FF, TURN_MIN, TURN_MAX)
    return length & ~1


def decode(registers):
    """Shadow fields from a set of staged register words."""
    control = registers[0x004]
    comb_config = registers[0x02C]
    coefficients = (
        signed16(registers[0x020]),
        signed16(registers[0x020] >> 16),
        signed16(registers[0x024]),
        signed16(registers[0x024] >> 16),
        signed16(registers[0x028]),
    )
    return Settings(
        pi_enable=control & 1,
        comb_enable=(control >> 1) & 1,
        ff_enable=(control >> 2) & 1,
        ff_learn=(control >> 3) & 1,
        polar_enable=(control >> 4) & 1,
        fault_mute=(control >> 5) & 1,
        setpoint_i=signed16(registers[0x010]),
        setpoint_q=signed16(registers[0x010] >> 16),
        kp_i=signed16(registers[0x014]),
        kp_q=signed16(registers[0x014] >> 16),
        ki_i=signed16(registers[0x018]),
        ki_q=signed16(registers[0x018] >> 16),
        comb_gain_i=signed16(registers[0x01C]),
        comb_gain_q=signed16(registers[0x01C] >> 16),
        comb_coef=coefficients,
        comb_delay=comb_config & 0x7F,
        comb_weight=min((comb_config >> 8) & 0xF, 8),
        ff_gain_i=signed16(registers[0x030]),
        ff_gain_q=signed16(registers[0x030] >> 16),
        ff_delay=registers[0x034] & 0x7F,
        polar_ka=registers[0x038] & 0xFFFF,
        polar_kph=(registers[0x038] >> 16) & 0xFFFF,
        polar_delay=registers[0x03C] & 0x7F,
        polar_threshold=(registers[0x03C] >> 16) & 0xFFFF,
        polar_amp_min=registers[0x040] & 0xFFFF,
        polar_amp_max=(registers[0x040] >> 16) & 0xFFFF,
        polar_phase_limit=registers[0x044] & 0x7FFF,
        drive_limit=registers[0x048] & 0x7FFF,
        turn_length=turn_length(registers[0x04C]),
    )


def check_width(x, y):
    limit = 1 << (CORDIC_WIDTH - 1)
    if not (-limit <= x < limit and -limit <= y < limit):
        raise OverflowError(f"CORDIC register out of {CORDIC_WIDTH} bits: x={x} y={y}")


def vectoring(vi, vq):
    """Magnitude (times 4 * 1.6468) and binary angle of a 16-bit vector."""
    x = vi << 2
    y = vq << 2
    z = 0
    if x < 0:
        if y >= 0:
            x, y, z = y, -x, 16384
        else:
            x, y, z = -y, x, -16384
    for i, angle in enumerate(CORDIC_ATAN):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + angle
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - angle
        check_width(x, y)
    return x, wrap16(z)


def rotation(amplitude, phase):
    """Correction vector (Q2.14) from an unsigned amplitude and a binary angle."""
    x = (amplitude * ROTATION_GAIN) >> 14
    y = 0
    z = phase
    if z > 16384:
        x, y, z = -y, x, z - 16384
    elif z < -16384:
        x, y, z = y, -x, z + 16384
    for i, angle in enumerate(CORDIC_ATAN):
        if z >= 0:
            x, y, z = x - (y >> i), y + (x >> i), z - angle
        else:
            x, y, z = x + (y >> i), y - (x >> i), z + angle
        check_width(x, y)
    return sat16(x >> 2), sat16(y >> 2)


def lfsr_next(value):
    feedback = ((value >> 15) ^ (value >> 13) ^ (value >> 12) ^ (value >> 10)) & 1
    return ((value << 1) & 0xFFFF) | feedback


class PolarState:
    def __init__(self):
        self.amp_acc = UNITY << 8
        self.ph_acc = 0
        self.c_i = UNITY
        self.c_q = 0
        self.hold = 0
        self.updates = 0

    def update(self, settings, sum_d, sum_k):
        """Integrate one decimation period and recompute the correction."""
        if not settings.polar_enable:
            self.amp_acc = UNITY << 8
            self.ph_acc = 0
            self.c_i = UNITY
            self.c_q = 0
            self.hold = 1
            return
        mag_d, ph_d = vectoring(sum_d[0] >> 8, sum_d[1] >> 8)
        mag_k, ph_k = vectoring(sum_k[0] >> 8, sum_k[1] >> 8)
        threshold = settings.polar_threshold
        if (mag_d >> 2) >= threshold and (mag_k >> 2) >= threshold:
            amp_step = ((mag_d - mag_k) * settings.polar_ka) >> 16
            self.amp_acc = clamp(self.amp_acc + amp_step,
                                 settings.polar_amp_min << 8,
                                 settings.polar_amp_max << 8)
            ph_step = (wrap16(ph_d - ph_k) * settings.polar_kph) >> 16
            limit = settings.polar_phase_limit << 8
            self.ph_acc = clamp(self.ph_acc + ph_step, -limit, limit)
            self.hold = 0
            self.updates += 1
        else:
            self.hold = 1
        self.c_i, self.c_q = rotation(self.amp_acc >> 8, self.ph_acc >> 8)

    @property
    def amplitude(self):
        return self.amp_acc >> 8

    @property
    def phase(self):
        return self.ph_acc >> 8


class Llrf:
    def __init__(self, comb_taps=COMB_TAPS):
        if not 3 <= comb_taps <= 5:
            raise ValueError(f"COMB_TAPS {comb_taps} outside 3..5")
        self.comb_taps = comb_taps
        self.staged = dict(REGISTER_RESET)
        self.shadow = decode(self.staged)
        self.pending = None
        self.pending_rearm = False
        self.faults = set()
        self.frozen = 0
        self.muted = 0
        self.capture_last1 = None
        self.buffer1 = [None] * MEMORY_WORDS
        self.error_hist_i = [0] * MEMORY_WORDS
        self.error_hist_q = [0] * MEMORY_WORDS
        self.average_i = [0] * MEMORY_WORDS
        self.average_q = [0] * MEMORY_WORDS
        self.table_i = [0] * MEMORY_WORDS
        self.table_q = [0] * MEMORY_WORDS
        self.polar = PolarState()
        self.sweep_start = 0
        self._engine = self._edges()
        next(self._engine)

    def write(self, address, data):
        if address not in REGISTER_MASK:
            raise ValueError(f"no staged register at 0x{address:03X}")
        self.staged[address] = data & REGISTER_MASK[address]

    def commit(self):
        """Request a shadow load at the next turn boundary."""
        self.pending = decode(self.staged)
        self.pending_rearm = bool(self.staged[0x004] & CAPTURE_REARM)
        self.staged[0x004] &= ~(ARM | CAPTURE_REARM)

    def fault(self, edge):
        """Take a fault event at a clk_dsp edge."""
        self.faults.add(edge)

    def step(self, probe):
        return self._engine.send(probe)

    def _edges(self):
        taps = self.comb_taps
        error_hist_i = self.error_hist_i
        error_hist_q = self.error_hist_q
        average_i = self.average_i
        average_q = self.average_q
        table_i = self.table_i
        table_q = self.table_q
        polar = self.polar
        settings = self.shadow

        # Carry per-sample side data in rings indexed by sample number
        ring_position = [0] * 16
        ring_parity = [0] * 16
        ring_valid = [0] * 16
        ring_history_i = [0] * 16
        ring_history_q = [0] * 16
        ring_read_blocked = [1] * 16
        ring_dither = [0] * 16
        ring_kly_i = [0] * 16
        ring_kly_q = [0] * 16

        # Keep the drive registered at each recent edge for capture buffer 1
        ring_drive = [(0, 0, 0)] * 16
        rearm_edge = None

        # Clear every pipeline register
        s1_cav1_i = s1_cav1_q = s1_cav2_i = s1_cav2_q = 0
        s2_err_i = s2_err_q = 0
        s3_kp_ii = s3_kp_qq = s3_kp_iq = s3_kp_qi = 0
        s3_ki_ii = s3_ki_qq = s3_ki_iq = s3_ki_qi = 0
        s4_p_i = s4_p_q = s4_inc_i = s4_inc_q = 0
        s5_p_i = s5_p_q = 0
        acc_i = acc_q = 0
        s6_u_i = s6_u_q = 0
        s7_ii = s7_qq = s7_iq = s7_qi = 0
        s8_d_i = s8_d_q = 0
        drive = (0, 0, 0)

        lfsr = LFSR_SEED
        position = 0
        parity = PARITY_AT_RESET
        sum_d_i = sum_d_q = sum_k_i = sum_k_q = 0
        kly_previous = (0, 0)
        polar_ka = settings.polar_ka
        polar_kph = settings.polar_kph
        polar_settings = settings
        edge = 0

        # Keep the shadow set of each recent edge for the settings that a sample takes late or early
        shadows = [settings] * SHADOW_HISTORY
        learning_updates = []

        def taken(at_edge):
            return shadows[at_edge % SHADOW_HISTORY]

        while True:
            probe = yield drive
            valid_in, cav1_i, cav1_q, cav2_i, cav2_q, kly_i, kly_q = probe
            length = settings.turn_length
            shadows[edge % SHADOW_HISTORY] = settings

            # Apply the table updates whose learning gain is taken at this edge
            while learning_updates and learning_updates[0][0] == edge:
                _, q, pi_i, pi_q = learning_updates.pop(0)
                l_i = settings.ff_gain_i
                l_q = settings.ff_gain_q
                table_i[q] = saturate(table_i[q] + 2 * (l_i * pi_i - l_q * pi_q), 32)
                table_q[q] = saturate(table_q[q] + 2 * (l_i * pi_q + l_q * pi_i), 32)

            # Advance the position and detect a turn boundary
            boundary = False
            if edge > 0:
                position += 1
                if position == length:
                    position = 0
                    boundary = True
            load = None
            if boundary:
                parity ^= 1
                if self.pending is not None:
                    load = self.pending
                    self.pending = None
                    if self.pending_rearm:
                        rearm_edge = edge + 1
                        self.pending_rearm = False
                    if load.turn_length != length:
                        # The sweep writes zero to every word of the comb
                        # and feedforward memories and blocks other writes
                        # until it ends, so the words read as zero after it and
                        # table updates still in flight are lost.
                        self.sweep_start = edge
                        for memory in (error_hist_i, error_hist_q, average_i, average_q, table_i, table_q):
                            memory[:] = [0] * MEMORY_WORDS
                        learning_updates.clear()
            sweep_start = self.sweep_start
            sweeping = sweep_start <= edge < sweep_start + SWEEP_CYCLES

            phase = edge % POLAR_PERIOD
            if phase == 0:
                sum_d_i = sum_d_q = 0
            if phase == POLAR_KA_EDGE:
                polar_ka = settings.polar_ka
            if phase == POLAR_KPH_EDGE:
                polar_kph = settings.polar_kph
            if phase == POLAR_SETTINGS_EDGE:
                polar_settings = settings._replace(polar_ka=polar_ka, polar_kph=polar_kph)

            # Stage 9: output register, muted by the state before this edge
            n = edge - 8
            if self.muted:
                drive = (ring_valid[n & 15], 0, 0)
            else:
                drive = (ring_valid[n & 15], s8_d_i, s8_d_q)
            ring_drive[edge & 15] = drive

            # Write capture buffer 1 two edges after stage 9, from sample 0 on
            fault = edge in self.faults
            n = edge - 10
            if n >= 0 and not self.frozen and not fault:
                slot = n & 15
                _, word_i, word_q = ring_drive[(edge - 2) & 15]
                self.buffer1[ring_position[slot]] = (word_i, word_q, ring_kly_i[slot], ring_kly_q[slot])
                self.capture_last1 = ring_position[slot]

            # Freeze and mute with the shadows before this edge. A fault at the rearm edge wins.
            if fault:
                self.frozen = 1
                if settings.fault_mute:
                    self.muted = 1
            elif edge == rearm_edge:
                self.frozen = 0
                self.muted = 0

            # Stage 8: correction sums and drive limiter
            limit = taken(edge - 7 + DRIVE_LIMIT_EDGE).drive_limit
            d_i = sat16((s7_ii - s7_qq) >> 14)
            d_q = sat16((s7_iq + s7_qi) >> 14)
            s8_d_i = clamp(d_i, -limit, limit)
            s8_d_q = clamp(d_q, -limit, limit)

            # Stage 7: correction products
            c_i = polar.c_i
            c_q = polar.c_q
            s7_ii = c_i * s6_u_i
            s7_qq = c_q * s6_u_q
            s7_iq = c_i * s6_u_q
            s7_qi = c_q * s6_u_i

            # Stage 6: comb FIR and turn average
            n = edge - 5
            slot = n & 15
            p = ring_position[slot]
            blocked = ring_read_blocked[slot]
            coefficients = taken(n + COMB_COEF_EDGE).comb_coef
            fir_i = fir_q = 0
            for j in range(taps):
                fir_i += coefficients[j] * ring_history_i[(n - j) & 15]
                fir_q += coefficients[j] * ring_history_q[(n - j) & 15]
            fir_i = sat16(fir_i >> 15)
            fir_q = sat16(fir_q >> 15)
            if blocked:
                y_old_i = y_old_q = 0
            else:
                y_old_i = average_i[p]
                y_old_q = average_q[p]
            shift = 16 - taken(n + COMB_WEIGHT_EDGE).comb_weight
            dither_i = ring_dither[slot]
            dither_q = ((dither_i & 0xFF) << 8) | (dither_i >> 8)
            y_i = sat16(y_old_i + ((((fir_i - y_old_i) << shift) + dither_i) >> 16))
            y_q = sat16(y_old_q + ((((fir_q - y_old_q) << shift) + dither_q) >> 16))
            writable = not sweeping and not blocked
            if writable:
                average_i[p] = y_i
                average_q[p] = y_q
            comb_i = comb_q = 0
            if taken(n + COMB_ENABLE_EDGE).comb_enable and not sweeping:
                g_i = taken(n + COMB_GAIN_EDGE).comb_gain_i
                g_q = taken(n + COMB_GAIN_EDGE).comb_gain_q
                comb_i = sat16((g_i * y_i - g_q * y_q) >> 13)
                comb_q = sat16((g_i * y_q + g_q * y_i) >> 13)

            # Stage 6: feedforward term
            ff_i = ff_q = 0
            if taken(n + FF_ENABLE_EDGE).ff_enable and not sweeping and not blocked:
                ff_i = table_i[p] >> 16
                ff_q = table_q[p] >> 16

            # Stage 6: sum and learning input
            integral_i = acc_i >> 8
            integral_q = acc_q >> 8
            s6_u_i = sat16(s5_p_i + integral_i + comb_i + ff_i)
            s6_u_q = sat16(s5_p_q + integral_q + comb_q + ff_q)
            pi_i = sat16(s5_p_i + integral_i)
            pi_q = sat16(s5_p_q + integral_q)

            # Stage 6: table update in learning turns, applied once the gain is taken
            learn = taken(n + FF_LEARN_EDGE)
            if (learn.ff_learn and writable and ring_valid[slot]
                    and (p & 1) == ring_parity[slot]):
                q = (p - learn.ff_delay) % length
                gain_edge = n + (FF_GAIN_EDGE_ODD if p & 1 else FF_GAIN_EDGE_EVEN)
                learning_updates.append((gain_edge, q, pi_i, pi_q))
                learning_updates.sort()

            if phase < POLAR_WINDOW:
                sum_d_i += s6_u_i
                sum_d_q += s6_u_q

            # Stage 5: integrator
            if taken(edge - 4 + PI_ENABLE_EDGE).pi_enable:
                acc_i = saturate(acc_i + s4_inc_i, 24)
                acc_q = saturate(acc_q + s4_inc_q, 24)
                s5_p_i = s4_p_i
                s5_p_q = s4_p_q
            else:
                acc_i = acc_q = 0
                s5_p_i = s5_p_q = 0

            # Stage 4: complex PI sums
            s4_p_i = sat16((s3_kp_ii - s3_kp_qq) >> 11)
            s4_p_q = sat16((s3_kp_iq + s3_kp_qi) >> 11)
            s4_inc_i = (s3_ki_ii - s3_ki_qq) >> 7
            s4_inc_q = (s3_ki_iq + s3_ki_qi) >> 7

            # Stage 3: complex PI products
            gains = taken(edge - 2 + PI_GAIN_EDGE)
            kp_i = gains.kp_i
            kp_q = gains.kp_q
            ki_i = gains.ki_i
            ki_q = gains.ki_q
            s3_kp_ii = kp_i * s2_err_i
            s3_kp_qq = kp_q * s2_err_q
            s3_kp_iq = kp_i * s2_err_q
            s3_kp_qi = kp_q * s2_err_i
            s3_ki_ii = ki_i * s2_err_i
            s3_ki_qq = ki_q * s2_err_q
            s3_ki_iq = ki_i * s2_err_q
            s3_ki_qi = ki_q * s2_err_i

            # Stage 2: vector sum, error and error history write
            n = edge - 1
            slot = n & 15
            if ring_valid[slot]:
                setpoint = taken(n + SETPOINT_EDGE)
                vsum_i = (s1_cav1_i + s1_cav2_i) >> 1
                vsum_q = (s1_cav1_q + s1_cav2_q) >> 1
                s2_err_i = sat16(setpoint.setpoint_i - vsum_i)
                s2_err_q = sat16(setpoint.setpoint_q - vsum_q)
            else:
                s2_err_i = s2_err_q = 0
            if not sweeping:
                error_hist_i[ring_position[slot]] = s2_err_i
                error_hist_q[ring_position[slot]] = s2_err_q

            # Stage 1: input registers, position and history read
            slot = edge & 15
            s1_cav1_i = cav1_i
            s1_cav1_q = cav1_q
            s1_cav2_i = cav2_i
            s1_cav2_q = cav2_q
            ring_valid[slot] = 1 if valid_in else 0
            ring_position[slot] = position
            ring_parity[slot] = parity
            ring_dither[slot] = lfsr
            ring_kly_i[slot] = kly_i
            ring_kly_q[slot] = kly_q
            ring_read_blocked[slot] = 1 if sweeping else 0
            if sweeping:
                ring_history_i[slot] = ring_history_q[slot] = 0
            else:
                delay = taken(edge + COMB_DELAY_EDGE).comb_delay
                address = (position + delay) % length
                ring_history_i[slot] = error_hist_i[address]
                ring_history_q[slot] = error_hist_q[address]

            # Sum the klystron over its window, restarting at the window's first edge
            window = (phase - 1 - settings.polar_delay) % POLAR_PERIOD
            if window == 0:
                sum_k_i, sum_k_q = kly_previous
            elif window < POLAR_WINDOW:
                sum_k_i += kly_previous[0]
                sum_k_q += kly_previous[1]
            kly_previous = (kly_i, kly_q)
            lfsr = lfsr_next(lfsr)

            # Close the decimation period
            if phase == POLAR_UPDATE_EDGE:
                polar.update(polar_settings, (sum_d_i, sum_d_q), (sum_k_i, sum_k_q))

            # Load the shadows after every stage has used the old set
            if load is not None:
                settings = load
                self.shadow = load

            edge += 1
