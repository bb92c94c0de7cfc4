import os
import sys

import numpy as np
import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import dpd_arith as arith
import dpd_packets as pk
import gen_cases as gen
from dpd_model import LATENCY, ERROR_OVERFLOW, RUN_CYCLES, NotGiven, Stimulus, simulate

SQRT_HALF = np.sqrt(0.5)
TAPS = 3  # the design's MEM_TAPS, the model's default


def gaussian_frames(count, seed, dbfs=-12.0):
    rng = np.random.default_rng(seed)
    values = gen.gaussian(rng, count * 32, dbfs).reshape(count, 32)
    return 2 * values.real.astype(np.int64), 2 * values.imag.astype(np.int64)


# ERROR BOUNDS

def stage_bounds(real, imag, inverse, errors, twiddles=None):
    """Per-position bound on |computed - exact| after the five stages.

    The exact reference uses exp(-j 2 pi phi / 32) (conjugated in the inverse) and no rounding, so its result
    is fft/4 or 32 ifft/8. Each stage adds the rounding of its outputs and the quantization of the specified
    twiddles, and carries the input errors through the butterfly. twiddles selects the table the transform
    under test uses, while the bound always assumes the specified one.
    """
    trace = []
    arith.transform(real, imag, inverse, twiddles=twiddles, trace=trace)
    entering = [(np.asarray(real), np.asarray(imag))] + trace[:-1]
    spec_real, spec_imag = arith.TWIDDLES
    sign = 1 if inverse else -1
    bound = np.array(errors, dtype=float)
    scaled_stages = 3 if inverse else 2
    for stage in range(1, 6):
        half = 1 << (5 - stage)
        top = np.array([p for p in range(32) if not p & half])
        bottom = top + half
        phi = (top % half) * (1 << (stage - 1))
        quantized = (spec_real[phi] + 1j * spec_imag[phi] * (-1 if inverse else 1)) / 8192
        exact = np.exp(sign * 2j * np.pi * phi / 32)
        scale = 0.5 if stage <= scaled_stages else 1.0
        x_real, x_imag = entering[stage - 1]
        diff = np.abs((x_real[..., top] - x_real[..., bottom]) + 1j * (x_imag[..., top] - x_imag[..., bottom]))
        carried = bound[..., top] + bound[..., bottom]
        rounding = 2 * SQRT_HALF * 0.5
        trivial = (phi == 0) | (phi == 8)
        new = np.empty_like(bound)
        new[..., top] = scale * carried + (rounding if scale < 1 else 0.0)
        new[..., bottom] = (scale * (np.abs(quantized) * carried + np.abs(quantized - exact) * (diff + carried))
                            + np.where(trivial & (scale == 1.0), 0.0, rounding))
        bound = new
    return bound


def forward_check(real, imag, twiddles=None):
    """Largest excess of |X - fft/4| over its bound; at most 0 for a correct transform."""
    x_real, x_imag = arith.forward(real, imag, twiddles=twiddles)
    reference = np.fft.fft(real + 1j * imag, axis=-1) / 4
    bound = stage_bounds(real, imag, False, np.zeros(real.shape), twiddles)[..., arith.bitrev5(np.arange(32))]
    return np.max(np.abs(x_real + 1j * x_imag - reference) - bound), np.abs(x_real + 1j * x_imag - reference).max()


