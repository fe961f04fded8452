import os
import re
import sys

import odb

UTILIZATION = 0.53
UTILIZATION_TOLERANCE = 0.03
ASPECT = 1.5
ASPECT_TOLERANCE = 0.02
KEEPOUT_SHARE = 0.2
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
PLACE_TOLERANCE_UM = 1.0

FIFO_MACRO = "RM_IHPSG13_2P_256x32_c2_bm_bist"
BANK_MACRO = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# bank column: east offset, south offset, channel and gap, with the narrower channels below this core height
BANK_EAST_UM = 80.0
BANK_SOUTH_UM = 40.0
BANK_SPACING_UM = {True: (100.0, 30.0), False: (80.0, 20.0)}
TALL_CORE_UM = 1730.0

SIGNAL_SIDES = {
    "west": ["link_clk", "link_valid", "link_start"] + [f"link_data_{bit}" for bit in range(16)],
    "east": ["out_clk", "out_start"] + [f"out_data_{bit}" for bit in range(16)],
    "south": ["core_clk", "rst_n", "spi_clk", "spi_cs_n", "spi_mosi", "spi_miso", "scan_en"],
    "north": [f"scan_in_{chain}" for chain in range(6)] + [f"scan_out_{chain}" for chain in range(6)],
}
SUPPLY_SIDES = {
    "west": {"vdd": 1, "vss": 1, "iovdd": 1, "iovss": 1},
    "east": {"vdd": 1, "vss": 1, "iovdd": 1, "iovss": 1},
    "south": {"vdd": 2, "vss": 2, "iovdd": 2, "iovss": 2},
    "north": {"vdd": 2, "vss": 2, "iovdd": 0, "iovss": 0},
}

CHAINS = 6
GROUPS = 3
CHAIN_BALANCE = 0.05
LOCKUP_LATCH = "sg13g2_dllrq_1"
# chain i starts in group i // 2, and chains 2 to 5 may end one group lower past a lockup latch named
# u_scan_lockup_<i>, which the shift constraints look up to time their ports
CHAIN_START_GROUP = [0, 0, 1, 1, 2, 2]
CHAIN_MAY_CROSS = [False, False, True, True, True, True]
FIRST_STAGE = "capture_stage"
TEST_MODE_REGISTER = "u_core.u_control_registers.u_test_mode_reg"
FILL_TYPES = {"CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL", "CORE_TIEHIGH", "CORE_TIELOW", "ENDCAP_PRE", "ENDCAP_POST"}


class Targets:
    def __init__(self):
        self.failures = []

    def expect(self, condition, what):
        print(("PASS " if condition else "FAIL ") + what)
        if not condition:
            self.failures.append(what)


def settings():
    found = {}
    with open(os.path.join(os.path.dirname(os.path.abspath(__file__)), "settings.mk")) as text:
        for line in text:
            match = re.match(r"\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                found[match[1]] = os.environ.get(match[1], match[2])
    return found


def open_block(path):
    database = odb.dbDatabase.create()
    if odb.read_db(database, path) is None:
        raise RuntimeError(f"cannot read {path}")
    return database.getChip().getBlock()


def um(block, value):
    return value / block.getDbUnitsPerMicron()


def overlaps(box, other):
    return (min(box.xMax(), other.xMax()) > max(box.xMin(), other.xMin())
            and min(box.yMax(), other.yMax()) > max(box.yMin(), other.yMin()))


def index_key(inst):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", inst.getName())]


def covers(box, other):
    return (box.xMin() <= other.xMin() and box.yMin() <= other.yMin()
            and box.xMax() >= other.xMax() and box.yMax() >= other.yMax())


def keepout_of(core):
    side = int(KEEPOUT_SHARE * core.dx())
    return odb.Rect(core.xMax() - side, core.yMax() - side, core.xMax(), core.yMax())


def check_floorplan(targets, block, flow):
    core = block.getCoreArea()
    area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.isCore() and master.getType() not in FILL_TYPES:
            area += master.getWidth() * master.getHeight()
    utilization = area / core.area()
    target = float(flow["CORE_UTILIZATION"])
    targets.expect(abs(target - UTILIZATION) <= 1e-6, f"flow utilization setting {target:.2f} is {UTILIZATION:.2f}")
    targets.expect(abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
                   f"floorplan utilization {100 * utilization:.1f}% within {100 * UTILIZATION_TOLERANCE:.0f} points of "
                   f"{100 * UTILIZATION:.0f}%")


def check_core(targets, block, flow):
    core = block.getCoreArea()
    aspect = core.dy() / core.dx()
    targets.expect(float(flow["CORE_ASPECT"]) == ASPECT, f"flow core aspect setting {flow['CORE_ASPECT']} is {ASPECT}")
    targets.expect(abs(aspect - ASPECT) <= ASPECT_TOLERANCE * ASPECT,
                   f"core {um(block, core.dx()):.1f} x {um(block, core.dy()):.1f} um, aspect {aspect:.3f} (target {ASPECT})")


def wire_crosses(wire, box):
    # the wire's own bounding box does not reach Python, so its segments are read point by point
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    last = None
    while True:
        kind = decoder.next()
        if kind == odb.dbWireDecoder.END_DECODE:
            return False
        if kind in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                    odb.dbWireDecoder.VWIRE):
            last = None
        elif kind in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = decoder.getPoint() if kind == odb.dbWireDecoder.POINT else decoder.getPoint_ext()[:2]
            start = last if last is not None else point
            segment = odb.Rect(min(start[0], point[0]), min(start[1], point[1]),
                               max(start[0], point[0]), max(start[1], point[1]))
            if overlaps(segment, box):
                return True
            last = point


