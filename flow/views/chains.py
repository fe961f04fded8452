import os
import re
import sys

import odb

# cells that a scan path may pass between two chain cells: hold and repair buffers
PASS_THROUGH = re.compile(r"^sg13g2_(buf|dlygate|dlygate4sd\d?)_")


def read_handoff(path):
    chains = []
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "chain":
                chains.append({"number": int(fields[1]), "scan_in": fields[2], "scan_out": fields[3],
                               "length": int(fields[4]), "clocks": fields[5:], "cells": []})
            else:
                chains[-1]["cells"].append({"name": fields[0].replace("\\", ""), "clock": fields[1],
                                            "flags": fields[2:]})
    return chains


def find(block, name):
    inst = block.findInst(name)
    if inst is None:
        inst = block.findInst(re.sub(r"([\[\]])", r"\\\1", name))
    return inst


# the output pin that drives an input, seen through pass-through cells, and the cells passed
def driver(iterm):
    passed = 0
    while True:
        net = iterm.getNet()
        if net is None:
            return None, passed
        sources = [other for other in net.getITerms() if other.isOutputSignal()]
        if len(sources) != 1:
            return None, passed
        source = sources[0]
        master = source.getInst().getMaster().getName()
        if not PASS_THROUGH.match(master):
            return source, passed
        inputs = [other for other in source.getInst().getITerms() if other.isInputSignal()]
        if len(inputs) != 1:
            return source, passed
        iterm = inputs[0]
        passed += 1


def pin_name(iterm):
    return f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}" if iterm else "nothing"


database = odb.dbDatabase.create()
if odb.read_db(database, os.path.join(os.environ["FINAL_DIR"], "rockjumper.odb")) is None:
    sys.exit("CHAINS FAIL: cannot read the final database")
block = database.getChip().getBlock()
chains = read_handoff(os.environ["SCAN_CHAINS"])
if len(chains) != 6:
    sys.exit(f"CHAINS FAIL: {len(chains)} chains in {os.environ['SCAN_CHAINS']}, 6 expected")

errors = []
buffered = 0
for chain in chains:
    number = chain["number"]
    previous = find(block, f"u_pad_scan_in_{number}").findITerm("p2c")
    flops = 0
    for cell in chain["cells"]:
        inst = find(block, cell["name"])
        if inst is None:
            errors.append(f"chain {number}: {cell['name']} is not in the database")
            break
        cell["inst"] = inst
        lockup = "lockup" in cell["flags"]
        data = inst.findITerm("D" if lockup else "SCD")
        source, passed = driver(data)
        buffered += passed
        if source is None or source.getInst() != previous.getInst() or source.getMTerm() != previous.getMTerm():
            errors.append(f"chain {number}: {pin_name(data)} is driven by {pin_name(source)}, "
                          f"not by {pin_name(previous)}")
        previous = inst.findITerm("Q")
        flops += 0 if lockup else 1
    gate = find(block, f"u_scan_out_gate_{number}")
    source, passed = driver(gate.findITerm("A"))
    if source is None or source.getInst() != previous.getInst():
        errors.append(f"chain {number}: the scan_out gate takes {pin_name(source)}, not {pin_name(previous)}")
    source, passed = driver(find(block, f"u_pad_scan_out_{number}").findITerm("c2p"))
    if source is None or source.getInst() != gate:
        errors.append(f"chain {number}: the scan_out pad takes {pin_name(source)}, not the scan_out gate")
    if flops != chain["length"]:
        errors.append(f"chain {number}: {flops} cells listed, {chain['length']} stated")
    chain["flops"] = flops

output = os.path.join(os.environ["VIEWS_DIR"], "chains", "rockjumper_chains.txt")
os.makedirs(os.path.dirname(output), exist_ok=True)
lines = [f"{'chain':<6} {'scan_in':<12} {'scan_out':<12} {'length':>7}  {'groups':<26} lockup latches"]
for chain in chains:
    latches = [cell["name"] for cell in chain["cells"] if "lockup" in cell["flags"]]
    lines.append(f"{chain['number']:<6} {chain['scan_in']:<12} {chain['scan_out']:<12} {chain['flops']:>7}  "
                 f"{' then '.join(chain['clocks']):<26} {' '.join(latches) or 'none'}")
for chain in chains:
    lines.append("")
    lines.append(f"chain {chain['number']} from {chain['scan_in']} to {chain['scan_out']}, first cell nearest scan_in")
    position = 0
    for cell in chain["cells"]:
        if "lockup" in cell["flags"]:
            lines.append(f"  {'-':>5} {cell['name']} {cell['clock']} lockup latch")
        else:
            position += 1
            lines.append(f"  {position:>5} {cell['name']} {cell['clock']} {' '.join(cell['flags'])}".rstrip())
with open(output + ".tmp", "w") as stream:
    stream.write("\n".join(lines) + "\n")

print("\n".join(lines[:7]))
print(f"scan connections through {buffered} buffers or delay cells")
if errors:
    for error in errors[:20]:
        print("CHAINS FAIL: " + error)
    print(f"CHAINS FAIL: {len(errors)} faults")
    sys.exit(1)
os.replace(output + ".tmp", output)
print("CHAINS DONE")