def round_trip_check(real, imag, twiddles=None):
    """Largest excess of the port-level round-trip error over its bound, with unit coefficients."""
    stats = {}
    order = arith.bitrev5(np.arange(32))
    x_real, x_imag = arith.forward(real, imag, twiddles=twiddles, stats=stats)
    forward_bound = stage_bounds(real, imag, False, np.zeros(real.shape), twiddles)[..., order]
    c_real, c_imag = gen.unit_coefficients()
    e_real, e_imag = arith.equalize(x_real, x_imag, c_real, c_imag, stats)
    assert np.array_equal(e_real, x_real) and np.array_equal(e_imag, x_imag)
    y_real, y_imag = arith.inverse(e_real, e_imag, twiddles=twiddles, stats=stats)
    inverse_bound = stage_bounds(e_real, e_imag, True, forward_bound, twiddles)[..., order]
    z_real, z_imag = arith.output_round(y_real, y_imag, stats)
    assert not any(stats.values()), stats
    error = np.abs((z_real + 1j * z_imag) - (real + 1j * imag) / 2)
    return np.max(error - (inverse_bound / 2 + SQRT_HALF)), error.max()


# ROUNDING AND SATURATION

def test_rounding_ties_away_from_zero():
    assert list(arith.rnd([3, -3, 1, -1, 2, -2, 5, -5, 6, -6], 1)) == [2, -2, 1, -1, 1, -1, 3, -3, 3, -3]
    assert list(arith.rnd([2, -2, 1, -1, 6, -6], 2)) == [1, -1, 0, 0, 2, -2]
    assert list(arith.sat([8191, 8192, -8192, -8193], 14)) == [8191, 8191, -8192, -8192]


def test_twiddles():
    real, imag = arith.TWIDDLES
    assert (real[0], imag[0]) == (8192, 0)
    assert (real[8], imag[8]) == (0, -8192)
    others = [p for p in range(16) if p not in (0, 8)]
    assert max(np.abs(real[others]).max(), np.abs(imag[others]).max()) == 8035


# TRANSFORMS

def test_forward_matches_fft():
    real, imag = gaussian_frames(400, 1)
    excess, worst = forward_check(real, imag)
    print(f"forward: largest error {worst:.2f} LSB")
    assert excess <= 1e-9


def test_inverse_matches_ifft():
    real, imag = gaussian_frames(400, 2)
    stats = {}
    y_real, y_imag = arith.inverse(real, imag, stats=stats)
    assert not any(stats.values())
    reference = 32 * np.fft.ifft(real + 1j * imag, axis=-1) / 8
    bound = stage_bounds(real, imag, True, np.zeros(real.shape))[..., arith.bitrev5(np.arange(32))]
    error = np.abs(y_real + 1j * y_imag - reference)
    print(f"inverse: largest error {error.max():.2f} LSB")
    assert np.all(error <= bound + 1e-9)


def test_round_trip_returns_frame():
    real, imag = gaussian_frames(400, 3)
    excess, worst = round_trip_check(real, imag)
    print(f"round trip: largest port error {worst:.2f} LSB")
    assert excess <= 1e-9


def test_round_trip_rejects_one_wrong_twiddle():
    real, imag = gaussian_frames(50, 4)
    bad_real, bad_imag = (table.copy() for table in arith.TWIDDLES)
    bad_real[3], bad_imag[3] = arith.TWIDDLES[0][5], arith.TWIDDLES[1][5]
    assert round_trip_check(real, imag)[0] <= 1e-9
    assert round_trip_check(real, imag, (bad_real, bad_imag))[0] > 0
    assert forward_check(real, imag, (bad_real, bad_imag))[0] > 0


def test_stream_orders():
    times = range(32)
    forward_in = [arith.forward_input_index(t) for t in times]
    forward_out = [arith.forward_output_bin(t) for t in times]
    inverse_out = [arith.inverse_output_index(t) for t in times]
    for order in (forward_in, forward_out, inverse_out):
        assert sorted(order) == list(range(32))
    assert forward_out == [arith.inverse_input_bin(t) for t in times]
    assert inverse_out == forward_in
    for inverse, first, last in ((False, forward_in, [arith.bitrev5(k) for k in forward_out]),
                                 (True, forward_out, [arith.bitrev5(n) for n in inverse_out])):
        orders = arith.stage_orders(inverse)
        assert orders[0] == first and orders[4] == last
        for stage, order in enumerate(orders, start=1):
            half = 1 << (5 - stage)
            for t in range(0, 32, 2):
                assert not order[t] & half and order[t + 1] == order[t] + half


