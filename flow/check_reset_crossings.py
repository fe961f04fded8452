import argparse
import json
import os
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

TOP = "rockjumper_core"

# kept counters and the pulse registers in front of them, all cleared by rst_n alone
COUNTERS = [
    "u_link_receiver.repair_pulse",
    "u_link_receiver.drop_pulse",
    "u_link_receiver.repair_backlog",
    "u_link_receiver.link_repairs",
    "u_link_receiver.fifo_drops",
    "u_link_receiver.link_repairs_gray",
    "u_link_receiver.fifo_drops_gray",
    "u_control_registers.partial_drops",
    "u_control_registers.window_drops",
    "u_control_registers.slot_drops",
    "u_control_registers.clusters",
    "u_control_registers.records",
    "u_control_registers.clipped_count",
]

# mask registers, their value while a reset is applied and the resets that they cover
MASKS = {
    "u_clock_control.core_applied": (1, {"core_rst_n", "half_rst_n"}),
    "u_clock_control.link_count_enable": (0, {"core_rst_n", "fifo_read_rst_n", "link_rst_n", "half_rst_n"}),
}

# reset nets by their names in clock_control
KEPT_RESETS = {"rst_n", "control_rst_n", "link_counter_rst_n", "spi_rst_n"}
CLEARED_RESETS = {"core_rst_n", "fifo_read_rst_n", "link_rst_n", "half_rst_n"}
# the frame reset follows spi_cs_n while spi_clk is still, and the frame registers
# reach the control registers only behind the request toggles
FRAME_RESETS = {"spi_frame_rst_n"}
RESET_PREFIX = "u_clock_control."

FLOP_TYPES = {"$dff", "$dffe", "$adff", "$adffe", "$aldff", "$aldffe", "$dffsr", "$dffsre",
              "$sdff", "$sdffe", "$sdffce"}
RESET_PORTS = {"ARST", "ALOAD", "CLR", "SET"}
CLOCK_PORTS = {"CLK"}


