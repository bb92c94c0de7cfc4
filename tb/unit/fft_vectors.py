#!/usr/bin/env python3
import pathlib
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))
import dpd_arith  # noqa: E402

GENERATED = "// Written by tb/unit/fft_vectors.py\n"
OUT = ROOT / "tests" / "cases" / "unit_fft"
FRAME = 32


def word(real, imag):
    return ((int(real) & 0x3FFF) << 14) | (int(imag) & 0x3FFF)


def write(name, frames):
    with open(OUT / name, "w") as handle:
        handle.write(GENERATED)
        for real, imag in frames:
            for n in range(FRAME):
                handle.write(f"{word(real[n], imag[n]):07x}\n")


def tone(amplitude, bin_number):
    n = np.arange(FRAME)
    phase = 2 * np.pi * bin_number * n / FRAME
    real = dpd_arith.round_half_away(amplitude * np.cos(phase)).astype(np.int64)
    imag = dpd_arith.round_half_away(amplitude * np.sin(phase)).astype(np.int64)
    return 2 * real, 2 * imag


def main():
    rng = np.random.default_rng(20251)
    inputs = []

    # Frames as the framer delivers them: port samples shifted left by one
    for _ in range(24):
        inputs.append((2 * rng.integers(-2048, 2048, FRAME), 2 * rng.integers(-2048, 2048, FRAME)))
    for _ in range(8):
        inputs.append((2 * rng.integers(-256, 256, FRAME), 2 * rng.integers(-256, 256, FRAME)))

    # Full 14-bit range, including values the framer never makes, for saturation and rounding ties
    for _ in range(16):
        inputs.append((rng.integers(-8192, 8192, FRAME), rng.integers(-8192, 8192, FRAME)))
    for value in (8191, -8192):
        inputs.append((np.full(FRAME, value), np.full(FRAME, -1 - value)))
    inputs.append((np.where(np.arange(FRAME) % 2 == 0, 8191, -8192), np.full(FRAME, 8191)))
    inputs.append((np.zeros(FRAME, dtype=np.int64), np.zeros(FRAME, dtype=np.int64)))
    impulse = np.zeros(FRAME, dtype=np.int64)
    impulse[5] = 8191
    inputs.append((impulse, -impulse))

    # Bin-centred tones at the headroom limit and one step above it
    for amplitude, bin_number in ((512, 3), (511, 3), (600, 3), (2047, 0), (1024, 31), (512, 16)):
        inputs.append(tone(amplitude, bin_number))

    forward_out = [dpd_arith.forward(real, imag) for real, imag in inputs]

    # Frames that saturate nowhere follow numpy.fft scaled by 1/4 within the rounding of five stages
    for real, imag in inputs:
        stats = {}
        x_real, x_imag = dpd_arith.forward(real, imag, stats=stats)
        error = np.max(np.abs(x_real + 1j * x_imag - np.fft.fft(real + 1j * imag) / 4))
        if sum(stats.values()) == 0 and error > 8:
            raise SystemExit(f"forward transform departs from numpy.fft by {error:.1f}")

    # Inverse: random bins and the forward outputs (unit coefficients)
    bins = []
    for _ in range(24):
        bins.append((rng.integers(-8192, 8192, FRAME), rng.integers(-8192, 8192, FRAME)))
    bins.extend(forward_out)
    inverse_out = [dpd_arith.inverse(real, imag) for real, imag in bins]

    OUT.mkdir(parents=True, exist_ok=True)
    write("forward_in.hex", inputs)
    write("forward_out.hex", forward_out)
    write("inverse_in.hex", bins)
    write("inverse_out.hex", inverse_out)
    with open(OUT / "counts.svh", "w") as handle:
        handle.write(GENERATED)
        handle.write(f"localparam int FORWARD_FRAMES = {len(inputs)};\n")
        handle.write(f"localparam int INVERSE_FRAMES = {len(bins)};\n")

    # Round trip through unit coefficients returns every frame that saturates nowhere within rounding
    worst = 0
    checked = 0
    for real, imag in inputs:
        stats = {}
        x_real, x_imag = dpd_arith.forward(real, imag, stats=stats)
        y_real, y_imag = dpd_arith.inverse(x_real, x_imag, stats=stats)
        if sum(stats.values()) == 0:
            checked += 1
            worst = max(worst, int(np.max(np.abs(y_real - real))), int(np.max(np.abs(y_imag - imag))))
    print(f"round trip: {checked} frames without saturation, largest error {worst} in 14-bit units")
    if checked < 10 or worst > 8:
        raise SystemExit("round trip check failed")


if __name__ == "__main__":
    main()
