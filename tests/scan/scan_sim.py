#!/usr/bin/env python3
"""Chain flush and capture simulation of the stitched netlist in Icarus."""

import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
CLOCK_TO_OUTPUT_NS = 0.1
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


def liberty_files():
    libs = Path(os.environ.get("PDK_ROOT", "")) / "ihp-sg13g2" / "libs.ref"
    files = [libs / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib",
             libs / "sg13g2_io" / "lib" / "sg13g2_io_typ_1p2V_3p3V_25C.lib"]
    for path in files:
        if not path.is_file():
            raise RuntimeError(f"missing Liberty file {path}")
    return files


def parse_groups(tokens, position):
    """Statements up to the closing brace: (kind, name, args or value, children)."""
    items = []
    while position < len(tokens) and tokens[position] != "}":
        name = tokens[position]
        position += 1
        if tokens[position] == ":":
            value = tokens[position + 1].strip('"')
            position += 2
            if position < len(tokens) and tokens[position] == ";":
                position += 1
            items.append(("attribute", name, value, None))
            continue
        if tokens[position] != "(":
            raise ValueError(f"unexpected Liberty token after {name}")
        end = tokens.index(")", position)
        arguments = [token.strip('"') for token in tokens[position + 1:end] if token != ","]
        position = end + 1
        if position < len(tokens) and tokens[position] == "{":
            children, position = parse_groups(tokens, position + 1)
            position += 1
            items.append(("group", name, arguments, children))
        else:
            if position < len(tokens) and tokens[position] == ";":
                position += 1
            items.append(("complex", name, arguments, None))
    return items, position


