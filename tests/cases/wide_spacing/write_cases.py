# Writes one GDS per case of cases.txt, for the cases of flow/check_wide_spacing.py.
#   klayout -b -r tests/cases/wide_spacing/write_cases.py -rd cases=<cases.txt> -rd out=<folder>
# Each GDS has one top cell, "top", and a list <folder>/expected.txt of name and expected outcome.
import os

import pya

LAYERS = {"tm2": (134, 0), "ind": (27, 0)}

os.makedirs(out, exist_ok=True)
expected = []
with open(cases) as handle:
    for number, line in enumerate(handle, 1):
        line = line.split("#", 1)[0].split()
        if not line:
            continue
        if len(line) < 3:
            raise RuntimeError(f"{cases}:{number}: a case needs a name, an outcome and rectangles")
        name, outcome, rectangles = line[0], line[1], line[2:]
        if outcome != "error" and not outcome.isdigit():
            raise RuntimeError(f"{cases}:{number}: outcome '{outcome}' is neither a count nor 'error'")
        layout = pya.Layout()
        layout.dbu = 0.001
        top = layout.create_cell("top")
        for rectangle in rectangles:
            layer, _, corners = rectangle.partition(":")
            values = [float(value) for value in corners.split(",")]
            if layer not in LAYERS or len(values) != 4:
                raise RuntimeError(f"{cases}:{number}: cannot read rectangle '{rectangle}'")
            index = layout.layer(*LAYERS[layer])
            top.shapes(index).insert(pya.DBox(*values))
        layout.write(os.path.join(out, f"{name}.gds"))
        expected.append(f"{name} {outcome}\n")
with open(os.path.join(out, "expected.txt"), "w") as handle:
    handle.writelines(expected)
print(f"wrote {len(expected)} cases to {out}")