def check_keepout(targets, block, flow):
    core = block.getCoreArea()
    keepout = keepout_of(core)
    targets.expect(float(flow["KEEPOUT_SHARE"]) == KEEPOUT_SHARE,
                   f"flow keep-out setting {flow['KEEPOUT_SHARE']} is one fifth of the core width")
    inside = [inst.getName() for inst in block.getInsts()
              if inst.getPlacementStatus() != "NONE" and overlaps(inst.getBBox(), keepout)]
    targets.expect(not inside, f"keep-out {um(block, keepout.dx()):.1f} um square at the northeast holds no cell"
                   + (f" ({len(inside)}, first {inside[0]})" if inside else ""))
    blocked = any(covers(blockage.getBBox(), keepout) for blockage in block.getBlockages())
    targets.expect(blocked, "a placement blockage covers the keep-out")
    wired = []
    for net in block.getNets():
        for swire in net.getSWires():
            wired += [net.getName() for wire in swire.getWires() if overlaps(wire, keepout)]
        if net.getWire() is not None and wire_crosses(net.getWire(), keepout):
            wired.append(net.getName())
    targets.expect(not wired, "no strap or signal wire crosses the keep-out" + (f" ({sorted(set(wired))[0]})" if wired else ""))


def side_of(block, inst):
    die = block.getDieArea()
    box = inst.getBBox()
    distances = {
        "west": box.xMin() - die.xMin(),
        "east": die.xMax() - box.xMax(),
        "south": box.yMin() - die.yMin(),
        "north": die.yMax() - box.yMax(),
    }
    return min(distances, key=distances.get)


def along(block, inst, side):
    box = inst.getBBox()
    return (box.yMin() + box.yMax()) / 2 if side in ("west", "east") else (box.xMin() + box.xMax()) / 2


def check_pads(targets, block):
    pads = {inst.getName()[len("u_pad_"):]: inst for inst in block.getInsts() if inst.getName().startswith("u_pad_")}
    for side, names in SIGNAL_SIDES.items():
        wrong = [name for name in names if name not in pads or side_of(block, pads[name]) != side]
        targets.expect(not wrong, f"{len(names)} signal pads on the {side} side" + (f" (not: {', '.join(wrong[:4])})" if wrong else ""))
    for side, counts in SUPPLY_SIDES.items():
        found = {kind: sum(1 for name, inst in pads.items() if re.fullmatch(f"{kind}_\\d+", name) and side_of(block, inst) == side)
                 for kind in counts}
        targets.expect(found == counts, f"supply pads on the {side} side {found}")
    if not all(name in pads for names in SIGNAL_SIDES.values() for name in names):
        return

    # forwarded clocks in the middle of their groups, west supplies at the south end
    for side, clock in (("west", "link_clk"), ("east", "out_clk")):
        order = sorted(SIGNAL_SIDES[side], key=lambda name: along(block, pads[name], side))
        middle = (len(order) - 1) / 2
        targets.expect(abs(order.index(clock) - middle) <= 1, f"{clock} pad sits in the middle of its group "
                       f"({order.index(clock) + 1} of {len(order)})")
    lowest_link = min(along(block, pads[name], "west") for name in SIGNAL_SIDES["west"])
    west_supplies = [inst for name, inst in pads.items() if re.fullmatch(r"(io)?v(dd|ss)_\d+", name) and side_of(block, inst) == "west"]
    targets.expect(all(along(block, inst, "west") < lowest_link for inst in west_supplies),
                   "west supply pads lie south of the link pads")
    keepout = keepout_of(block.getCoreArea())
    north = [pads[name] for name in SIGNAL_SIDES["north"]]
    targets.expect(all(inst.getBBox().xMax() <= keepout.xMin() for inst in north),
                   "north signal (scan) pads stay west of the keep-out")


