import os

import odb

SUPPLY_MASTERS = {"sg13g2_IOPadVdd", "sg13g2_IOPadVss", "sg13g2_IOPadIOVdd", "sg13g2_IOPadIOVss"}
FILLERS = [("sg13g2_Filler10000", 50), ("sg13g2_Filler4000", 20), ("sg13g2_Filler2000", 10),
           ("sg13g2_Filler1000", 5), ("sg13g2_Filler400", 2), ("sg13g2_Filler200", 1)]
CORNER_MASTER = "sg13g2_Corner"


def bits(name, width):
    return [f"{name}_{i}" for i in range(width)]


# pad order, south to north on the west and east sides, west to east on the south and north sides
SIDES = {
    "west": ["vdd_0", "vss_0", "iovdd_0", "iovss_0"]
    + bits("link_data", 16)[:8] + ["link_valid", "link_clk", "link_start"] + bits("link_data", 16)[8:],
    "east": bits("out_data", 16)[:8] + ["out_clk", "out_start"] + bits("out_data", 16)[8:]
    + ["vdd_1", "vss_1", "iovdd_1", "iovss_1"],
    "south": ["iovdd_2", "vdd_2", "vss_2", "iovss_2",
              "spi_clk", "spi_cs_n", "spi_mosi", "core_clk", "spi_miso", "rst_n", "scan_en",
              "iovdd_3", "vdd_3", "vss_3", "iovss_3"],
    "north": bits("scan_in", 6) + bits("scan_out", 6) + ["vdd_4", "vss_4", "vdd_5", "vss_5"],
}
ORIENT = {"south": "R0", "east": "R90", "north": "R180", "west": "R270"}


def um(value):
    return float(os.environ[value])