def test_exchange_buffer_lengths():
    for inverse, lengths in ((False, [7, 3, 1, 15]), (True, [15, 1, 3, 7])):
        orders = arith.stage_orders(inverse)
        for stage in range(4):
            position_time = {p: t for t, p in enumerate(orders[stage])}
            moved = [abs(position_time[p] - t) for t, p in enumerate(orders[stage + 1])]
            assert max(moved) == lengths[stage]


def test_output_buffer_wait():
    leave = {arith.inverse_output_index(t): t for t in range(32)}
    waits = [leave[8 + j] - j for j in range(24)]
    assert max(waits) == 23
    assert [j for j, wait in enumerate(waits) if wait == 23] == [1, 3, 5, 7]


# HEADROOM

def tone(amplitude, bin_index, phase):
    n = np.arange(32)
    value = amplitude * np.exp(1j * (2 * np.pi * bin_index * n / 32 + phase))
    return (2 * arith.round_half_away(value.real).astype(np.int64),
            2 * arith.round_half_away(value.imag).astype(np.int64))


def forward_saturations(amplitude, phases):
    count = 0
    for bin_index in range(32):
        for phase in phases:
            stats = {}
            arith.forward(*tone(amplitude, bin_index, phase), stats=stats)
            count += stats["forward"]
    return count


def test_headroom_tone():
    phases = np.linspace(0, 2 * np.pi, 64, endpoint=False)
    assert forward_saturations(511, phases) == 0
    assert forward_saturations(512, [np.pi / 8, np.pi / 4]) == 0
    stats = {}
    x_real, _ = arith.forward(*tone(512, 4, 0.0), stats=stats)
    assert stats["forward"] > 0 and x_real[4] == 8191
    assert forward_saturations(520, [0.0]) > 0
    print("tone: 511 never saturates, 512 saturates on an axis (16 * 512 = 8192), 512 off the axes does not")


def test_headroom_traffic():
    real, imag = gaussian_frames(20000, 5)
    stats = {}
    x_real, x_imag = arith.forward(real, imag, stats=stats)
    peak = max(np.abs(x_real).max(), np.abs(x_imag).max())
    print(f"-12 dBFS rms Gaussian traffic, 20000 frames: peak forward output {peak} of 8191")
    assert stats["forward"] == 0 and peak < 8191


# PREDISTORTER

def test_index_corners():
    assert arith.pd_index(2047, 0) == 127
    assert arith.pd_index(0, -2047) == 127
    assert arith.pd_index(-2048, -2048) == 127
    assert arith.pd_index(2047, 2047) == 127
    assert arith.pd_index(181, 0) == 0 and arith.pd_index(182, 0) == 1
    assert arith.pd_index(2031, 0) == 125 and arith.pd_index(2040, 0) == 127


def test_predistorter_taps_and_history():
    gains = gen.memory_gains(3, 1.0, (4.0, 4.0))
    rng = np.random.default_rng(6)
    x = gen.gaussian(rng, 40)
    rows = len(x)
    table_real = [np.repeat(gains[m, 0][None, :], rows, axis=0) for m in range(3)]
    table_imag = [np.repeat(gains[m, 1][None, :], rows, axis=0) for m in range(3)]
    out_real, out_imag = arith.predistort(x.real.astype(int), x.imag.astype(int), table_real, table_imag)
    for n in range(rows):
        acc = 0
        for m in range(3):
            if n - m >= 0:
                xr, xi = int(x[n - m].real), int(x[n - m].imag)
                index = min(xr * xr + xi * xi, (1 << 22) - 1) >> 15
                acc += complex(xr, xi) * complex(int(gains[m, 0, index]), int(gains[m, 1, index]))
        assert (out_real[n], out_imag[n]) == (int(arith.rnd(int(acc.real), 12)), int(arith.rnd(int(acc.imag), 12)))
    unity = [np.repeat(t[None, :], rows, axis=0) for t in gen.unity_gains(3)[:, 0]]
    zero = [np.zeros((rows, 128), dtype=np.int64)] * 3
    same_real, same_imag = arith.predistort(x.real.astype(int), x.imag.astype(int), unity, zero)
    assert np.array_equal(same_real, x.real) and np.array_equal(same_imag, x.imag)


