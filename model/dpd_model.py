from typing import NamedTuple

import numpy as np

import dpd_arith as arith
import dpd_packets as pk
from dpd_arith import (FRAME, SLOTS, TRAIN_CAPTURE, rnd, sat, forward, inverse, equalize, output_round, pd_index,
                       predistort, block_datapath, train, bitrev5, forward_input_index, forward_output_bin,
                       inverse_output_index, stage_orders)

__all__ = ["LATENCY", "NotGiven", "Stimulus", "simulate", "rnd", "sat", "forward", "inverse", "equalize",
           "output_round", "pd_index", "predistort", "block_datapath", "train", "bitrev5", "forward_input_index",
           "forward_output_bin", "inverse_output_index", "stage_orders"]

LATENCY = 169
RESET_DEPTH = 3
SETTLE = 64
TRAIN_BOUND = 32000
RUN_CYCLES = {2: 16139, 3: 22059, 4: 30071}
FIRST_CHECK = RESET_DEPTH + 1

ERROR_STROBE = 1 << 0
ERROR_OVERFLOW = 1 << 1
ERROR_SHORT = 1 << 2
ERROR_WRITE_DROP = 1 << 3
ERROR_ARM_DROP = 1 << 4
ERROR_PACKET_DROP = 1 << 5


class NotGiven(NamedTuple):
    """A training RAM word left by a run that a reset ended. Its value is not known, but every read of the same
    address returns it until the next arm."""
    arm: int
    address: int


# STIMULUS

class Stimulus:
    FIELDS = ("rst_n", "blk_strobe", "smp_valid", "smp_i", "smp_q", "cfg_valid", "cfg_sop", "cfg_data",
              "fb_valid", "fb_i", "fb_q", "scan_en")

    # When set, a run whose feedback capture ends last clears busy exactly RUN_CYCLES after the last
    # feedback sample, and otherwise within TRAIN_BOUND
    exact_runs = False

    def __init__(self, edges, inst_id):
        self.edges = edges
        self.inst_id = inst_id
        for name in self.FIELDS:
            setattr(self, name, np.zeros(edges, dtype=np.int64))
        self.rst_n[:] = 1

    def extend(self, edges):
        for name in self.FIELDS:
            old = getattr(self, name)
            new = np.zeros(edges, dtype=np.int64)
            if name == "rst_n":
                new[:] = 1
            new[:len(old)] = old[:edges]
            setattr(self, name, new)
        self.edges = edges

    def reset(self, first_low, first_high):
        self.rst_n[first_low:first_high] = 0

    def strobes(self, first, last, period=FRAME, skip=()):
        for edge in range(first, min(last, self.edges), period):
            if edge not in skip:
                self.blk_strobe[edge] = 1

    def sample(self, edge, real, imag):
        assert not self.smp_valid[edge], edge
        self.smp_valid[edge] = 1
        self.smp_i[edge] = int(real)
        self.smp_q[edge] = int(imag)

    def feedback(self, edge, real, imag):
        self.fb_valid[edge] = 1
        self.fb_i[edge] = int(real)
        self.fb_q[edge] = int(imag)

    def send(self, edge, words, sop_first=True):
        """Drives words on consecutive edges from edge and returns the first free edge after them."""
        for offset, word in enumerate(words):
            assert not self.cfg_valid[edge + offset], edge + offset
            self.cfg_valid[edge + offset] = 1
            self.cfg_sop[edge + offset] = int(offset == 0 and sop_first)
            self.cfg_data[edge + offset] = word & 0xFFFF
        return edge + len(words)


# REGISTERS WITH UNCERTAIN UPDATE TIMES

PROBES = (0, 1, 0x15, 0x2A, 0x3F, 0x80, 254, 255, 0xFFFF)


