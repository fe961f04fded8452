import os
import re

import odb


def um(name):
    return float(os.environ[name])


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


class Box:
    def __init__(self, x0, y0, x1, y1):
        self.box = (x0, y0, x1, y1)

    def xMin(self):
        return self.box[0]

    def yMin(self):
        return self.box[1]

    def xMax(self):
        return self.box[2]

    def yMax(self):
        return self.box[3]

    def dx(self):
        return self.box[2] - self.box[0]


def overlap(first, second):
    return (min(first.xMax(), second.xMax()) > max(first.xMin(), second.xMin())
            and min(first.yMax(), second.yMax()) > max(first.yMin(), second.yMin()))


def find_macros(block, master_name, count):
    found = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == master_name),
                   key=lambda inst: natural_key(inst.getName()))
    if len(found) != count:
        raise RuntimeError(f"{len(found)} instances of {master_name}, {count} expected")
    return found


class Macros:
    def __init__(self, block, core):
        self.block = block
        self.core = core
        self.dbu = block.getDbUnitsPerMicron()
        self.fifo = find_macros(block, os.environ["FIFO_MACRO"], 1)[0]
        self.banks = find_macros(block, os.environ["BANK_MACRO"], 8)
        self.halo_pin = int(round(um("HALO_PIN_EDGE") * self.dbu))
        self.halo_other = int(round(um("HALO_OTHER_EDGE") * self.dbu))
        self.pitch_x = 480
        self.pitch_y = 420

    def snap_down(self, value, pitch):
        return (value // pitch) * pitch

    def snap_up(self, value, pitch):
        return -((-value) // pitch) * pitch

    def keepout(self):
        side = int(round(um("KEEPOUT_SHARE") * self.core.dx()))
        x = self.snap_down(self.core.xMax() - side, self.pitch_x)
        y = self.snap_down(self.core.yMax() - side, self.pitch_y)
        return Box(x, y, self.core.xMax(), self.core.yMax())

    def column(self, keepout):
        bank_height = self.banks[0].getMaster().getHeight()
        south = int(round(um("BANK_SOUTH_OFFSET") * self.dbu))
        for channel_name, gap_name in (("BANK_CHANNEL", "BANK_GAP"), ("BANK_CHANNEL_SHORT", "BANK_GAP_SHORT")):
            channel = int(round(um(channel_name) * self.dbu))
            gap = int(round(um(gap_name) * self.dbu))
            height = 4 * (2 * bank_height + channel) + 3 * gap
            top = self.core.yMin() + south + height + self.halo_other
            if top <= keepout.yMin():
                print(f"bank column {height / self.dbu:.2f} um tall, {channel_name.lower()} "
                      f"{channel / self.dbu:.0f} um, {(keepout.yMin() - top) / self.dbu:.2f} um below the keep-out")
                return channel, gap
        raise RuntimeError("bank column does not fit below the keep-out")

    def place(self):
        keepout = self.keepout()

        # fifo flush with the north and west core edges, pins facing south
        fifo_master = self.fifo.getMaster()
        self.set(self.fifo, "R0", self.core.xMin(), self.core.yMax() - fifo_master.getHeight())

        # bank pairs face each other across their channel
        channel, gap = self.column(keepout)
        bank_master = self.banks[0].getMaster()
        x = self.snap_down(self.core.xMax() - int(round(um("BANK_EAST_OFFSET") * self.dbu)) - bank_master.getWidth(),
                           self.pitch_x)
        y = self.snap_up(self.core.yMin() + int(round(um("BANK_SOUTH_OFFSET") * self.dbu)), self.pitch_y)
        for pair in range(4):
            lower, upper = self.banks[2 * pair], self.banks[2 * pair + 1]
            self.set(lower, "MX", x, y)
            y += bank_master.getHeight() + channel
            self.set(upper, "R0", x, y)
            y += bank_master.getHeight() + gap

        for inst in [self.fifo] + self.banks:
            self.halo(inst)
        self.keepout_blockages(keepout)
        self.check(keepout)
        return keepout

    def set(self, inst, orient, x, y):
        inst.setOrient(orient)
        inst.setLocation(x, y)
        inst.setPlacementStatus("FIRM")

    # the pin edge is the master's south edge
    def halo_box(self, inst):
        box = inst.getBBox()
        pins_south = inst.getOrient() == "R0"
        south = self.halo_pin if pins_south else self.halo_other
        north = self.halo_other if pins_south else self.halo_pin
        return Box(box.xMin() - self.halo_other, box.yMin() - south,
                        box.xMax() + self.halo_other, box.yMax() + north)

    # The halo is kept as a placement blockage and by the rows alone. OpenDB stores an instance halo as one box,
    # which cannot be wider below than above, and pdngen applies it unmirrored, so on an MX bank the pin edge got
    # the 20 um margin, and the rails of rows next to the macros lost their via stacks to the TopMetal1 straps.
    def halo(self, inst):
        outer = self.halo_box(inst)
        core = self.core
        odb.dbBlockage_create(self.block, max(outer.xMin(), core.xMin()), max(outer.yMin(), core.yMin()),
                                         min(outer.xMax(), core.xMax()), min(outer.yMax(), core.yMax()))

    # no cells, signal wires or straps at the keep-out
    def keepout_blockages(self, keepout):
        odb.dbBlockage_create(self.block, keepout.xMin(), keepout.yMin(), keepout.xMax(), keepout.yMax())
        tech = self.block.getTech()
        for name in ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"):
            odb.dbObstruction_create(self.block, tech.findLayer(name), keepout.xMin(), keepout.yMin(),
                                     keepout.xMax(), keepout.yMax())

    def check(self, keepout):
        macros = [self.fifo] + self.banks
        for inst in macros:
            box = inst.getBBox()
            if not (self.core.xMin() <= box.xMin() and box.xMax() <= self.core.xMax()
                    and self.core.yMin() <= box.yMin() and box.yMax() <= self.core.yMax()):
                raise RuntimeError(f"{inst.getName()} lies outside the core")
            if box.xMin() % 5 or box.yMin() % 5:
                raise RuntimeError(f"{inst.getName()} is off the manufacturing grid")
            if overlap(self.halo_box(inst), keepout):
                raise RuntimeError(f"{inst.getName()} reaches into the keep-out")
        for i, first in enumerate(macros):
            for second in macros[i + 1:]:
                if overlap(first.getBBox(), second.getBBox()):
                    raise RuntimeError(f"{first.getName()} overlaps {second.getName()}")
        for pair in range(4):
            lower, upper = self.banks[2 * pair], self.banks[2 * pair + 1]
            if lower.getOrient() != "MX" or upper.getOrient() != "R0":
                raise RuntimeError(f"bank pair {pair} does not face its channel")
            if upper.getBBox().yMin() - lower.getBBox().yMax() < self.halo_pin * 2:
                raise RuntimeError(f"bank pair {pair} has no channel")
        for inst in macros:
            box = inst.getBBox()
            print(f"{inst.getName():60s} {inst.getMaster().getName()} {inst.getOrient()} "
                  f"{box.xMin() / self.dbu:.3f} {box.yMin() / self.dbu:.3f}")