# TRAINING

def plain_training(y, fb, mem_taps):
    def accumulate(terms):
        total = 0
        for term in terms:
            total = max(min(total + term, 2 ** 31 - 1), -2 ** 31)
        return total

    def rnd(value, shift):
        return (abs(value) + (1 << (shift - 1))) >> shift if value >= 0 else -((-value + (1 << (shift - 1))) >> shift)

    def sat12(value):
        return max(min(value, 2047), -2048)

    best, lag = None, None
    for l in range(-16, 17):
        r = [accumulate([y[n][0] * fb[n + l][0] + y[n][1] * fb[n + l][1] for n in range(16, 240)]),
             accumulate([y[n][1] * fb[n + l][0] - y[n][0] * fb[n + l][1] for n in range(16, 240)])]
        metric = (r[0] >> 16) ** 2 + (r[1] >> 16) ** 2
        if best is None or metric > best:
            best, lag = metric, l

    def phi(k, j):
        zr, zi = fb[j + lag]
        energy = min(rnd(zr * zr + zi * zi, 11), 4095)
        for _ in range(k):
            zr, zi = sat12(rnd(zr * energy, 11)), sat12(rnd(zi * energy, 11))
        return zr, zi

    window = range(16 + mem_taps - 1, 240)
    columns = [[phi(k, n - m) for n in window] for k in range(3) for m in range(mem_taps)]
    words = []
    for i in range(len(columns)):
        for j in range(i, len(columns)):
            words.append((accumulate([a[0] * b[0] + a[1] * b[1] for a, b in zip(columns[i], columns[j])]),
                          accumulate([a[0] * b[1] - a[1] * b[0] for a, b in zip(columns[i], columns[j])])))
    for i in range(len(columns)):
        words.append((accumulate([a[0] * y[n][0] + a[1] * y[n][1] for a, n in zip(columns[i], window)]),
                      accumulate([a[0] * y[n][1] - a[1] * y[n][0] for a, n in zip(columns[i], window)])))
    return lag, words


@pytest.mark.parametrize("true_lag", [-16, 5, 16])
def test_training_sums(true_lag):
    rng = np.random.default_rng(40 + true_lag)
    stream = gen.gaussian(rng, 300, -6.0)
    y = np.stack([stream.real[20:276], stream.imag[20:276]], axis=1).astype(np.int64)
    fb_real, fb_imag = gen.power_amplifier(stream.real[20 - true_lag:276 - true_lag],
                                           stream.imag[20 - true_lag:276 - true_lag])
    fb = np.stack([fb_real, fb_imag], axis=1)
    fb[0], fb[255] = (2047, -2048), (-2048, 2047)
    lag, words = arith.train(y[:, 0], y[:, 1], fb[:, 0], fb[:, 1], 3)
    assert lag == true_lag
    assert len(words) == 54
    expected_lag, expected = plain_training(y.tolist(), fb.tolist(), 3)
    assert (lag, words) == (expected_lag, expected)


def test_misread_lag_search():
    metrics = [100] * 33
    metrics[9] = 0x2659
    metrics[22] = 7946
    assert int(np.argmax(metrics)) - 16 == -7
    assert gen.misread_lag(metrics, 13) == gen.misread_lag(metrics, 13, alternate=True) == 6
    metrics[22], metrics[21] = 100, 7946
    assert gen.misread_lag(metrics, 13) == 5 and gen.misread_lag(metrics, 13, alternate=True) == -7


