#!/usr/bin/env python3
# Kenmare-FRX reference model

import argparse
import os
import random
import sys

# CRC-48

CRC_POLY = 0xF2A752E6B439
CRC_MASK = (1 << 48) - 1
CRC_GEN = (1 << 48) | CRC_POLY

SKP_WORD = 0xAAAAAAAAAAAAAAAA
SKP_END_WORD = 0xE1E1E1E1E1E1E1E1


def half_poly(half):
    """Polynomial of a 128-byte half: byte 0 bit 0 is the x^1023 term."""
    value = 0
    for byte in half:
        for bit in range(8):
            value = (value << 1) | ((byte >> bit) & 1)
    return value


def poly_mod(value, width):
    """Remainder of a polynomial of `width` coefficients modulo G."""
    for power in range(width - 1, 47, -1):
        if (value >> power) & 1:
            value ^= CRC_GEN << (power - 48)
    return value


def crc_remainder_bitwise(half, odd):
    """M(x) mod G of a half, bit i = coefficient of x^i; FEC bytes zero in an odd half."""
    data = list(half)
    if odd:
        data[122:128] = [0] * 6
    return poly_mod(half_poly(data), 1024)


def _reverse8(byte):
    return int("{:08b}".format(byte)[::-1], 2)


REVERSE8 = [_reverse8(byte) for byte in range(256)]
CRC_TABLE = [poly_mod(index << 48, 56) for index in range(256)]


def crc_remainder(half, odd):
    """Byte-wise form of crc_remainder_bitwise."""
    remainder = 0
    for n, byte in enumerate(half):
        if odd and n >= 122:
            byte = 0
        remainder = ((remainder << 8) & CRC_MASK) ^ REVERSE8[byte] ^ CRC_TABLE[remainder >> 40]
    return remainder


def crc_check_bytes(message):
    """Six check bytes that follow `message` so that the whole has a zero remainder."""
    remainder = 0
    for byte in list(message) + [0] * 6:
        remainder = ((remainder << 8) & CRC_MASK) ^ REVERSE8[byte] ^ CRC_TABLE[remainder >> 40]
    check = []
    for m in range(6):
        check.append(REVERSE8[(remainder >> (40 - 8 * m)) & 0xFF])
    return check


# GF(2^8) and FEC

GF_POLY = 0x11D
GF_EXP = [0] * 512
GF_LOG = [0] * 256


def _gf_tables():
    value = 1
    for power in range(255):
        GF_EXP[power] = value
        GF_LOG[value] = power
        value <<= 1
        if value & 0x100:
            value ^= GF_POLY
    for power in range(255, 512):
        GF_EXP[power] = GF_EXP[power - 255]


_gf_tables()


def gf_mul(a, b):
    if a == 0 or b == 0:
        return 0
    return GF_EXP[GF_LOG[a] + GF_LOG[b]]


def gf_div(a, b):
    if a == 0:
        return 0
    return GF_EXP[(GF_LOG[a] - GF_LOG[b]) % 255]


def fec_positions(j):
    return 86 if j == 0 else 85


FEC_CHECK = {0: (252, 255), 1: (250, 253), 2: (251, 254)}


def fec_syndromes(flit):
    """Per interleave (S0, S1)."""
    result = []
    for j in range(3):
        s0 = 0
        s1 = 0
        for k in range(fec_positions(j)):
            byte = flit[3 * k + j]
            if byte:
                s0 ^= byte
                s1 ^= GF_EXP[GF_LOG[byte] + k]
        result.append((s0, s1))
    return result


def syndrome_bus(syndromes):
    value = 0
    for j, (s0, s1) in enumerate(syndromes):
        value |= s0 << (16 * j)
        value |= s1 << (16 * j + 8)
    return value


def fec_encode(flit):
    """Fill flit bytes 250..255 so that all six syndromes are zero."""
    flit = list(flit)
    for j in range(3):
        first, second = FEC_CHECK[j]
        flit[first] = 0
        flit[second] = 0
    syndromes = fec_syndromes(flit)
    for j in range(3):
        first, second = FEC_CHECK[j]
        k1 = first // 3
        k2 = second // 3
        s0, s1 = syndromes[j]
        c1 = gf_div(s1 ^ gf_mul(s0, GF_EXP[k2]), GF_EXP[k1] ^ GF_EXP[k2])
        c2 = s0 ^ c1
        flit[first] = c1
        flit[second] = c2
    return flit


class FecResult:
    def __init__(self, flit, syndromes):
        self.syndromes = syndromes
        self.corrected = list(flit)
        self.uncorrectable = False
        self.even_changed = False
        self.odd_changed = False
        self.positions = []