class Register:
    """A register whose updates each land after some edge within [low, high]."""

    def __init__(self, name, saturate=None):
        self.name = name
        self.saturate = saturate
        self.events = []

    def add(self, low, high, op, arg=0):
        self.events.append((low, high, op, arg))

    def apply(self, value, op, arg):
        if op == "set":
            return value | arg
        if op == "clear":
            return value & ~arg
        if op == "assign":
            return arg
        if op == "inc":
            return min(value + 1, self.saturate)
        raise ValueError(op)

    def cut(self, edge):
        """A reset at edge: an update still due lands before it or not at all."""
        self.events = [(low, min(high, edge - 1), op, arg) for low, high, op, arg in self.events]

    def value(self, edge):
        """Value held just before edge (after edge - 1), and whether it is settled."""
        value = 0
        settled = True
        for low, high, op, arg in sorted(self.events, key=lambda item: item[0]):
            if high <= edge - 1:
                value = self.apply(value, op, arg)
            elif low <= edge - 1:
                settled = False
        return value, settled

    def conflicts(self):
        found = []
        events = sorted(self.events, key=lambda item: item[0])
        for i, first in enumerate(events):
            for second in events[i + 1:]:
                if second[0] > first[1]:
                    break
                commute = all(self.apply(self.apply(v, first[2], first[3]), second[2], second[3])
                              == self.apply(self.apply(v, second[2], second[3]), first[2], first[3])
                              for v in PROBES)
                if not commute:
                    found.append(f"{self.name}: updates {first} and {second} may land in either order")
        return found


# TABLES

class Tables:
    def __init__(self, mem_taps):
        self.mem_taps = mem_taps
        self.coef = np.zeros((2, 2, 32), dtype=np.int64)
        self.coef_loaded = np.zeros((2, 32), dtype=bool)
        self.gain = np.zeros((2, mem_taps, 2, 128), dtype=np.int64)
        self.gain_loaded = np.zeros((2, mem_taps, 128), dtype=bool)

    def write(self, table_set, table, index, real, imag):
        if table == 0:
            self.coef[table_set, :, index] = (real, imag)
            self.coef_loaded[table_set, index] = True
        else:
            self.gain[table_set, table - 1, :, index] = (real, imag)
            self.gain_loaded[table_set, table - 1, index] = True

    def loaded(self, table_set):
        return bool(self.coef_loaded[table_set].all() and self.gain_loaded[table_set].all())


# CYCLE-LEVEL PORT MODEL

class Result:
    def __init__(self):
        self.dac = []
        self.cfg = []
        self.problems = []
        self.blocks = []
        self.trainings = []
        self.interrupted = []
        self.latched = []
        self.resets = []
        self.realignments = []
        self.reads = []
        self.stats = {}
        self.pd_indices = set()
        self.pd_inputs = []
        self.dropped_samples = []


