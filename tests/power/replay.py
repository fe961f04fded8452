#!/usr/bin/env python3
"""Pin stimulus of a bench run, from its VCD, as Verilog statements for the netlist's replay testbench."""

import argparse
import re
import sys
from pathlib import Path

INPUTS = ["core_clk", "rst_n", "link_clk", "link_valid", "link_start", "link_data", "spi_clk", "spi_cs_n", "spi_mosi",
          "scan_en", "scan_in"]
RECORD_PIN = "out_start"
UNITS = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--vcd", required=True, help="dump of the bench's top scope")
    parser.add_argument("--scope", default="rockjumper_tb")
    parser.add_argument("--out", required=True, help="Verilog include with the stimulus")
    args = parser.parse_args()

    text = Path(args.vcd).read_text()
    header, _, body = text.partition("$enddefinitions")
    match = re.search(r"\$timescale\s+(\d+)\s*(\w+)\s+\$end", header)
    if match is None:
        print(f"REPLAY FAIL: no timescale in {args.vcd}")
        return 1
    step_ns = int(match[1]) * UNITS[match[2]]

    # variables directly in the bench's scope
    names = {}
    scopes = []
    for token in re.finditer(r"\$scope\s+\w+\s+(\S+)\s+\$end|\$upscope\s+\$end|\$var\s+\w+\s+(\d+)\s+(\S+)\s+(\S+)", header):
        if token[1]:
            scopes.append(token[1])
        elif token[0].startswith("$upscope"):
            scopes.pop()
        elif scopes and scopes[-1] == args.scope and token[4] in INPUTS + [RECORD_PIN]:
            names.setdefault(token[3], (token[4], int(token[2])))
    missing = set(INPUTS + [RECORD_PIN]) - {name for name, _ in names.values()}
    if missing:
        print(f"REPLAY FAIL: {args.vcd} lacks {sorted(missing)} in scope {args.scope}")
        return 1

    lines = []
    now = 0
    records = 0
    record_level = "0"
    pending = None
    for token in body.split():
        if pending is not None:
            value, code, pending = pending, token, None
        elif token[0] == "#":
            time = int(token[1:])
            if time > now:
                lines.append(f"#{(time - now) * step_ns:.4f};")
                now = time
            continue
        elif token[0] in "bBrR":
            pending = token[1:]
            continue
        elif token[0] in "01xzXZ":
            value, code = token[0], token[1:]
        else:
            continue
        if code not in names:
            continue
        name, width = names[code]
        value = value.lower().replace("z", "x")
        if name == RECORD_PIN:
            records += record_level == "0" and value == "1"
            record_level = value
            continue
        lines.append(f"{name} = {width}'b{value};")
    lines.append(f"expected_records = {records};")
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"replay: {len(lines)} statements over {now * step_ns:.1f} ns, {records} records in the bench run")
    return 0


sys.exit(main())