def fec_decode(flit):
    """Correct at most one byte per interleave; an uncorrectable interleave is left as is."""
    syndromes = fec_syndromes(flit)
    result = FecResult(flit, syndromes)
    for j, (s0, s1) in enumerate(syndromes):
        if s0 == 0 and s1 == 0:
            continue
        if s0 == 0 or s1 == 0:
            result.uncorrectable = True
            continue
        k = (GF_LOG[s1] - GF_LOG[s0]) % 255
        if k >= fec_positions(j):
            result.uncorrectable = True
            continue
        position = 3 * k + j
        result.corrected[position] ^= s0
        result.positions.append(position)
        if position < 128:
            result.even_changed = True
        else:
            result.odd_changed = True
    return result


# Flit build

def build_flit(seq, payload, replay=0, flit_type=0):
    """256-byte flit from 236 payload bytes (120 even, 116 odd)."""
    header = (seq & 0x3FF) | ((replay & 1) << 10) | ((flit_type & 0xF) << 12)
    even = [header & 0xFF, header >> 8] + list(payload[0:120])
    even += crc_check_bytes(even)
    odd = list(payload[120:236])
    odd += crc_check_bytes(odd)
    odd += [0] * 6
    return fec_encode(even + odd)


def flit_header(flit):
    return flit[0] | (flit[1] << 8)


# Lane order and striping

def half_to_lane_order(half):
    """1024-bit integer, bits 64L+8k+b = half byte 16k+L bit b."""
    value = 0
    for lane in range(16):
        for k in range(8):
            value |= half[16 * k + lane] << (64 * lane + 8 * k)
    return value


def lane_order_to_half(value):
    half = [0] * 128
    for lane in range(16):
        for k in range(8):
            half[16 * k + lane] = (value >> (64 * lane + 8 * k)) & 0xFF
    return half


def half_to_byte_order(half):
    value = 0
    for n, byte in enumerate(half):
        value |= byte << (8 * n)
    return value


def lane_words(half):
    """Sixteen 64-bit words of a half, logical lane order."""
    value = half_to_lane_order(half)
    return [(value >> (64 * lane)) & ((1 << 64) - 1) for lane in range(16)]


def physical_lane(logical, lane_map, reverse):
    mapped = (lane_map >> (4 * logical)) & 0xF
    return 15 - mapped if reverse else mapped


def stripe(words, lane_map, reverse):
    """Logical lane words onto physical lanes."""
    physical = [None] * 16
    for logical in range(16):
        physical[physical_lane(logical, lane_map, reverse)] = words[logical]
    return physical


def unstripe(physical, lane_map, reverse):
    return [physical[physical_lane(logical, lane_map, reverse)] for logical in range(16)]


def lane_stream(flits, skp_interval, skp_length=5):
    """Words of one logical lane: a SKP set, then SKP_INTERVAL flits between sets."""
    streams = [[] for _ in range(16)]
    skp = [SKP_WORD] * (skp_length - 1) + [SKP_END_WORD]
    for lane in range(16):
        streams[lane] += skp
    for index, flit in enumerate(flits):
        if index > 0 and index % skp_interval == 0:
            for lane in range(16):
                streams[lane] += skp
        even = lane_words(flit[0:128])
        odd = lane_words(flit[128:256])
        for lane in range(16):
            streams[lane] += [even[lane], odd[lane]]
    return streams


def deskew(streams, skp_interval):
    """Lane write side at the protocol level: search, then drop SKP sets on the schedule."""
    lanes = []
    for stream in streams:
        written = []
        state = "search"
        count = 0
        position = 0
        while position < len(stream):
            word = stream[position]
            if state == "search":
                if word == SKP_END_WORD:
                    state = "write"
                    count = 0
                position += 1
                continue
            if count == 2 * skp_interval:
                if word == SKP_WORD:
                    position += 1
                    continue
                if word == SKP_END_WORD:
                    count = 0
                    position += 1
                    continue
                state = "search"
                continue
            written.append(word)
            count += 1
            position += 1
        lanes.append(written)
    return lanes


# Protocol model of the verdict, hold buffer and NAK rules

EMPTY, RESERVED, VALID = 0, 1, 2
FEC_STAGES = 3
RELEASE_CYCLE = 4 if FEC_STAGES % 2 else 5
VERDICT_CYCLE = 6 + FEC_STAGES


class Arrival:
    """One flit copy as the link delivers it, with the checks the datapath would find."""

    def __init__(self, ident, seq, raw_seq, raw_even_ok, post_even_ok, correctable,
                 even_changed, post_odd_ok, corrected):
        self.ident = ident
        self.seq = seq
        self.raw_seq = raw_seq
        self.raw_even_ok = raw_even_ok
        self.post_even_ok = post_even_ok
        self.correctable = correctable
        self.even_changed = even_changed
        self.post_odd_ok = post_odd_ok
        self.corrected = corrected