def read_cells(paths, wanted):
    """The Liberty groups of the wanted cells, by name."""
    cells = {}
    for path in paths:
        text = path.read_text().replace("\\\n", " ")
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*{", text):
            if match[1] not in wanted or match[1] in cells:
                continue
            depth, end = 1, match.end()
            while depth:
                character = text[end]
                depth += character == "{"
                depth -= character == "}"
                end += 1
            tokens = TOKEN.findall(text[match.end():end - 1])
            cells[match[1]], _ = parse_groups(tokens, 0)
    return cells


def expression(text):
    """A Liberty boolean function as a Verilog expression."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return f"(~{primary()})"
        if token == "(":
            inner = either()
            if take() != ")":
                raise ValueError(f"unbalanced function {text}")
            value = f"({inner})"
        elif token in ("0", "1"):
            value = f"1'b{token}"
        else:
            value = token
        while peek() == "'":
            take()
            value = f"(~{value})"
        return value

    def both():
        value = primary()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            value = f"({value} & {primary()})"
        return value

    def exclusive():
        value = both()
        while peek() == "^":
            take()
            value = f"({value} ^ {both()})"
        return value

    def either():
        value = exclusive()
        while peek() in ("+", "|"):
            take()
            value = f"({value} | {exclusive()})"
        return value

    result = either()
    if position != len(tokens):
        raise ValueError(f"cannot read function {text}")
    return result


def attributes(items):
    return {name: value for kind, name, value, _ in items if kind == "attribute"}


def cell_model(name, items):
    pins = [(arguments[0], attributes(children)) for kind, kind_name, arguments, children in items
            if kind == "group" and kind_name == "pin" and attributes(children).get("direction") != "internal"]
    header = attributes(items)
    lines = [f"module {name} ({', '.join(pin for pin, _ in pins)});"]
    for pin, pin_attributes in pins:
        direction = pin_attributes.get("direction", "input")
        lines.append(f"  {direction} {pin};")

    # integrated clock gate, held by a latch that is open while the clock is low
    if "clock_gating_integrated_cell" in header:
        role = {}
        for pin, pin_attributes in pins:
            for key in ("clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_test_pin", "clock_gate_out_pin"):
                if pin_attributes.get(key) == "true":
                    role[key] = pin
        style = header["clock_gating_integrated_cell"]
        clock, enable, out = role["clock_gate_clock_pin"], role["clock_gate_enable_pin"], role["clock_gate_out_pin"]
        test = role.get("clock_gate_test_pin")
        if not style.startswith("latch_posedge"):
            raise ValueError(f"{name}: clock gate style {style}")
        latched = f"{enable} | {test}" if test and "precontrol" in style else enable
        after = f" | {test}" if test and "postcontrol" in style else ""
        lines += ["  reg enable_latch;", f"  always @* if (!{clock}) enable_latch = {latched};",
                  f"  assign {out} = {clock} & (enable_latch{after});", "endmodule", ""]
        return "\n".join(lines)

    for kind, kind_name, arguments, children in items:
        if kind != "group" or kind_name not in ("ff", "latch"):
            continue
        state, inverse = arguments[0], arguments[1] if len(arguments) > 1 else None
        body = attributes(children)
        lines.append(f"  reg {state};")
        if inverse:
            lines.append(f"  wire {inverse} = ~{state};")
        clear = expression(body["clear"]) if "clear" in body else None
        preset = expression(body["preset"]) if "preset" in body else None
        delay = f"#{CLOCK_TO_OUTPUT_NS}"
        if kind_name == "ff":
            lines.append(f"  wire clock_event = {expression(body['clocked_on'])};")
            events = ["posedge clock_event"]
            if clear:
                lines.append(f"  wire clear_event = {clear};")
                events.append("posedge clear_event")
            if preset:
                lines.append(f"  wire preset_event = {preset};")
                events.append("posedge preset_event")
            lines.append(f"  always @({' or '.join(events)})")
            branches = []
            if clear:
                branches.append(f"if (clear_event) {state} <= {delay} 1'b0;")
            if preset:
                branches.append(f"if (preset_event) {state} <= {delay} 1'b1;")
            branches.append(f"{state} <= {delay} {expression(body['next_state'])};")
            lines.append("    " + " else ".join(branches))
        else:
            branches = []
            if clear:
                branches.append(f"if ({clear}) {state} <= {delay} 1'b0;")
            if preset:
                branches.append(f"if ({preset}) {state} <= {delay} 1'b1;")
            branches.append(f"if ({expression(body['enable'])}) {state} <= {delay} {expression(body['data_in'])};")
            lines.append("  always @* " + " else ".join(branches))

    for pin, pin_attributes in pins:
        if "function" not in pin_attributes or pin_attributes.get("direction") == "input":
            continue
        value = expression(pin_attributes["function"])
        if "three_state" in pin_attributes:
            value = f"{expression(pin_attributes['three_state'])} ? 1'bz : {value}"
        lines.append(f"  assign {pin} = {value};")
    lines += ["endmodule", ""]
    return "\n".join(lines)


def netlist_masters(text):
    keywords = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}
    masters = {}
    for match in re.finditer(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", text, flags=re.M | re.S):
        if match[1] in keywords:
            continue
        pins = set(re.findall(r"\.(\w+)\s*\(", match[3]))
        masters.setdefault(match[1], set()).update(pins)
    return masters


def read_chains(path):
    chains = []
    for line in path.read_text().splitlines():
        fields = line.split()
        if fields and fields[0] == "chain":
            clocks = fields[5:]
            chains.append({"index": int(fields[1]), "length": int(fields[4]),
                           "first": int(clocks[0][-1]), "last": int(clocks[-1][-1]), "cells": []})
        elif fields:
            chains[-1]["cells"].append(fields[0])
    if len(chains) != 6 or [chain["index"] for chain in chains] != list(range(6)):
        raise RuntimeError(f"{path} does not hold chains 0 to 5")
    return chains


def break_chain(text, instance):
    """The netlist with the scan input of one instance tied low."""
    name = instance.replace("\\", "")
    match = re.search(r"\s(?:\\" + re.escape(name) + r"|" + re.escape(name) + r")\s+\(", text)
    if match is None:
        raise RuntimeError(f"instance {instance} not found in the netlist")
    end = text.index(");", match.end())
    block = text[match.end():end]
    pin = ".SCD(" if ".SCD(" in block else ".D("
    opening = block.index(pin) + len(pin)
    closing = block.index(")", opening)
    return text[:match.end()] + block[:opening] + "1'b0" + block[closing:] + text[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="stitched netlist")
    parser.add_argument("--chains", required=True, help="chain definitions written by the stitch")
    parser.add_argument("--out", required=True)
    parser.add_argument("--delays", nargs="+", type=float, default=[0.0, 9.0], help="scan input delays in ns")
    parser.add_argument("--break", dest="broken", metavar="INSTANCE", help="tie this cell's scan input low")
    parser.add_argument("--flip", type=int, metavar="CHAIN", help="expect one bit of this chain inverted")
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    try:
        chains = read_chains(Path(args.chains))
        text = Path(args.netlist).read_text()
        if args.broken:
            text = break_chain(text, args.broken)
        (out / "netlist.v").write_text(text)
        masters = netlist_masters(text)
        srams = {"RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist"}
        cells = read_cells(liberty_files(), set(masters) - srams)
    except (RuntimeError, ValueError, OSError) as error:
        print(f"SCAN FLUSH FAIL: {error}")
        return 1

    models = ["`timescale 1ns/1ps", ""]
    for master in sorted(set(masters) - srams):
        if master in cells:
            models.append(cell_model(master, cells[master]))
        elif not masters[master] or master.startswith("bondpad"):
            # bond pads are metal only, and their one pin joins the pad's outside pin
            pins = sorted(masters[master])
            models.append(f"module {master} ({', '.join(pins)});\n" + "".join(f"  inout {pin};\n" for pin in pins) + "endmodule\n")
        else:
            print(f"SCAN FLUSH FAIL: no Liberty model for {master}, which has pins {sorted(masters[master])}")
            return 1
    (out / "models.v").write_text("\n".join(models))

    longest = max(chain["length"] for chain in chains)
    plan = [f"localparam integer LONGEST = {longest};", "initial begin"]
    for chain in chains:
        index = chain["index"]
        plan.append(f"  chain_length[{index}] = {chain['length']};")
        plan.append(f"  first_group[{index}] = {chain['first']};")
        plan.append(f"  last_group[{index}] = {chain['last']};")
    plan.append("end")
    (out / "chains.vh").write_text("\n".join(plan) + "\n")

    binary = out / "scan_tb.vvp"
    command = ["iverilog", "-g2012", "-s", "scan_tb", "-I", str(out), "-o", str(binary),
               str(HERE / "scan_tb.v"), str(HERE / "sram_models.v"), str(out / "models.v"), str(out / "netlist.v")]
    compiled = subprocess.run(command, capture_output=True, text=True)
    (out / "compile.log").write_text(compiled.stdout + compiled.stderr)
    if compiled.returncode != 0:
        print(compiled.stderr[-3000:])
        print(f"SCAN FLUSH FAIL: iverilog could not compile (see {out / 'compile.log'})")
        return 1

    def run(delay):
        plusargs = [f"+input_delay={delay}"]
        if args.flip is not None:
            plusargs.append(f"+flip_chain={args.flip}")
        log = out / f"run_{delay:g}ns.log"
        try:
            result = subprocess.run(["vvp", "-n", str(binary)] + plusargs, capture_output=True, text=True,
                                    timeout=args.timeout)
            output = result.stdout + result.stderr
        except subprocess.TimeoutExpired:
            output = f"SCAN FLUSH FAIL: simulation ran past {args.timeout} s\n"
        log.write_text(output)
        return delay, output

    failed = False
    with ThreadPoolExecutor(max_workers=2) as pool:
        for delay, output in pool.map(run, args.delays):
            lines = [line for line in output.splitlines() if line.startswith(("chain", "capture", "SCAN", "FAIL", "test"))]
            print(f"scan input delay {delay:g} ns")
            for line in lines[:40]:
                print("  " + line)
            if not any(line.startswith("SCAN FLUSH PASS") for line in lines):
                failed = True
    print("SCAN FLUSH FAIL" if failed else "SCAN FLUSH PASS")
    return 1 if failed else 0


sys.exit(main())
