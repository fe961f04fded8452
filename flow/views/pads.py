import csv
import os
import sys

import odb

SUPPLY_NETS = {"VDD": "core", "VSS": "core", "IOVDD": "io", "IOVSS": "io"}
EXPECTED = {"signal": 56, "core supply": 12, "io supply": 8}


def box_distance(a, b):
    dx = max(a.xMin() - b.xMax(), b.xMin() - a.xMax(), 0)
    dy = max(a.yMin() - b.yMax(), b.yMin() - a.yMax(), 0)
    return max(dx, dy)


def side_of(box, die):
    gaps = {"south": box.yMin() - die.yMin(), "north": die.yMax() - box.yMax(),
            "west": box.xMin() - die.xMin(), "east": die.xMax() - box.xMax()}
    return min(gaps, key=gaps.get)


# counterclockwise from the southwest corner, seen from above
def ring_key(side, box):
    x = (box.xMin() + box.xMax()) // 2
    y = (box.yMin() + box.yMax()) // 2
    order = {"south": (0, x), "east": (1, y), "north": (2, -x), "west": (3, -y)}
    return order[side]


database = odb.dbDatabase.create()
if odb.read_db(database, os.path.join(os.environ["FINAL_DIR"], "rockjumper.odb")) is None:
    sys.exit("PADS FAIL: cannot read the final database")
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
bond_master = os.environ["BONDPAD_MASTER"]

pads = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("sg13g2_IOPad")]
bonds = [inst for inst in block.getInsts() if inst.getMaster().getName() == bond_master]

rows = []
errors = []
for pad in pads:
    box = pad.getBBox()
    side = side_of(box, die)
    bond = min(bonds, key=lambda other: box_distance(box, other.getBBox()))
    if box_distance(box, bond.getBBox()) > 0:
        errors.append(f"{pad.getName()} has no bond pad against it")
        continue
    bond_pin = bond.findITerm("pad")
    net = bond_pin.getNet() if bond_pin else None
    if net is None:
        errors.append(f"bond pad {bond.getName()} of {pad.getName()} is on no net")
        continue
    net_name = net.getName()
    if net_name in SUPPLY_NETS:
        kind = f"{SUPPLY_NETS[net_name]} supply"
        domain = "VDD/VSS" if SUPPLY_NETS[net_name] == "core" else "IOVDD/IOVSS"
        direction = "supply"
    else:
        kind = "signal"
        rails = {iterm.getMTerm().getName(): iterm.getNet().getName() for iterm in pad.getITerms()
                 if iterm.getNet() is not None and iterm.getMTerm().getSigType() in ("POWER", "GROUND")}
        domain = f"{rails.get('iovdd')}/{rails.get('iovss')}"
        if domain != "IOVDD/IOVSS":
            errors.append(f"{pad.getName()} draws its i/o supply from {domain}")
        bterms = net.getBTerms()
        direction = bterms[0].getIoType().lower() if len(bterms) == 1 else "none"
        if direction == "none":
            errors.append(f"{pad.getName()} is not on one port")
    bond_box = bond.getBBox()
    rows.append({
        "side": side,
        "instance": pad.getName(),
        "cell": pad.getMaster().getName(),
        "kind": kind,
        "net": net_name,
        "direction": direction,
        "domain": domain,
        "bond_x_um": (bond_box.xMin() + bond_box.xMax()) / 2 / dbu,
        "bond_y_um": (bond_box.yMin() + bond_box.yMax()) / 2 / dbu,
        "key": ring_key(side, box),
    })

rows.sort(key=lambda row: row["key"])
counts = {kind: sum(1 for row in rows if row["kind"] == kind) for kind in EXPECTED}
for kind, expected in EXPECTED.items():
    if counts[kind] != expected:
        errors.append(f"{counts[kind]} {kind} pads, {expected} expected")
if len(pads) != sum(EXPECTED.values()):
    errors.append(f"{len(pads)} pads in the database, {sum(EXPECTED.values())} expected")

output = os.path.join(os.environ["VIEWS_DIR"], "pads", "rockjumper_pads.csv")
os.makedirs(os.path.dirname(output), exist_ok=True)
with open(output + ".tmp", "w", newline="") as stream:
    fields = ["number", "side", "instance", "cell", "kind", "net", "direction", "domain", "bond_x_um", "bond_y_um"]
    writer = csv.DictWriter(stream, fieldnames=fields, extrasaction="ignore")
    writer.writeheader()
    for number, row in enumerate(rows, 1):
        writer.writerow({**row, "number": number, "bond_x_um": f"{row['bond_x_um']:.3f}",
                         "bond_y_um": f"{row['bond_y_um']:.3f}"})

sides = {side: sum(1 for row in rows if row["side"] == side) for side in ("south", "east", "north", "west")}
print("pads: " + ", ".join(f"{count} {kind}" for kind, count in counts.items())
      + "; " + ", ".join(f"{side} {count}" for side, count in sides.items()))
if errors:
    for error in errors:
        print("PADS FAIL: " + error)
    sys.exit(1)
os.replace(output + ".tmp", output)
print("PADS DONE")