def classify(ident, flit):
    """Run the datapath checks on a received flit."""
    raw_even_ok = crc_remainder(flit[0:128], False) == 0
    result = fec_decode(flit)
    post_even_ok = crc_remainder(result.corrected[0:128], False) == 0
    post_odd_ok = crc_remainder(result.corrected[128:256], True) == 0
    return Arrival(ident, flit_header(result.corrected) & 0x3FF, flit_header(flit) & 0x3FF,
                   raw_even_ok, post_even_ok, not result.uncorrectable,
                   result.even_changed, post_odd_ok, result.corrected)


class InFlight:
    def __init__(self, arrival, start):
        self.arrival = arrival
        self.start = start
        self.released = False
        self.withheld = False
        self.kill = False


class Receiver:
    """Cycle model of the core from the deskew read to the ARB/MUX and NAK ports."""

    def __init__(self, nak_timeout=2048):
        self.cycle = 0
        self.nak_timeout = nak_timeout
        self.d = 0
        self.h = 0
        self.rows = [EMPTY] * 64
        self.row_nak = [False] * 64
        self.row_data = [None] * 64
        self.dropping = False
        self.x = 0
        self.goback_due = False
        self.queued_flag = False
        self.pipe = []
        self.timer = 0
        self.read_row = None
        self.read_data = None
        self.last_buffer_odd = -1
        self.items = {}
        self.naks = []
        self.counters = {"dropped": 0, "kills": 0, "naks": 0}

    def direct(self):
        if self.dropping or self.queued_flag:
            return False
        if any(state != EMPTY for state in self.rows):
            return False
        return not any(entry.withheld for entry in self.pipe)

    def distance(self, seq):
        return (seq - self.d) % 1024

    def emit(self, cycle, item):
        if cycle in self.items:
            raise AssertionError("two items in cycle %d" % cycle)
        self.items[cycle] = item

    def reserve(self, seq):
        row = seq % 64
        self.rows[row] = RESERVED
        self.row_nak[row] = True

    def kill_pending(self):
        return any(entry.released and entry.kill for entry in self.pipe)

    def can_start(self):
        """Even-cycle read permission; the drain pause is decided by the caller."""
        return self.cycle % 2 == 0

    def drain_wanted(self):
        if self.direct() or self.dropping:
            return False
        return not any(state == RESERVED for state in self.rows)

    def start(self, arrival):
        self.pipe.append(InFlight(arrival, self.cycle))

    def verdict(self, entry):
        arrival = entry.arrival
        trusted = arrival.raw_even_ok or arrival.post_even_ok
        seq = arrival.seq if arrival.post_even_ok else arrival.raw_seq
        if entry.released:
            good = arrival.correctable and arrival.post_odd_ok and not arrival.even_changed
        else:
            good = arrival.correctable and arrival.post_odd_ok and arrival.post_even_ok
        if entry.released:
            if good and not entry.kill:
                self.emit(self.cycle, ("odd", seq, arrival))
                self.d = (seq + 1) % 1024
                self.timer = 0
                return
            self.emit(self.cycle, ("kill", seq, None))
            self.counters["kills"] += 1
            if not good:
                for other in self.pipe:
                    if other is not entry and other.released:
                        other.kill = True
                self.queued_flag = True
                self.reserve(seq)
                return
            self.store(seq, arrival)
            return
        if not trusted:
            self.counters["dropped"] += 1
            reserved = [r for r in range(64) if self.rows[(self.d + r) % 64] == RESERVED]
            if reserved:
                self.row_nak[(self.d + reserved[0]) % 64] = True
            elif self.distance(self.h) < 64 and self.h != (self.d + 64) % 1024:
                self.reserve(self.h)
                self.h = (self.h + 1) % 1024
            elif not self.dropping:
                # every row VALID: taken as flit H, which does not fit
                self.dropping = True
                self.x = self.h
            return
        d = self.distance(seq)
        if d >= 512:
            self.counters["dropped"] += 1
            return
        if d < 64 and self.rows[seq % 64] == VALID:
            self.counters["dropped"] += 1
            return
        if d < 64 and self.dropping and d >= self.distance(self.x):
            if seq != self.x:
                self.counters["dropped"] += 1
                return
        if d < 64:
            if d >= self.distance(self.h):
                point = self.h
                while point != seq:
                    self.reserve(point)
                    point = (point + 1) % 1024
                self.h = (seq + 1) % 1024
            if good:
                self.store(seq, arrival)
            else:
                self.reserve(seq)
            if self.dropping and seq == self.x:
                self.dropping = False
            return
        self.counters["dropped"] += 1
        if not self.dropping:
            point = self.h
            while point != (self.d + 64) % 1024:
                self.reserve(point)
                point = (point + 1) % 1024
            self.h = (self.d + 64) % 1024
            self.dropping = True
            self.x = self.h

    def store(self, seq, arrival):
        row = seq % 64
        self.rows[row] = VALID
        self.row_nak[row] = False
        self.row_data[row] = arrival
        self.timer = 0

    def step(self):
        """Advance one core cycle after the caller may have started a flit."""
        cycle = self.cycle
        old_x_free = self.dropping and self.distance(self.x) < 64

        # verdicts of this cycle
        for entry in [e for e in self.pipe if cycle - e.start == VERDICT_CYCLE]:
            self.verdict(entry)
            self.pipe.remove(entry)

        # release decision for the output register of the next cycle
        for entry in [e for e in self.pipe if cycle - e.start == RELEASE_CYCLE - 1]:
            arrival = entry.arrival
            release = (self.direct() and arrival.raw_even_ok and arrival.raw_seq == self.h
                       and not self.kill_pending() and cycle >= self.last_buffer_odd)
            if release:
                entry.released = True
                self.h = (arrival.raw_seq + 1) % 1024
                self.emit(cycle + 1, ("even", arrival.raw_seq, arrival))
            else:
                entry.withheld = True
                self.queued_flag = True

        # read side
        if self.read_row is not None:
            self.emit(cycle + 1, ("odd", self.read_row, self.read_data))
            self.last_buffer_odd = cycle + 1
            self.read_row = None
        elif cycle % 2 == 0 and not any(e.released for e in self.pipe):
            row = self.d % 64
            if self.rows[row] == VALID and (cycle + 1) not in self.items:
                self.emit(cycle + 1, ("even", self.d, self.row_data[row]))
                self.read_row = self.d
                self.read_data = self.row_data[row]
                self.rows[row] = EMPTY
                self.row_data[row] = None
                self.d = (self.d + 1) % 1024
                self.timer = 0

        # leave QUEUED once the buffer and pipeline are clear
        if self.queued_flag and not any(state != EMPTY for state in self.rows):
            if not self.dropping and not any(e.withheld for e in self.pipe):
                if self.read_row is None:
                    self.queued_flag = False

        # go-back NAK when row X frees up, timer
        if self.dropping and not old_x_free and self.distance(self.x) < 64:
            self.goback_due = True
        self.timer += 1
        if self.timer >= self.nak_timeout:
            self.timer = 0
            for row in range(64):
                if self.rows[row] == RESERVED:
                    self.row_nak[row] = True
            if self.dropping and self.distance(self.x) < 64:
                self.goback_due = True

        # NAK port
        if self.goback_due:
            self.goback_due = False
            self.naks.append((cycle, self.x, 0))
            self.counters["naks"] += 1
        else:
            for offset in range(64):
                row = (self.d + offset) % 64
                if self.rows[row] == RESERVED and self.row_nak[row]:
                    self.row_nak[row] = False
                    self.naks.append((cycle, (self.d + offset) % 1024, 1))
                    self.counters["naks"] += 1
                    break
        self.cycle += 1