class Macro:
    def __init__(self, stim, mem_taps=3):
        self.stim = stim
        self.mem_taps = mem_taps
        self.result = Result()
        self.tables = Tables(mem_taps)
        self.outputs = {}
        self.in_reset = False
        self.reset_state()
        self.ram_capture = None
        self.ram_result = None
        self.ram_given = True
        self.arms = 0

    def reset_state(self):
        names = ("active", "pending", "busy", "done", "aligned", "error", "drop", "lag", "fb_delay")
        if not hasattr(self, "registers"):
            self.registers = {name: Register(name, 255 if name == "drop" else None) for name in names}
        self.running = False
        self.phase = 0
        self.block = None
        self.previous_slots = None
        self.history_real = []
        self.history_imag = []
        self.latched_set = 0
        self.swap = None
        self.engine = None
        self.packet = None

    def reg(self, name, edge):
        value, settled = self.registers[name].value(edge)
        if not settled:
            self.result.problems.append(f"edge {edge}: {name} is not settled")
        return value

    def event(self, name, low, op, arg=0, exact=False):
        self.registers[name].add(low, low if exact else low + SETTLE, op, arg)

    def error(self, edge, bit):
        self.event("error", edge, "set", bit)

    # MAIN LOOP

    def run(self):
        for edge in range(self.stim.edges):
            self.step(edge)
        for register in self.registers.values():
            self.result.problems.extend(register.conflicts())
        for edge in sorted(self.outputs):
            source, real, imag = self.outputs[edge]
            if edge >= self.stim.edges:
                self.result.problems.append(f"output at edge {edge} after the last stimulus edge")
            self.result.dac.append((edge, source, real, imag))
        if self.result.cfg and self.result.cfg[-1][0] >= self.stim.edges:
            self.result.problems.append("chain word after the last stimulus edge")
        if self.engine is not None and self.engine["state"] != "computing":
            self.result.problems.append("training engine still capturing at the end")
        return self.result

    def internal_reset(self, edge):
        if edge < RESET_DEPTH:
            return True
        return self.stim.rst_n[edge - RESET_DEPTH] == 0

    def step(self, edge):
        stim = self.stim
        self.inst_id = stim.inst_id
        self.capture_output(edge)
        if self.internal_reset(edge):
            if not self.in_reset:
                self.enter_reset(edge)
            self.in_reset = True
            return
        self.in_reset = False
        if stim.fb_valid[edge]:
            self.capture_feedback(edge, int(stim.fb_i[edge]), int(stim.fb_q[edge]))
        self.check_capture_complete(edge)
        if self.swap is not None and self.swap.get("done") == edge:
            self.complete_swap(edge)
        self.timebase(edge)
        if stim.smp_valid[edge]:
            self.accept_sample(edge, int(stim.smp_i[edge]), int(stim.smp_q[edge]))
        if stim.cfg_valid[edge] or self.packet is not None:
            self.chain(edge, bool(stim.cfg_valid[edge]), bool(stim.cfg_sop[edge]), int(stim.cfg_data[edge]))

    def enter_reset(self, edge):
        self.result.resets.append(edge)
        self.discard_outputs(edge + 1)
        self.end_training(edge)
        for name, register in self.registers.items():
            register.cut(edge)
            register.add(edge, edge, "assign", 0)
        self.reset_state()

    def end_training(self, edge):
        # A run that may not have written all its results by the reset leaves both RAMs undefined
        engine = self.engine
        if engine is None or (engine["state"] == "computing" and edge > engine["complete"] + TRAIN_BOUND):
            return
        self.ram_given = False
        self.result.interrupted.append(dict(edge=edge, state=engine["state"], arm=engine["arm"]))
        if engine["state"] == "computing":
            self.result.trainings[-1]["interrupted"] = edge

    def discard_outputs(self, first):
        for out_edge in [t for t in self.outputs if t >= first]:
            del self.outputs[out_edge]

    # TIMEBASE

    def timebase(self, edge):
        strobe = bool(self.stim.blk_strobe[edge])
        kind = None
        if not self.running:
            if strobe:
                self.running = True
                self.phase = 0
                kind = "first"
                self.event("aligned", edge, "assign", 1, exact=True)
        else:
            self.phase = (self.phase + 1) % FRAME
            if self.phase == 0:
                kind = "natural"
            elif strobe:
                kind = "realign"
                self.phase = 0
        if kind is None:
            return
        if kind == "natural":
            self.close_block(edge)
        if kind == "realign":
            self.realign(edge)
        if self.swap is not None and self.swap.get("latched") is None and edge >= self.swap["limit"]:
            self.swap["latched"] = edge
            self.swap["done"] = edge + LATENCY
            self.latched_set = self.swap["set"]
            self.result.latched.append(("swap", edge, self.swap["set"]))
        if kind == "realign" and self.swap is not None and self.swap.get("latched") is not None:
            self.complete_swap(edge)
        if self.engine is not None and self.engine["state"] == "armed" and edge >= self.engine["limit"]:
            self.latch_arm(edge)
        restart = kind in ("first", "realign")
        if restart:
            self.previous_slots = np.zeros(SLOTS, dtype=complex)
            self.history_real = []
            self.history_imag = []
        self.block = {"start": edge, "set": self.latched_set, "samples": [], "restart": restart}

    def realign(self, edge):
        # Outputs the DAC would sample at edge + 3 or later are discarded; those at edge + 1 and edge + 2
        # are already past the point where the registered strobe can reach them
        self.result.realignments.append(edge)
        self.discard_outputs(edge + 3)
        self.error(edge, ERROR_STROBE)

    def complete_swap(self, edge):
        self.event("active", edge, "assign", self.swap["set"], exact=True)
        self.event("pending", edge, "assign", 0, exact=True)
        self.swap = None

    # SAMPLES AND BLOCKS

    def accept_sample(self, edge, real, imag):
        if not self.running:
            self.result.dropped_samples.append((edge, "idle"))
            return
        samples = self.block["samples"]
        if len(samples) >= SLOTS:
            self.result.dropped_samples.append((edge, "overflow"))
            self.error(edge, ERROR_OVERFLOW)
            return
        samples.append((edge, real, imag))

    def close_block(self, edge):
        block = self.block
        samples = block["samples"]
        if 1 <= len(samples) < SLOTS:
            self.error(edge - 1, ERROR_SHORT)
        slots = np.zeros(SLOTS, dtype=complex)
        for slot, (_, real, imag) in enumerate(samples):
            slots[slot] = complex(real, imag)
        block["slots"] = slots
        self.result.blocks.append(block)
        if samples:
            self.process_block(block, self.previous_slots, slots)
        self.previous_slots = slots

    def process_block(self, block, previous_slots, slots):
        table_set = block["set"]
        tables = self.tables
        if not tables.loaded(table_set):
            self.result.problems.append(f"block at {block['start']} reads set {table_set}, which is not fully loaded")
        stats = {}
        z_real, z_imag = block_datapath(previous_slots, slots, tables.coef[table_set, 0], tables.coef[table_set, 1], stats)
        count = len(block["samples"])
        keep = self.mem_taps - 1
        past_real = self.history_real[-keep:] if keep else []
        past_imag = self.history_imag[-keep:] if keep else []
        x_real = np.array(past_real + list(z_real[:count]), dtype=np.int64)
        x_imag = np.array(past_imag + list(z_imag[:count]), dtype=np.int64)
        rows = len(x_real)
        gain_real = [np.repeat(tables.gain[table_set, m, 0][None, :], rows, axis=0) for m in range(self.mem_taps)]
        gain_imag = [np.repeat(tables.gain[table_set, m, 1][None, :], rows, axis=0) for m in range(self.mem_taps)]
        out_real, out_imag = predistort(x_real, x_imag, gain_real, gain_imag, stats)
        block["stats"] = stats
        for key, saturated in stats.items():
            self.result.stats[key] = self.result.stats.get(key, 0) + saturated
        out_real = out_real[len(past_real):]
        out_imag = out_imag[len(past_real):]
        self.history_real.extend(int(v) for v in z_real[:count])
        self.history_imag.extend(int(v) for v in z_imag[:count])
        block["z"] = (z_real[:count].copy(), z_imag[:count].copy())
        block["out"] = (out_real.copy(), out_imag.copy())
        for slot, (source, _, _) in enumerate(block["samples"]):
            xr, xi = int(z_real[slot]), int(z_imag[slot])
            self.result.pd_indices.add(int(pd_index(xr, xi)))
            self.result.pd_inputs.append((source, xr, xi))
            self.outputs[source + LATENCY] = (source, int(out_real[slot]), int(out_imag[slot]))

    # TRAINING ENGINE

    def latch_arm(self, edge):
        delay = self.reg("fb_delay", edge + 1)
        self.engine.update(state="capturing", boundary=edge, output_start=edge + LATENCY,
                           feedback_start=edge + LATENCY + delay, delay=delay, y=[], fb=[], y_edges=[], fb_edges=[])
        self.result.latched.append(("arm", edge, delay))

    def capture_output(self, edge):
        engine = self.engine
        if engine is None or engine["state"] != "capturing" or edge not in self.outputs:
            return
        if edge >= engine["output_start"] and len(engine["y"]) < TRAIN_CAPTURE:
            source, real, imag = self.outputs[edge]
            engine["y"].append((real, imag))
            engine["y_edges"].append(edge)

    def capture_feedback(self, edge, real, imag):
        engine = self.engine
        if engine is None or engine["state"] != "capturing":
            return
        if edge >= engine["feedback_start"] and len(engine["fb"]) < TRAIN_CAPTURE:
            engine["fb"].append((real, imag))
            engine["fb_edges"].append(edge)

    def check_capture_complete(self, edge):
        engine = self.engine
        if engine is None or engine["state"] != "capturing":
            return
        if len(engine["y"]) < TRAIN_CAPTURE or len(engine["fb"]) < TRAIN_CAPTURE:
            return
        complete = max(engine["y_edges"][-1], engine["fb_edges"][-1])
        y = np.array(engine["y"], dtype=np.int64)
        fb = np.array(engine["fb"], dtype=np.int64)
        lag, words = train(y[:, 0], y[:, 1], fb[:, 0], fb[:, 1], self.mem_taps)
        engine.update(state="computing", complete=complete, lag=lag, words=words)
        low, high = complete, complete + TRAIN_BOUND
        written = self.run_written(engine)
        if written is not None:
            low = high = written
        engine["written"] = written
        for name, value in (("busy", 0), ("done", 1), ("lag", lag & 0xFFFF)):
            self.registers[name].add(low, high, "assign", value)
        self.ram_capture = (y, fb)
        self.ram_result = words
        self.ram_given = True
        self.result.trainings.append(dict(engine))

    def run_written(self, engine):
        """Edge after which busy is low and the results are readable, for an exact run; None otherwise.

        The run time counts from the edge at which the port samples the last feedback sample. It holds only
        when the output capture has ended two or more edges before, because otherwise the two captures
        compete for the capture RAM's port."""
        if not self.stim.exact_runs:
            return None
        output_last = engine["y_edges"][-1]
        feedback_last = engine["fb_edges"][-1]
        if output_last + 2 > feedback_last:
            return None
        return feedback_last + RUN_CYCLES[self.mem_taps]

    # CONFIGURATION CHAIN

    def emit(self, edge, sop, data):
        self.result.cfg.append((edge + 1, int(sop), data if isinstance(data, NotGiven) else data & 0xFFFF))

    def drop(self, low, high=None):
        high = low if high is None else high
        self.registers["drop"].add(low, high + SETTLE, "inc")
        self.registers["error"].add(low, high + SETTLE, "set", ERROR_PACKET_DROP)

    def chain(self, edge, valid, sop, data):
        packet = self.packet
        if packet is not None and (not valid or sop):
            self.end_packet(edge, cut=True)
            packet = None
        if not valid:
            return
        if sop:
            self.start_packet(edge, data)
            return
        if packet is None:
            # every stray word counts as one dropped packet
            self.drop(edge)
            self.emit(edge, 0, data)
            return
        packet["received"] += 1
        position = packet["received"]
        packet["words"].append(data)
        out = data
        if packet["answer"]:
            if position == 1:
                packet["address"] = data & 0xFFF
                out = data | (0x8000 if packet["busy"] else 0)
            elif position > pk.PAD_WORDS + 1:
                slot = position - pk.PAD_WORDS - 2
                out = self.read_word((packet["address"] + slot) & 0xFFF, edge, packet["busy"])
                self.result.reads.append((edge, (packet["address"] + slot) & 0xFFF, out))
        if packet["opcode"] == pk.TABLE_WRITE and position == 1 and packet["addressed"] and not packet["bad"]:
            table = data >> 13
            index = data & 0x7F
            if table > self.mem_taps or (table == 0 and index >= 32):
                packet["bad"] = edge
        self.emit(edge, 0, out)
        if position == packet["length"]:
            self.end_packet(edge, cut=False)

    def start_packet(self, edge, data):
        opcode = data >> 13
        broadcast = bool((data >> 12) & 1)
        target = (data >> 10) & 3
        answered = bool((data >> 9) & 1)
        length = data & 0x1FF
        # Opcodes 0, 6 and 7 still frame their payload by the length, but have no effect even when cut.
        addressed = opcode in (1, 2, 3, 4, 5) and (broadcast or target == self.inst_id)
        if opcode == pk.READ:
            bad = length < pk.PAD_WORDS + 2
        elif opcode in pk.LENGTHS:
            bad = length != pk.LENGTHS[opcode]
        else:
            bad = False
        answer = opcode == pk.READ and not broadcast and target == self.inst_id and not answered and not bad
        # bit 15 of the address word is set whenever the engine is busy, even for a read of registers only
        busy = False
        if answer:
            busy, settled = self.registers["busy"].value(edge)
            if not settled:
                self.result.problems.append(f"read header at {edge}: busy is not settled")
            busy = bool(busy)
        self.packet = {"start": edge, "opcode": opcode, "length": length, "addressed": addressed,
                       "bad": edge if (bad and addressed) else None, "answer": answer, "busy": busy,
                       "received": 0, "words": []}
        self.emit(edge, 1, data | (0x200 if answer else 0))
        if length == 0:
            self.end_packet(edge, cut=False)

    def end_packet(self, edge, cut):
        packet = self.packet
        self.packet = None
        if not packet["addressed"]:
            return
        if packet["bad"] is not None:
            self.drop(packet["bad"], edge)
            return
        if cut:
            self.drop(edge)
            return
        self.apply_packet(edge, packet)

    def apply_packet(self, edge, packet):
        opcode = packet["opcode"]
        words = packet["words"]
        if opcode == pk.TABLE_WRITE:
            if self.reg("pending", edge):
                self.error(edge, ERROR_WRITE_DROP)
                return
            shadow = 1 - self.reg("active", edge)
            table = words[0] >> 13
            index = words[0] & 0x7F
            real = int(arith.sign_extend(words[1], 14))
            imag = int(arith.sign_extend(words[2], 14))
            self.tables.write(shadow, table, index, real, imag)
        elif opcode == pk.SWAP:
            if self.reg("pending", edge):
                self.error(edge, ERROR_WRITE_DROP)
                return
            self.event("pending", edge, "assign", 1, exact=True)
            self.swap = {"set": words[0] & 1, "limit": edge + 4 - self.inst_id, "sent": edge}
        elif opcode == pk.ARM:
            if self.reg("busy", edge):
                self.error(edge, ERROR_ARM_DROP)
                return
            self.event("busy", edge, "assign", 1, exact=True)
            self.event("done", edge, "assign", 0, exact=True)
            self.arms += 1
            self.engine = {"state": "armed", "limit": edge + 4 - self.inst_id, "sent": edge, "arm": self.arms}
        elif opcode == pk.REGISTER_WRITE:
            address = words[0] & 0xFFF
            if address == pk.FB_DELAY:
                self.event("fb_delay", edge, "assign", words[1] & 0xFF, exact=True)
            elif address == pk.ERROR_CLEAR:
                self.event("error", edge, "clear", words[1] & 0x3F, exact=True)
                if words[1] & ERROR_PACKET_DROP:
                    self.event("drop", edge, "assign", 0, exact=True)

    def read_word(self, address, edge, busy):
        if 0x400 <= address < 0xA00:
            if busy:
                return 0
            if self.ram_capture is None:
                self.result.problems.append(f"read of training RAM address {address:#x} at {edge} before any run")
                return 0
            if not self.ram_given:
                return NotGiven(self.arms, address)
            if address < 0x800:
                y, fb = self.ram_capture
                data = y if address < 0x600 else fb
                return int(data[(address & 0x1FF) >> 1, address & 1]) & 0xFFFF
            word = (address - 0x800) >> 2
            if word >= len(self.ram_result):
                return 0
            real, imag = self.ram_result[word]
            value = real if (address & 3) < 2 else imag
            return (value >> (16 * (address & 1))) & 0xFFFF
        if address == pk.STATUS:
            return (self.reg("active", edge) | self.reg("pending", edge) << 1 | self.reg("busy", edge) << 2
                    | self.reg("done", edge) << 3 | self.reg("aligned", edge) << 4)
        if address == pk.ERROR:
            return self.reg("error", edge)
        if address == pk.DROP_COUNT:
            return self.reg("drop", edge)
        if address == pk.LAG:
            return self.reg("lag", edge)
        if address == pk.INFO:
            return (self.mem_taps << 8) | self.inst_id
        if address == pk.FB_DELAY:
            return self.reg("fb_delay", edge)
        return 0


def simulate(stimulus, mem_taps=3):
    """Expected DAC outputs (edge, source edge, i, q) and chain words (edge, sop, data) for a stimulus."""
    return Macro(stimulus, mem_taps).run()
