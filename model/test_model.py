#!/usr/bin/env python3
"""Reference model self-check"""

import argparse
import math
import random
import sys

import llrf_model
from gen_cases import (
    COMB_CONFIG, COMB_COEF01, COMB_ENABLE, COMB_GAIN, CONTROL, FF_CONFIG, FF_ENABLE,
    FF_GAIN, FF_LEARN, IDLE, KP, PI_ENABLE, POLAR_CONFIG, POLAR_ENABLE, POLAR_GAIN,
    QUIET_CYCLES, SETPOINT, TURN, TURN_LENGTH, apply_gain, gain_vector, pair, simulate,
)

CORDIC_GAIN = math.prod(math.sqrt(1 + 2.0 ** (-2 * i)) for i in range(16))
BINARY_DEGREE = 65536 / 360


class CheckFailed(Exception):
    pass


def check(condition, message):
    if not condition:
        raise CheckFailed(message)


def phase_error(measured, vi, vq):
    expected = math.atan2(vq, vi) * 32768 / math.pi
    return (measured - expected + 32768) % 65536 - 32768


def vectoring_bounds(vi, vq):
    """Magnitude and phase error allowed for one vector."""
    return 16, 8 + 10000 / math.hypot(vi, vq)


def rotation_bound():
    return 12


def test_cordic_accuracy():
    rng = random.Random(11)
    worst_magnitude = worst_phase = worst_rotation = 0.0
    for _ in range(20000):
        radius = rng.uniform(100, 32767)
        angle = rng.uniform(-math.pi, math.pi)
        vi = llrf_model.sat16(round(radius * math.cos(angle)))
        vq = llrf_model.sat16(round(radius * math.sin(angle)))
        magnitude, phase = llrf_model.vectoring(vi, vq)
        magnitude_error = abs(magnitude - 4 * CORDIC_GAIN * math.hypot(vi, vq))
        angle_error = abs(phase_error(phase, vi, vq))
        magnitude_bound, phase_bound = vectoring_bounds(vi, vq)
        check(magnitude_error <= magnitude_bound,
              f"vectoring({vi}, {vq}) magnitude {magnitude} off by {magnitude_error:.1f}")
        check(angle_error <= phase_bound,
              f"vectoring({vi}, {vq}) phase {phase} off by {angle_error:.1f}")
        worst_magnitude = max(worst_magnitude, magnitude_error)
        worst_phase = max(worst_phase, angle_error)

    for _ in range(20000):
        amplitude = rng.randrange(0, 32000)
        phase = rng.randrange(-32767, 32768)
        c_i, c_q = llrf_model.rotation(amplitude, phase)
        angle = phase * math.pi / 32768
        error = max(abs(c_i - amplitude * math.cos(angle)), abs(c_q - amplitude * math.sin(angle)))
        check(error <= rotation_bound(),
              f"rotation({amplitude}, {phase}) = ({c_i}, {c_q}) off by {error:.1f}")
        worst_rotation = max(worst_rotation, error)
    return (f"vectoring off by at most {worst_magnitude:.1f} (magnitude) and "
            f"{worst_phase:.1f} (phase), rotation by {worst_rotation:.1f} LSB")


def test_cordic_full_scale():
    corners = [(-32768, -32768), (32767, 32767), (-32768, 32767), (32767, -32768),
               (-32768, 0), (0, -32768), (32767, 0), (0, 32767)]
    for vi, vq in corners:
        magnitude, phase = llrf_model.vectoring(vi, vq)
        magnitude_bound, phase_bound = vectoring_bounds(vi, vq)
        expected = 4 * CORDIC_GAIN * math.hypot(vi, vq)
        check(abs(magnitude - expected) <= magnitude_bound,
              f"vectoring({vi}, {vq}) magnitude {magnitude}, expected {expected:.0f}")
        check(abs(phase_error(phase, vi, vq)) <= phase_bound,
              f"vectoring({vi}, {vq}) phase {phase}")
    for amplitude, phase in [(65535, 32767), (65535, -32767), (65535, 16385), (32767, -16385)]:
        llrf_model.rotation(amplitude, phase)
    magnitude, _ = llrf_model.vectoring(-32768, -32768)
    return f"corner vectors stay within 20 bits, largest magnitude {magnitude}"