class Transmitter:
    """Link partner: new flits, replay buffer, selective and go-back NAK answers."""

    def __init__(self, rng, error_rate, replay_delay):
        self.rng = rng
        self.error_rate = error_rate
        self.replay_delay = replay_delay
        self.next_seq = 0
        self.sent = {}
        self.queue = []
        self.pending = []
        self.copies = 0
        self.bad_flit = None

    def payload(self, seq):
        if seq not in self.sent:
            self.sent[seq] = list(self.rng.getrandbits(8 * 236).to_bytes(236, "little"))
        return self.sent[seq]

    def nak(self, cycle, seq, selective):
        self.pending.append((cycle + self.replay_delay, seq, selective))

    def corrupt(self, flit):
        kind = self.rng.randrange(5)
        flit = list(flit)
        if kind == 0:
            flit[self.rng.randrange(128)] ^= self.rng.randrange(1, 256)
        elif kind == 1:
            flit[128 + self.rng.randrange(128)] ^= self.rng.randrange(1, 256)
        elif kind == 2:
            value = self.rng.randrange(1, 256)
            first = self.rng.randrange(0, 120, 3)
            flit[first] ^= value
            flit[first + 3] ^= value
        elif kind == 3:
            value = self.rng.randrange(1, 256)
            first = 128 + self.rng.randrange(0, 120, 3)
            flit[first] ^= value
            flit[first + 3] ^= value
        else:
            start = self.rng.randrange(256 - 3)
            for n in range(start, start + 3):
                flit[n] ^= self.rng.randrange(1, 256)
        return flit

    def next_flit(self, cycle, new_allowed):
        due = [p for p in self.pending if p[0] <= cycle]
        for entry in due:
            self.pending.remove(entry)
            _, seq, selective = entry
            if selective:
                absolute = self.absolute(seq)
                if absolute < self.next_seq and absolute not in self.queue:
                    self.queue.append(absolute)
            else:
                first = self.absolute(seq)
                self.queue = [q for q in self.queue if q < first]
                self.queue += list(range(first, self.next_seq))
        replay = 0
        if self.queue:
            absolute = self.queue.pop(0)
            replay = 1
        elif new_allowed:
            absolute = self.next_seq
            self.next_seq += 1
        else:
            return None
        flit = build_flit(absolute % 1024, self.payload(absolute), replay=replay)
        self.copies += 1
        if self.rng.random() < self.error_rate:
            flit = self.corrupt(flit)
        elif absolute == self.bad_flit and not replay:
            flit[200] ^= 0x5A
            flit[203] ^= 0x5A
        return absolute, flit

    def absolute(self, seq):
        return self.next_seq - ((self.next_seq - seq) % 1024)