def test_lag_search_tie_goes_to_smaller_lag():
    y = np.zeros((256, 2), dtype=np.int64)
    fb = np.zeros((256, 2), dtype=np.int64)
    y[20], y[30], fb[30] = (900, -300), (900, -300), (1500, 700)
    lag, metrics = arith.lag_search(y[:, 0], y[:, 1], fb[:, 0], fb[:, 1])
    assert lag == 0 and metrics[16] == metrics[26] == max(metrics) > 0
    assert gen.window_lag_search(y[:, 0], y[:, 1], fb[:, 0], fb[:, 1], arith.SUM_FIRST) == 0
    y[20] = (930, -300)
    assert arith.lag_search(y[:, 0], y[:, 1], fb[:, 0], fb[:, 1])[0] == 10
    # y[15] lies before the window, so its lag scores nothing
    y[15] = (2000, 0)
    assert arith.lag_search(y[:, 0], y[:, 1], fb[:, 0], fb[:, 1])[1][15 + 16] == 0


def test_basis_saturation_limits():
    real, imag = np.array(gen.LIMIT_MARKS).T
    orders = arith.basis(real, imag)
    assert orders[1][0][0] == orders[2][0][0] == -2047
    assert orders[1][1][3] == orders[2][1][3] == -2048
    assert orders[1][0][6] == 2047 and orders[2][0][9] == 2047
    assert gen.basis_limits(real, imag) == [gen.LIMIT_VALUES, gen.LIMIT_VALUES]


def test_tied_feedback_hits_the_metric_steps():
    rng = np.random.default_rng(77)
    stream = gen.gaussian(rng, 256)
    y = np.stack([stream.real, stream.imag], axis=1).astype(np.int64)
    fb, targets = gen.tied_feedback(y, -9, 2, 221)
    assert np.abs(fb).max() <= 2047
    assert {lag: gen.pair_correlation(y, fb, lag) for lag in (-9, 2)} == targets
    found, metrics = arith.lag_search(y[:, 0], y[:, 1], fb[:, 0], fb[:, 1])
    assert found == -9 and metrics[-9 + 16] == metrics[2 + 16] == 221 ** 2 + 1
    assert sorted(metrics)[-3] < 221 ** 2 // 2


# CYCLE-LEVEL PORT MODEL

def loaded_case(inst_id=0, name="model"):
    case = gen.Case(name, inst_id, 4000, TAPS, 11)
    start = gen.prologue(case, gen.unit_coefficients(), gen.unity_gains(TAPS))
    return case, start


def test_latency_for_every_pattern():
    case, start = loaded_case()
    patterns = [gen.FRONT, gen.END, gen.THREE_IN_FOUR, list(range(23)), gen.FRONT, [0, 31], gen.END]
    for b, phases in enumerate(patterns):
        case.samples(start + 32 * b, phases, gen.gaussian(case.rng, len(phases)))
    result = simulate(case.stim)
    assert not result.problems
    sources = list(np.flatnonzero(case.stim.smp_valid))
    assert [source for _, source, *_ in result.dac] == sources
    assert all(edge == source + LATENCY for edge, source, *_ in result.dac)
    for edge, source, real, imag in result.dac:
        assert (real, imag) == (case.stim.smp_i[source], case.stim.smp_q[source]) or \
            max(abs(real - case.stim.smp_i[source]), abs(imag - case.stim.smp_q[source])) <= 3


