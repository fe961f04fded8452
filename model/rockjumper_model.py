#!/usr/bin/env python3
import argparse
import sys
from dataclasses import dataclass, field

STRIPS = 16
CHANNELS = 1024
WINDOW = 64
SLOTS = 32
IDS = 256
FIFO_BOUND = 232

VERSION = 0x0100
DEPTH_RESET = 8
LATENCY_RESET = 4
IDLE_LIMIT_RESET = 1000

COUNTERS = (
    "LINK_REPAIRS",
    "FIFO_DROPS",
    "PARTIAL_DROPS",
    "WINDOW_DROPS",
    "SLOT_DROPS",
    "CLUSTERS",
    "RECORDS",
    "CLIPPED",
)


# link words

def cluster_words(crossing, start, strips):
    width = len(strips)
    words = [(1, (width << 8) | crossing), (0, start)]
    for k in range(0, width, 2):
        low = strips[k]
        high = strips[k + 1] if k + 1 < width else 0
        words.append((0, (high << 8) | low))
    return words


def marker_words(crossing):
    return cluster_words(crossing, 0, [])


def data_word_count(width):
    return (width + 1) // 2


def entry_count(width):
    return 1 + (width + 3) // 4


class LinkReceiver:
    def __init__(self):
        self.repairs = 0
        self.reset()

    def reset(self):
        self.state = "wait_start"
        self.words = []
        self.width = 0

    def word(self, start, data):
        if start:
            return self._header(data)

        if self.state == "idle":
            self.repairs += 1
            self.state = "orphan"
            return None

        if self.state in ("wait_start", "orphan", "discard"):
            return None

        self.words.append(data)
        if len(self.words) < 2 + data_word_count(self.width):
            self.state = "data"
            return None

        self.state = "idle"
        return self._pack()

    def _header(self, data):
        if self.state in ("header", "data"):
            self.repairs += 1

        width = (data >> 8) & 0x1F
        if width > STRIPS:
            self.repairs += 1
            self.state = "discard"
            return None

        self.state = "header"
        self.width = width
        self.words = [data]
        return None

    def _pack(self):
        words = self.words + [0] * (len(self.words) % 2)
        return [(words[k + 1] << 16) | words[k] for k in range(0, len(words), 2)]


# cluster assembler

@dataclass
class Cluster:
    crossing: int
    start: int
    width: int
    strips: list
    clipped: bool = False
    entries: int = 1


