#!/usr/bin/env python3
"""Reference model of the calypso ports and registers, and generator of the bench's case files."""

import argparse
import os
import random
import sys

QUEUES = 16
CELL_BYTES = 64
BUFFER_CELLS = 1024
MAX_FRAME = 2048

# F of the envelope margin by STRIPE_BITS
MARGIN_FLOOR = {128: 27, 256: 27, 512: 27}

REG = {
    "CTRL": 0x001, "LASER_LEAD": 0x002, "FETCH_LEAD": 0x003, "SYNC_WORDS": 0x004,
    "GRANT_SCALE": 0x005, "RPT_INTERVAL": 0x006, "ENV_MARGIN": 0x007, "FREE_CELLS": 0x008,
    "LIMIT_SUM": 0x009, "METAL_REV": 0x00A, "QUEUE_LIMIT": 0x010, "LLID": 0x020, "QUEUE_CELLS": 0x030,
    "QUEUE_BYTES": 0x040, "ING_FRAMES": 0x050, "ING_DROP_LIMIT": 0x051, "ING_RUNT": 0x052,
    "ING_TRUNC": 0x053, "ING_FRAMING": 0x054, "ING_CREDIT_ERR": 0x055, "EVENTS": 0x080,
}
GNT = {"ACCEPTED": 0, "RANGE_ERR": 1, "ORDER_ERR": 2, "LATE_ERR": 3, "EXPIRED": 4,
       "CREDIT_ERR": 5, "BURSTS": 6, "UNDERRUN": 7, "OVERRUN": 8, "ENVELOPES": 9}

# Layouts built from the RTL read 0. A fix in metal alone sets its own number.
METAL_REV = 0

ACCEPT, RANGE, ORDER, LATE, CREDIT = 0, 1, 2, 3, 4
VERDICT_NAMES = ["accept", "range", "order", "late", "credit"]


def gnt_reg(channel, name):
    return 0x060 + 16 * channel + GNT[name]


def named(addr):
    if addr <= REG["METAL_REV"]:
        return True
    if REG["QUEUE_LIMIT"] <= addr < REG["QUEUE_BYTES"] + QUEUES:
        return True
    if REG["ING_FRAMES"] <= addr <= REG["ING_CREDIT_ERR"]:
        return True
    if any(gnt_reg(channel, "ACCEPTED") <= addr <= gnt_reg(channel, "ENVELOPES") for channel in range(2)):
        return True
    return addr == REG["EVENTS"]


def fixed_value(addr):
    """What a read returns at an address that no write or traffic moves."""
    if addr == REG["METAL_REV"]:
        return METAL_REV
    if not named(addr):
        return 0
    raise ValueError("register 0x%03x moves with writes or traffic" % addr)


# Header CRC-8: x^8 + x^2 + x + 1, initial 0, no reflection, bit 63 first
def crc8(bits56):
    crc = 0
    for i in range(55, -1, -1):
        feedback = ((crc >> 7) & 1) ^ ((bits56 >> i) & 1)
        crc = (crc << 1) & 0xFF
        if feedback:
            crc ^= 0x07
    return crc


def header(llid, length, seq, cont, queue):
    bits = (llid << 40) | (length << 24) | (seq << 16) | (cont << 8) | (queue << 4)
    return (bits << 8) | crc8(bits)


# Wrap-safe time
def signed32(value):
    value &= 0xFFFFFFFF
    return value - (1 << 32) if value & 0x80000000 else value


def before(a, b):
    return signed32(b - a) > 0