def link_run(seed, flits, error_rate, replay_delay, skp_interval=32, gap_every=0, gap_slots=0,
             nak_timeout=600, bad_flit=None):
    """Random link run through the receiver model; returns a list of problems."""
    rng = random.Random(seed)
    rx = Receiver(nak_timeout=nak_timeout)
    tx = Transmitter(rng, error_rate, replay_delay)
    tx.bad_flit = bad_flit
    released = []
    fifo = []
    problems = []
    delivered = []
    outstanding = {}
    last_even = {}
    slot = 0
    sent_words = 0
    pausing = False
    naks_seen = 0
    budget = flits * 2 * 40 + 20000
    while rx.cycle < budget:
        cycle = rx.cycle

        # link words every cycle, SKP gap every skp_interval flits
        if cycle % 2 == 0:
            slot += 1
            skip = False
            if slot % skp_interval == 0:
                skip = True
            if gap_every and slot % gap_every < gap_slots:
                skip = True
            if not skip:
                item = tx.next_flit(cycle, tx.next_seq < flits)
                if item is not None:
                    fifo.append((cycle + 2, item))
                    sent_words += 2

        # drain pause: starts with at most one flit waiting, ends at DIRECT or 40 unread words
        unread = 2 * sum(1 for f in fifo if f[0] <= cycle)
        if not rx.drain_wanted():
            pausing = False
        elif pausing and unread >= 40:
            pausing = False
        elif not pausing and unread <= 2:
            pausing = True

        # deskew read on the even grid
        if rx.can_start() and fifo and fifo[0][0] <= cycle and not pausing:
            _, (absolute, flit) = fifo.pop(0)
            rx.start(classify(absolute, flit))
        rx.step()

        # NAKs to the transmitter
        while naks_seen < len(rx.naks):
            nak_cycle, seq, selective = rx.naks[naks_seen]
            naks_seen += 1
            tx.nak(nak_cycle, seq, selective)

        # ARB/MUX checker
        item = rx.items.pop(cycle, None)
        if item is not None:
            kind, seq, arrival = item
            if kind == "even":
                if seq in outstanding:
                    problems.append("cycle %d: second even half of %d" % (cycle, seq))
                outstanding[seq] = arrival
                last_even[seq] = cycle
                if rx.items.get(cycle + 1, ("",))[0] != "odd":
                    released.append(arrival.ident)
                if len(outstanding) > 3:
                    problems.append("cycle %d: more than three even halves outstanding" % cycle)
            elif kind == "kill":
                if seq not in outstanding:
                    problems.append("cycle %d: kill of %d without even half" % (cycle, seq))
                outstanding.pop(seq, None)
            else:
                if seq not in outstanding:
                    problems.append("cycle %d: odd half of %d without even half" % (cycle, seq))
                else:
                    even = outstanding.pop(seq)
                    expected = len(delivered)
                    if even.ident != expected or arrival.ident != expected:
                        problems.append("cycle %d: flit %d completed, expected %d"
                                        % (cycle, even.ident, expected))
                    payload = tx.payload(expected)
                    replay = (arrival.corrected[1] >> 2) & 1
                    if arrival.corrected != build_flit(expected % 1024, payload, replay=replay):
                        problems.append("cycle %d: data of flit %d differs" % (cycle, expected))
                    delivered.append(expected)
        if len(delivered) == flits and not fifo and not rx.pipe:
            break
    if len(delivered) != flits:
        problems.append("delivered %d of %d flits (D %d H %d dropping %d)"
                        % (len(delivered), flits, rx.d, rx.h, rx.dropping))
    rx.released = released
    if problems:
        return problems, rx, tx
    if rx.dropping or any(state != EMPTY for state in rx.rows):
        problems.append("buffer not empty at the end")
    return problems, rx, tx