def polar_loop_model(delay, klystron_gain, cycles):
    registers = [
        (SETPOINT, pair(12000, 4000)),
        (KP, pair(2048, 0)),
        (POLAR_GAIN, pair(65535, 65535)),
        (POLAR_CONFIG, pair(delay + 4, 1000)),
        (CONTROL, PI_ENABLE | POLAR_ENABLE),
    ]

    def stimulus(n, outputs):
        if n < QUIET_CYCLES:
            return IDLE
        kly_i, kly_q = apply_gain(klystron_gain, outputs[n - 1 - delay][1:])
        return (1, 0, 0, 0, 0, kly_i, kly_q)

    model, _, _ = simulate(registers, cycles, stimulus)
    return model


def test_r3_polar():
    periods = 1000
    model = polar_loop_model(60, gain_vector(0.9, 10), periods * llrf_model.POLAR_PERIOD)
    polar = model.polar
    amplitude = polar.amplitude / 16384
    phase = polar.phase / BINARY_DEGREE
    check(polar.updates > periods - 4, f"only {polar.updates} polar updates")
    check(abs(amplitude - 1 / 0.9) <= 0.003, f"correction amplitude {amplitude:.4f}, expected 1.111")
    check(abs(phase + 10) <= 0.25, f"correction phase {phase:.2f} degrees, expected -10")
    return f"after {periods} periods the correction is {amplitude:.4f} at {phase:.2f} degrees"


def learning_registers(delay, learning_delay, control):
    return [
        (KP, pair(1024, 0)),
        (FF_GAIN, pair(32767, 0)),
        (FF_CONFIG, learning_delay),
        (CONTROL, control),
    ]


def beam_load(position):
    load_i = round(3000 * math.sin(2 * math.pi * position / TURN)
                   + 1500 * math.cos(6 * math.pi * position / TURN))
    load_q = round(2000 * math.cos(2 * math.pi * position / TURN))
    return load_i, load_q


def cavity_plant(delay):
    """Cavity probes as the drive delayed by the plant plus a repetitive beam load."""
    def stimulus(n, outputs):
        if n < QUIET_CYCLES:
            return IDLE
        _, drive_i, drive_q = outputs[n - 1 - delay]
        load_i, load_q = beam_load(n % TURN)
        return (1, drive_i + load_i, drive_q + load_q, drive_i + load_i, drive_q + load_q, 0, 0)
    return stimulus