def assemble(entries):
    header = entries[0]
    crossing = header & 0xFF
    width = (header >> 8) & 0x1F
    start = (header >> 16) & 0x3FF

    strips = []
    for i in range(width):
        entry = entries[1 + i // 4]
        strips.append((entry >> (8 * (i % 4))) & 0xFF)

    clipped = start + width - 1 > CHANNELS - 1
    if clipped:
        width = CHANNELS - start
        strips = strips[:width]
    return Cluster(crossing, start, width, strips, clipped, len(entries))


# valley rule

def valley_candidates(strips):
    width = len(strips)
    return [i for i in range(1, width - 1) if strips[i] < strips[i - 1] and strips[i] <= strips[i + 1]]


def counted_valleys(strips, depth):
    candidates = valley_candidates(strips)
    bounds = [-1] + candidates + [len(strips)]
    counted = []
    for n, valley in enumerate(candidates, start=1):
        left_peak = max(strips[bounds[n - 1] + 1:valley])
        right_peak = max(strips[valley + 1:bounds[n + 1]])
        if left_peak - strips[valley] >= depth and right_peak - strips[valley] >= depth:
            counted.append(valley)
    return counted[:3]


# charge splitter and centroid lanes

@dataclass
class Fragment:
    first: int
    last: int
    peak: int
    charge: int = 0
    moment: int = 0


def split(strips, depth):
    width = len(strips)
    valleys = counted_valleys(strips, depth)
    edges = [0] + valleys + [width - 1]
    fragments = []
    for j in range(len(valleys) + 1):
        first = edges[j]
        last = edges[j + 1]
        low = first + 1 if j > 0 else first
        high = last - 1 if j < len(valleys) else last
        fragments.append(Fragment(first, last, max(strips[low:high + 1])))

    # left part of each valley rounds down, the right part takes the rest
    left_part = {}
    for j, valley in enumerate(valleys):
        left_peak = fragments[j].peak
        right_peak = fragments[j + 1].peak
        left_part[valley] = strips[valley] * left_peak // (left_peak + right_peak)

    for j, fragment in enumerate(fragments):
        for i in range(fragment.first, fragment.last + 1):
            if j > 0 and i == fragment.first:
                term = strips[i] - left_part[i]
            elif j < len(valleys) and i == fragment.last:
                term = left_part[i]
            else:
                term = strips[i]
            fragment.charge += term
            fragment.moment += i * term
    return fragments


def position(start, fragment):
    if fragment.charge == 0:
        return (start + fragment.first) * 16
    return start * 16 + (16 * fragment.moment + fragment.charge // 2) // fragment.charge


def fragment_record(start, fragment):
    width = fragment.last - fragment.first + 1
    return (position(start, fragment) << 17) | (fragment.charge << 5) | width


def crossing_record(crossing, count, overflow):
    return (1 << 31) | (int(overflow) << 30) | (count << 8) | crossing


def cluster_records(cluster, depth):
    if cluster.width == 0:
        return []
    return [fragment_record(cluster.start, f) for f in split(cluster.strips, depth)]


def decode_record(record):
    if record >> 31:
        return {
            "kind": "crossing",
            "id": record & 0xFF,
            "count": (record >> 8) & 0x3F,
            "overflow": (record >> 30) & 1,
        }
    return {
        "kind": "fragment",
        "position": (record >> 17) & 0x3FFF,
        "charge": (record >> 5) & 0xFFF,
        "width": record & 0x1F,
    }


# ordered buffer

# Clusters are judged and committed in the order in which they complete on the link, and every
# closed crossing is read out before the next commit. This matches the chip while the output port is
# not overrun, and a stopped reader stands for an overrun. No cluster is ever between its issue and
# its commit here, so closing never meets an accepted cluster in flight.
@dataclass
class OrderedBuffer:
    latency: int = LATENCY_RESET
    idle_limit: int = IDLE_LIMIT_RESET
    empty: bool = True
    read_pointer: int = 0
    highest: int = 0
    newest: int = 0
    closed: int = 0
    last: int = 0
    last_valid: bool = False
    idle_count: int = 0
    reader_stopped: bool = False
    slots: dict = field(default_factory=dict)
    overflow: set = field(default_factory=set)

    def reset(self):
        self.empty = True
        self.read_pointer = 0
        self.highest = 0
        self.newest = 0
        self.closed = 0
        self.last = 0
        self.last_valid = False
        self.idle_count = 0
        self.slots = {}
        self.overflow = set()

    def effective_latency(self):
        return max(1, self.latency)

    def offset(self, crossing):
        return (crossing - self.read_pointer) % IDS

    def ahead(self, crossing):
        return WINDOW <= self.offset(crossing) < IDS - WINDOW

    def raise_newest(self, crossing):
        if self.offset(crossing) > self.offset(self.newest):
            self.newest = crossing

    def reach(self, crossing):
        reach = self.effective_latency() - 1
        if self.last_valid:
            reach = min(reach, (crossing - self.last - 1) % IDS)
        return reach

    # A cluster ahead of the window waits at the assembler, whether crossing R is open or closed, and
    # its crossing is taken as N at once. With the FIFO at its bound it goes on instead and is
    # dropped ahead at the commit.
    def holds(self, crossing, fifo_at_bound, counters, output):
        if self.empty or not self.ahead(crossing) or fifo_at_bound:
            return False
        self.raise_newest(crossing)
        self.close_by_latency(counters, output)
        return not self.empty and self.ahead(crossing)

    def commit(self, crossing, records, counters, output):
        if self.empty:
            if self.last_valid and (self.last - crossing) % IDS < WINDOW:
                counters["WINDOW_DROPS"] += 1
                return False

            self.highest = crossing
            self.newest = crossing
            self.read_pointer = (crossing - self.reach(crossing)) % IDS
            self.closed = 0
            self.empty = False
        else:
            offset = self.offset(crossing)
            if offset >= WINDOW:
                counters["WINDOW_DROPS"] += 1
                if self.ahead(crossing):
                    self.raise_newest(crossing)
                    self.close_by_latency(counters, output)
                return False
            if offset < self.closed:
                counters["WINDOW_DROPS"] += 1
                return False
            if offset > self.offset(self.highest):
                self.highest = crossing
            self.raise_newest(crossing)

        stored = self.slots.setdefault(crossing, [])
        for record in records:
            if len(stored) < SLOTS:
                stored.append(record)
            else:
                counters["SLOT_DROPS"] += 1
                self.overflow.add(crossing)
        self.idle_count = 0
        self.close_by_latency(counters, output)
        return True

    # closing follows N and never passes H, and a raised latency never reopens a closed crossing
    def close_by_latency(self, counters, output):
        if self.empty:
            return
        boundary = min(self.offset(self.highest) + 1, self.offset(self.newest) - self.effective_latency() + 1)
        self.closed = max(self.closed, boundary)
        self.drain(counters, output)

    def idle(self, cycles, counters, output):
        if self.idle_limit == 0:
            return
        self.idle_count += cycles

        # the drain is taken as instant, so the count restarts at the close itself
        if not self.empty and self.idle_count >= self.idle_limit:
            self.idle_count -= self.idle_limit
            self.closed = self.offset(self.highest) + 1
            self.drain(counters, output)

        if self.empty and self.idle_count >= self.idle_limit:
            self.last_valid = False
        self.idle_count = min(self.idle_count, self.idle_limit)

    def drain(self, counters, output):
        while not self.reader_stopped and not self.empty and self.closed > 0:
            crossing = self.read_pointer
            stored = self.slots.pop(crossing, [])
            if stored:
                sent = [crossing_record(crossing, len(stored), crossing in self.overflow)] + stored
                output.extend(sent)
                counters["RECORDS"] += len(sent)
            self.overflow.discard(crossing)
            self.last = crossing
            self.last_valid = True
            self.closed -= 1
            if crossing == self.highest:
                self.empty = True
                self.closed = 0
            self.read_pointer = (crossing + 1) % IDS


# chip

class Chip:
    def __init__(self):
        self.receiver = LinkReceiver()
        self.buffer = OrderedBuffer()
        self.waiting = []
        self.records = []
        self.counters = dict.fromkeys(COUNTERS, 0)
        self.depth = DEPTH_RESET

    def write(self, name, value):
        if name == "depth":
            self.depth = value & 0xFF
        elif name == "latency":
            self.buffer.latency = value & 0x3F
            self.buffer.close_by_latency(self.counters, self.records)
            self.release()
        elif name == "idle_limit":
            self.buffer.idle_limit = value & 0xFFFF
        else:
            raise ValueError(f"no register {name}")

    def link_word(self, start, data):
        before = self.receiver.repairs
        entries = self.receiver.word(start, data & 0xFFFF)
        self.counters["LINK_REPAIRS"] += self.receiver.repairs - before
        if entries is not None:
            self.commit(assemble(entries))

    # clusters behind a waiting one wait too, in link order
    def commit(self, cluster):
        if cluster.clipped:
            self.counters["CLIPPED"] += 1
        self.waiting.append(cluster)
        self.release()

    # The assembler reads nothing while a cluster waits, so the FIFO holds every entry of the
    # clusters behind it. The reader drains at once unless it is stopped, so only a stopped reader
    # lets the FIFO reach its bound, as a sustained overrun does in the chip.
    def fifo_entries(self):
        return sum(cluster.entries for cluster in self.waiting[1:])

    def release(self):
        while self.waiting:
            at_bound = self.fifo_entries() >= FIFO_BOUND
            if self.buffer.holds(self.waiting[0].crossing, at_bound, self.counters, self.records):
                break
            cluster = self.waiting.pop(0)
            records = cluster_records(cluster, self.depth)
            accepted = self.buffer.commit(cluster.crossing, records, self.counters, self.records)
            if accepted and cluster.width > 0:
                self.counters["CLUSTERS"] += 1

    def idle(self, cycles):
        self.buffer.idle(cycles, self.counters, self.records)
        self.release()

    def stop_reader(self):
        self.buffer.reader_stopped = True

    def start_reader(self):
        self.buffer.reader_stopped = False
        self.buffer.drain(self.counters, self.records)
        self.release()

    def reset(self, kind):
        if kind not in ("link", "core", "chip"):
            raise ValueError(f"no reset {kind}")
        self.receiver.reset()
        if kind in ("core", "chip"):
            self.buffer.reset()
            self.waiting = []
        if kind == "chip":
            self.counters = dict.fromkeys(COUNTERS, 0)
            self.depth = DEPTH_RESET
            self.buffer.latency = LATENCY_RESET
            self.buffer.idle_limit = IDLE_LIMIT_RESET

    def register(self, name):
        return self.counters[name] & 0xFFFF

    def read(self, address):
        settings = {
            0x00: VERSION,
            0x02: self.depth,
            0x03: self.buffer.latency,
            0x04: self.buffer.idle_limit,
            0x05: self.status(),
        }
        if address in settings:
            return settings[address]
        if 0x10 <= address < 0x10 + len(COUNTERS):
            return self.register(COUNTERS[address - 0x10])
        return 0

    def status(self):
        return (int(self.buffer.empty) << 8) | self.buffer.read_pointer


# case files

def parse_number(text, low, high, what):
    try:
        value = int(text, 0)
    except ValueError:
        raise ValueError(f"{what} {text!r} is not a number") from None
    if not low <= value <= high:
        raise ValueError(f"{what} {value} outside {low}..{high}")
    return value


def parse_word(text):
    start = text.startswith("^")
    return int(start), parse_number("0x" + text.lstrip("^"), 0, 0xFFFF, "link word")


def parse_case(lines):
    steps = []
    for number, line in enumerate(lines, start=1):
        fields = line.split("#", 1)[0].split()
        if not fields:
            continue
        name, arguments = fields[0], fields[1:]
        try:
            steps.append(parse_step(name, arguments))
        except (ValueError, IndexError) as error:
            raise ValueError(f"line {number}: {error}") from None
    return steps


def parse_step(name, arguments):
    if name == "cluster":
        crossing = parse_number(arguments[0], 0, IDS - 1, "crossing")
        start = parse_number(arguments[1], 0, CHANNELS - 1, "start channel")
        strips = [parse_number(a, 0, 255, "strip") for a in arguments[2:]]
        if not 1 <= len(strips) <= STRIPS:
            raise ValueError(f"a cluster has 1 to {STRIPS} strips, not {len(strips)}")
        return ("words", cluster_words(crossing, start, strips))

    if name == "marker":
        if len(arguments) != 1:
            raise ValueError("marker takes one crossing")
        return ("words", marker_words(parse_number(arguments[0], 0, IDS - 1, "crossing")))

    if name == "words":
        if not arguments:
            raise ValueError("words needs at least one word")
        return ("words", [parse_word(a) for a in arguments])

    if name == "idle":
        return ("idle", parse_number(arguments[0], 0, 1 << 32, "idle cycles"))

    if name == "reset":
        if arguments[0] not in ("link", "core", "chip"):
            raise ValueError(f"no reset {arguments[0]!r}")
        return ("reset", arguments[0])

    limits = {"depth": 0xFF, "latency": 0x3F, "idle_limit": 0xFFFF}
    if name in limits:
        return ("write", name, parse_number(arguments[0], 0, limits[name], name))

    raise ValueError(f"unknown directive {name!r}")


def run_case(steps, chip=None):
    chip = chip or Chip()
    for step in steps:
        if step[0] == "words":
            for start, data in step[1]:
                chip.link_word(start, data)
        elif step[0] == "idle":
            chip.idle(step[1])
        elif step[0] == "reset":
            chip.reset(step[1])
        else:
            chip.write(step[1], step[2])
    return chip


def load_case(path):
    with open(path, encoding="ascii") as handle:
        return parse_case(handle.read().splitlines())


def describe(record):
    fields = decode_record(record)
    if fields["kind"] == "crossing":
        return f"crossing id={fields['id']} count={fields['count']} overflow={fields['overflow']}"
    whole, fraction = divmod(fields["position"], 16)
    return (f"fragment position={fields['position']} ({whole}+{fraction}/16) "
            f"charge={fields['charge']} width={fields['width']}")


def main(argv=None):
    parser = argparse.ArgumentParser(description="rockjumper reference model")
    parser.add_argument("case", help="case file (tests/cases/*.txt)")
    parser.add_argument("--link", action="store_true", help="print the link words instead of the results")
    arguments = parser.parse_args(argv)

    try:
        steps = load_case(arguments.case)
    except (OSError, ValueError) as error:
        print(f"{arguments.case}: {error}", file=sys.stderr)
        return 1

    if arguments.link:
        for step in steps:
            if step[0] == "words":
                for start, data in step[1]:
                    print(f"word {start} {data:04x}")
            else:
                print(" ".join(str(part) for part in step))
        return 0

    chip = run_case(steps)
    for record in chip.records:
        print(f"record {record:08x} {describe(record)}")
    for name in COUNTERS:
        print(f"counter {name} {chip.register(name)}")
    print(f"status read_pointer={chip.buffer.read_pointer} empty={int(chip.buffer.empty)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
