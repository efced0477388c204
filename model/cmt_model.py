#!/usr/bin/env python3
import bisect
import sys

LANES = 6
BINS = 4 * LANES
RING = 1024
WINDOW = 256
FIT_CYCLES = 1280
FIT_GUARD = 321
FIFO_WORDS = 9
AGE_MARGIN = 8

# latencies the model cannot know exactly, in core cycles
BANK_CLEAR = 530
LINK_CLEAR = 16
DRAIN = 8
QUIET = 64

SETTINGS = {
    0x40: ("threshold", 12, 64),
    0x41: ("decay", 2, 1),
    0x42: ("charge_shift", 3, 4),
    0x48: ("band", 16, 8192),
    0x49: ("trim", 8, 32),
    0x4A: ("min_hits", 9, 16),
    0x4B: ("span_min", 14, 4096),
}
FITTER_SETTINGS = ("band", "trim", "min_hits", "span_min")
COUNTERS = {
    0x72: "queue_drops",
    0x73: "fit_drops",
    0x74: "fit_rejects",
    0x75: "records",
}


class ModelError(Exception):
    pass


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def tdiv(x, y):
    quotient = abs(x) // y
    return quotient if x >= 0 else -quotient


def clamp(value, low, high):
    return max(low, min(high, value))


def line_fit(points, min_hits):
    n = len(points)
    su = sum(u for w, u in points)
    sw = sum(w for w, u in points)
    suu = sum(u * u for w, u in points)
    suw = sum(u * w for w, u in points)
    d = n * suu - su * su
    if n < min_hits or d <= 0:
        return None
    m = clamp(tdiv((n * suw - su * sw) * 4096, d), -(1 << 23), (1 << 23) - 1)
    c = clamp(tdiv(sw * 4096 - m * su, n), -(1 << 31), (1 << 31) - 1)
    return m, c


def fit(entry, window):
    center = entry.rho * (1 << 14) + (1 << 13)
    inband = []
    for wire, tick in window:
        d = signed(wire * entry.cos + tick * entry.sin - center, 21)
        if abs(d) <= entry.band:
            inband.append((wire, tick))
    if not inband:
        return None, "empty"

    tref = inband[0][1]
    points = [(wire, signed(tick - tref, 14)) for wire, tick in inband]
    line1 = line_fit(points, entry.min_hits)
    if line1 is None:
        return None, "line1 n=%d" % len(points)

    m1, c1 = line1
    kept = [(w, u) for w, u in points if abs(w * 4096 - (c1 + m1 * u)) <= entry.trim * 256]
    line2 = line_fit(kept, entry.min_hits)
    if line2 is None:
        return None, "line2 n=%d" % len(kept)

    m2, c2 = line2
    error_sum = sum(abs(w * 4096 - (c2 + m2 * u)) for w, u in kept)
    umin = min(u for w, u in kept)
    umax = max(u for w, u in kept)
    span = umax - umin
    if span < entry.span_min:
        return None, "span %d" % span

    t0 = (tref + umin) % (1 << 14)
    residual = min(1023, tdiv(error_sum, len(kept)) >> 8)
    record = (t0 << 50) | (span << 36) | (entry.angle << 31) | (entry.rho << 24)
    record |= (entry.votes << 12) | (residual << 2)
    return record, "n=%d kept=%d span=%d res=%d" % (len(points), len(kept), span, residual)


class Entry:
    def __init__(self, lane, k, rho, votes, cos, sin):
        self.k = k
        self.angle = 4 * lane + k
        self.rho = rho
        self.votes = votes
        self.cos = cos
        self.sin = sin
        self.end = None
        self.fill = None
        self.inserted = None