def turn_errors(probes):
    """Root mean square of the error over every complete turn with valid probes."""
    errors = []
    first = -(-QUIET_CYCLES // TURN)
    for turn in range(first, len(probes) // TURN):
        total = 0
        for _, cav1_i, cav1_q, cav2_i, cav2_q, _, _ in probes[turn * TURN:(turn + 1) * TURN]:
            total += ((cav1_i + cav2_i) >> 1) ** 2 + ((cav1_q + cav2_q) >> 1) ** 2
        errors.append(round(math.sqrt(total / TURN)))
    return errors


def test_r3_tables():
    delay = 40
    control = PI_ENABLE | FF_ENABLE | FF_LEARN
    model = llrf_model.Llrf()
    for address, data in learning_registers(delay, 9 + delay, control):
        model.write(address, data)
    model.commit()
    stimulus = cavity_plant(delay)
    outputs = []

    def run(cycles):
        for _ in range(cycles):
            outputs.append(model.step(stimulus(len(outputs), outputs)))

    run(10 * TURN)
    model.write(CONTROL, FF_ENABLE | FF_LEARN)
    model.commit()
    run(TURN + 20)
    check(not model.shadow.pi_enable, "P + I still enabled after the commit")
    before = (list(model.table_i), list(model.table_q))
    check(any(before[0]) and any(before[1]), "tables learned nothing")
    run(4 * TURN)
    after = (list(model.table_i), list(model.table_q))
    check(before == after, "tables changed with P + I at zero")
    drive = max(abs(o[1]) + abs(o[2]) for o in outputs[-TURN:])
    check(drive > 1000, f"feedforward drive only {drive}")
    return f"tables unchanged over 4 turns with P + I at zero and feedforward drive up to {drive}"


def test_r8_dither():
    turns = 100
    registers = [
        (SETPOINT, pair(7, 7)),
        (COMB_GAIN, pair(-8192, 0)),
        (COMB_COEF01, pair(-32768, 0)),
        (COMB_CONFIG, 4 << 8),
        (CONTROL, COMB_ENABLE),
    ]

    def stimulus(n, outputs):
        return IDLE if n < QUIET_CYCLES else (1, 0, 0, 0, 0, 0, 0)

    model, _, outputs = simulate(registers, turns * TURN + 8, stimulus)
    last = outputs[-TURN:]
    mean_i = sum(o[1] for o in last) / TURN
    mean_q = sum(o[2] for o in last) / TURN
    check(abs(mean_i - 7) <= 1 and abs(mean_q - 7) <= 1,
          f"mean drive ({mean_i:.2f}, {mean_q:.2f}) after {turns} turns, expected 7")
    return f"mean drive after {turns} turns is ({mean_i:.2f}, {mean_q:.2f})"


def test_r12_learning():
    delay = 40
    control = PI_ENABLE | FF_ENABLE | FF_LEARN
    _, probes, _ = simulate(learning_registers(delay, 9 + delay, control), 26 * TURN,
                            cavity_plant(delay))
    errors = turn_errors(probes)
    falling = all(later <= earlier for earlier, later in zip(errors, errors[1:]))
    check(falling, f"error does not fall turn by turn: {errors}")
    check(errors[-1] * 50 < errors[0], f"error only fell from {errors[0]} to {errors[-1]}")

    _, probes, _ = simulate(learning_registers(delay, 0, control), 40 * TURN, cavity_plant(delay))
    uncompensated = turn_errors(probes)
    check(uncompensated[-1] > 2 * uncompensated[0],
          f"learning without delay did not diverge: {uncompensated}")
    return (f"with Lf = {9 + delay} the error falls from {errors[0]} to {errors[-1]} in "
            f"{len(errors)} turns, with Lf = 0 it grows to {uncompensated[-1]}")


def test_r7_latency():
    impulse = 1100
    registers = [(KP, pair(2048, 0)), (CONTROL, PI_ENABLE)]

    def stimulus(n, outputs):
        if n < QUIET_CYCLES:
            return IDLE
        level = 16000 if n == impulse else 0
        return (1 if n % 7 else 0, level, 0, level, 0, 0, 0)

    _, probes, outputs = simulate(registers, impulse + 40, stimulus)
    first = next(line for line, o in enumerate(outputs) if o[1] or o[2])
    latency = first - impulse + 1
    check(outputs[first][1] == -16000, f"impulse response {outputs[first]}")
    check(latency == 9, f"latency {latency} cycles, expected 9")
    for n, probe in enumerate(probes[:-8]):
        check(outputs[n + 8][0] == probe[0], f"drive_valid of sample {n} wrong")
    return f"latency {latency} cycles, drive_valid follows probe_valid"


def test_r16_turn_length_sweep():
    """A change of turn length clears the comb and feedforward memories."""
    model = llrf_model.Llrf()
    for _ in range(2 * TURN):
        model.step(IDLE)
    memories = (model.error_hist_i, model.error_hist_q, model.average_i, model.average_q,
                model.table_i, model.table_q)
    # Stand in for a learned state: every word of every memory nonzero
    for number, memory in enumerate(memories):
        memory[:] = [number * 1000 + word + 1 for word in range(llrf_model.MEMORY_WORDS)]
    model.write(TURN_LENGTH, 400)
    model.commit()
    # The new length loads at the next boundary, then the sweep runs
    for _ in range(TURN + llrf_model.SWEEP_CYCLES + 16):
        model.step(IDLE)
    left = [sum(1 for word in memory if word) for memory in memories]
    check(not any(left), f"words left nonzero after the sweep, per memory: {left}")
    return "every word of the six memories reads zero after the sweep of a turn-length change"


TESTS = [
    ("CORDIC accuracy", test_cordic_accuracy),
    ("CORDIC full scale", test_cordic_full_scale),
    ("R3 polar correction", test_r3_polar),
    ("R3 learning input", test_r3_tables),
    ("R8 dithered average", test_r8_dither),
    ("R12 learning delay", test_r12_learning),
    ("R7 latency", test_r7_latency),
    ("R16 turn-length sweep", test_r16_turn_length_sweep),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rotation-gain", type=int,
                        help="replace the CORDIC rotation gain, to see the checks fail")
    args = parser.parse_args()
    if args.rotation_gain is not None:
        llrf_model.ROTATION_GAIN = args.rotation_gain
        print(f"rotation gain set to {args.rotation_gain}")

    failures = 0
    for name, test in TESTS:
        print(f"{name} ...", flush=True)
        try:
            result = test()
        except (CheckFailed, OverflowError) as error:
            failures += 1
            print(f"  FAIL {error}", flush=True)
        else:
            print(f"  pass: {result}", flush=True)

    if failures:
        print(f"{failures} of {len(TESTS)} checks failed")
        sys.exit(1)
    print(f"all {len(TESTS)} checks passed")


if __name__ == "__main__":
    main()