def run_yosys(script, log):
    with open(log, "w") as out:
        result = subprocess.run([os.environ.get("YOSYS", "yosys"), "-q", "-l", str(log) + ".full", "-p", script],
                                stdout=out, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        sys.stdout.write(Path(log).read_text()[-2000:])
        raise RuntimeError(f"yosys failed, see {log}.full")


class Netlist:
    def __init__(self, path):
        module = json.load(open(path))["modules"][TOP]
        self.cells = module["cells"]
        self.names = defaultdict(list)
        self.wires = {}
        for name, net in module["netnames"].items():
            self.wires[name] = net["bits"]
            for bit in net["bits"]:
                self.names[bit].append(name)
        self.driver = {}
        for cell_name, cell in self.cells.items():
            for port, direction in cell.get("port_directions", {}).items():
                if direction == "output":
                    for bit in cell["connections"][port]:
                        self.driver[bit] = cell_name

    def is_flop(self, cell_name):
        return self.cells[cell_name]["type"] in FLOP_TYPES

    def inputs(self, cell_name):
        cell = self.cells[cell_name]
        skip = CLOCK_PORTS | (RESET_PORTS if self.is_flop(cell_name) else set())
        return [bit for port, direction in cell["port_directions"].items()
                if direction == "input" and port not in skip
                for bit in cell["connections"][port] if isinstance(bit, int)]

    def flops_of(self, wire):
        return {self.driver[bit] for bit in self.wires.get(wire, [])
                if bit in self.driver and self.is_flop(self.driver[bit])}

    def register_name(self, cell_name):
        if cell_name.startswith("$driver$"):
            return cell_name[len("$driver$"):]
        bit = self.cells[cell_name]["connections"]["Q"][0]
        public = [name for name in self.names[bit] if not name.startswith("$")]
        return max(public, key=lambda name: name.count(".")) if public else cell_name

    def reset_of(self, cell_name):
        connections = self.cells[cell_name]["connections"]
        port = next((port for port in ("ARST", "ALOAD", "CLR") if port in connections), None)
        if port is None:
            return None
        bit = connections[port][0]
        if not isinstance(bit, int):
            return None
        for name in self.names[bit]:
            if name.startswith(RESET_PREFIX):
                return name[len(RESET_PREFIX):]
        return "untraced"


def crossings_into(netlist):
    counter_flops = {flop for counter in COUNTERS for flop in netlist.flops_of(counter)}
    crossings = defaultdict(set)
    for counter in COUNTERS:
        pending = [bit for flop in netlist.flops_of(counter) for bit in netlist.inputs(flop)]
        seen = set()
        while pending:
            bit = pending.pop()
            if bit in seen or bit not in netlist.driver:
                continue
            seen.add(bit)
            cell = netlist.driver[bit]
            if not netlist.cells[cell]["type"].startswith("$") or cell in counter_flops:
                continue
            if not netlist.is_flop(cell):
                pending += netlist.inputs(cell)
                continue
            reset = netlist.reset_of(cell)
            if reset in FRAME_RESETS:
                continue
            if reset is None or reset in KEPT_RESETS:
                pending += netlist.inputs(cell)
                continue
            crossings[(netlist.register_name(cell), reset)].add(counter)
    return crossings


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    design = json.load(open(args.design))
    root = Path(args.design).resolve().parent
    files = " ".join(str(root / name) for name in design["files"])
    kit = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref"
    libraries = [kit / "sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"]
    libraries += [kit / f"sg13g2_sram/lib/{macro}_typ_1p20V_25C.lib" for macro in design["macros"]]

    # elaborate and flatten
    before = out / "before.json"
    run_yosys("".join(f"read_liberty -lib {library}; " for library in libraries)
              + f"read_slang -D SYNTHESIS --ignore-assertions --top {TOP} {files}; "
              f"hierarchy -check -top {TOP}; proc; flatten; opt_clean; write_json {before}",
              out / "elaborate.log")
    netlist = Netlist(before)
    failures = []

    # kept counters
    for counter in COUNTERS:
        flops = netlist.flops_of(counter)
        if not flops:
            failures.append(f"FAIL counter {counter}: no register found")
        for flop in flops:
            reset = netlist.reset_of(flop)
            if reset not in KEPT_RESETS:
                failures.append(f"FAIL counter {counter}: reset by {reset}, not by rst_n alone")

    # masks present
    held = {}
    for mask in MASKS:
        if netlist.flops_of(mask):
            held[mask] = len(netlist.wires[mask])
        else:
            failures.append(f"FAIL mask {mask}: no register found")

    # one run for each set of masks that a reset asserts
    groups = defaultdict(set)
    for reset in CLEARED_RESETS:
        groups[tuple(mask for mask in held if reset in MASKS[mask][1])].add(reset)

    crossings = defaultdict(set)
    for run, (masks, resets) in enumerate(sorted(groups.items())):
        forced = "".join(f"connect -set {mask} {held[mask]}'{MASKS[mask][0]:0{held[mask]}b}; " for mask in masks)
        after = out / f"masked_{run}.json"
        run_yosys(f"read_json {before}; hierarchy -top {TOP}; {forced}opt -fine -noff; write_json {after}",
                  out / f"masked_{run}.log")
        netlist = Netlist(after)

        # A mask that also feeds a reset synchronizer can fold that reset to a constant,
        # and the registers that it clears would then pass for registers without a reset.
        for name in sorted(KEPT_RESETS | CLEARED_RESETS | FRAME_RESETS):
            bits = netlist.wires.get(RESET_PREFIX + name)
            if bits is None or not all(isinstance(bit, int) for bit in bits):
                failures.append(f"FAIL reset {name}: lost or constant with {', '.join(masks) or 'no mask'} held")

        for (source, reset), counters in crossings_into(netlist).items():
            if reset in resets or reset not in CLEARED_RESETS:
                crossings[(source, reset)] |= counters

    for (source, reset), counters in sorted(crossings.items()):
        failures.append(f"FAIL {source} ({reset}) reaches {', '.join(sorted(counters))}")

    if failures:
        print("\n".join(failures))
        print(f"FAIL reset crossings: {len(crossings)} into the kept counters, "
              f"{len(failures) - len(crossings)} other findings")
        return 1
    print(f"PASS reset crossings: {len(COUNTERS)} kept counters, {len(MASKS)} masks held, no register "
          "cleared by another reset reaches a counter")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"FAIL reset crossings: the check did not finish ({type(error).__name__}: {error})")
        sys.exit(1)