def grant_end(start, length, scale):
    return (start + (length * scale + 65535) // 65536) & 0xFFFFFFFF


class Config:
    def __init__(self):
        self.laser_lead = 64
        self.fetch_lead = 32
        self.sync_words = 16
        self.grant_scale = 10159
        self.env_margin = 16
        self.limits = [64] * QUEUES
        self.llid = list(range(QUEUES))

    def write_limit(self, queue, value, held=None):
        """Refused when the limits, each raised to the cells that its queue holds, add up to more than the buffer."""
        value &= 0x7FF
        held = held or [0] * QUEUES
        limits = list(self.limits)
        limits[queue] = value
        if sum(max(limit, cells) for limit, cells in zip(limits, held)) > BUFFER_CELLS:
            return False
        self.limits[queue] = value
        return True


class GrantPorts:
    """The checks at both grant ports and the expiry of head grants."""

    def __init__(self, config):
        self.config = config
        self.prev_end = [0, 0]
        self.prev_valid = [False, False]
        self.pending = [[], []]
        self.counts = [dict.fromkeys(GNT, 0) for _ in range(2)]
        self.mpcp = 0

    def set_time(self, mpcp):
        """The time at the pins moves to mpcp and stays there for some cycles."""
        lead = self.config.laser_lead
        for channel in range(2):
            for grant in list(self.pending[channel]):
                old = signed32(grant[0] - self.mpcp)
                new = signed32(grant[0] - mpcp)
                if new <= 0 and old > lead:
                    self.pending[channel].remove(grant)
                    self.counts[channel]["EXPIRED"] += 1
                elif new <= lead:
                    raise ValueError("a pending grant reaches its laser lead in a case")
            if self.prev_valid[channel] and not before(mpcp, self.prev_end[channel]):
                self.prev_valid[channel] = False
        self.mpcp = mpcp & 0xFFFFFFFF

    def offer(self, channel, start, length, llid, credit=True):
        counts = self.counts[channel]
        config = self.config
        if not credit:
            counts["CREDIT_ERR"] += 1
            return CREDIT
        if llid > 15 or length < config.sync_words + 2:
            counts["RANGE_ERR"] += 1
            return RANGE
        if self.prev_valid[channel] and before(start, self.prev_end[channel]):
            counts["ORDER_ERR"] += 1
            return ORDER
        if signed32(start - self.mpcp) < max(config.laser_lead, config.fetch_lead):
            counts["LATE_ERR"] += 1
            return LATE
        counts["ACCEPTED"] += 1
        self.prev_end[channel] = grant_end(start, length, config.grant_scale)
        self.prev_valid[channel] = True
        self.pending[channel].append((start, length, llid))
        return ACCEPT


class Ingress:
    """Acceptance of frames at ingress, with no cell freed meanwhile."""

    def __init__(self, config):
        self.config = config
        self.counts = dict(frames=0, drop=0, runt=0, trunc=0, framing=0, credit=0)
        self.cells = [0] * QUEUES
        self.frames = [[] for _ in range(QUEUES)]
        self.in_frame = False
        self.drop = False
        self.truncated = False
        self.words = 0
        self.queue = 0
        self.current = None

    def word(self, data, queue, sof, eof, nbytes, credit=True):
        if not credit:
            self.counts["credit"] += 1
            return
        count = nbytes if (eof and nbytes) else 8
        if not self.in_frame:
            if not sof:
                self.counts["framing"] += 1
                return
            if self.cells[queue] + 32 > self.config.limits[queue]:
                self.counts["drop"] += 1
                self.queue = queue
                self.in_frame = not eof
                self.truncated = False
                self.words = 1
                self.drop = True
                return
            if eof and count < 8:
                self.counts["runt"] += 1
                return
            self.queue = queue
            self.in_frame = not eof
            self.truncated = False
            self.words = 1
            self.drop = False
            self.counts["frames"] += 1
            self.current = bytearray(data.to_bytes(8, "little")[:count])
            if eof:
                self._complete()
            return
        if sof:
            self.counts["framing"] += 1
        if self.drop:
            if eof:
                self.in_frame = False
            return
        if self.words >= MAX_FRAME // 8:
            if not self.truncated:
                self.counts["trunc"] += 1
            self.truncated = True
        else:
            self.current += data.to_bytes(8, "little")[:count]
        self.words += 1
        if eof:
            self.in_frame = False
            self._complete()

    def _complete(self):
        self.frames[self.queue].append(bytes(self.current))
        self.cells[self.queue] += (len(self.current) + CELL_BYTES - 1) // CELL_BYTES
        self.current = None

    def queue_bytes(self, queue):
        return sum(len(frame) for frame in self.frames[queue])


class Envelopes:
    """Envelope reservation from queues that hold all their frames when a grant fetches."""

    def __init__(self, config):
        self.config = config
        self.frames = [[] for _ in range(QUEUES)]
        self.reserved = [0] * QUEUES
        self.seq = [0] * QUEUES
        self.headers = [[], []]

    def store(self, queue, length):
        self.frames[queue].append(length)

    def stored(self, queue):
        return sum(self.frames[queue])

    def queue_bytes(self, queue):
        return self.stored(queue) - self.reserved[queue]

    def queue_cells(self, queue):
        cells = 0
        offset = 0
        for length in self.frames[queue]:
            for k in range((length + CELL_BYTES - 1) // CELL_BYTES):
                last = offset + min(CELL_BYTES * (k + 1), length)
                if last > self.reserved[queue]:
                    cells += 1
            offset += length
        return cells

    def at_frame_start(self, queue):
        offset = 0
        for length in self.frames[queue]:
            if offset == self.reserved[queue]:
                return True
            offset += length
        return offset == self.reserved[queue]

    def margin(self):
        # The case files serve every stripe width, so M must not depend on it.
        margins = {max(self.config.env_margin, floor) for floor in MARGIN_FLOOR.values()}
        if len(margins) != 1:
            raise ValueError("the envelope margin differs between stripe widths")
        return margins.pop()

    def reserve(self, channel, queue, words, late=False):
        """One envelope with room for words, or None when the queue holds no bytes."""
        if late:
            words -= self.margin()
        size = min(self.queue_bytes(queue), 8 * (words - 1), 65528)
        if words < 2 or size <= 0:
            return None
        cont = 0 if self.at_frame_start(queue) else 1
        entry = (queue, self.seq[queue], cont, size)
        self.headers[channel].append(entry)
        self.reserved[queue] += size
        self.seq[queue] = (self.seq[queue] + 1) & 0xFF
        return entry

    def grant(self, channel, queue, length, late=False):
        """A grant whose queue is complete at its fetch lead: one envelope or none."""
        return self.reserve(channel, queue, length - self.config.sync_words, late)

    def both(self, queue, length):
        """Both channels at step 3 in one cycle on one queue."""
        first = self.grant(0, queue, length)
        # Channel 1 waits for the end of channel 0's range when bytes are left, so it is late.
        second = self.grant(1, queue, length, late=self.queue_bytes(queue) > 0)
        return first, second


# Case files
class CaseWriter:
    def __init__(self, title):
        self.lines = ["// generated by model/calypso_model.py --cases; do not edit",
                      "// " + title]
        self.records = 0

    def comment(self, text):
        self.lines.append("// " + text)

    def record(self, kind, payload):
        self.lines.append("%032x" % ((kind << 120) | payload))
        self.records += 1

    def write(self, addr, data):
        self.record(0x01, (addr << 96) | (data & 0xFFFFFFFF))

    def expect(self, addr, value):
        self.record(0x03, (addr << 96) | (value & 0xFFFFFFFF))

    def save(self, path):
        self.record(0xFF, 0)
        with open(path, "w") as handle:
            handle.write("\n".join(self.lines) + "\n")


def grant_case(path):
    rng = random.Random(7)
    config = Config()
    ports = GrantPorts(config)
    case = CaseWriter("grant checks at both ports: mpcp, grant and the verdict of the specification")
    config.laser_lead = 40
    config.fetch_lead = 48
    case.write(REG["LASER_LEAD"], 40)
    case.write(REG["FETCH_LEAD"], 48)
    lead = 48

    def time(value):
        ports.set_time(value)
        case.record(0x0D, value & 0xFFFFFFFF)

    def offer(channel, start, length, llid, credit=True, note=""):
        verdict = ports.offer(channel, start & 0xFFFFFFFF, length, llid, credit)
        case.comment("channel %d start %08x length %d llid %d: %s %s" %
                     (channel, start & 0xFFFFFFFF, length, llid, VERDICT_NAMES[verdict], note))
        case.record(0x02, (channel << 112) | (int(credit) << 104) | (verdict << 96) |
                    (ports.mpcp << 64) | ((start & 0xFFFFFFFF) << 32) | (length << 16) | (llid << 8))
        return verdict

    def expire_all():
        pending = [g[0] for channel in ports.pending for g in channel]
        pending += [ports.prev_end[channel] for channel in range(2) if ports.prev_valid[channel]]
        furthest = max(pending, key=lambda value: signed32(value - ports.mpcp)) if pending else ports.mpcp
        time(furthest + 100)
        case.comment("the time jumps past every pending grant: all expire, one at a time")
        case.record(0x0E, 0)
        for channel in range(2):
            case.expect(gnt_reg(channel, "EXPIRED"), ports.counts[channel]["EXPIRED"])
        return ports.mpcp

    def expect_all():
        for channel in range(2):
            for name in ("ACCEPTED", "RANGE_ERR", "ORDER_ERR", "LATE_ERR", "CREDIT_ERR", "EXPIRED"):
                case.expect(gnt_reg(channel, name), ports.counts[channel][name])

    # close to the wrap of the time, so that starts and ends wrap past 0
    now = 0xFFFFFE00
    time(now)
    for channel in range(2):
        offer(channel, now + lead - 1, 100, 6, note="one tick short of the lead")
        offer(channel, now - 50, 100, 6, note="in the past")
        offer(channel, now + 0x80000010, 100, 6, note="more than 2^31 ticks ahead, so in the past")
        base = now + lead + 300 * channel
        offer(channel, base, 18, 1, note="exactly max(LASER_LEAD, FETCH_LEAD) ahead, shortest length")
        end = grant_end(base, 18, config.grant_scale)
        offer(channel, end - 1, 40, 2, note="starts before the previous end")
        offer(channel, end, 17, 2, note="length under SYNC_WORDS + 2")
        offer(channel, end, 40, 16, note="LLID index 16")
        offer(channel, end, 40, 255, note="LLID index 255")
        offer(channel, end, 40, 3, note="starts at the previous end")
        end = grant_end(end, 40, config.grant_scale)
        offer(channel, end, 30, 3, credit=False, note="no credit")
        offer(channel, end + 600, 2000, 4, note="crosses the wrap")
        end = grant_end(end + 600, 2000, config.grant_scale)
        offer(channel, end, 30, 15, note="after a grant that wrapped")
        end = grant_end(end, 30, config.grant_scale)
        offer(channel, end, 30, 5, note="same start as the next")
        offer(channel, end, 30, 5, note="equal start time")
    expect_all()
    now = expire_all()

    # the time moving on in small steps, grants late, far ahead and out of order
    for channel in range(2):
        offer(channel, now + lead - 2, 60, 7, note="late after the previous end has passed")
    for step in range(8):
        now = (now + rng.randint(1, 20)) & 0xFFFFFFFF
        time(now)
        channel = step % 2
        last = ports.prev_end[channel] if ports.prev_valid[channel] else now + lead
        offer(channel, last + rng.randint(0, 3000), 60, 7, note="at or after the previous end")
        offer(channel, now + lead + rng.randint(0, 1), 60, 8, note="before the previous end")
        offer(channel, now + lead - rng.randint(1, 40), 60, 8, note="late and before the previous end")

    # a scale of 0 makes a grant 0 ticks long
    config.grant_scale = 0
    case.write(REG["GRANT_SCALE"], 0)
    start = ports.prev_end[0] + 100
    offer(0, start, 20, 9, note="0 ticks long")
    offer(0, start, 20, 9, note="equal start after a grant of 0 ticks")
    offer(0, start - 1, 20, 9, note="one tick before")
    config.grant_scale = 10159
    case.write(REG["GRANT_SCALE"], 10159)
    expect_all()
    now = expire_all()

    # a gap of more than 2^31 ticks in steps, then grants are accepted again
    for channel in range(2):
        offer(channel, now + 5000, 40, 10, note="before the gap")
    for step in range(3):
        now = (now + (1 << 30)) & 0xFFFFFFFF
        time(now)
    for channel in range(2):
        offer(channel, now + 500, 40, 10, note="after more than 2^31 ticks")
    expect_all()
    expire_all()
    case.save(path)
    return ports


def ingress_case(path):
    rng = random.Random(11)
    config = Config()
    model = Ingress(config)
    case = CaseWriter("ingress words and the counters and queue counts that the specification gives")
    limits = [64] * QUEUES
    limits[1] = 40
    limits[2] = 31
    limits[3] = 64
    limits[15] = BUFFER_CELLS - sum(limits[:15])
    for queue in sorted(range(QUEUES), key=lambda q: limits[q] - config.limits[q]):
        if config.write_limit(queue, limits[queue], model.cells):
            case.write(REG["QUEUE_LIMIT"] + queue, limits[queue])
    assert config.limits == limits

    case.comment("METAL_REV and the unnamed addresses after it: writes are acknowledged and change nothing")
    for addr in range(REG["METAL_REV"], REG["QUEUE_LIMIT"]):
        case.write(addr, 0xFFFFFFFF)
        case.expect(addr, fixed_value(addr))
    next_id = [1]

    def send(data, queue, sof, eof, nbytes, credit=True):
        model.word(data, queue, sof, eof, nbytes, credit)
        case.record(0x05, (queue << 116) | (int(sof) << 115) | (int(eof) << 114) | ((nbytes & 7) << 111) |
                    ((0 if credit else 1) << 109) | data)

    def frame(queue, length, note, drop_eof=False, sof_inside=None):
        words = (length + 7) // 8
        case.comment("queue %d, %d bytes: %s" % (queue, length, note))
        for index in range(words):
            data = rng.getrandbits(64)
            if index == 0:
                data = (data & ~0xFFFFFFFF) | next_id[0]
            last = index == words - 1
            count = length - 8 * index if last else 8
            if count < 8:
                data &= (1 << (8 * count)) - 1
            send(data, queue, index == 0 or index == sof_inside, last and not drop_eof, count & 7)
        next_id[0] += 1

    def enable(value):
        case.record(0x06, int(value))

    for length in (8, 9, 63, 64, 65, 127, 1000, 2048):
        frame(0, length, "taken")
    for length in (1, 7):
        frame(4, length, "one word of under 8 bytes")
    frame(4, 2049, "cut at 2048 bytes")
    frame(4, 2400, "cut at 2048 bytes")
    case.comment("a word without a start outside a frame")
    send(rng.getrandbits(64), 5, False, False, 0)
    send(rng.getrandbits(64), 5, False, True, 3)
    frame(5, 300, "start flag set inside", sof_inside=7)
    frame(5, 100, "its end is lost", drop_eof=True)
    frame(5, 200, "taken into the frame before")
    frame(1, 1000, "taken, 0 + 32 cells within the limit of 40")
    frame(1, 64, "dropped, 16 + 32 cells over the limit of 40")
    frame(2, 64, "dropped, limit under 32")
    for index in range(2):
        frame(3, 1024, "16 cells")
    frame(3, 2048, "taken at the limit less 32")
    frame(3, 8, "dropped at the limit")
    case.comment("words without a credit while ING_EN is 0, one inside a frame")
    frame(6, 40, "taken whole")
    words = [rng.getrandbits(64) for _ in range(5)]
    words[0] = (words[0] & ~0xFFFFFFFF) | next_id[0]
    next_id[0] += 1
    send(words[0], 6, True, False, 0)
    send(words[1], 6, False, False, 0)
    enable(False)
    send(words[2], 6, False, False, 0, credit=False)
    send(rng.getrandbits(64), 6, True, True, 0, credit=False)
    enable(True)
    send(words[3], 6, False, False, 0)
    send(words[4] & 0xFFFF, 6, False, True, 2)
    case.record(0x0F, 0)
    counts = model.counts
    for name, key in (("ING_FRAMES", "frames"), ("ING_DROP_LIMIT", "drop"), ("ING_RUNT", "runt"),
                      ("ING_TRUNC", "trunc"), ("ING_FRAMING", "framing"), ("ING_CREDIT_ERR", "credit")):
        case.expect(REG[name], counts[key])
    for queue in range(8):
        case.expect(REG["QUEUE_CELLS"] + queue, model.cells[queue])
        case.expect(REG["QUEUE_BYTES"] + queue, model.queue_bytes(queue))
    case.expect(REG["FREE_CELLS"], BUFFER_CELLS - sum(model.cells))
    case.save(path)
    return model


def envelope_case(path):
    config = Config()
    model = Envelopes(config)
    case = CaseWriter("envelopes of directed grants: expected headers and queue counts")

    def frames(queue, lengths):
        for length in lengths:
            model.store(queue, length)
            case.record(0x07, (queue << 116) | (length << 96))

    def grant(channel, queue, length, ahead=200):
        entry = model.grant(channel, queue, length)
        case.record(0x08, (channel << 112) | (queue << 104) | (length << 80) | (ahead << 64))
        return entry

    def both(queue, length, ahead=200):
        model.both(queue, length)
        case.record(0x08, (2 << 112) | (queue << 104) | (length << 80) | (ahead << 64))

    def settle():
        case.record(0x0C, 0)

    def counts(queue):
        case.expect(REG["QUEUE_BYTES"] + queue, model.queue_bytes(queue))
        case.expect(REG["QUEUE_CELLS"] + queue, model.queue_cells(queue))

    case.comment("one queue over three grants: cut at quanta, continued, padded at the end")
    frames(0, [100, 200, 37, 1500])
    grant(0, 0, 100)
    settle()
    counts(0)
    grant(0, 0, 60)
    settle()
    counts(0)
    grant(1, 0, 300)
    settle()
    counts(0)

    case.comment("both channels on one queue in one cycle: channel 0 first, channel 1 with the margin")
    frames(1, [500, 500, 500])
    both(1, 51)
    settle()
    counts(1)
    grant(0, 1, 200)
    settle()
    counts(1)

    case.comment("short frames packed into one envelope, the last quantum padded")
    frames(3, [8, 9, 15, 64, 65])
    grant(1, 3, 100)
    settle()
    counts(3)

    case.comment("a burst from an empty queue carries sync words and idles only")
    grant(0, 4, 50)
    settle()

    case.comment("frames that arrive inside a long burst, one envelope each")
    case.record(0x08, (1 << 112) | (2 << 104) | (1200 << 80) | (200 << 64))
    for delay, length in ((200, 300), (900, 120), (1600, 64)):
        case.record(0x0B, (1 << 112) | (2 << 104) | (length << 80) | delay)
        model.store(2, length)
        model.reserve(1, 2, 1000)
    settle()
    counts(2)

    case.comment("the header carries LLID[q]")
    case.write(REG["LLID"] + 5, 0xBEEF)
    frames(5, [333])
    grant(0, 5, 80)
    settle()
    counts(5)

    # Only a queue that holds the whole buffer reaches 65528 bytes. Its limit takes the
    # 32nd frame of 2048 bytes at 992 cells, so it holds 65536 bytes, and the 8 bytes
    # past the cut go in a second envelope of the same burst.
    case.comment("an envelope cut at 65528 bytes from a queue that holds the whole buffer")
    limits = [0] * QUEUES
    limits[6] = BUFFER_CELLS
    for queue in sorted(range(QUEUES), key=lambda q: limits[q] - config.limits[q]):
        if config.write_limit(queue, limits[queue], [model.queue_cells(q) for q in range(QUEUES)]):
            case.write(REG["QUEUE_LIMIT"] + queue, limits[queue])
    assert config.limits == limits
    frames(6, [MAX_FRAME] * (BUFFER_CELLS * CELL_BYTES // MAX_FRAME))
    case.record(0x0E, 0)
    case.expect(REG["FREE_CELLS"], BUFFER_CELLS - model.queue_cells(6))
    length = config.sync_words + 8192 + 40
    first = grant(0, 6, length)
    assert first[3] == 65528, first
    rest = model.reserve(0, 6, length - config.sync_words - 8192, late=True)
    assert rest == (6, 1, 1, 8), rest
    settle()
    counts(6)
    limits = [64] * QUEUES
    for queue in sorted(range(QUEUES), key=lambda q: limits[q] - config.limits[q]):
        if config.write_limit(queue, limits[queue], [model.queue_cells(q) for q in range(QUEUES)]):
            case.write(REG["QUEUE_LIMIT"] + queue, limits[queue])
    assert config.limits == limits
    case.expect(REG["FREE_CELLS"], BUFFER_CELLS)

    for channel in range(2):
        for queue, seq, cont, size in model.headers[channel]:
            case.record(0x0A, (channel << 112) | (queue << 104) | (seq << 96) | (cont << 88) | (size << 64))
    case.save(path)
    return model


def self_test():
    assert crc8(0x0001_0040_0000_00) == 0xB2, hex(crc8(0x0001_0040_0000_00))
    assert header(1, 64, 0, 0, 0) & 0xFF == 0xB2
    assert before(0xFFFFFFF0, 0x10) and not before(0x10, 0xFFFFFFF0)
    assert grant_end(0xFFFFFFFF, 1, 10159) == 0
    assert fixed_value(0x00A) == 0 and fixed_value(0x00B) == 0 and fixed_value(0x00F) == 0
    assert named(0x00A) and not named(0x00B) and not named(0x056) and named(0x079) and not named(0x07A)
    config = Config()
    ports = GrantPorts(config)
    ports.set_time(1000)
    assert ports.offer(0, 1064, 18, 1) == ACCEPT
    assert ports.offer(0, 1065, 18, 1) == ORDER
    assert ports.offer(0, 2000, 17, 1) == RANGE
    assert ports.offer(1, 1063, 18, 1) == LATE
    assert ports.offer(1, 5000, 18, 16) == RANGE
    assert ports.offer(1, 5000, 18, 1, credit=False) == CREDIT
    ingress = Ingress(config)
    ingress.word(5, 0, True, True, 3)
    assert ingress.counts["runt"] == 1
    for index in range(258):
        ingress.word(index, 1, index == 0, index == 257, 0)
    assert ingress.counts["trunc"] == 1 and ingress.queue_bytes(1) == 2048 and ingress.cells[1] == 32
    for index in range(3):
        ingress.word(index, 1, True, True, 0)
    assert ingress.cells[1] == 33 and ingress.counts["drop"] == 2
    # a lowered limit keeps the cells that its queue holds, and a raised one must fit beside them
    lowered = Config()
    lowered.limits = [512, 512] + [0] * (QUEUES - 2)
    held = [512] + [0] * (QUEUES - 1)
    assert lowered.write_limit(0, 32, held) and lowered.limits[0] == 32
    assert not lowered.write_limit(1, 992, held) and lowered.limits[1] == 512
    assert lowered.write_limit(1, 512, held)
    assert not lowered.write_limit(2, 1, held)
    config.limits[2] = 40
    ingress.word(1, 2, True, True, 0)
    ingress.word(1, 2, True, True, 0)
    assert ingress.counts["drop"] == 2 and ingress.cells[2] == 2
    envelopes = Envelopes(config)
    for length in (100, 200, 37, 1500):
        envelopes.store(0, length)
    assert envelopes.grant(0, 0, 100) == (0, 0, 0, 664)
    assert envelopes.queue_cells(0) == 19 and envelopes.queue_bytes(0) == 1173
    assert envelopes.grant(0, 0, 60) == (0, 1, 1, 344)
    assert envelopes.grant(1, 0, 300) == (0, 2, 1, 829)
    assert envelopes.queue_cells(0) == 0
    for length in (500, 500, 500):
        envelopes.store(1, length)
    first, second = envelopes.both(1, 51)
    assert first == (1, 0, 0, 272) and second == (1, 1, 1, 56), (first, second)
    assert envelopes.queue_bytes(1) == 1172, envelopes.queue_bytes(1)
    envelopes.store(2, 100)
    assert envelopes.both(2, 40) == ((2, 0, 0, 100), None)
    for _ in range(32):
        envelopes.store(7, MAX_FRAME)
    assert envelopes.grant(0, 7, 16 + 8192 + 40) == (7, 0, 0, 65528)
    assert envelopes.queue_bytes(7) == 8
    print("model self-test passed")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cases", metavar="DIR", help="write the case files into DIR")
    parser.add_argument("--self-test", action="store_true", help="check the model against known values")
    args = parser.parse_args()
    if args.self_test or not args.cases:
        self_test()
    if args.cases:
        os.makedirs(args.cases, exist_ok=True)
        with open(os.path.join(args.cases, "crc8.hex"), "w") as handle:
            rng = random.Random(3)
            handle.write("// generated by model/calypso_model.py --cases; do not edit\n")
            handle.write("// header bits [63:8] and their CRC-8\n")
            values = [0x0001_0040_0000_00] + [rng.getrandbits(56) for _ in range(63)]
            for bits in values:
                handle.write("%014x%02x\n" % (bits, crc8(bits)))
        ports = grant_case(os.path.join(args.cases, "grant_checks.hex"))
        ingress = ingress_case(os.path.join(args.cases, "ingress_rules.hex"))
        envelopes = envelope_case(os.path.join(args.cases, "envelopes.hex"))
        print("grant case: channel 0 %s, channel 1 %s" % (ports.counts[0], ports.counts[1]))
        print("ingress case: %s" % ingress.counts)
        print("envelope case: %d and %d headers" % (len(envelopes.headers[0]), len(envelopes.headers[1])))


if __name__ == "__main__":
    sys.exit(main())
