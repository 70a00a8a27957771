#!/usr/bin/env python3
import argparse
import math
import sys
from collections import deque

import numpy as np

PERIOD_NS = 0.888
PCLK_NS = 5.0
LATENCY = 28
NOMINAL_THRESHOLDS = (-72, -48, -24, 0, 24, 48, 72)
RING_TABLE = (
    (0, 1, 3, 5),
    (1, 2, 4, 6),
    (3, 4, 5, 7),
    (5, 6, 7, 8),
)
RING_ENERGY = (2, 10, 18, 26, 34, 50, 58, 74, 98)

SPEC_SEARCH_COEFFS = (
    (31, 0), (31, 2), (31, 3), (31, 5), (30, 6), (30, 8), (30, 9), (29, 10),
    (29, 12), (28, 13), (27, 15), (27, 16), (26, 17), (25, 18), (24, 20), (23, 21),
    (22, 22), (21, 23), (20, 24), (18, 25), (17, 26), (16, 27), (15, 27), (13, 28),
    (12, 29), (10, 29), (9, 30), (8, 30), (6, 30), (5, 31), (3, 31), (2, 31),
)
SPEC_DEROT_COEFFS = (
    (63, 0), (63, 3), (63, 6), (62, 9), (62, 12), (61, 15), (60, 18), (59, 21),
    (58, 24), (57, 27), (56, 30), (54, 32), (52, 35), (51, 38), (49, 40), (47, 42),
    (45, 45), (42, 47), (40, 49), (38, 51), (35, 52), (32, 54), (30, 56), (27, 57),
    (24, 58), (21, 59), (18, 60), (15, 61), (12, 62), (9, 62), (6, 63), (3, 63),
)


class ModelError(Exception):
    pass


# number formats

def rnd(value, k):
    if k == 0:
        return value
    return (value + (1 << (k - 1))) >> k


def rnd0(x):
    # snap to the nearest ninth decimal first, so that exact halves such as 63*sin(30 degrees)
    # round up as the specification's rule says rather than by floating-point residue
    return math.floor(round(x, 9) + 0.5)


