#!/usr/bin/env python3
import pathlib
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))
import dpd_arith  # noqa: E402

GENERATED = "// Written by tb/unit/datapath_vectors.py\n"
OUT = ROOT / "tests" / "cases" / "unit_datapath"
FRAME = 32
SLOTS = 24
PD_IN_DELAY = 156
SEED = 7


class Scenario:
    def __init__(self, rng):
        self.rng = rng
        self.strobe = set()
        self.valid = {}
        self.reset = set()

    def samples(self, edges, amplitude):
        for edge in edges:
            real = int(self.rng.integers(-amplitude, amplitude))
            imag = int(self.rng.integers(-amplitude, amplitude))
            self.valid[edge] = (real, imag)

    def pattern(self, kind):
        if kind == "front":
            return list(range(24))
        if kind == "end":
            return list(range(8, 32))
        if kind == "three_in_four":
            return [p for p in range(32) if p % 4 != 3]
        if kind == "random":
            return sorted(self.rng.choice(32, 24, replace=False).tolist())
        if kind == "short":
            return sorted(self.rng.choice(32, int(self.rng.integers(1, 24)), replace=False).tolist())
        if kind == "empty":
            return []
        if kind == "overflow":
            return sorted(self.rng.choice(32, 28, replace=False).tolist())
        if kind == "every":
            return list(range(32))
        if kind == "last":
            return [31]
        raise ValueError(kind)

    def blocks(self, start, kinds, missing=()):
        edge = start
        for number, kind in enumerate(kinds):
            if number not in missing:
                self.strobe.add(edge)
            amplitude = int(self.rng.choice([300, 600, 1024, 2047]))
            self.samples([edge + p for p in self.pattern(kind)], amplitude)
            edge += FRAME
        return edge


def build_scenario(rng):
    s = Scenario(rng)
    s.reset.update(range(6))

    # Samples before the first strobe are dropped
    s.samples(range(10, 30, 3), 2047)
    edge = s.blocks(45, ["front", "end", "three_in_four", "random", "front", "short", "empty", "end", "overflow",
                         "random", "front", "last", "three_in_four", "end", "random", "front", "every", "end"],
                    missing=(4, 9))

    # Realignment at phase 13 in traffic
    s.samples(range(edge, edge + 13), 500)
    edge = s.blocks(edge + 13, ["front", "end", "three_in_four", "random", "end", "front", "random",
                                "three_in_four", "end"])

    # Two realignments five edges apart
    s.samples(range(edge, edge + 7), 500)
    s.strobe.add(edge + 7)
    s.samples(range(edge + 7, edge + 12), 500)
    edge = s.blocks(edge + 12, ["end", "front", "random", "three_in_four", "end", "front", "end"])

    # Reset for four cycles at phase 20 in traffic, then a new alignment
    s.samples(range(edge, edge + 32), 500)
    s.reset.update(range(edge + 20, edge + 24))
    edge = s.blocks(edge + 41, ["front", "end", "random", "three_in_four", "end", "front", "end", "overflow",
                                "random"])
    return s, edge + 200