def test_predistorter_history_spans_blocks():
    case = gen.Case("model", 0, 4000, TAPS, 12)
    start = gen.prologue(case, gen.fir_coefficients([1.0, 0.1j]), gen.memory_gains(TAPS, 1.0, (4.0, 4.0)))
    case.block_traffic(start, 6, [gen.FRONT, gen.END, list(range(23))])
    result = simulate(case.stim)
    assert not result.problems
    x_real = np.array([xr for _, xr, _ in result.pd_inputs])
    x_imag = np.array([xi for _, _, xi in result.pd_inputs])
    gains = gen.memory_gains(TAPS, 1.0, (4.0, 4.0))
    rows = len(x_real)
    out_real, out_imag = arith.predistort(x_real, x_imag, [np.repeat(gains[m, 0][None, :], rows, axis=0) for m in range(TAPS)],
                                          [np.repeat(gains[m, 1][None, :], rows, axis=0) for m in range(TAPS)])
    assert [(real, imag) for _, _, real, imag in result.dac] == list(zip(out_real.tolist(), out_imag.tolist()))


def test_packet_passes_with_one_cycle_delay():
    stim = Stimulus(200, 1)
    stim.reset(0, 8)
    words = pk.table_write(2, 17, 100, -100, target=3)
    stim.send(50, words)
    result = simulate(stim)
    assert result.cfg == [(51 + i, int(i == 0), word) for i, word in enumerate(words)]


@pytest.mark.parametrize("inst_id", [0, 3])
def test_swap_latches_at_limit(inst_id):
    for offset, latched in ((0, 0), (1, 32)):
        stim = Stimulus(800, inst_id)
        stim.reset(0, 8)
        stim.strobes(36, 800)
        boundary = 36 + 32 * 8
        last = boundary - 4 + inst_id + offset
        stim.send(last - 1, pk.swap(1, target=inst_id))
        result = simulate(stim)
        assert result.latched == [("swap", boundary + latched, 1)]
        status_edges = {edge: data for edge, sop, data in result.cfg}
        assert status_edges[last + 1] == 1


def test_reset_window():
    case, start = loaded_case(2)
    case.block_traffic(start, 16, [gen.THREE_IN_FOUR])
    low, high = start + 300, start + 310
    case.stim.reset(low, high)
    case.send(pk.register_write(pk.FB_DELAY, 9, 2), at=low)
    case.send(pk.read(pk.FB_DELAY, 1, target=2)[:1], at=high + 2)
    case.read(pk.FB_DELAY, 1, at=high + 3)
    result = simulate(case.stim)
    window = range(low + 4, high + 4)
    assert not [d for d in result.dac if d[0] in window]
    assert [c[0] for c in result.cfg if low <= c[0] <= high + 5] == [low + 1, low + 2, low + 3, high + 4, high + 5]
    assert all(source >= high + 3 for edge, source, *_ in result.dac if edge >= low + 4)
    assert any(edge == low + 3 for edge, *_ in result.dac)
    assert gen.read_values(result, high + 3, 1) == [0]


def test_realignment_discards_and_restarts():
    case, start = loaded_case(1)
    case.block_traffic(start, 12, [gen.THREE_IN_FOUR_SHIFTED])
    realign = start + 32 * 6 + 20
    case.stim.blk_strobe[realign] = 1
    case.stim.blk_strobe[start + 32 * 7:] = 0
    case.stim.strobes(realign + 32, 4000)
    result = simulate(case.stim)
    assert result.realignments == [realign]
    kept = {source for _, source, *_ in result.dac}
    assert all(s + LATENCY <= realign + 2 for s in kept if s < realign)
    assert not [s for s in kept if realign + 2 - LATENCY < s < realign]


def test_fb_delay_held_from_latch():
    case, start = loaded_case(0)
    case.send(pk.register_write(pk.FB_DELAY, 40, 0), at=start + 4)
    boundary = start + 64
    case.send(pk.arm(0), at=boundary - 4)
    assert case.send(pk.register_write(pk.FB_DELAY, 200, 0), at=boundary - 1) == boundary + 1
    case.block_traffic(start, 24, [gen.THREE_IN_FOUR])
    for edge in range(boundary, 3600):
        case.stim.feedback(edge, edge % 7, -(edge % 5))
    result = simulate(case.stim)
    assert not result.problems, result.problems
    training = result.trainings[0]
    assert training["delay"] == 40 and training["fb_edges"][0] == boundary + LATENCY + 40