class Model:
    def __init__(self, strict=True):
        self.strict = strict
        self.now = -1
        self.offer = 0
        self.last_accept = -4
        self.policy = "1"
        self.room_from = 0
        self.held_words = 0
        self.link_windows = []
        self.written = []
        self.records = []
        self.answers = []
        self.trace = []
        self.samples = []
        self.counter_events = []
        self.insert_log = []
        self.take_log = []
        self.near_limit = []
        self.hit_edges = []
        self.slack = 0
        self.ring = [None] * RING
        self.reset_core()

    def fail(self, message):
        raise ModelError("edge %d: %s" % (self.now, message))

    # core reset
    def reset_core(self):
        self.cos = [0] * BINS
        self.sin = [0] * BINS
        self.settings = {name: value for name, width, value in SETTINGS.values()}
        self.slice = 0
        self.markers = 0
        self.hit_count = 0
        self.counters = {name: 0 for name in COUNTERS.values()}
        self.banks = [[[0, 0, 0] for _ in range(512)] for _ in range(LANES)]
        self.peaks = [None] * LANES
        self.hit_times = []
        self.queue = []
        self.pending = []
        self.fitting = None
        self.free_at = 0
        self.waiting = []

    # registers
    def write(self, address, value):
        if address < 0x20 + BINS and address % 0x20 < BINS:
            coefficients = self.cos if address < 0x20 else self.sin
            coefficients[address % 0x20] = value & 0xFFFF
        elif address in SETTINGS:
            name, width, reset = SETTINGS[address]
            self.settings[name] = value & ((1 << width) - 1)

    def read(self, address):
        if address < 0x40:
            coefficients = self.cos if address < 0x20 else self.sin
            return coefficients[address % 0x20] if address % 0x20 < BINS else 0
        if address in SETTINGS:
            return self.settings[SETTINGS[address][0]]
        if address == 0x70:
            return self.slice
        if address == 0x71:
            return self.hit_count
        if address in COUNTERS:
            name = COUNTERS[address]
            self.samples.append((self.now + 1, name, self.slack))
            return self.counters[name]
        if address == 0x7F:
            return 0x0100 + LANES
        return 0

    def count(self, name):
        self.counters[name] = min(0xFFFF, self.counters[name] + 1)
        self.counter_events.append((self.now, name))

    # vote and scrub
    def decay(self, word):
        age = (self.slice - word[2]) % 256
        return min(self.settings["decay"] * age, 12)

    def vote(self, wire, tick, charge):
        threshold = self.settings["threshold"]
        charge_in = charge >> self.settings["charge_shift"]
        for lane in range(LANES):
            bank = self.banks[lane]
            for k in range(4):
                angle = 4 * lane + k
                cos = signed(self.cos[angle], 16)
                sin = signed(self.sin[angle], 16)
                rho = ((wire * cos + tick * sin) >> 14) & 127
                word = bank[k * 128 + rho]
                shift = self.decay(word)
                word[0] = min(4095, (word[0] >> shift) + 1)
                word[1] = min(4095, (word[1] >> shift) + charge_in)
                word[2] = self.slice
                if word[0] >= threshold:
                    self.flag(lane, k, rho, word[0], cos, sin)

    def flag(self, lane, k, rho, votes, cos, sin):
        entry = self.peaks[lane]
        if entry is None or (entry.k, entry.rho) == (k, rho) or entry.votes <= votes:
            self.peaks[lane] = Entry(lane, k, rho, votes, cos, sin)

    def scrub(self):
        address = self.markers % 128
        for bank in self.banks:
            for k in range(4):
                word = bank[k * 128 + address]
                shift = self.decay(word)
                word[0] >>= shift
                word[1] >>= shift
                word[2] = self.slice

    # input words
    def accept(self):
        edge = max(self.offer, self.last_accept + 4)
        self.advance(edge - 1)
        while self.waiting:
            if self.policy == "0" and not self.room(self.now + 1):
                self.fail("read answer waits with the link stopped, hit_ready never rises")
            self.advance(self.now + 1)
            edge = max(edge, self.now + 2)
            self.slack = max(self.slack, 16)
        self.advance(edge)
        self.last_accept = edge
        self.offer = edge + 1
        return edge

    def word(self, kind, data):
        edge = self.accept()
        if kind == 0:
            wire = data >> 23
            tick = (data >> 9) & 0x3FFF
            charge = data & 0x1FF
            self.hit_count = (self.hit_count + 1) % (1 << 24)
            self.ring[len(self.hit_times) % RING] = (wire, tick)
            self.hit_times.append(edge)
            self.hit_edges.append(edge)
            self.vote(wire, tick, charge)
        elif kind == 1:
            self.marker(edge)
        elif kind == 2:
            self.write(data >> 24, data & 0xFFFFFF)
        else:
            address = data >> 24
            self.advance(edge + 1)
            value = self.read(address)
            self.waiting.append((edge + 3, (address << 56) | value))

    def marker(self, edge):
        self.slice = (self.slice + 1) % 256
        self.scrub()
        self.markers += 1
        end = len(self.hit_times)
        for lane, entry in enumerate(self.peaks):
            if entry is None:
                continue
            entry.end = end
            entry.fill = min(RING, end)
            for name in FITTER_SETTINGS:
                setattr(entry, name, self.settings[name])
            self.pending.append((edge + 13 + lane, entry))
        self.peaks = [None] * LANES

    # output fifo
    def room(self, edge):
        for start, stop in self.link_windows:
            if start <= edge <= stop:
                return False
        if self.policy == "0":
            return self.held_words < FIFO_WORDS
        return edge >= self.room_from

    def put(self, edge, kind, value):
        if self.policy == "0":
            self.held_words += 1
        self.written.append(edge)
        if kind == "R":
            self.records.append(value)
            self.count("records")
        else:
            self.answers.append(value)

    # back end, one core_clk edge at a time
    def advance(self, to):
        while self.now < to:
            self.now += 1
            self.edge(self.now)

    def edge(self, edge):
        busy = False
        if self.waiting and self.waiting[0][0] <= edge and self.room(edge):
            self.put(edge, "A", self.waiting.pop(0)[1])
            busy = True

        fitting = self.fitting
        if fitting is not None and fitting["end"] == edge:
            # the window must still be in the ring when the last pass ends
            if bisect.bisect_right(self.hit_times, edge - 2) > fitting["limit"]:
                self.fail("fit window overwritten before the fit ends")
        if fitting is not None and fitting["end"] <= edge:
            if fitting["record"] is None:
                self.count("fit_rejects")
                self.fitting = None
                self.free_at = edge + 2
            elif not busy and self.room(edge):
                self.put(edge, "R", fitting["record"])
                self.fitting = None
                self.free_at = edge + 2

        if self.fitting is None and edge >= self.free_at and self.queue and self.queue[0].inserted < edge:
            self.take(edge, self.queue.pop(0))

        while self.pending and self.pending[0][0] == edge:
            entry = self.pending.pop(0)[1]
            self.insert_log.append((edge, len(self.queue), self.slack))
            if len(self.queue) < 8:
                entry.inserted = edge
                self.queue.append(entry)
            else:
                self.count("queue_drops")
                self.trace.append((edge, "queue drop angle %d rho %d" % (entry.angle, entry.rho)))

        if not self.queue and not self.pending and self.fitting is None and not self.waiting:
            self.slack = 0

    def age(self, entry, edge):
        return bisect.bisect_right(self.hit_times, edge - 2) - entry.end

    def take(self, edge, entry):
        window = min(WINDOW, entry.fill)
        age = self.age(entry, edge)
        limit = RING - window - FIT_GUARD
        self.take_log.append(edge)
        if self.strict and limit - AGE_MARGIN < age <= limit + AGE_MARGIN:
            self.near_limit.append((edge, age, limit))
        if age > limit:
            self.count("fit_drops")
            self.free_at = edge + 1
            self.trace.append((edge, "fit drop angle %d rho %d age %d" % (entry.angle, entry.rho, age)))
            return

        hits = [self.ring[(entry.end - 1 - index) % RING] for index in range(window)]
        if None in hits:
            self.fail("window reads a ring address never written")
        record, reason = fit(entry, hits)
        limit = entry.end - window + RING
        self.fitting = {"end": edge + FIT_CYCLES, "record": record, "limit": limit}
        self.trace.append((edge, "fit angle %d rho %d votes %d age %d window %d: %s %s" % (
            entry.angle, entry.rho, entry.votes, age, window,
            "record %016x" % record if record is not None else "reject", reason)))

    def idle(self):
        return not (self.queue or self.pending or self.fitting or self.waiting)

    # stimulus commands
    def quiet_output(self, edge, what):
        recent = [w for w in self.written if edge - QUIET <= w <= edge]
        if recent:
            self.fail("%s while words were written to the link at %s" % (what, recent))

    def run(self, lines):
        for number, line in enumerate(lines, 1):
            text = line.split("#", 1)[0].split()
            if not text:
                continue
            try:
                self.command(text)
            except ModelError as error:
                raise ModelError("line %d (%s): %s" % (number, line.strip(), error)) from None
        return self

    def command(self, text):
        op = text[0]
        if op == "W":
            self.word(int(text[1]), int(text[2], 16))
        elif op == "I":
            self.offer = max(self.offer, self.last_accept + 1) + int(text[1])
        elif op == "C":
            point = max(self.offer, self.last_accept + 1)
            self.advance(point)
            if not self.idle():
                self.fail("core reset while the back end is busy")
            self.quiet_output(point, "core reset")
            self.reset_core()
            self.offer = point + int(text[1]) + BANK_CLEAR
            self.last_accept = self.offer - 4
        elif op == "L":
            point = max(self.offer, self.last_accept + 1)
            self.advance(point)
            if self.policy == "0":
                self.fail("link reset with the link stopped")
            self.quiet_output(point, "link reset")
            self.link_windows.append((point + 2, point + int(text[1]) + LINK_CLEAR))
            self.slack = max(self.slack, LINK_CLEAR)
        elif op == "P":
            point = max(self.offer, self.last_accept + 1)
            self.advance(point)
            policy = text[1]
            if policy == "0" and self.policy != "0":
                self.quiet_output(point, "link stop")
                self.held_words = 0
            if policy != "0" and self.policy == "0":
                self.room_from = point + DRAIN
                self.slack = max(self.slack, DRAIN)
            self.policy = policy
        elif op == "E":
            while not self.idle():
                held = self.waiting or (self.fitting and self.fitting["record"] is not None)
                if held and not self.room(self.now + 1) and self.policy == "0":
                    self.fail("end of stimulus with words held by the stopped link")
                self.advance(self.now + 1)
            self.finish()
        else:
            self.fail("unknown command %s" % op)

    def finish(self):
        # a counter sampled near one of its own events depends on exact timing
        for sample, name, slack in self.samples:
            for edge, event in self.counter_events:
                if event == name and abs(edge - sample) <= 3 + slack:
                    self.fail("%s sampled at %d near its change at %d" % (name, sample, edge))

        # an age near the limit is exact only while no hit is written close to the take
        for edge, age, limit in self.near_limit:
            first = bisect.bisect_left(self.hit_edges, edge - 2 - QUIET)
            if first < len(self.hit_edges) and self.hit_edges[first] <= edge - 2 + QUIET:
                self.fail("age %d at the take at %d is within %d hits of the limit %d while hits arrive" % (
                    age, edge, AGE_MARGIN, limit))

        # an insertion on a full queue must not depend on the order against a take
        for edge, length, slack in self.insert_log:
            margin = 2 + slack
            for take in self.take_log:
                if length == 8 and edge < take <= edge + margin:
                    self.fail("insertion at %d on a full queue meets the take at %d" % (edge, take))
                if length == 7 and edge - margin <= take <= edge:
                    self.fail("insertion at %d on a queue just freed by the take at %d" % (edge, take))


def load(path):
    with open(path) as handle:
        return handle.readlines()


def expect_lines(model):
    lines = ["R %016x" % record for record in model.records]
    lines += ["A %016x" % answer for answer in model.answers]
    return lines


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: cmt_model.py stim.txt")
    model = Model().run(load(sys.argv[1]))
    for line in expect_lines(model):
        print(line)
    for edge, text in model.trace:
        print("# %7d %s" % (edge, text), file=sys.stderr)


if __name__ == "__main__":
    main()
