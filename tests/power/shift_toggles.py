#!/usr/bin/env python3
"""Clock pulses and output changes of every flop in the shift window, from the netlist's VCD."""

import argparse
import re
import sys
from pathlib import Path

FLOP = re.compile(r"^sg13g2_s?df")
LOW = 0.4
HIGH = 0.6


def netlist_flops(path):
    flops = {}
    for match in re.finditer(r"^\s*(sg13g2_\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", path.read_text(), flags=re.M):
        if FLOP.match(match[1]):
            flops[match[2].lstrip("\\")] = match[1]
    return flops


def chain_groups(path):
    groups = {}
    for line in path.read_text().splitlines():
        fields = line.split()
        if len(fields) >= 2 and fields[0] != "chain" and fields[1].startswith("shift_clk"):
            groups[fields[0].replace("\\", "")] = int(fields[1][-1])
    return groups


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--vcd", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--steps", required=True, type=int, help="shift steps in the dumped window")
    parser.add_argument("--scope", default="shift_tb.dut")
    args = parser.parse_args()

    try:
        flops = netlist_flops(Path(args.netlist))
        groups = chain_groups(Path(args.chains))
        stream = open(args.vcd)
    except OSError as error:
        print(f"SHIFT TOGGLES FAIL: {error}")
        return 1
    if not flops:
        print(f"SHIFT TOGGLES FAIL: no flop in {args.netlist}")
        return 1

    # clock and output codes of each flop; icarus gives every pin on one net the same code
    scope = []
    clock_codes = {}
    output_codes = {}
    for line in stream:
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "$scope":
            scope.append(fields[2])
        elif fields[0] == "$upscope":
            scope.pop()
        elif fields[0] == "$var" and len(scope) >= 2 and ".".join(scope[:-1]) == args.scope and scope[-1] in flops:
            if fields[4] == "CLK":
                clock_codes.setdefault(fields[3], []).append(scope[-1])
            elif fields[4] == "Q":
                output_codes.setdefault(fields[3], []).append(scope[-1])
        elif fields[0] == "$enddefinitions":
            break
    missing = set(flops) - {name for names in clock_codes.values() for name in names}
    if missing:
        print(f"SHIFT TOGGLES FAIL: {len(missing)} flops have no clock pin in the dump, such as {sorted(missing)[0]}")
        return 1

    # value changes after the initial dump
    level = {}
    rises = dict.fromkeys(clock_codes, 0)
    changes = dict.fromkeys(output_codes, 0)
    unknown = set()
    started = False
    for line in stream:
        if line[0] == "#":
            started = True
            continue
        if line[0] not in "01xzXZ":
            continue
        value, code = line[0], line[1:].strip()
        if code not in rises and code not in changes:
            continue
        before = level.get(code)
        level[code] = value
        if not started or before is None:
            continue
        if code in rises and before == "0" and value == "1":
            rises[code] += 1
        if code in changes:
            if value in "01" and before in "01" and value != before:
                changes[code] += 1
            elif value not in "01":
                unknown.add(code)
    stream.close()

    pulses = {}
    toggles = dict.fromkeys(flops, 0)
    for code, names in clock_codes.items():
        for name in names:
            pulses[name] = rises[code]
    for code, names in output_codes.items():
        for name in names:
            toggles[name] = changes[code]
    unknown_flops = {name for code in unknown for name in output_codes[code]}

    # one row per shift group, and the flops that are on no chain
    failed = []
    rows = []
    for group in (0, 1, 2, None):
        members = [name for name in flops if groups.get(name.replace("\\", "")) == group]
        if not members:
            continue
        clocked = [name for name in members if pulses[name] > 0]
        pulse_count = sum(pulses[name] for name in members)
        toggle_count = sum(toggles[name] for name in members)
        share = toggle_count / pulse_count if pulse_count else 0.0
        label = f"group {group}" if group is not None else "off chain"
        rows.append((label, len(members), len(clocked), pulse_count, toggle_count, share))
        if group is not None:
            wrong = [name for name in members if pulses[name] != args.steps]
            if wrong:
                failed.append(f"{len(wrong)} flops of group {group} not clocked once a step, such as {wrong[0]} "
                              f"({pulses[wrong[0]]} pulses in {args.steps} steps)")
        elif len(clocked) < len(members):
            failed.append(f"{len(members) - len(clocked)} flops off the chains are not clocked")

    print(f"{'flops':<10} {'count':>6} {'clocked':>8} {'pulses':>9} {'Q changes':>10} {'share':>7}")
    for label, count, clocked, pulse_count, toggle_count, share in rows:
        print(f"{label:<10} {count:>6} {clocked:>8} {pulse_count:>9} {toggle_count:>10} {100 * share:>6.1f}%")
    chain_rows = [row for row in rows if row[0].startswith("group")]
    pulse_count = sum(row[3] for row in chain_rows)
    toggle_count = sum(row[4] for row in chain_rows)
    share = toggle_count / pulse_count if pulse_count else 0.0
    clocked = sum(row[2] for row in rows)
    print(f"shift toggles: {100 * share:.1f}% of chain flops change Q per pulse of their group, "
          f"{clocked} of {len(flops)} flops clocked, {args.steps} shift steps")

    if unknown_flops:
        failed.append(f"{len(unknown_flops)} flops with an unknown Q, such as {sorted(unknown_flops)[0]}")
    if not LOW <= share <= HIGH:
        failed.append(f"share {100 * share:.1f}% outside {100 * LOW:.0f}% to {100 * HIGH:.0f}%")
    for reason in failed:
        print(f"SHIFT TOGGLES FAIL: {reason}")
    if not failed:
        print("SHIFT TOGGLES PASS")
    return 1 if failed else 0


sys.exit(main())