def sat_signed(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return min(max(value, low), high)


def sat_unsigned(value, bits):
    return min(max(value, 0), (1 << bits) - 1)


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def level_index(value, thresholds):
    return sum(1 for t in thresholds if value >= t)


def magnitude_index(k):
    return abs(2 * k - 7) >> 1


def ring_index(k_i, k_q):
    return RING_TABLE[magnitude_index(k_i)][magnitude_index(k_q)]


def scale_weight(log_prior, noise):
    return min(1023, rnd(log_prior * noise, 6))


class Arith:
    def __init__(self, phases_per_tile=4):
        if phases_per_tile not in (3, 4):
            raise ModelError("only P = 3 and P = 4 are supported")
        self.p = phases_per_tile
        self.search_phases = 8 * self.p
        self.full_turn = 32 * self.p
        self.search_coeffs = []
        for g in range(self.search_phases):
            theta = 2 * math.pi * g / self.full_turn
            self.search_coeffs.append((rnd0(31 * math.cos(theta)), rnd0(31 * math.sin(theta))))
        self.derot_quadrant = []
        for v in range(self.search_phases):
            phi = 2 * math.pi * v / self.full_turn
            self.derot_quadrant.append((rnd0(63 * math.cos(phi)), rnd0(63 * math.sin(phi))))
        self.derot_coeffs = []
        for u in range(self.full_turn):
            quarter, v = divmod(u, self.search_phases)
            c, s = self.derot_quadrant[v]
            for _ in range(quarter):
                c, s = -s, c
            self.derot_coeffs.append((c, s))
        self._build_search_tables()

    # search side

    @staticmethod
    def feeder(x):
        return sat_signed(rnd(x, 2), 6)

    def rotate(self, x_i, x_q, g):
        c, s = self.search_coeffs[g]
        return rnd(x_i * c + x_q * s, 3), rnd(x_q * c - x_i * s, 3)

    @staticmethod
    def slice_nominal(y):
        k = level_index(y, range(-72, 73, 24))
        return k, y - (24 * k - 84)

    def point_metric(self, x_i, x_q, g):
        y_i, y_q = self.rotate(x_i, x_q, g)
        k_i, e_i = self.slice_nominal(y_i)
        k_q, e_q = self.slice_nominal(y_q)
        return sat_unsigned(e_i * e_i + e_q * e_q, 12), ring_index(k_i, k_q)

    def _build_search_tables(self):
        shape = (self.search_phases, 64, 64)
        self.distance_table = np.zeros(shape, dtype=np.int64)
        self.ring_table = np.zeros(shape, dtype=np.int64)
        for g in range(self.search_phases):
            for a in range(64):
                for b in range(64):
                    d, r = self.point_metric(a - 32, b - 32, g)
                    self.distance_table[g, a, b] = d
                    self.ring_table[g, a, b] = r
        self.phase_axis = np.arange(self.search_phases)

    def block_metric(self, search_symbols, weights, stats=None):
        w = np.asarray(weights, dtype=np.int64)
        total = np.zeros(self.search_phases, dtype=np.int64)
        for x_i, x_q in search_symbols:
            a = x_i + 32
            b = x_q + 32
            d = self.distance_table[:, a, b]
            r = self.ring_table[:, a, b]
            raw = d + w[r]
            if stats is not None:
                stats["distance saturated"] += int(np.count_nonzero(d == 4095))
                stats["metric saturated"] += int(np.count_nonzero(raw > 4095))
            total += np.minimum(raw, 4095)
        return total

    def unwrap(self, u, idx):
        half = 4 * self.p
        d = ((idx - (u % self.search_phases) + half) % self.search_phases) - half
        return (u + d) % self.full_turn

    # de-rotation side

    def derotate(self, x_i, x_q, u):
        c, s = self.derot_coeffs[u]
        z_i = sat_signed(rnd(x_i * c + x_q * s, 6), 8)
        z_q = sat_signed(rnd(x_q * c - x_i * s, 6), 8)
        return z_i, z_q


# block data layout

def split_symbols(data):
    symbols = []
    for k in range(8):
        word = (data >> (16 * k)) & 0xFFFF
        symbols.append((to_signed(word >> 8, 8), to_signed(word, 8)))
    return symbols


def join_symbols(symbols):
    data = 0
    for k, (x_i, x_q) in enumerate(symbols):
        data |= (((x_i & 0xFF) << 8) | (x_q & 0xFF)) << (16 * k)
    return data


def pack_output(frame, phase, soft, hard):
    soft_bits = join_symbols(soft)
    hard_bits = 0
    for k, (l_i, l_q) in enumerate(hard):
        hard_bits |= ((l_i << 3) | l_q) << (6 * k)
    return {"frame": frame, "phase": phase, "soft": soft_bits, "hard": hard_bits}


# registers and profile words

ADDR_CTRL = 0x000
ADDR_STATUS = 0x004
ADDR_PROFILE = 0x008
ADDR_NOISE = 0x00C
ADDR_WINDOW = 0x400

STATUS_LOAD_BUSY = 1 << 0
STATUS_LOAD_WAIT = 1 << 1
STATUS_SWAP_WAIT = 1 << 2
STATUS_SWAP_ARMED = 1 << 3
STATUS_SWAP_LANDING = 1 << 4
STATUS_BANK = 1 << 5


def profile_word(log_prior, threshold_i=0, threshold_q=0):
    return (log_prior & 0xFFF) | ((threshold_i & 0xFF) << 16) | ((threshold_q & 0xFF) << 24)


def decode_profile(words, noise):
    weights = [scale_weight(w & 0xFFF, noise) for w in words]
    t_i = tuple(to_signed(words[j] >> 16, 8) for j in range(7))
    t_q = tuple(to_signed(words[j] >> 24, 8) for j in range(7))
    return weights, (t_i, t_q)


# case description

DATA, HOLD, RESET, GAPRUN, END = "data", "hold", "reset", "gaprun", "end"


class Row:
    __slots__ = ("kind", "valid", "frame", "data", "arg", "sustained")

    def __init__(self, kind, valid=0, frame=0, data=0, arg=0, sustained=0):
        self.kind = kind
        self.valid = valid
        self.frame = frame
        self.data = data
        self.arg = arg
        self.sustained = sustained


class Op:
    __slots__ = ("code", "addr", "wdata", "exp", "mask", "alt", "arg", "arg2", "err",
                 "alt_strict", "interruptible", "result")

    def __init__(self, code, addr=0, wdata=0, exp=None, mask=0xFFFFFFFF, alt=None, arg=0,
                 arg2=0, err=None, alt_strict=False, interruptible=False):
        self.code = code
        self.addr = addr
        self.wdata = wdata
        self.exp = exp
        self.mask = mask
        self.alt = alt
        self.arg = arg
        self.arg2 = arg2
        self.err = err
        self.alt_strict = alt_strict
        self.interruptible = interruptible
        self.result = None


WAITROW, TAG, IDLE, WRITE, READ, POLL, LINKWAIT = (
    "waitrow", "tag", "idle", "write", "read", "poll", "linkwait")
PRESET_ON, PRESET_OFF, XFER_RESET, RANDOM, FINISH = (
    "preset_on", "preset_off", "xfer_reset", "random", "finish")


# latencies of the crossing and the loader that every case must tolerate, in clk cycles
class Timing:
    def __init__(self, name, request_sync, ack_sync_pclk, load_cycles, start_delay,
                 link_pclk, pclk_offset, interrupted_performed, reset_cycles=17):
        self.name = name
        self.request_sync = request_sync
        self.ack_sync_pclk = ack_sync_pclk
        self.load_cycles = load_cycles
        self.start_delay = start_delay
        self.link_pclk = link_pclk
        self.pclk_offset = pclk_offset
        self.interrupted_performed = interrupted_performed
        self.reset_cycles = reset_cycles


TIMINGS = (
    Timing("early", request_sync=2, ack_sync_pclk=2, load_cycles=18, start_delay=1,
           link_pclk=6, pclk_offset=1.37 / PERIOD_NS, interrupted_performed=False),
    Timing("late", request_sync=4, ack_sync_pclk=3, load_cycles=40, start_delay=3,
           link_pclk=16, pclk_offset=3.61 / PERIOD_NS, interrupted_performed=True),
    Timing("middle", request_sync=3, ack_sync_pclk=2, load_cycles=28, start_delay=2,
           link_pclk=10, pclk_offset=0.40 / PERIOD_NS, interrupted_performed=True),
)


# clk domain

STAT_NAMES = ("feeder saturated", "feeder ties", "distance saturated", "metric saturated",
              "window saturated", "window all saturated", "window ties", "unwrap wraps",
              "de-rotation saturated", "de-rotation ties", "on a threshold", "swaps landed")


class Core:
    def __init__(self, arith):
        self.arith = arith
        self.sram = [None] * 256
        self.stats = dict.fromkeys(STAT_NAMES, 0)
        self.reset()

    def reset(self):
        self.banks = [[0] * 16, [0] * 16]
        self.thresholds = [(NOMINAL_THRESHOLDS, NOMINAL_THRESHOLDS)] * 2
        self.active = 0
        self.completed_swaps = 0
        self.profile = 0
        self.noise = 64
        self.in_progress = None
        self.waiting = []
        self.load_read_end = -1
        self.u = 0
        self.history = deque([None] * 5, maxlen=5)
        self.blocks = {}
        self.pending = {}

    # request queue

    def status(self):
        value = 0
        job = self.in_progress
        if job is not None:
            if job["kind"] == "load":
                value |= STATUS_LOAD_BUSY
            elif job["state"] == "armed":
                value |= STATUS_SWAP_ARMED
            else:
                value |= STATUS_SWAP_LANDING
        if "load" in self.waiting:
            value |= STATUS_LOAD_WAIT
        if "swap" in self.waiting:
            value |= STATUS_SWAP_WAIT
        if self.completed_swaps & 1:
            value |= STATUS_BANK
        return value

    def request(self, kinds, cycle, timing):
        if any(k in self.waiting for k in kinds):
            return True
        for kind in kinds:
            if self.in_progress is None and not self.waiting:
                self.start(kind, cycle + timing.start_delay, timing)
            else:
                self.waiting.append(kind)
        return False

    def start(self, kind, cycle, timing):
        if kind == "load":
            words = []
            for w in range(16):
                address = 16 * self.profile + w
                if self.sram[address] is None:
                    raise ModelError("load of profile %d reads unwritten word %d" % (self.profile, w))
                words.append(self.sram[address])
            weights, thresholds = decode_profile(words, self.noise)
            shadow = 1 - self.active
            self.banks[shadow] = weights
            self.thresholds[shadow] = thresholds
            self.in_progress = {"kind": "load", "done": cycle + timing.load_cycles}
            self.load_read_end = cycle + 16
        else:
            self.in_progress = {"kind": "swap", "state": "armed", "armed_at": cycle}

    def advance_queue(self, cycle, timing):
        job = self.in_progress
        if job is None:
            return
        finished = False
        if job["kind"] == "load" and cycle >= job["done"]:
            finished = True
        if job["kind"] == "swap" and job["state"] == "landing" and cycle >= job["done"]:
            self.completed_swaps += 1
            finished = True
        if finished:
            self.in_progress = None
            if self.waiting:
                self.start(self.waiting.pop(0), cycle + timing.start_delay, timing)

    def try_land(self, cycle):
        job = self.in_progress
        if job is None or job["kind"] != "swap" or job["state"] != "armed":
            return False
        if cycle < job["armed_at"]:
            return False
        job["state"] = "landing"
        return True

    # register file

    def access(self, write, address, wdata, cycle, timing):
        address &= 0xFFC
        if address == ADDR_CTRL:
            if not write:
                return 0, False
            kinds = []
            if wdata & 1:
                kinds.append("load")
            if wdata & 2:
                kinds.append("swap")
            if not kinds:
                return 0, False
            return 0, self.request(kinds, cycle, timing)
        if address == ADDR_STATUS:
            if write:
                return 0, True
            return self.status(), False
        if address == ADDR_PROFILE:
            if write:
                self.profile = wdata & 0xF
                return 0, False
            return self.profile, False
        if address == ADDR_NOISE:
            if write:
                self.noise = wdata & 0xFF
                return 0, False
            return self.noise, False
        if ADDR_WINDOW <= address < 0x800:
            index = (address - ADDR_WINDOW) >> 2
            if write:
                self.sram[index] = wdata & 0xFFFFFFFF
                return 0, False
            if self.sram[index] is None:
                raise ModelError("read of unwritten profile store word %d" % index)
            return self.sram[index], False
        return 0, True

    # datapath, one rising edge of clk

    def edge(self, cycle, valid, frame, data, timing):
        self.advance_queue(cycle, timing)
        entry = None
        if valid:
            symbols = split_symbols(data)
            landed = frame and self.try_land(cycle + 1)
            if landed:
                self.active = 1 - self.active
                self.in_progress["done"] = cycle + LATENCY + 1
            stats = self.stats
            for k in (0, 4):
                for v in symbols[k]:
                    stats["feeder saturated"] += int(rnd(v, 2) > 31)
                    stats["feeder ties"] += int(v % 4 == 2)
            stats["swaps landed"] += int(bool(landed))
            search = [tuple(self.arith.feeder(v) for v in symbols[0]),
                      tuple(self.arith.feeder(v) for v in symbols[4])]
            metric = self.arith.block_metric(search, self.banks[self.active], stats)
            entry = {"cycle": cycle, "frame": frame, "symbols": symbols, "metric": metric,
                     "bank": self.active, "landed": landed}
        self.history.append(entry)
        self.blocks[cycle] = entry
        centre = self.blocks.pop(cycle - 2, None)
        if centre is not None:
            window = np.zeros(self.arith.search_phases, dtype=np.int64)
            for slot in self.history:
                if slot is not None:
                    window += slot["metric"]
            stats = self.stats
            stats["window saturated"] += int(window.max() > 32767)
            stats["window all saturated"] += int(window.min() > 32767)
            window = np.minimum(window, 32767)
            stats["window ties"] += int(np.count_nonzero(window == window.min()) > 1)
            idx = int(np.argmin(window))
            previous = self.u
            self.u = self.arith.unwrap(self.u, idx)
            stats["unwrap wraps"] += int(abs(self.u - previous) > self.arith.full_turn // 2)
            t_i, t_q = self.thresholds[centre["bank"]]
            c, s = self.arith.derot_coeffs[self.u]
            soft = []
            hard = []
            for x_i, x_q in centre["symbols"]:
                for raw in (x_i * c + x_q * s, x_q * c - x_i * s):
                    stats["de-rotation ties"] += int(raw % 64 == 32)
                    stats["de-rotation saturated"] += int(not -128 <= rnd(raw, 6) <= 127)
                z_i, z_q = self.arith.derotate(x_i, x_q, self.u)
                stats["on a threshold"] += int(z_i in t_i) + int(z_q in t_q)
                soft.append((z_i, z_q))
                hard.append((level_index(z_i, t_i), level_index(z_q, t_q)))
            out = pack_output(centre["frame"], self.u, soft, hard)
            out["landed"] = centre["landed"]
            out["window"] = window
            self.pending[centre["cycle"] + LATENCY] = (centre["cycle"], out)
        return self.pending.pop(cycle, None)


# whole block: stream rows, resets and the APB master at transaction level

class Simulation:
    def __init__(self, arith, rows, ops, timing):
        self.arith = arith
        self.rows = rows
        self.ops = ops
        self.timing = timing
        self.core = Core(arith)
        self.pclk_ratio = PCLK_NS / PERIOD_NS

    # link between the two sides, in clk cycles
    def linked(self, time):
        if self.core_out is None or self.pclk_alive is None:
            return False
        return time >= max(self.core_out, self.pclk_alive) + self.timing.link_pclk * self.pclk_ratio

    def core_in_reset(self, time):
        return self.core_out is None or time < self.core_out

    def run(self, max_cycles=400000):
        t = self.timing
        core = self.core
        self.core_known = False
        self.core_out = None
        self.pclk_alive = None
        self.preset_low_since = None
        self.state_tag = 0
        self.apb_done = False
        self.apb_wait = None
        self.effects = []
        self.effect_count = 0
        self.pclk_edge = 0
        self.pclk_time = t.pclk_offset
        self.cycle = 0
        self.row_index = 0
        apb = self.apb_process()
        row_index = 0
        repeat = 0
        reset_history = deque([1, 1, 1], maxlen=3)
        reset_low_cycles = 0
        last_activity = 0
        outputs = {}
        driven = []
        cycle = 0
        while True:
            while self.pclk_time < cycle:
                self.step_apb(apb)
                self.pclk_edge += 1
                self.pclk_time = t.pclk_offset + self.pclk_edge * self.pclk_ratio
            self.cycle = cycle
            due = sorted(e for e in self.effects if e[0] <= cycle)
            for effect in due:
                self.effects.remove(effect)
                effect[2]()
            row = self.rows[row_index]
            self.row_index = row_index
            rst_n = 1
            valid = frame = data = 0
            advance = True
            if row.kind == DATA:
                valid, frame, data = row.valid, row.frame, row.data
            elif row.kind == HOLD:
                advance = self.state_tag >= row.arg
            elif row.kind == GAPRUN:
                repeat += 1
                advance = repeat >= row.arg
            elif row.kind == RESET:
                rst_n = 0
                valid, frame, data = row.valid, row.frame, row.data
                if row.arg:
                    advance = reset_low_cycles + 1 >= t.reset_cycles
            elif row.kind == END:
                advance = False
                if self.apb_done and cycle > last_activity + LATENCY + 4:
                    break
            else:
                raise ModelError("unknown row kind %s" % row.kind)
            driven.append((row_index, cycle))
            out = None
            if rst_n == 0:
                if self.core_out is not None:
                    self.core_out = None
                reset_low_cycles += 1
                core.reset()
                self.core_known = True
                reset_history.append(0)
            else:
                if reset_low_cycles:
                    self.core_out = cycle + 3
                reset_low_cycles = 0
                accepted = bool(valid) and all(reset_history) and self.core_known
                reset_history.append(1)
                out = core.edge(cycle, accepted, frame if accepted else 0, data, t)
            if out is not None:
                source_cycle, entry = out
                outputs[source_cycle] = entry
            if row.kind != END:
                last_activity = cycle
            if advance:
                row_index += 1
                repeat = 0
            cycle += 1
            if cycle > max_cycles:
                raise ModelError("model did not finish in %d cycles (row %d)" % (max_cycles, row_index))
        self.cycles = cycle
        return self.collect(driven, outputs)

    def collect(self, driven, outputs):
        cycles_of_row = {}
        for index, cycle in driven:
            cycles_of_row.setdefault(index, []).append(cycle)
        expected = []
        for index, row in enumerate(self.rows):
            produced = [outputs[c] for c in cycles_of_row.get(index, []) if c in outputs]
            if row.kind != DATA and row.kind != RESET and produced:
                raise ModelError("row %d of kind %s produced an output" % (index, row.kind))
            if len(produced) > 1:
                raise ModelError("row %d produced more than one output" % index)
            expected.append(produced[0] if produced else None)
        return expected

    # apb master, stepped on every rising edge of pclk

    def step_apb(self, apb):
        if self.apb_done:
            return
        wait = self.apb_wait
        if wait is not None:
            kind, value = wait
            if kind == "pclk" and self.pclk_edge < value:
                return
            if kind == "row" and self.row_index < value:
                return
        try:
            self.apb_wait = next(apb)
        except StopIteration:
            self.apb_done = True

    def schedule(self, time, action):
        self.effect_count += 1
        self.effects.append((math.ceil(time), self.effect_count, action))

    def transfer(self, write, address, wdata):
        t = self.timing
        yield ("pclk", self.pclk_edge + 1)
        if not self.linked(self.pclk_time):
            return 0, True, "unlinked"
        box = {}

        def perform():
            cycle = self.cycle
            window = ADDR_WINDOW <= (address & 0xFFC) < 0x800
            if window and cycle < self.core.load_read_end:
                self.schedule(self.core.load_read_end, perform)
                return
            if self.core_in_reset(cycle):
                box["lost"] = True
                return
            box["result"] = self.core.access(write, address, wdata, cycle, t)

        self.schedule(self.pclk_time + t.request_sync, perform)
        while "result" not in box and "lost" not in box:
            yield ("pclk", self.pclk_edge + 1)
            if not self.linked(self.pclk_time):
                box["lost"] = True
        if "lost" in box:
            return 0, True, True
        yield ("pclk", self.pclk_edge + t.ack_sync_pclk)
        if not self.linked(self.pclk_time):
            return 0, True, True
        rdata, err = box["result"]
        return rdata, err, False

    def interrupted(self, write, address, wdata):
        yield ("pclk", self.pclk_edge + 1)
        if self.timing.interrupted_performed and self.linked(self.pclk_time):
            self.core.access(write, address, wdata, self.cycle, self.timing)
        yield ("pclk", self.pclk_edge + 1)
        return 0, None, True

    def preset_assert(self):
        self.pclk_alive = None
        self.preset_low_since = self.pclk_edge

    def preset_release(self):
        self.pclk_alive = self.pclk_time + 2 * self.pclk_ratio

    def apb_process(self):
        for number, op in enumerate(self.ops):
            code = op.code
            if code == WAITROW:
                yield ("row", op.arg)
            elif code == TAG:
                self.state_tag = op.arg
            elif code == IDLE:
                yield ("pclk", self.pclk_edge + op.arg)
            elif code in (WRITE, READ, POLL, LINKWAIT):
                write = code == WRITE
                if code == LINKWAIT:
                    while not self.linked(self.pclk_time):
                        yield ("pclk", self.pclk_edge + 1)
                reads = 0
                while True:
                    if op.interruptible:
                        rdata, err, lost = yield from self.interrupted(write, op.addr, op.wdata)
                    else:
                        rdata, err, lost = yield from self.transfer(write, op.addr, op.wdata)
                        if lost:
                            raise ModelError("op %d (%s 0x%03x) is %s in the model"
                                             % (number, code, op.addr,
                                                "refused while not linked" if lost == "unlinked"
                                                else "lost to a reset"))
                    reads += 1
                    if code != POLL or (rdata & op.mask) == (op.exp & op.mask):
                        break
                    if reads >= op.arg:
                        raise ModelError("op %d: poll of 0x%03x did not reach 0x%x in %d reads"
                                         % (number, op.addr, op.exp, op.arg))
                    yield ("pclk", self.pclk_edge + 1)
                if write:
                    rdata = 0
                op.result = {"rdata": None if op.interruptible else rdata, "err": err}
                yield ("pclk", self.pclk_edge + 1)
            elif code == PRESET_ON:
                self.preset_assert()
                yield ("pclk", self.pclk_edge + 1)
            elif code == PRESET_OFF:
                yield ("pclk", self.preset_low_since + op.arg)
                self.preset_release()
                yield ("pclk", self.pclk_edge + 1)
            elif code == XFER_RESET:
                start = self.pclk_edge
                if self.timing.interrupted_performed and self.linked(self.pclk_time):
                    self.core.access(True, op.addr, op.wdata, self.cycle, self.timing)
                yield ("pclk", start + op.arg)
                self.preset_assert()
                yield ("pclk", self.preset_low_since + op.arg2)
                self.preset_release()
                op.result = {"rdata": None, "err": None}
                yield ("pclk", self.pclk_edge + 1)
            elif code == RANDOM:
                yield ("pclk", self.pclk_edge + op.arg)
            elif code == FINISH:
                return
            else:
                raise ModelError("unknown op %s" % code)


# self-tests

def self_test():
    failures = []

    def check(condition, text):
        if not condition:
            failures.append(text)

    four = Arith(4)
    three = Arith(3)
    check(tuple(four.search_coeffs) == SPEC_SEARCH_COEFFS, "search coefficients differ from the table")
    check(tuple(four.derot_quadrant) == SPEC_DEROT_COEFFS, "de-rotation coefficients differ from the table")
    for u in range(four.full_turn):
        phi = 2 * math.pi * u / four.full_turn
        direct = (rnd0(63 * math.cos(phi)), rnd0(63 * math.sin(phi)))
        check(direct == four.derot_coeffs[u], "quadrant rule differs from the formula at P=4 u=%d" % u)
        for value in (63 * math.cos(phi), 63 * math.sin(phi)):
            check(abs(abs(value - math.floor(value)) - 0.5) > 1e-6, "halfway coefficient at P=4 u=%d" % u)
    check(three.search_coeffs[8] == (27, 16) and three.search_coeffs[16] == (16, 27),
          "P=3 search coefficients at 30 and 60 degrees")
    check(three.derot_quadrant[8] == (55, 32) and three.derot_quadrant[16] == (32, 55),
          "P=3 de-rotation coefficients at 30 and 60 degrees")
    check(three.derot_coeffs[64] == (-32, -55) and three.derot_coeffs[40] == (-55, 32),
          "P=3 quadrant rule at 240 and 150 degrees")

    # rounding and saturation
    check(rnd(2, 2) == 1 and rnd(-2, 2) == 0 and rnd(-6, 2) == -1 and rnd(6, 2) == 2,
          "rnd_2 ties")
    check(rnd(4, 3) == 1 and rnd(-4, 3) == 0 and rnd(-12, 3) == -1, "rnd_3 ties")
    check(rnd(32, 6) == 1 and rnd(-32, 6) == 0 and rnd(-96, 6) == -1 and rnd(-97, 6) == -2,
          "rnd_6 ties")
    check(rnd0(2.5) == 3 and rnd0(-2.5) == -2, "rnd_0 ties")
    check(Arith.feeder(127) == 31 and Arith.feeder(126) == 31 and Arith.feeder(125) == 31,
          "feeder positive saturation")
    check(Arith.feeder(-128) == -32 and Arith.feeder(-126) == -31 and Arith.feeder(-127) == -32,
          "feeder negative limit")
    check(Arith.feeder(2) == 1 and Arith.feeder(-2) == 0 and Arith.feeder(6) == 2
          and Arith.feeder(-6) == -1, "feeder ties")
    check(sat_signed(200, 8) == 127 and sat_signed(-200, 8) == -128, "sat_8")
    check(sat_unsigned(5000, 12) == 4095 and sat_unsigned(40950, 15) == 32767, "sat_12, sat_15")
    check(scale_weight(4095, 255) == 1023 and scale_weight(700, 64) == 700
          and scale_weight(1023, 64) == 1023 and scale_weight(1024, 64) == 1023
          and scale_weight(3, 96) == 5 and scale_weight(1, 32) == 1 and scale_weight(1, 31) == 0,
          "weight scaling")

    # ring indices and energies
    for k_i in range(8):
        for k_q in range(8):
            energy = (2 * k_i - 7) ** 2 + (2 * k_q - 7) ** 2
            check(RING_ENERGY[ring_index(k_i, k_q)] == energy,
                  "ring of point (%d, %d)" % (k_i, k_q))
    check(ring_index(6, 6) == 5 and ring_index(4, 7) == 5, "rings of (5, 5) and (1, 7)")
    check(magnitude_index(0) == 3 and magnitude_index(3) == 0 and magnitude_index(4) == 0
          and magnitude_index(7) == 3, "magnitude index")

    # ranges of the search
    y_values = []
    for arith in (four, three):
        for g in range(arith.search_phases):
            for a in range(-32, 32):
                for b in range(-32, 32):
                    y_values.extend(arith.rotate(a, b, g))
    check(min(y_values) >= -176 and max(y_values) <= 175, "rotation range")
    errors = [Arith.slice_nominal(y)[1] for y in range(-176, 176)]
    check(min(errors) == -92 and max(errors) == 91, "slice error range")
    check(Arith.slice_nominal(0) == (4, -12) and Arith.slice_nominal(-1) == (3, 11)
          and Arith.slice_nominal(72) == (7, -12) and Arith.slice_nominal(-72) == (1, -12),
          "threshold goes to the upper level")
    check(int(four.distance_table.max()) == 4095, "distance saturation")

    # unwrap
    check(three.unwrap(24, 0) == 24, "P=3 unwrap u=24 idx=0")
    check(three.unwrap(0, 23) == 95 and three.unwrap(95, 0) == 0, "P=3 wrap")
    check(three.unwrap(0, 12) == 84 and three.unwrap(0, 11) == 11, "P=3 half step")
    check(four.unwrap(0, 16) == 112 and four.unwrap(0, 15) == 15, "P=4 half step")
    check(four.unwrap(127, 0) == 0 and four.unwrap(0, 31) == 127, "P=4 wrap")
    check(four.unwrap(40, 8) == 40 and four.unwrap(40, 9) == 41 and four.unwrap(40, 24) == 24 and four.unwrap(40, 23) == 55,
          "P=4 steps")
    check(four.unwrap(120, 31) == 127 and four.unwrap(120, 7) == 7, "P=4 near the top")

    # de-rotation
    check(four.derotate(0, 119, 16) == (84, 84), "corner at 45 degrees")
    check(four.derotate(127, 127, 16) == (127, 0) and four.derotate(-128, -128, 16) == (-128, 0),
          "de-rotation saturation")
    check(four.derotate(-128, 0, 64) == (126, 0) and four.derotate(0, 127, 32) == (125, 0),
          "de-rotation by a half and a quarter turn")
    check(four.derotate(10, -20, 0) == (10, -20) and four.derotate(10, -20, 32) == (-20, -10),
          "quarter turn")

    # block metric and window limits
    far = [(31, 31), (-32, -32)]
    metric = four.block_metric(far, [1023] * 16)
    check(int(metric.max()) == 8190 and int(metric[16]) == 8190, "block metric saturation")

    # profile words
    word = profile_word(0xABC, -5, 7)
    weights, (t_i, t_q) = decode_profile([word] * 16, 64)
    check(weights[0] == 1023 and t_i[0] == -5 and t_q[0] == 7, "profile word fields")
    weights, _ = decode_profile([profile_word(100)] * 16, 96)
    check(weights[3] == 150, "noise scaling of a load")

    # data layout
    symbols = [(k - 128 if k % 2 else 127 - k, 3 * k - 20) for k in range(8)]
    check(split_symbols(join_symbols(symbols)) == symbols, "symbol packing")
    out = pack_output(1, 5, [(1, -1)] * 8, [(7, 0), (0, 7)] * 4)
    check(out["hard"] & 0x3F == 0x38 and (out["hard"] >> 6) & 0x3F == 0x07, "hard decision packing")
    check(out["soft"] & 0xFFFF == 0x01FF, "soft packing")

    for text in failures:
        print("self-test failed: " + text)
    if failures:
        print("SELF-TEST FAIL (%d)" % len(failures))
        return 1
    print("SELF-TEST PASS")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Chaozhou-CPR reference model")
    parser.add_argument("--self-test", action="store_true", help="check the model's own pieces")
    args = parser.parse_args()
    if args.self_test:
        return self_test()
    parser.print_help()
    return 2


if __name__ == "__main__":
    sys.exit(main())