def pins_face(inst):
    """The side of the instance that its signal pins lie on."""
    box = inst.getBBox()
    ys = [term.getBBox().yMin() + term.getBBox().yMax() for term in inst.getITerms()
          if term.getSigType() == "SIGNAL" and term.getNet() is not None]
    if not ys:
        return "none"
    middle = sum(ys) / len(ys) / 2
    return "south" if middle < (box.yMin() + box.yMax()) / 2 else "north"


def near(block, value, target):
    return abs(um(block, value) - target) <= PLACE_TOLERANCE_UM


def check_macros(targets, block):
    core = block.getCoreArea()
    fifo = [inst for inst in block.getInsts() if inst.getMaster().getName() == FIFO_MACRO]
    banks = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == BANK_MACRO),
                   key=lambda inst: inst.getBBox().yMin())
    targets.expect(len(fifo) == 1 and len(banks) == 8, f"{len(fifo)} fifo and {len(banks)} bank macros")
    if len(fifo) != 1 or len(banks) != 8:
        return
    for inst in fifo + banks:
        targets.expect(inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"), f"{inst.getName()} is fixed in place")

    box = fifo[0].getBBox()
    targets.expect(fifo[0].getOrient() == "R0" and pins_face(fifo[0]) == "south",
                   f"fifo {fifo[0].getOrient()}, pins facing {pins_face(fifo[0])}")
    targets.expect(near(block, box.xMin() - core.xMin(), 0) and near(block, core.yMax() - box.yMax(), 0),
                   f"fifo flush with the northwest core corner ({um(block, box.xMin() - core.xMin()):.2f}, "
                   f"{um(block, core.yMax() - box.yMax()):.2f} um)")

    channel, gap = BANK_SPACING_UM[um(block, core.dy()) >= TALL_CORE_UM]
    east = [um(block, core.xMax() - inst.getBBox().xMax()) for inst in banks]
    targets.expect(all(abs(offset - BANK_EAST_UM) <= PLACE_TOLERANCE_UM for offset in east),
                   f"bank column {min(east):.2f} to {max(east):.2f} um in from the east core edge (target {BANK_EAST_UM:g})")
    south = um(block, banks[0].getBBox().yMin() - core.yMin())
    targets.expect(abs(south - BANK_SOUTH_UM) <= PLACE_TOLERANCE_UM, f"bank column {south:.2f} um above the south core edge")
    for pair in range(4):
        lower, upper = banks[2 * pair], banks[2 * pair + 1]
        targets.expect(lower.getOrient() == "MX" and upper.getOrient() == "R0"
                       and pins_face(lower) == "north" and pins_face(upper) == "south",
                       f"bank pair {pair}: {lower.getOrient()}/{upper.getOrient()}, pins facing "
                       f"{pins_face(lower)}/{pins_face(upper)}")
        space = um(block, upper.getBBox().yMin() - lower.getBBox().yMax())
        targets.expect(abs(space - channel) <= PLACE_TOLERANCE_UM, f"bank pair {pair}: channel {space:.2f} um (target {channel:g})")
        if pair < 3:
            space = um(block, banks[2 * pair + 2].getBBox().yMin() - upper.getBBox().yMax())
            targets.expect(abs(space - gap) <= PLACE_TOLERANCE_UM, f"bank pairs {pair} and {pair + 1}: gap {space:.2f} um (target {gap:g})")
    keepout = keepout_of(core)
    top = banks[-1].getBBox().yMax()
    targets.expect(top < keepout.yMin(), f"bank column ends {um(block, keepout.yMin() - top):.1f} um below the keep-out")


def check_layers(targets, block, flow):
    tech = block.getTech()
    above = {layer.getName() for layer in tech.getLayers()
             if layer.getType() == "ROUTING" and layer.getName() not in SIGNAL_LAYERS}
    wired = set()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(net.getWire())
        while True:
            kind = decoder.next()
            if kind == odb.dbWireDecoder.END_DECODE:
                break
            layer = decoder.getLayer()
            if layer is not None and layer.getName() in above:
                wired.add(net.getName())
    targets.expect(not wired, "signal wires stay on Metal1 to Metal5" + (f" (not: {sorted(wired)[0]})" if wired else ""))

    # the flow scripts' routing layer range
    flow_dir = os.path.dirname(os.path.abspath(__file__))
    ranges = []
    for name in sorted(os.listdir(flow_dir)):
        if name.endswith(".tcl"):
            with open(os.path.join(flow_dir, name)) as text:
                ranges += re.findall(r"set_routing_layers\b.*?-signal\s+(\S+)", text.read())
    ranges += [value for key, value in flow.items() if key in ("MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER")]
    resolved = [value.replace("$::env(MIN_ROUTING_LAYER)", flow.get("MIN_ROUTING_LAYER", "?"))
                     .replace("$::env(MAX_ROUTING_LAYER)", flow.get("MAX_ROUTING_LAYER", "?")) for value in ranges]
    signal = [value for value in resolved if "-" in value]
    inside = [value for value in signal
              if value.split("-")[0] in SIGNAL_LAYERS and value.split("-")[1] == SIGNAL_LAYERS[-1]]
    targets.expect(bool(signal) and inside == signal,
                   f"flow routes signals on {', '.join(sorted(set(signal))) or 'no stated layers'} "
                   f"(within {SIGNAL_LAYERS[0]} to {SIGNAL_LAYERS[-1]}, up to {SIGNAL_LAYERS[-1]})")


class Chains:
    """Scan chains traced back from each scan_out pad through buffers, gating and lockup latches."""

    def __init__(self, block):
        self.block = block
        self.groups = {}
        for inst in block.getInsts():
            match = re.search(r"g_group\\?\[(\d)\\?\]", inst.getName())
            if match and inst.getMaster().getName().startswith("sg13g2_slgcp"):
                self.groups[inst.getName()] = int(match[1])

    def driver(self, term):
        net = term.getNet()
        if net is None:
            return None
        drivers = [other for other in net.getITerms() if other.isOutputSignal()]
        return drivers[0] if drivers else None

    def input_named(self, inst, name):
        term = inst.findITerm(name)
        return self.driver(term) if term is not None else None

    def group_of_clock(self, term):
        """Group of a register's clock pin: through buffers, and through the test input of a clock mux."""
        for _ in range(64):
            driver = self.driver(term)
            if driver is None:
                return None
            inst = driver.getInst()
            master = inst.getMaster().getName()
            if inst.getName() in self.groups:
                return self.groups[inst.getName()]
            if master.startswith(("sg13g2_buf", "sg13g2_inv")):
                term = inst.findITerm("A")
            elif master.startswith("sg13g2_mux2"):
                term = inst.findITerm("A1")
            else:
                return None
        return None

    def is_register(self, inst):
        master = inst.getMaster()
        return master.getName().startswith("sg13g2_sdf") or master.getName() == LOCKUP_LATCH

    def back_to_register(self, term):
        """The scan cell or latch behind a data pin, through buffers and the scan_out gate."""
        for _ in range(64):
            driver = self.driver(term)
            if driver is None:
                return None
            inst = driver.getInst()
            if self.is_register(inst):
                return inst
            name = inst.getMaster().getName()
            if name.startswith(("sg13g2_buf", "sg13g2_dlygate")):
                term = inst.findITerm("A")
            elif name.startswith("sg13g2_and2"):
                candidates = [inst.findITerm(pin) for pin in ("A", "B")]
                found = [candidate for candidate in candidates if self.reaches_register(candidate)]
                if len(found) != 1:
                    return None
                term = found[0]
            else:
                return None
        return None

    def reaches_register(self, term):
        driver = self.driver(term)
        for _ in range(64):
            if driver is None:
                return False
            inst = driver.getInst()
            if self.is_register(inst):
                return True
            if not inst.getMaster().getName().startswith(("sg13g2_buf", "sg13g2_dlygate")):
                return False
            driver = self.driver(inst.findITerm("A"))
        return False

    def from_pad(self, term, pad):
        for _ in range(64):
            driver = self.driver(term)
            if driver is None:
                return False
            inst = driver.getInst()
            if inst.getName() == pad:
                return True
            if not inst.getMaster().getName().startswith(("sg13g2_buf", "sg13g2_dlygate")):
                return False
            term = inst.findITerm("A")
        return False

    def trace(self, chain):
        """The chain's cells from scan_in to scan_out, or an error."""
        pad_out = self.block.findInst(f"u_pad_scan_out_{chain}")
        cell = self.back_to_register(pad_out.findITerm("c2p"))
        if cell is None:
            return None, "scan_out is not driven by a scan cell"
        cells = []
        for _ in range(200000):
            cells.append(cell)
            term = cell.findITerm("D" if cell.getMaster().getName() == LOCKUP_LATCH else "SCD")
            if self.from_pad(term, f"u_pad_scan_in_{chain}"):
                return list(reversed(cells)), None
            cell = self.back_to_register(term)
            if cell is None:
                return None, f"the chain breaks at {cells[-1].getName()}"
        return None, "the chain does not end"

    def stitched(self):
        # before stitching the scan_in pads drive nothing, and every scan flop's scan input takes its own output
        for chain in range(CHAINS):
            pad = self.block.findInst(f"u_pad_scan_in_{chain}")
            net = pad.findITerm("p2c").getNet() if pad is not None else None
            if net is not None and any(iterm.getInst() != pad for iterm in net.getITerms()):
                return True
        return False


def check_chains(targets, block):
    chains = Chains(block)
    if not chains.stitched():
        print("NOTE the chains are not stitched yet (no scan_in pad drives a cell), so the chain targets are not judged")
        return

    def is_latch(inst):
        return inst.getMaster().getName() == LOCKUP_LATCH

    def clock_of(term):
        """Group and falling edge of a clock pin, through buffers, inverters and the test input of a clock mux."""
        inverted = False
        for _ in range(64):
            driver = chains.driver(term)
            if driver is None:
                return None, inverted
            inst = driver.getInst()
            master = inst.getMaster().getName()
            if inst.getName() in chains.groups:
                return chains.groups[inst.getName()], inverted
            if master.startswith("sg13g2_inv"):
                inverted = not inverted
                term = inst.findITerm("A")
            elif master.startswith(("sg13g2_buf", "sg13g2_dlygate")):
                term = inst.findITerm("A")
            elif master.startswith("sg13g2_mux2"):
                term = inst.findITerm("A1")
            else:
                return None, inverted
        return None, inverted

    def through_buffers(term):
        for _ in range(64):
            driver = chains.driver(term)
            if driver is None:
                return None
            inst = driver.getInst()
            if not inst.getMaster().getName().startswith(("sg13g2_buf", "sg13g2_dlygate")):
                return inst
            term = inst.findITerm("A")
        return None

    def gated(chain):
        """scan_out is an AND of the chain's tail and the test-mode register."""
        gate = through_buffers(block.findInst(f"u_pad_scan_out_{chain}").findITerm("c2p"))
        if gate is None or not gate.getMaster().getName().startswith("sg13g2_and2"):
            return "no AND gate drives the pad"
        sources = [through_buffers(gate.findITerm(pin)) for pin in ("A", "B")]
        if TEST_MODE_REGISTER not in [inst.getName() for inst in sources if inst is not None]:
            return "the gate's other input is not the test-mode register"
        return None

    registers = {}
    for inst in block.getInsts():
        if inst.getMaster().getName().startswith("sg13g2_sdf"):
            group, _ = clock_of(inst.findITerm("CLK"))
            registers.setdefault(group, set()).add(inst.getName())
    counts = [len(registers.get(group, ())) for group in range(GROUPS)]
    targets.expect(None not in registers, f"every scan flop is clocked by a group gate (groups hold {counts[0]}, "
                   f"{counts[1]} and {counts[2]} registers)")

    lengths = {}
    stitched = set()
    for chain in range(CHAINS):
        cells, error = chains.trace(chain)
        targets.expect(error is None, f"chain {chain} traced from scan_in to scan_out" + (f" ({error})" if error else ""))
        if error:
            continue
        flops = [cell for cell in cells if not is_latch(cell)]
        clocks = [clock_of(cell.findITerm("GATE_N" if is_latch(cell) else "CLK")) for cell in cells]
        groups = [group for group, _ in clocks]
        targets.expect(None not in groups, f"chain {chain}: every cell is clocked by a group gate")
        if None in groups:
            continue
        lengths[chain] = len(flops)
        stitched.update(cell.getName() for cell in flops)
        flop_groups = [group for cell, group in zip(cells, groups) if not is_latch(cell)]
        start, end = flop_groups[0], flop_groups[-1]
        latched = f"u_scan_lockup_{chain}" in [cell.getName() for cell in cells if is_latch(cell)]
        expected_end = CHAIN_START_GROUP[chain] - 1 if latched else CHAIN_START_GROUP[chain]
        targets.expect(start == CHAIN_START_GROUP[chain] and end == expected_end
                       and (CHAIN_MAY_CROSS[chain] or not latched),
                       f"chain {chain} starts in group {start} and ends in group {end}, as the shift constraints time its ports "
                       f"({CHAIN_START_GROUP[chain]} and {expected_end}, "
                       f"{'past' if latched else 'without'} u_scan_lockup_{chain})")
        targets.expect(FIRST_STAGE not in flops[-1].getName(), f"chain {chain} does not end on a synchronizer's first stage")

        # a group change only into an earlier-pulsed group, through a latch open while the launching clock is low,
        # and a falling-edge flop only behind such a latch or another falling-edge flop
        bad = []
        crossings = []
        for index, cell in enumerate(cells):
            if is_latch(cell):
                if index == 0 or index == len(cells) - 1 or is_latch(cells[index + 1]):
                    bad.append(f"{cell.getName()} at a chain end")
                    continue
                before, after = groups[index - 1], groups[index + 1]
                if not before > after or groups[index] != before or clocks[index][1]:
                    bad.append(f"{cell.getName()} from group {before} to {after}, open on group {groups[index]}")
                crossings.append(f"{before} to {after}")
                continue
            if index and not is_latch(cells[index - 1]) and groups[index - 1] != groups[index]:
                bad.append(f"{cells[index - 1].getName()} to {cell.getName()} without a latch")
            if clocks[index][1] and (index == 0 or not (is_latch(cells[index - 1]) or clocks[index - 1][1])):
                bad.append(f"falling-edge {cell.getName()} behind a rising-edge cell")
        targets.expect(not bad, f"chain {chain}: {len(flops)} cells, crossings {', '.join(crossings) or 'none'}, each later to "
                       f"earlier through a lockup latch" + (f" ({bad[0]})" if bad else ""))
        problem = gated(chain)
        targets.expect(problem is None, f"chain {chain}: scan_out is gated by the test-mode register"
                       + (f" ({problem})" if problem else ""))

    if len(lengths) == CHAINS:
        longest, shortest = max(lengths.values()), min(lengths.values())
        targets.expect(longest - shortest <= CHAIN_BALANCE * longest,
                       f"chains balanced within {100 * CHAIN_BALANCE:.0f}% ({shortest} to {longest} cells)")
        missing = sum(len(names) for names in registers.values()) - len(stitched)
        targets.expect(missing == 0 and sum(lengths.values()) == len(stitched),
                       f"every scan flop is on exactly one chain ({len(stitched)} stitched, {missing} left out)")


def main():
    arguments = sys.argv[1:]
    floorplan = None
    if len(arguments) == 3 and arguments[0] == "--floorplan":
        floorplan, arguments = arguments[1], arguments[2:]
    if len(arguments) != 1:
        print("usage: check_targets.py [--floorplan FLOORPLAN.odb] PLACED.odb")
        sys.exit(2)
    targets = Targets()
    flow = settings()
    block = open_block(arguments[0])
    check_floorplan(targets, open_block(floorplan) if floorplan else block, flow)
    check_core(targets, block, flow)
    check_keepout(targets, block, flow)
    check_pads(targets, block)
    check_macros(targets, block)
    check_layers(targets, block, flow)
    check_chains(targets, block)
    print(f"{len(targets.failures)} failed")
    sys.exit(1 if targets.failures else 0)


main()