class Ring:
    def __init__(self, block):
        self.block = block
        self.dbu = block.getDbUnitsPerMicron()
        self.db = block.getDataBase()
        self.io_length = um("IO_LENGTH")
        self.bond = um("BONDPAD_SIZE")
        self.seal = um("SEALRING_MARGIN")
        self.gap = int(um("IO_SUPPLY_GAP"))
        self.row_offset = self.seal + self.bond
        self.insts = {}
        for side, names in SIDES.items():
            for name in names:
                inst = block.findInst("u_pad_" + name)
                if inst is None:
                    raise RuntimeError(f"pad u_pad_{name} not found")
                self.insts[name] = inst
        listed = {inst.getName() for inst in self.insts.values()}
        for inst in block.getInsts():
            if inst.getMaster().isPad() and inst.getName() not in listed:
                raise RuntimeError(f"pad {inst.getName()} has no side")
        if len(listed) != 76:
            raise RuntimeError(f"{len(listed)} pads, 76 expected")

    def width(self, name):
        return self.insts[name].getMaster().getWidth() / self.dbu

    def is_supply(self, name):
        return self.insts[name].getMaster().getName() in SUPPLY_MASTERS

    def min_gaps(self, names):
        # corners count as neighbours: a supply pad keeps a filler on both sides
        gaps = []
        for i in range(len(names) + 1):
            left = names[i - 1] if i > 0 else None
            right = names[i] if i < len(names) else None
            supply = (left and self.is_supply(left)) or (right and self.is_supply(right))
            gaps.append(self.gap if supply else 0)
        return gaps

    def need(self, side):
        names = SIDES[side]
        return sum(self.width(n) for n in names) + sum(self.min_gaps(names))

    def scan_need(self):
        scan = [n for n in SIDES["north"] if n.startswith("scan_")]
        return sum(self.width(n) for n in scan)

    # positions along a side, in whole microns from the end of the first corner
    def spread(self, names, length):
        gaps = self.min_gaps(names)
        free = length - sum(self.width(n) for n in names) - sum(gaps)
        if free < 0:
            raise RuntimeError(f"pads {names[0]}..{names[-1]} need {-free} um more")
        extra = int(free // len(gaps))
        positions = []
        at = 0
        for i, name in enumerate(names):
            at += gaps[i] + extra
            positions.append(at)
            at += self.width(name)
        return positions

    def positions_west(self, length):
        names = SIDES["west"]
        supplies = [n for n in names if self.is_supply(n)]
        link = [n for n in names if not self.is_supply(n)]
        positions = {}
        at = 0
        for name in supplies:
            at += self.gap
            positions[name] = at
            at += self.width(name)
        start = at + self.gap
        room = length - start
        pad_width = self.width(link[0])
        span = min(room, max(len(link) * pad_width, round(um("LINK_SIDE_SHARE") * length)))
        if span < len(link) * pad_width:
            raise RuntimeError("link pads do not fit on the west side")
        pitch = (span - pad_width) / (len(link) - 1)
        first = start + int((room - span) // 2)
        for i, name in enumerate(link):
            positions[name] = first + int(round(i * pitch))
        return [positions[n] for n in names]

    def positions_north(self, length, keepout_edge):
        names = SIDES["north"]
        scan = [n for n in names if not self.is_supply(n)]
        supplies = [n for n in names if self.is_supply(n)]
        positions = {}
        at = length
        for name in reversed(supplies):
            at -= self.gap + self.width(name)
            positions[name] = at
        limit = min(at - self.gap, keepout_edge)
        scan_positions = self.spread(scan, limit)
        for name, position in zip(scan, scan_positions):
            positions[name] = position
        return [positions[n] for n in names]

    def place(self, die_width, die_height, keepout_x):
        # sites run between the corners
        corner = self.row_offset + self.io_length
        lengths = {"south": die_width - 2 * corner, "north": die_width - 2 * corner,
                   "west": die_height - 2 * corner, "east": die_height - 2 * corner}
        for side, length in lengths.items():
            if abs(length - round(length)) > 1e-6:
                raise RuntimeError(f"{side} side is not a whole number of sites")
        placed = {}
        for side in SIDES:
            length = int(round(lengths[side]))
            if side == "west":
                positions = self.positions_west(length)
            elif side == "north":
                positions = self.positions_north(length, keepout_x - corner)
            else:
                positions = self.spread(SIDES[side], length)
            placed[side] = list(zip(SIDES[side], positions))
            self.check_side(side, placed[side], length)
            for name, position in placed[side]:
                self.put(self.insts[name], side, position, die_width, die_height)
            self.fill(side, placed[side], length, die_width, die_height)

        scan_east = max(self.insts[n].getBBox().xMax() for n in SIDES["north"] if n.startswith("scan_"))
        if scan_east > keepout_x * self.dbu:
            raise RuntimeError("scan pads reach over the keep-out")

        self.corners(die_width, die_height)
        self.bondpads()
        return placed

    def check_side(self, side, placed, length):
        end = 0
        for name, position in placed:
            if position < end:
                raise RuntimeError(f"pad {name} overlaps its neighbour on the {side} side")
            end = position + self.width(name)
        if end > length:
            raise RuntimeError(f"{side} side holds {end} um of pads on {length} um of sites")
        gaps = self.min_gaps([n for n, _ in placed])
        ends = [0] + [p + self.width(n) for n, p in placed]
        starts = [p for _, p in placed] + [length]
        for i, need in enumerate(gaps):
            if starts[i] - ends[i] < need:
                raise RuntimeError(f"supply pad without filler on the {side} side")

    def location(self, side, position, depth, die_width, die_height):
        corner = self.row_offset + self.io_length
        along = corner + position
        if side == "south":
            return along, depth
        if side == "north":
            return along, die_height - depth - self.io_length
        if side == "west":
            return depth, along
        return die_width - depth - self.io_length, along

    def put(self, inst, side, position, die_width, die_height):
        x, y = self.location(side, position, self.row_offset, die_width, die_height)
        inst.setOrient(ORIENT[side])
        inst.setLocation(int(round(x * self.dbu)), int(round(y * self.dbu)))
        inst.setPlacementStatus("FIRM")

    def fill(self, side, placed, length, die_width, die_height):
        ends = [0] + [p + self.width(n) for n, p in placed]
        starts = [p for _, p in placed] + [length]
        count = 0
        for begin, end in zip(ends, starts):
            at = begin
            while end - at > 1e-6:
                for master_name, width in FILLERS:
                    if width <= end - at + 1e-6:
                        break
                master = self.db.findMaster(master_name)
                inst = odb.dbInst_create(self.block, master, f"io_fill_{side}_{count}")
                self.put(inst, side, at, die_width, die_height)
                at += width
                count += 1

    def corners(self, die_width, die_height):
        master = self.db.findMaster(CORNER_MASTER)
        size = self.io_length
        low = self.row_offset
        places = {"sw": (low, low, "R0"), "se": (die_width - low - size, low, "MY"),
                  "ne": (die_width - low - size, die_height - low - size, "R180"),
                  "nw": (low, die_height - low - size, "MX")}
        for name, (x, y, orient) in places.items():
            inst = odb.dbInst_create(self.block, master, f"io_corner_{name}")
            inst.setOrient(orient)
            inst.setLocation(int(round(x * self.dbu)), int(round(y * self.dbu)))
            inst.setPlacementStatus("FIRM")

    # bond pads sit outside each pad, centred on its pad pin; signal ports get their pins there
    def bondpads(self):
        master = self.db.findMaster(os.environ["BONDPAD_MASTER"])
        if master is None:
            raise RuntimeError("bond pad view not loaded")
        top_layer = self.block.getTech().findLayer("TopMetal2")
        size = int(round(self.bond * self.dbu))
        for name, pad in self.insts.items():
            box = pad.getBBox()
            orient = pad.getOrient()
            offset = int(round(5 * self.dbu))
            if orient == "R0":
                x, y = box.xMin() + offset, box.yMin() - size
            elif orient == "R180":
                x, y = box.xMin() + offset, box.yMax()
            elif orient == "R270":
                x, y = box.xMin() - size, box.yMin() + offset
            else:
                x, y = box.xMax(), box.yMin() + offset
            bond = odb.dbInst_create(self.block, master, f"u_bond_{name}")
            bond.setOrient(orient)
            bond.setLocation(x, y)
            bond.setPlacementStatus("FIRM")
            pad_pin = pad.findITerm("pad")
            if pad_pin is None:
                continue
            net = pad_pin.getNet()
            if net is None or len(net.getBTerms()) != 1:
                raise RuntimeError(f"pad {pad.getName()} is not on a port")
            bond.findITerm("pad").connect(net)
            bterm = net.getBTerms()[0]
            for pin in bterm.getBPins():
                odb.dbBPin_destroy(pin)
            pin = odb.dbBPin_create(bterm)
            odb.dbBox_create(pin, top_layer, x, y, x + size, y + size)
            pin.setPlacementStatus("FIRM")
