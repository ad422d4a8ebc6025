#!/usr/bin/env python3
"""Reference model self-check"""

import argparse
import math
import random
import sys

import llrf_model
from gen_cases import (
    CAPTURE_REARM, COMB_CONFIG, COMB_COEF01, COMB_ENABLE, COMB_GAIN, COMMIT_AT, CONTROL,
    DRIVE_LIMIT, FAULT_MUTE, FF_CONFIG, FF_ENABLE, FF_GAIN, FF_LEARN, IDLE, KP, LOOPS,
    PI_ENABLE, POLAR_CONFIG, POLAR_ENABLE, POLAR_GAIN, QUIET_CYCLES, SETPOINT, TURN,
    TURN_LENGTH, apply_gain, fault_loop, gain_vector, pair, simulate,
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


def mute_probes(cycles):
    """Probes of the fault loop without a fault, replayed so that every run sees the same samples."""
    registers, plant = fault_loop(LOOPS)
    _, probes, _ = simulate(registers, cycles, plant)
    return lambda n, outputs: probes[n]


def mute_run(control, later, cycles, faults, stimulus):
    registers, _ = fault_loop(control)
    return simulate(registers + later, cycles, stimulus, faults)


def compare_mute(outputs, reference, muted, what):
    """Drive equals the reference, with 0 on the edges in muted and drive_valid kept."""
    check(len(outputs) == len(reference), f"{what}: {len(outputs)} outputs, {len(reference)} expected")
    for edge, (got, free) in enumerate(zip(outputs, reference)):
        expected = (free[0], 0, 0) if edge in muted else free
        check(got == expected, f"{what}: drive {got} after edge {edge}, expected {expected}")


def test_mute_edges():
    fault = 1300
    boundary = 5 * TURN
    cycles = boundary + TURN
    stimulus = mute_probes(cycles)
    later = [(COMMIT_AT, boundary), (CONTROL, LOOPS | FAULT_MUTE | CAPTURE_REARM)]
    _, _, reference = mute_run(LOOPS | FAULT_MUTE, later, cycles, [], stimulus)
    model, _, outputs = mute_run(LOOPS | FAULT_MUTE, later, cycles, [fault], stimulus)
    compare_mute(outputs, reference, range(fault + 1, boundary + 2), "fault_mute set")
    check(reference[fault][1:] != (0, 0) and reference[boundary + 2][1:] != (0, 0),
          "reference drive is 0 at the edges that bound the mute")
    check(not model.frozen and not model.muted, "still frozen or muted after the rearm")

    # Locate the fault in buffer 1 while frozen
    model, probes, outputs = mute_run(LOOPS | FAULT_MUTE, [], fault + 40, [fault], stimulus)
    last = model.capture_last1
    check(model.frozen and model.muted, "fault did not freeze and mute")
    check(last == (fault - 11) % TURN, f"CAPTURE_LAST[24:16] {last} after a fault at edge {fault}")
    word = model.buffer1[last]
    expected = outputs[fault - 3][1:] + probes[fault - 11][5:]
    check(word == expected, f"last buffer 1 word {word}, expected {expected}")
    older = model.buffer1[(last + 1) % TURN]
    expected = outputs[fault - 10 - TURN + 8][1:] + probes[fault - 10 - TURN][5:]
    check(older == expected, f"word after the last one {older}, expected sample {fault - 10 - TURN}")
    check((fault - 7) % TURN == (last + 4) % TURN, "first muted sample not 4 after the last captured one")
    return (f"fault at {fault} mutes edges {fault + 1} to {boundary + 1}, "
            f"last captured position {last}, drive back at edge {boundary + 2}")


def test_mute_clear():
    fault = 1300
    cycles = 5 * TURN
    stimulus = mute_probes(cycles)
    later = [(COMMIT_AT, 4 * TURN), (CONTROL, LOOPS | CAPTURE_REARM)]
    _, _, reference = mute_run(LOOPS, later, cycles, [], stimulus)
    model, _, outputs = mute_run(LOOPS, later, cycles, [fault], stimulus)
    compare_mute(outputs, reference, (), "fault_mute clear")
    model, _, _ = mute_run(LOOPS, [], fault + 20, [fault], stimulus)
    check(model.frozen and not model.muted, "fault with fault_mute clear did not freeze alone")
    return f"fault at {fault} freezes and leaves all {cycles} drives unchanged"


def test_mute_boundary():
    boundary = 3 * TURN
    cycles = 4 * TURN
    stimulus = mute_probes(cycles)
    results = []
    for before, after, fault, muted in [
        (LOOPS, LOOPS | FAULT_MUTE, boundary, False),
        (LOOPS, LOOPS | FAULT_MUTE, boundary + 1, True),
        (LOOPS | FAULT_MUTE, LOOPS, boundary, True),
        (LOOPS | FAULT_MUTE, LOOPS, boundary + 1, False),
    ]:
        later = [(COMMIT_AT, boundary), (CONTROL, after)]
        _, _, reference = mute_run(before, later, cycles, [], stimulus)
        model, _, outputs = mute_run(before, later, cycles, [fault], stimulus)
        window = range(fault + 1, cycles) if muted else ()
        compare_mute(outputs, reference, window, f"fault at edge {fault - boundary} from the load")
        check(model.frozen, "not frozen")
        results.append(int(muted))
    return f"faults at b and b + 1 judged by the fault_mute before each edge, muted {results}"


def test_mute_rearm_edge():
    boundary = 4 * TURN
    cycles = 5 * TURN
    stimulus = mute_probes(cycles)
    results = []
    for control, rearm, muted in [
        (LOOPS | FAULT_MUTE, LOOPS | CAPTURE_REARM, True),
        (LOOPS, LOOPS | FAULT_MUTE | CAPTURE_REARM, True),
        (LOOPS, LOOPS | CAPTURE_REARM, False),
    ]:
        later = [(COMMIT_AT, boundary), (CONTROL, rearm)]
        _, _, reference = mute_run(control, later, cycles, [], stimulus)
        model, _, outputs = mute_run(control, later, cycles, [1300, boundary + 1], stimulus)
        first = 1301 if control & FAULT_MUTE else boundary + 2
        compare_mute(outputs, reference, range(first, cycles) if muted else (), "fault at the rearm edge")
        check(model.frozen, "rearm won over a fault at its edge")
        check(model.capture_last1 == (1300 - 11) % TURN, "buffer 1 written after a fault at the rearm edge")
        results.append(first if muted else None)

    # Compare a fault one edge later, after the release
    later = [(COMMIT_AT, boundary), (CONTROL, LOOPS | FAULT_MUTE | CAPTURE_REARM)]
    _, _, reference = mute_run(LOOPS | FAULT_MUTE, later, cycles, [], stimulus)
    _, _, outputs = mute_run(LOOPS | FAULT_MUTE, later, cycles, [1300, boundary + 2], stimulus)
    window = set(range(1301, boundary + 2)) | set(range(boundary + 3, cycles))
    compare_mute(outputs, reference, window, "fault after the rearm edge")
    return f"fault at the rearm edge keeps the freeze, mute from edges {results}"


def test_mute_hold():
    cycles = 5 * TURN
    stimulus = mute_probes(cycles)
    _, _, reference = mute_run(LOOPS | FAULT_MUTE, [], cycles, [], stimulus)
    single, _, once = mute_run(LOOPS | FAULT_MUTE, [], cycles, [1300], stimulus)
    double, _, twice = mute_run(LOOPS | FAULT_MUTE, [], cycles, [1300, 1500], stimulus)
    check(once == twice and single.capture_last1 == double.capture_last1, "second fault while muted changed something")

    # Clear fault_mute without a rearm
    later = [(COMMIT_AT, 4 * TURN), (CONTROL, LOOPS)]
    model, _, outputs = mute_run(LOOPS | FAULT_MUTE, later, cycles, [1300], stimulus)
    compare_mute(outputs, reference, range(1301, cycles), "fault_mute cleared without a rearm")
    check(model.muted and not model.shadow.fault_mute, "mute ended without a rearm")

    # Fault while frozen sets the mute once fault_mute is in effect
    later = [(COMMIT_AT, 3 * TURN), (CONTROL, LOOPS | FAULT_MUTE)]
    _, _, reference = mute_run(LOOPS, later, cycles, [], stimulus)
    _, _, outputs = mute_run(LOOPS, later, cycles, [1300, 1600], stimulus)
    compare_mute(outputs, reference, range(1601, cycles), "fault while frozen")
    return "a second fault, and a commit that clears fault_mute, leave the mute; a fault while frozen sets it"


def test_mute_restart():
    cycles = 6 * TURN
    first = LOOPS | FAULT_MUTE
    held = COMB_ENABLE | FF_ENABLE | POLAR_ENABLE | FAULT_MUTE
    registers = [(KP, pair(0, 0)), (DRIVE_LIMIT, 32767)]

    def driven(later):
        base, plant = fault_loop(first)
        _, _, outputs = simulate(base + registers + later, cycles, plant, [1300])
        return outputs

    # Release in the same commit that clears pi_enable
    boundary = 5 * TURN
    single = driven([(COMMIT_AT, boundary), (CONTROL, held | CAPTURE_REARM)])
    carried = [max(abs(i), abs(q)) for _, i, q in single[boundary + 2:boundary + 8]]
    check(min(carried[:3]) >= 32000 and max(carried[3:]) < 32000,
          f"drive of samples b - 6 to b - 1 {carried}, expected three saturated")

    # Restart in two commits
    double = driven([(COMMIT_AT, boundary - TURN), (CONTROL, held),
                     (COMMIT_AT, boundary), (CONTROL, first | CAPTURE_REARM)])
    restarted = [max(abs(i), abs(q)) for _, i, q in double[boundary + 2:boundary + 8]]
    check(max(restarted) < 32000, f"drive after a two-commit restart {restarted}")
    return f"one commit drives {carried[:3]} first, two commits {restarted[:3]}"


def test_mute_late_restart():
    held = COMB_ENABLE | FF_ENABLE | POLAR_ENABLE | FAULT_MUTE
    fault = 1300

    def first_turn(mute_turns, first_control, release_control, faults=(fault,)):
        base, plant = fault_loop(LOOPS | FAULT_MUTE)
        first = (fault // TURN + 1 + mute_turns) * TURN
        release = first + TURN
        later = [(COMMIT_AT, first), (CONTROL, first_control), (COMMIT_AT, release), (CONTROL, release_control)]
        _, _, outputs = simulate(base + later, release + 2 * TURN, plant, list(faults))
        window = [max(abs(i), abs(q)) for _, i, q in outputs[release + 2:release + 2 + TURN]]
        return sum(window) / TURN, sum(1 for value in window if value >= 7000)

    # First commit at the boundary after the fault, against the same turn without a fault
    reference, reference_limit = first_turn(0, LOOPS | FAULT_MUTE, LOOPS | FAULT_MUTE, ())
    prompt, prompt_limit = first_turn(0, held, LOOPS | FAULT_MUTE | CAPTURE_REARM)
    check(prompt <= 1.1 * reference and prompt_limit <= reference_limit,
          f"mean drive {prompt:.0f} with {prompt_limit} samples at the limit after a prompt restart, "
          f"{reference:.0f} and {reference_limit} without a fault")

    # First commit 20 turns late: the tables and averages learned from the undriven cavity
    late, at_limit = first_turn(20, held, LOOPS | FAULT_MUTE | CAPTURE_REARM)
    check(at_limit == TURN, f"{at_limit} samples at the limit after a late restart, where the tables drive all {TURN}")

    # The same late restart with the comb and feedforward terms off
    bare, bare_limit = first_turn(20, held, PI_ENABLE | POLAR_ENABLE | FAULT_MUTE | CAPTURE_REARM)
    check(bare_limit < TURN // 10, f"{bare_limit} samples at the limit with the comb and feedforward terms off")
    return (f"mean drive in the first turn {prompt:.0f} after a prompt restart ({reference:.0f} without a fault), "
            f"{late:.0f} with all {at_limit} at the limit 20 turns late, {bare:.0f} with the terms off")


def test_control_mask():
    model = llrf_model.Llrf()
    model.write(CONTROL, 0xFFFF_FFFF)
    check(model.staged[CONTROL] == 0x33F, f"CONTROL stages {model.staged[CONTROL]:x}")
    model.commit()
    check(model.staged[CONTROL] == 0x3F and model.pending.fault_mute == 1 and model.pending_rearm,
          "commit kept a command bit or lost fault_mute")
    return "CONTROL keeps bits 9:8 and 5:0, and a commit clears arm and capture_rearm"


TESTS = [
    ("CORDIC accuracy", test_cordic_accuracy),
    ("CORDIC full scale", test_cordic_full_scale),
    ("R3 polar correction", test_r3_polar),
    ("R3 learning input", test_r3_tables),
    ("R8 dithered average", test_r8_dither),
    ("R12 learning delay", test_r12_learning),
    ("R7 latency", test_r7_latency),
    ("R16 turn-length sweep", test_r16_turn_length_sweep),
    ("Mute edges", test_mute_edges),
    ("Fault with fault_mute clear", test_mute_clear),
    ("Fault at a commit boundary", test_mute_boundary),
    ("Fault at the rearm edge", test_mute_rearm_edge),
    ("Mute held", test_mute_hold),
    ("Two-commit restart", test_mute_restart),
    ("Late restart", test_mute_late_restart),
    ("CONTROL mask", test_control_mask),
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