# Vectors

def random_half(rng):
    return [rng.randrange(256) for _ in range(128)]


def corrupt_bits(data, rng, kind, lo, hi):
    """Error of one kind inside bytes lo..hi-1."""
    data = list(data)
    if kind == 1:
        bit = rng.randrange(8 * (hi - lo))
        data[lo + bit // 8] ^= 1 << (bit % 8)
    elif kind == 2:
        data[rng.randrange(lo, hi)] ^= rng.randrange(1, 256)
    elif kind == 3:
        length = rng.randrange(2, 49)
        start = rng.randrange(8 * lo, 8 * hi - length)
        data_bits = [start, start + length - 1] + [start + i for i in range(1, length - 1)
                                                   if rng.random() < 0.5]
        for bit in set(data_bits):
            data[bit // 8] ^= 1 << (bit % 8)
    elif kind == 4:
        for _ in range(rng.randrange(2, 9)):
            data[rng.randrange(lo, hi)] ^= rng.randrange(1, 256)
    return data


def crc_vectors(rng, count):
    records = []
    for index in range(count):
        odd = index % 2
        kind = (index // 2) % 5
        payload = [rng.randrange(256) for _ in range(236)]
        flit = build_flit(rng.randrange(1024), payload, rng.randrange(2), rng.randrange(16))
        half = flit[128:256] if odd else flit[0:128]
        if odd:
            half[122:128] = [rng.randrange(256) for _ in range(6)]
        if kind:
            half = corrupt_bits(half, rng, kind, 0, 122)
        remainder = crc_remainder(half, odd)
        flags = odd | (kind << 4)
        records.append((flags << 1072) | (remainder << 1024) | half_to_lane_order(half))
    return records


FEC_CLASSES = ["clean", "even byte", "odd byte", "one per interleave", "burst",
               "twin bytes", "two bytes", "random bits", "check byte"]


def fec_case(rng, kind, flit):
    flit = list(flit)
    if kind == 1:
        flit[rng.randrange(128)] ^= rng.randrange(1, 256)
    elif kind == 2:
        flit[128 + rng.randrange(128)] ^= rng.randrange(1, 256)
    elif kind == 3:
        for j in range(3):
            flit[3 * rng.randrange(fec_positions(j)) + j] ^= rng.randrange(1, 256)
    elif kind == 4:
        start = rng.randrange(254)
        for n in range(start, start + 3):
            flit[n] ^= rng.randrange(1, 256)
    elif kind == 5:
        j = rng.randrange(3)
        first, second = rng.sample(range(fec_positions(j)), 2)
        value = rng.randrange(1, 256)
        flit[3 * first + j] ^= value
        flit[3 * second + j] ^= value
    elif kind == 6:
        j = rng.randrange(3)
        first, second = rng.sample(range(fec_positions(j)), 2)
        flit[3 * first + j] ^= rng.randrange(1, 256)
        flit[3 * second + j] ^= rng.randrange(1, 256)
    elif kind == 7:
        for _ in range(rng.randrange(4, 20)):
            bit = rng.randrange(2048)
            flit[bit // 8] ^= 1 << (bit % 8)
    elif kind == 8:
        flit[250 + rng.randrange(6)] ^= rng.randrange(1, 256)
    return flit


def fec_vectors(rng, count):
    records = []
    for index in range(count):
        kind = index % len(FEC_CLASSES)
        payload = [rng.randrange(256) for _ in range(236)]
        clean = build_flit(rng.randrange(1024), payload, rng.randrange(2), rng.randrange(16))
        flit = fec_case(rng, kind, clean)
        result = fec_decode(flit)
        flags = (int(result.uncorrectable) | (int(result.even_changed) << 1)
                 | (int(result.odd_changed) << 2) | (kind << 4))
        value = flags
        value = (value << 48) | syndrome_bus(result.syndromes)
        value = (value << 1024) | half_to_lane_order(result.corrected[128:256])
        value = (value << 1024) | half_to_lane_order(result.corrected[0:128])
        value = (value << 1024) | half_to_lane_order(flit[128:256])
        value = (value << 1024) | half_to_lane_order(flit[0:128])
        records.append(value)
    return records


def flit_vectors(rng, count):
    """Header fields and payload in, encoded flit out (byte order)."""
    records = []
    for _ in range(count):
        seq = rng.randrange(1024)
        replay = rng.randrange(2)
        flit_type = rng.randrange(16)
        payload = [rng.randrange(256) for _ in range(236)]
        flit = build_flit(seq, payload, replay, flit_type)
        header = seq | (replay << 10) | (flit_type << 12)
        payload_value = 0
        for n, byte in enumerate(payload):
            payload_value |= byte << (8 * n)
        flit_value = 0
        for n, byte in enumerate(flit):
            flit_value |= byte << (8 * n)
        records.append((header << (2048 + 2048)) | (payload_value << 2048) | flit_value)
    return records


def write_hex(path, command, fields, records, width):
    digits = (width + 3) // 4
    with open(path, "w") as handle:
        handle.write("// generated by: %s\n" % command)
        handle.write("// record: %s\n" % fields)
        for record in records:
            handle.write("%0*x\n" % (digits, record))


def write_vectors(directory, seed):
    command = "python3 model/frx_ref.py --vectors --seed %d" % seed
    os.makedirs(directory, exist_ok=True)
    rng = random.Random(seed)

    # 1080 bits: flags[1079:1072] remainder[1071:1024] half[1023:0] lane order
    write_hex(os.path.join(directory, "crc_vectors.hex"), command,
              "flags[1079:1072] (bit 0 odd half, bits 7:4 error kind 0 clean 1 bit 2 byte 3 burst "
              "4 random) remainder[1071:1024] half[1023:0] in lane order",
              crc_vectors(rng, 200), 1080)

    # 4152 bits: flags, syndromes, corrected odd, corrected even, odd in, even in
    write_hex(os.path.join(directory, "fec_vectors.hex"), command,
              "flags[4151:4144] (bit 0 uncorrectable, 1 even changed, 2 odd changed, bits 7:4 kind "
              + ", ".join("%d %s" % (i, name) for i, name in enumerate(FEC_CLASSES))
              + ") syndrome[4143:4096] corrected_odd[4095:3072] corrected_even[3071:2048] "
              "odd[2047:1024] even[1023:0], halves in lane order",
              fec_vectors(rng, 180), 4152)

    # 4112 bits: header, payload, flit
    write_hex(os.path.join(directory, "flit_vectors.hex"), command,
              "header[4111:4096] payload[4095:2048] (236 bytes, byte n in bits 8n+7:8n) "
              "flit[2047:0] (byte n in bits 8n+7:8n)",
              flit_vectors(rng, 40), 4112)


# Self-test

class Tally:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, condition, text):
        if condition:
            self.passed += 1
        else:
            self.failed += 1
            print("FAIL: %s" % text)


def selftest(seed):
    rng = random.Random(seed)
    tally = Tally()

    # GF tables
    tally.check(len(set(GF_EXP[0:255])) == 255, "alpha is primitive")
    tally.check(all(gf_mul(a, gf_div(1, a)) == 1 for a in range(1, 256)), "inverse")

    # CRC encode then check
    print("CRC encode and check")
    for index in range(100):
        flit = build_flit(rng.randrange(1024), [rng.randrange(256) for _ in range(236)])
        tally.check(crc_remainder(flit[0:128], False) == 0, "even CRC zero, flit %d" % index)
        tally.check(crc_remainder(flit[128:256], True) == 0, "odd CRC zero, flit %d" % index)
        tally.check(all(s == (0, 0) for s in fec_syndromes(flit)), "syndromes zero, flit %d" % index)

    # CRC detects bit, byte and bursts up to 48 bits
    for index in range(300):
        half = build_flit(index, [rng.randrange(256) for _ in range(236)])[0:128]
        kind = 1 + index % 3
        bad = corrupt_bits(half, rng, kind, 0, 128)
        tally.check(crc_remainder(bad, False) != 0, "CRC detects error kind %d" % kind)

    # byte-wise and bit-wise remainders agree
    for index in range(50):
        half = corrupt_bits(random_half(rng), rng, 4, 0, 128)
        odd = index % 2
        tally.check(crc_remainder(half, odd) == crc_remainder_bitwise(half, odd),
                    "table CRC matches the definition, half %d" % index)

    # linearity and the odd half's forced bytes
    a = random_half(rng)
    b = random_half(rng)
    mixed = [x ^ y for x, y in zip(a, b)]
    tally.check(crc_remainder(mixed, False) == crc_remainder(a, False) ^ crc_remainder(b, False),
                "CRC is linear")
    forced = list(a)
    forced[122:128] = [rng.randrange(256) for _ in range(6)]
    tally.check(crc_remainder(forced, True) == crc_remainder(a, True), "odd FEC bytes ignored")

    # every single-byte error is corrected
    print("FEC single-byte errors")
    flit = build_flit(5, [rng.randrange(256) for _ in range(236)])
    for position in range(256):
        value = rng.randrange(1, 256)
        bad = list(flit)
        bad[position] ^= value
        result = fec_decode(bad)
        ok = (result.corrected == flit and not result.uncorrectable
              and result.positions == [position]
              and result.even_changed == (position < 128)
              and result.odd_changed == (position >= 128))
        tally.check(ok, "single byte at %d corrected" % position)

    # bursts of up to three bytes and one error per interleave
    print("FEC bursts and twin errors")
    for index in range(200):
        clean = build_flit(index, [rng.randrange(256) for _ in range(236)])
        bad = fec_case(rng, 3 if index % 2 else 4, clean)
        result = fec_decode(bad)
        tally.check(result.corrected == clean and not result.uncorrectable,
                    "three-byte pattern corrected, flit %d" % index)

    # twin errors of one value in one interleave give S0 = 0
    for index in range(200):
        clean = build_flit(index, [rng.randrange(256) for _ in range(236)])
        result = fec_decode(fec_case(rng, 5, clean))
        tally.check(result.uncorrectable, "twin error uncorrectable, flit %d" % index)

    # two different bytes in one interleave: never passes both CRCs
    for index in range(200):
        clean = build_flit(index, [rng.randrange(256) for _ in range(236)])
        result = fec_decode(fec_case(rng, 6, clean))
        passes = (not result.uncorrectable
                  and crc_remainder(result.corrected[0:128], False) == 0
                  and crc_remainder(result.corrected[128:256], True) == 0)
        tally.check(not passes, "double error caught, flit %d" % index)

    # lane order, striping and the lane write side
    print("striping and deskew")
    half = random_half(rng)
    tally.check(lane_order_to_half(half_to_lane_order(half)) == half, "lane order round trip")
    words = lane_words(half)
    tally.check(all(((words[lane] >> (8 * k)) & 0xFF) == half[16 * k + lane]
                    for lane in range(16) for k in range(8)), "lane word layout")
    for _ in range(20):
        lane_map = 0
        for lane, physical in enumerate(rng.sample(range(16), 16)):
            lane_map |= physical << (4 * lane)
        reverse = rng.randrange(2)
        physical = stripe(words, lane_map, reverse)
        tally.check(unstripe(physical, lane_map, reverse) == words, "striping round trip")
    flits = [build_flit(i, [rng.randrange(256) for _ in range(236)]) for i in range(40)]
    flits[7][16:24] = [0xAA] * 8
    flits[9][128 + 3::16] = [0xE1] * 8
    streams = lane_stream(flits, 16)
    lanes = deskew(streams, 16)
    ok = all(len(lane) == 80 for lane in lanes)
    for index, flit in enumerate(flits):
        even = lane_words(flit[0:128])
        odd = lane_words(flit[128:256])
        for lane in range(16):
            ok = ok and lanes[lane][2 * index] == even[lane] and lanes[lane][2 * index + 1] == odd[lane]
    tally.check(ok, "SKP sets dropped on schedule, SKP-like payload kept")

    # protocol model against its own link runs
    print("protocol runs")
    runs = [
        dict(seed=1, flits=400, error_rate=0.0, replay_delay=40),
        dict(seed=2, flits=600, error_rate=0.05, replay_delay=40),
        dict(seed=3, flits=600, error_rate=0.15, replay_delay=60),
        dict(seed=4, flits=500, error_rate=0.05, replay_delay=400),
        dict(seed=5, flits=500, error_rate=0.05, replay_delay=40, gap_every=20, gap_slots=4),
        dict(seed=6, flits=1500, error_rate=0.02, replay_delay=100),
    ]
    # one bad flit under sustained traffic: DIRECT must come back through the drain pauses
    problems, rx, tx = link_run(seed=7, flits=1500, error_rate=0.0, replay_delay=80,
                                skp_interval=16, bad_flit=300)
    tail = [ident for ident in rx.released if ident >= 1300]
    tally.check(not problems and len(tail) >= 150,
                "sustained traffic returns to DIRECT after one bad flit (%d of the last 200 released)"
                % len(tail))
    for run in runs:
        problems, rx, tx = link_run(**run)
        for problem in problems[:5]:
            print("  %s" % problem)
        tally.check(not problems, "link run %s" % run)
        print("  seed %d: %d copies, %d NAKs, %d kills, %d dropped"
              % (run["seed"], tx.copies, rx.counters["naks"], rx.counters["kills"],
                 rx.counters["dropped"]))

    print("%d passed, %d failed" % (tally.passed, tally.failed))
    return tally.failed == 0


def main():
    parser = argparse.ArgumentParser(description="Kenmare-FRX reference model")
    parser.add_argument("--selftest", action="store_true", help="check the model against itself")
    parser.add_argument("--vectors", action="store_true", help="write tests/cases vectors")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", default=None, help="vector folder (default tests/cases)")
    args = parser.parse_args()
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    if args.vectors:
        directory = args.out or os.path.join(root, "tests", "cases")
        write_vectors(directory, args.seed)
        print("vectors written to %s" % directory)
    if args.selftest or not args.vectors:
        if not selftest(args.seed):
            sys.exit(1)


if __name__ == "__main__":
    main()
