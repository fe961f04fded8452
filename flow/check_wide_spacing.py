# Wide-line spacing of TopMetal2 on a GDS: the kit's rule TM2.bR (SG13G2 layout rules, 5.25 TopMetal2), min.
# space 5.0 um beside a TopMetal2 line wider than 5.0 um where the two run side by side for more than 50.0 um,
# not checked within IND regions.
#
# The kit's KLayout deck runs this rule among its recommended rules as a two-layer separation check with
# shielding, under which each wide line in its own second layer hides the pair: on the ring of this chip, two
# 10 um lines 4 um apart over 1,220 um, it reports nothing. This check runs the same derivation without
# shielding.
#
#   klayout -b -r flow/check_wide_spacing.py -rd gds=<file> -rd top=<cell> [-rd report=<file>]
#
# Prints one line per finding and ends with "PASS wide-spacing ..." or "FAIL wide-spacing ...". It fails
# when the GDS, its top cell or its TopMetal2 layer is missing.
import sys

import pya

TOPMETAL2 = (134, 0)
IND = (27, 0)
SPACE = 5.0
WIDTH = 5.0
RUN = 50.0


def fail(message):
    print(f"FAIL wide-spacing: {message}")
    sys.exit(1)


def main():
    path = globals().get("gds")
    top_name = globals().get("top")
    if not path or not top_name:
        fail("give -rd gds=<file> -rd top=<cell>")
    layout = pya.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    if not layout.has_cell(top_name):
        fail(f"no cell {top_name} in {path}")
    top = layout.cell(top_name)
    metal_index = layout.find_layer(*TOPMETAL2)
    if metal_index is None:
        fail(f"no TopMetal2 layer {TOPMETAL2[0]}/{TOPMETAL2[1]} in {path}")
    metal = pya.Region(top.begin_shapes_rec(metal_index))
    metal.merge()
    if metal.is_empty():
        fail(f"TopMetal2 of {top_name} is empty")
    ind_index = layout.find_layer(*IND)
    ind = pya.Region(top.begin_shapes_rec(ind_index)) if ind_index is not None else pya.Region()

    dbu = layout.dbu
    half = int(round(WIDTH / 2 / dbu))
    # the parts of lines wider than WIDTH, as the kit's deck derives them
    wide = (metal - ind).sized(-half).sized(half)
    pairs = metal.separation_check(
        wide, int(round(SPACE / dbu)), False, pya.Region.Euclidian, None,
        int(round(RUN / dbu)) + 1, None, False)

    # a pair of two wide lines is found from either side
    found = {}
    for pair in pairs.each():
        box = pair.bbox()
        key = (box.left, box.bottom, box.right, box.top)
        found[key] = pair
    lines = []
    for key in sorted(found, key=lambda k: (k[1], k[0])):
        pair = found[key].to_dtype(dbu)
        first, second = pair.first, pair.second
        space = pair.distance()
        run = max(min(first.length(), second.length()), 0)
        centre = pair.bbox().center()
        lines.append(f"TM2.bR space {space:.2f} um over {run:.2f} um at ({centre.x:.2f}, {centre.y:.2f})")
    for line in lines:
        print(line)
    report = globals().get("report")
    if report:
        with open(report, "w") as handle:
            handle.write("".join(line + "\n" for line in lines))
    if lines:
        fail(f"{len(lines)} TopMetal2 pairs closer than {SPACE} um beside a line wider than {WIDTH} um over more "
             f"than {RUN} um in {top_name}")
    print(f"PASS wide-spacing: no TopMetal2 pair closer than {SPACE} um beside a line wider than {WIDTH} um over "
          f"more than {RUN} um in {top_name} ({metal.count()} merged TopMetal2 polygons)")


main()