def reference(s, cycles, coef, set_table):
    """Expected pd_in_* after every edge, by the block rules of the interface."""
    valid = np.zeros(cycles + PD_IN_DELAY + FRAME, dtype=np.int64)
    data = np.zeros((2, len(valid)), dtype=np.int64)
    boundary = np.zeros(len(valid), dtype=np.int64)
    restart = np.zeros(len(valid), dtype=np.int64)
    block_set = np.zeros(len(valid), dtype=np.int64)
    restarts = []
    counts = {"boundaries": 0, "realignments": 0, "overflows": 0, "short_blocks": 0}
    aligned = False
    phase = 0
    block = None
    previous = np.zeros(SLOTS, dtype=complex)
    boundaries = 0

    def close(block, previous):
        slots = np.zeros(SLOTS, dtype=complex)
        for slot, (_, real, imag) in enumerate(block["samples"]):
            slots[slot] = complex(real, imag)
        overlap = np.zeros(SLOTS, dtype=complex) if block["restart"] else previous
        table = block["set"]
        z_real, z_imag = dpd_arith.block_datapath(overlap, slots, coef[table, 0], coef[table, 1])
        for slot, (edge, _, _) in enumerate(block["samples"]):
            valid[edge + PD_IN_DELAY] = 1
            data[:, edge + PD_IN_DELAY] = (z_real[slot], z_imag[slot])
        return slots

    for edge in range(cycles):
        # A reset acting at edge + 1 drops this edge's transfers and idles the timebase
        if edge in s.reset:
            aligned = False
            block = None
            restarts.append(edge)
            continue
        kind = None
        if not aligned:
            if edge in s.strobe:
                aligned = True
                phase = 0
                kind = "first"
        else:
            phase = (phase + 1) % FRAME
            if phase == 0:
                kind = "natural"
                if 1 <= len(block["samples"]) < SLOTS:
                    counts["short_blocks"] += 1
            elif edge in s.strobe:
                phase = 0
                kind = "realign"
                restarts.append(edge)
                counts["realignments"] += 1
        if kind is not None:
            if kind == "natural":
                previous = close(block, previous)
            table = int(set_table[boundaries])
            boundaries += 1
            counts["boundaries"] += 1
            block = {"restart": kind != "natural", "set": table, "samples": []}
            boundary[edge + PD_IN_DELAY] = 1
            restart[edge + PD_IN_DELAY] = int(block["restart"])
            block_set[edge + PD_IN_DELAY] = table
        if edge in s.valid and aligned:
            if len(block["samples"]) < SLOTS:
                block["samples"].append((edge,) + s.valid[edge])
            else:
                counts["overflows"] += 1

    # Nothing from before a restart at edge R shows on pd_in after edge R + 1 or later
    for edge in restarts:
        valid[edge + 1:edge + PD_IN_DELAY] = 0
        boundary[edge + 1:edge + PD_IN_DELAY] = 0
    return valid, data, boundary, restart, block_set, counts


def main():
    rng = np.random.default_rng(SEED)
    s, cycles = build_scenario(rng)

    # Set 0 random, set 1 unit gain except a few bins at the extremes
    coef = np.zeros((2, 2, FRAME), dtype=np.int64)
    coef[0, 0] = rng.integers(-6000, 6001, FRAME)
    coef[0, 1] = rng.integers(-6000, 6001, FRAME)
    coef[1, 0] = 4096
    coef[1, 0, 5] = -8192
    coef[1, 1, 7] = 8191
    coef[1, 0, 9] = 3000
    coef[1, 1, 9] = -3000
    set_table = rng.integers(0, 2, 1024)

    valid, data, boundary, restart, block_set, counts = reference(s, cycles, coef, set_table)

    OUT.mkdir(parents=True, exist_ok=True)
    with open(OUT / "stimulus.hex", "w") as handle:
        handle.write(GENERATED)
        for edge in range(cycles):
            real, imag = s.valid.get(edge, (0, 0))
            word = (int(edge in s.reset) << 27) | (int(edge in s.strobe) << 26) | (int(edge in s.valid) << 25)
            word |= ((real & 0xFFF) << 12) | (imag & 0xFFF)
            handle.write(f"{word:07x}\n")
    with open(OUT / "expected.hex", "w") as handle:
        handle.write(GENERATED)
        for edge in range(cycles):
            word = (int(valid[edge]) << 28) | (int(boundary[edge]) << 27) | (int(restart[edge]) << 26)
            word |= (int(block_set[edge]) << 25) | ((int(data[0, edge]) & 0xFFF) << 12) | (int(data[1, edge]) & 0xFFF)
            handle.write(f"{word:08x}\n")
    with open(OUT / "coefficients.hex", "w") as handle:
        handle.write(GENERATED)
        for table in range(2):
            for k in range(FRAME):
                handle.write(f"{((int(coef[table, 0, k]) & 0x3FFF) << 14) | (int(coef[table, 1, k]) & 0x3FFF):07x}\n")
    with open(OUT / "sets.hex", "w") as handle:
        handle.write(GENERATED)
        for value in set_table:
            handle.write(f"{int(value)}\n")
    with open(OUT / "cycles.svh", "w") as handle:
        handle.write(GENERATED)
        handle.write(f"localparam int CYCLES = {cycles};\n")
        for name, value in counts.items():
            handle.write(f"localparam int EXPECTED_{name.upper()} = {value};\n")
    print(f"{cycles} cycles, {int(valid[:cycles].sum())} samples and {int(boundary[:cycles].sum())} boundaries on pd_in")


if __name__ == "__main__":
    main()
