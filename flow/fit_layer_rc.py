#!/usr/bin/env python3
"""Fit per-layer wire capacitance and resistance of routed nets to an extracted SPEF.

usage: fit_layer_rc.py ROUTED.def EXTRACTED.spef
"""
import collections
import re
import sys

import numpy

LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]


def routed_lengths(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    start = text.index("\nNETS ")
    body = text[start:text.index("END NETS", start)]
    lengths = {}
    for entry in body.split(";"):
        name = re.search(r"^\s*-\s+(\S+)", entry, re.M)
        if not name or "ROUTED" not in entry:
            continue
        length = collections.Counter()
        for segment in re.split(r"\b(?:ROUTED|NEW)\s+", entry)[1:]:
            tokens = segment.replace("(", " ( ").replace(")", " ) ").split()
            points = []
            index = 1
            while index < len(tokens) and tokens[index] != "RECT":
                if tokens[index] == "(":
                    close = tokens.index(")", index)
                    x, y = tokens[index + 1:index + 3]
                    x = points[-1][0] if x == "*" else int(x)
                    y = points[-1][1] if y == "*" else int(y)
                    points.append((x, y))
                    index = close
                index += 1
            for a, b in zip(points, points[1:]):
                length[tokens[0]] += (abs(a[0] - b[0]) + abs(a[1] - b[1])) / units
        lengths[name.group(1).replace("\\", "")] = length
    return lengths


def extracted(path):
    names = {}
    capacitance = {}
    resistance = {}
    net = None
    section = None
    for line in open(path):
        if line.startswith("*C_UNIT"):
            if line.split()[1:] != ["1", "PF"]:
                sys.exit(f"unexpected capacitance unit: {line.strip()}")
        elif line.startswith("*R_UNIT"):
            if line.split()[1:] != ["1", "OHM"]:
                sys.exit(f"unexpected resistance unit: {line.strip()}")
        elif line.startswith("*D_NET"):
            _, key, total = line.split()[:3]
            net = names.get(key, key).replace("\\", "")
            capacitance[net] = float(total)
            resistance[net] = 0.0
            section = None
        elif line.startswith("*RES"):
            section = "res"
        elif line.startswith(("*CAP", "*CONN")):
            section = None
        elif line.startswith("*END"):
            net = None
        elif net is None and re.match(r"^\*\d+ ", line):
            key, name = line.split()[:2]
            names[key] = name
        elif section == "res" and net is not None:
            fields = line.split()
            if len(fields) != 4:
                sys.exit(f"unparsed resistor line: {line.strip()}")
            resistance[net] += float(fields[3])
    return capacitance, resistance


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    lengths = routed_lengths(sys.argv[1])
    capacitance, resistance = extracted(sys.argv[2])
    rows = []
    nets = []
    for net, length in lengths.items():
        if net in capacitance and sum(length.values()) >= 20 and set(length) <= set(LAYERS):
            rows.append([length.get(layer, 0.0) for layer in LAYERS])
            nets.append(net)
    if len(rows) < 1000:
        sys.exit(f"only {len(rows)} routed nets matched the SPEF")
    lengths_matrix = numpy.array(rows)
    c_fit = numpy.linalg.lstsq(lengths_matrix, numpy.array([capacitance[n] for n in nets]), rcond=None)[0]
    r_fit = numpy.linalg.lstsq(lengths_matrix, numpy.array([resistance[n] for n in nets]), rcond=None)[0]
    totals = lengths_matrix.sum(axis=0)
    print(f"nets fitted: {len(nets)}")
    print("layer   length_um  c_ff_per_um  r_ohm_per_um")
    for layer, total, c, r in zip(LAYERS, totals, c_fit, r_fit):
        print(f"{layer:7} {total:10.0f} {c * 1000:12.4f} {r:13.3f}")
    average_c = (c_fit * totals).sum() / totals.sum() * 1000
    average_r = (r_fit * totals).sum() / totals.sum()
    print(f"average {totals.sum():10.0f} {average_c:12.4f} {average_r:13.3f}")


main()