def test_unsettled_read_is_reported():
    case, start = loaded_case(0)
    case.samples(start, list(range(25)), gen.gaussian(case.rng, 25))
    case.read(pk.ERROR, 1, at=start + 30)
    result = simulate(case.stim)
    assert any("error is not settled" in problem for problem in result.problems)
    case, start = loaded_case(0)
    case.samples(start, list(range(25)), gen.gaussian(case.rng, 25))
    header = case.read(pk.ERROR, 1, at=start + 24 + 64)
    result = simulate(case.stim)
    assert not result.problems and gen.read_values(result, header, 1) == [ERROR_OVERFLOW]


def test_reset_ends_training_run():
    case, start = loaded_case(1)
    boundary = gen.boundary_at_or_after(case.cursor + 64)
    result = gen.armed_run(case, TAPS, boundary, 5)
    complete = result.trainings[-1]["complete"]
    case.stim.reset(complete + 100, complete + 101)
    after = complete + 101 + 3
    reads = [case.read(pk.RESULT, 8, at=after), case.read(pk.STATUS, 4), case.read(pk.RESULT, 8)]
    second = gen.boundary_at_or_after(case.cursor + 64)
    case.send(pk.arm(1), at=second - 3)
    case.stim.reset(second + LATENCY + 20, second + LATENCY + 22)
    later = case.read(pk.RESULT, 8, at=second + LATENCY + 40)
    result = simulate(case.stim)
    assert not result.problems
    assert [item["state"] for item in result.interrupted] == ["computing", "capturing"]
    first, status, again = (gen.read_values(result, edge, slots) for edge, slots in zip(reads, (8, 4, 8)))
    assert first == again == [NotGiven(1, pk.RESULT + i) for i in range(8)]
    assert status[0] & 0xC == 0 and status[1:] == [0, 0, 0]
    assert gen.read_values(result, later, 8) == [NotGiven(2, pk.RESULT + i) for i in range(8)]


def armed_capture(exact, feedback_start):
    case, start = loaded_case(0)
    case.stim.extend(start + 24000)
    case.stim.strobes(36, start + 24000)
    case.stim.exact_runs = exact
    boundary = start + 64
    case.block_traffic(start, 14, [gen.THREE_IN_FOUR])
    case.send(pk.arm(0), at=boundary - 4)
    for j in range(300):
        case.stim.feedback(boundary + LATENCY + feedback_start + j, j % 50, -j % 40)
    return case


@pytest.mark.parametrize("feedback_start", [0, 200])
def test_exact_run_time(feedback_start):
    case = armed_capture(True, feedback_start)
    training = simulate(case.stim).trainings[0]
    feedback_last = training["fb_edges"][-1]
    if feedback_start == 0:
        # the output capture ends last, so the run keeps the bound
        assert training["y_edges"][-1] > feedback_last and training["written"] is None
        return
    written = training["written"]
    assert written == feedback_last + RUN_CYCLES[TAPS]
    busy = case.read(pk.RESULT, 1, at=written)
    idle = case.read(pk.RESULT, 1, at=written + 1 + pk.PAD_WORDS + 2)
    result = simulate(case.stim)
    assert not result.problems
    words = {edge: data for edge, sop, data in result.cfg}
    assert words[busy + 2] & 0x8000 and not words[idle + 2] & 0x8000
    assert gen.read_values(result, idle, 1) == [result.trainings[0]["words"][0][0] & 0xFFFF]

    # without the option the same read falls inside the bound and is reported
    case = armed_capture(False, feedback_start)
    case.read(pk.RESULT, 1, at=written + 1 + pk.PAD_WORDS + 2)
    assert any("busy is not settled" in problem for problem in simulate(case.stim).problems)
