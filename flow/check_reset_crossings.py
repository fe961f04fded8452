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

# functional mode, and the clock cells' functional inputs
TEST_MODE = "u_clock_control.test_mode"
CLOCK_CELLS = {"sg13g2_mux2": "A0", "sg13g2_slgcp": "CLK"}

# the reset bits of CONTROL, which the interface holds for at least one frame
CONTROL_BITS = ["core_reset", "link_reset"]
PROOF_STEPS = 24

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
    def __init__(self, path, top=TOP):
        module = json.load(open(path))["modules"][top]
        self.cells = module["cells"]
        self.ports = {bit: name for name, port in module["ports"].items() for bit in port["bits"]}
        self.names = defaultdict(list)
        self.wires = {}
        for name, net in module["netnames"].items():
            self.wires[name] = net["bits"]
            for bit in net["bits"]:
                self.names[bit].append(name)
        self.driver = {}
        self.output_of = {}
        self.sinks = defaultdict(list)
        for cell_name, cell in self.cells.items():
            for port, direction in cell.get("port_directions", {}).items():
                for index, bit in enumerate(cell["connections"][port]):
                    if not isinstance(bit, int):
                        continue
                    if direction == "output":
                        self.driver[bit] = cell_name
                        self.output_of[bit] = (cell_name, index)
                    else:
                        self.sinks[bit].append((cell_name, port, index))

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

    def reset_bit(self, cell_name):
        connections = self.cells[cell_name]["connections"]
        port = next((port for port in ("ARST", "ALOAD", "CLR") if port in connections), None)
        return connections[port][0] if port else None

    def reset_of(self, cell_name):
        bit = self.reset_bit(cell_name)
        if not isinstance(bit, int):
            return None
        # a net folded by opt carries several names, so a known reset name is preferred
        names = [name[len(RESET_PREFIX):] for name in self.names[bit] if name.startswith(RESET_PREFIX)]
        known = [name for name in names if name in KEPT_RESETS | CLEARED_RESETS | FRAME_RESETS]
        return (known or names or ["untraced"])[0]

    # bit level views of a register
    def data_inputs(self, cell_name, index):
        cell = self.cells[cell_name]
        bits = [cell["connections"]["D"][index]]
        for port, direction in cell["port_directions"].items():
            if direction == "input" and port not in CLOCK_PORTS | RESET_PORTS | {"D", "AD"}:
                bits += cell["connections"][port]
        return [bit for bit in bits if isinstance(bit, int)]

    def clock_bit(self, cell_name):
        return self.cells[cell_name]["connections"]["CLK"][0]

    def q_bit(self, flop):
        return self.cells[flop[0]]["connections"]["Q"][flop[1]]

    def d_bit(self, flop):
        return self.cells[flop[0]]["connections"]["D"][flop[1]]

    def label(self, flop):
        name = self.register_name(flop[0])
        bit = self.q_bit(flop)
        width = len(self.wires.get(name, [bit]))
        return f"{name}[{self.wires[name].index(bit)}]" if width > 1 and bit in self.wires[name] else name

    def flop_at(self, bit):
        if bit in self.output_of and self.is_flop(self.driver[bit]):
            return self.output_of[bit]
        return None

    def logic_sources(self, bits):
        # registers and black boxes reached backwards through logic alone
        flops, boxes, seen = set(), set(), set()
        pending = list(bits)
        while pending:
            bit = pending.pop()
            if bit in seen or bit not in self.driver:
                continue
            seen.add(bit)
            cell = self.driver[bit]
            if not self.cells[cell]["type"].startswith("$"):
                boxes.add(cell)
            elif self.is_flop(cell):
                flops.add(self.output_of[bit])
            else:
                pending += self.inputs(cell)
        return flops, boxes

    def clock_root(self, bit):
        for _ in range(64):
            if bit in self.ports:
                return self.ports[bit]
            if bit not in self.driver:
                return None
            cell = self.driver[bit]
            kind = self.cells[cell]["type"]
            port = "CLK" if self.is_flop(cell) else next(
                (port for prefix, port in CLOCK_CELLS.items() if kind.startswith(prefix)), None)
            if port is None:
                return None
            bit = self.cells[cell]["connections"][port][0]
        return None

    def constant_chain(self, flop):
        # a reset synchronizer stage: its data comes from a constant through registers alone
        for _ in range(8):
            bit = self.d_bit(flop)
            if not isinstance(bit, int):
                return True
            flop = self.flop_at(bit)
            if flop is None:
                return False
        return False

    def applying_registers(self, bit):
        # registers whose data asserts a reset, found through the reset synchronizers' clears
        found, seen = set(), set()
        pending = [bit]
        while pending:
            bit = pending.pop()
            if not isinstance(bit, int) or bit in seen or bit not in self.driver:
                continue
            seen.add(bit)
            cell = self.driver[bit]
            if not self.cells[cell]["type"].startswith("$"):
                found.add(cell)
            elif self.is_flop(cell):
                if self.constant_chain(self.output_of[bit]):
                    pending.append(self.reset_bit(cell))
                else:
                    found.add(cell)
            else:
                pending += self.inputs(cell)
        return found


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


def kept_paths(netlist):
    # kept registers that feed a counter, and for each of them the cleared registers feeding it
    # through logic alone
    pending = [(flop, index) for counter in COUNTERS for flop in netlist.flops_of(counter)
               for index in range(len(netlist.cells[flop]["connections"]["Q"]))]
    kept, landings = set(pending), defaultdict(set)
    while pending:
        flop = pending.pop()
        sources, _ = netlist.logic_sources(netlist.data_inputs(*flop))
        for source in sources:
            reset = netlist.reset_of(source[0])
            if reset in FRAME_RESETS:
                continue
            if reset is None or reset in KEPT_RESETS:
                if source not in kept:
                    kept.add(source)
                    pending.append(source)
            else:
                landings[flop].add(source)
    return kept, landings


def second_stage(netlist, flop):
    # the register that alone takes this register's output, with no logic between them
    sinks = netlist.sinks[netlist.q_bit(flop)]
    if len(sinks) != 1 or sinks[0][1] != "D" or not netlist.is_flop(sinks[0][0]):
        return None
    following = (sinks[0][0], sinks[0][2])
    if netlist.reset_of(following[0]) not in KEPT_RESETS:
        return None
    if netlist.clock_bit(following[0]) != netlist.clock_bit(flop[0]):
        return None
    return following


def mask_synchronizer(netlist, mask, clock):
    # the mask must be the second stage of a synchronizer on the given clock; returns its first
    # stage and the registers that feed the first stage
    bits = netlist.wires.get(mask, [])
    last = netlist.flop_at(bits[0]) if len(bits) == 1 else None
    if last is None or netlist.clock_bit(last[0]) != clock:
        return None, set()
    first = netlist.flop_at(netlist.d_bit(last))
    if first is None or second_stage(netlist, first) != last or netlist.reset_of(first[0]) not in KEPT_RESETS:
        return None, set()
    requests, boxes = netlist.logic_sources([netlist.d_bit(first)])
    if boxes or not requests:
        return None, set()
    return first, requests


def prove_request(files, libraries, mask_stage, applying, asserted, out):
    # while the applying register is set, the mask synchronizer's input has been asserted since the core
    # cycle before, with the CONTROL bits written together and held for at least two core cycles
    module = "clock_control"
    if not mask_stage.startswith(RESET_PREFIX) or not applying.startswith(RESET_PREFIX):
        return f"{mask_stage} or {applying} lies outside {module}, where the proof is run"
    mask_stage, applying = mask_stage[len(RESET_PREFIX):], applying[len(RESET_PREFIX):]
    name = f"{mask_stage}_{applying}".replace(".", "_")
    plain = out / f"{module}.json"
    run_yosys("".join(f"read_liberty -lib {library}; " for library in libraries)
              + f"read_slang -D SYNTHESIS --ignore-assertions --top {module} {files}; "
              f"hierarchy -check -top {module}; proc; flatten; opt_clean; write_json {plain}",
              out / f"{module}.log")
    netlist = Netlist(plain, module)
    stage = netlist.flops_of(mask_stage)
    source = netlist.flops_of(applying)
    if len(stage) != 1 or len(source) != 1:
        return f"{mask_stage} or {applying} not found as a register of {module}"
    design = json.load(open(plain))
    ports = design["modules"][module]["ports"]
    design["modules"][module]["cells"]["reset_request_property"] = {
        "hide_name": 0, "type": "reset_request_property", "parameters": {}, "attributes": {},
        "port_directions": {"clk": "input", "control": "input", "test_mode": "input",
                            "applied": "input", "mask_input": "input"},
        "connections": {"clk": [netlist.clock_bit(next(iter(source)))],
                        "control": [ports[name]["bits"][0] for name in CONTROL_BITS],
                        "test_mode": ports["test_mode"]["bits"],
                        "applied": netlist.cells[next(iter(source))]["connections"]["Q"],
                        "mask_input": netlist.cells[next(iter(stage))]["connections"]["D"]}}
    proof = out / f"proof_{name}.json"
    json.dump(design, open(proof, "w"))
    width = len(CONTROL_BITS)
    prop = out / f"proof_{name}.v"
    prop.write_text(f"""module reset_request_property (
  input clk,
  input [{width - 1}:0] control,
  input test_mode,
  input applied,
  input mask_input
);
  reg [{width - 1}:0] control_1, control_2;
  reg mask_1;
  always @(posedge clk) begin
    control_1 <= control;
    control_2 <= control_1;
    mask_1 <= mask_input;
  end
  always @* begin
    assume (!test_mode);
    assume (control == control_1 || control_1 == control_2);
    if (applied) assert (mask_input == 1'b{asserted} && mask_1 == 1'b{asserted});
  end
endmodule
""")
    log = out / f"proof_{name}.log"
    script = (f"read_json {proof}; read_verilog -formal {prop}; hierarchy -top {module}; proc; flatten; "
              f"delete t:sg13g2_*; async2sync; "
              f"sat -tempinduct -prove-asserts -set-assumes -set-init-zero -maxsteps {PROOF_STEPS} -verify")
    with open(log, "w") as record:
        result = subprocess.run([os.environ.get("YOSYS", "yosys"), "-p", script],
                                stdout=record, stderr=subprocess.STDOUT)
    text = log.read_text()
    if result.returncode == 0 and "SUCCESS!" in text:
        return None
    if "model found" in text.lower() or "failed" in text.lower():
        return f"not proven, see {log}"
    return f"the proof did not finish, see {log}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--rtl", help="directory that replaces rtl/ in the design's file list")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    design = json.load(open(args.design))
    root = Path(args.design).resolve().parent
    rtl = Path(args.rtl).resolve() if args.rtl else root / "rtl"
    # The test-mode bypasses are library muxes, which the trace would stop at as black boxes, so they are
    # read as the logic that they stand for.
    models = {"rtl/reset_mux.sv": root / "flow/models/reset_mux.sv"}
    files = " ".join(str(models[name]) if name in models
                     else str(rtl / Path(name).relative_to("rtl")) if name.startswith("rtl/") else str(root / name)
                     for name in design["files"])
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

    # A reset applied from another clock than the kept register that takes its sources can act before
    # that clock has an edge, so a mask on that clock cannot be relied on to settle first. Such a path
    # must pass a synchronizer before the mask gates it, and the mask must be a synchronizer on the same
    # clock of a request that is set a core cycle before the reset acts. Registers are kept whole here,
    # so that opt neither merges equal stages nor drops one that drives nothing.
    functional = out / "functional.json"
    run_yosys(f"read_json {before}; hierarchy -top {TOP}; setattr -set keep 1 t:$*dff*; "
              f"connect -set {TEST_MODE} 1'b0; opt -fine -noff; write_json {functional}", out / "functional.log")
    netlist = Netlist(functional)
    kept, landings = kept_paths(netlist)

    alone = {}
    for run, mask in enumerate(held):
        after = out / f"alone_{run}.json"
        run_yosys(f"read_json {functional}; hierarchy -top {TOP}; "
                  f"connect -set {mask} {held[mask]}'{MASKS[mask][0]:0{held[mask]}b}; opt -fine -noff; "
                  f"write_json {after}", out / f"alone_{run}.log")
        masked = Netlist(after)
        alone[mask] = (set(masked.cells), kept_paths(masked)[0])

    checked, proofs, synchronized, released, same_clock = set(), {}, 0, defaultdict(set), set()
    for landing, sources in sorted(landings.items()):
        clock = netlist.clock_bit(landing[0])
        domain = netlist.clock_root(clock)
        for source in sorted(sources):
            reset = netlist.reset_of(source[0])
            if reset not in CLEARED_RESETS:
                continue
            where = f"{netlist.label(source)} ({reset}) into {netlist.label(landing)}"
            applying = netlist.applying_registers(netlist.reset_bit(source[0]))
            domains = {netlist.clock_root(netlist.clock_bit(cell)) if netlist.is_flop(cell) else None
                       for cell in applying}
            if not applying or None in domains or domain is None:
                failures.append(f"FAIL {where}: the applying register or a clock is not traced")
                continue
            if domains == {domain}:
                same_clock.add(landing)
                continue

            # the source leaves its reset in step with its own clock
            release = netlist.flop_at(netlist.reset_bit(source[0]))
            if release is None or not netlist.constant_chain(release) \
                    or netlist.clock_bit(release[0]) != netlist.clock_bit(source[0]):
                released[reset].add(netlist.label(source))

            if (landing, reset) in checked:
                continue
            checked.add((landing, reset))
            following = second_stage(netlist, landing)
            if following is None:
                failures.append(f"FAIL {where}: {reset} is applied from {', '.join(sorted(domains))} and acts "
                                f"asynchronously to {domain}, but {netlist.label(landing)} is not the first stage "
                                "of a synchronizer")
                continue

            gates = [mask for mask in held if reset in MASKS[mask][1]
                     and following[0] in alone[mask][0] and following not in alone[mask][1]]
            if not gates:
                failures.append(f"FAIL {where}: no mask gates {netlist.label(following)} after the synchronizer")
                continue
            found = []
            for mask in gates:
                first, requests = mask_synchronizer(netlist, mask, clock)
                if first is None:
                    found.append(f"{mask} is not a synchronizer on the clock of {netlist.label(landing)}")
                    continue
                request_domains = {netlist.clock_root(netlist.clock_bit(flop[0])) for flop in requests}
                if request_domains != domains:
                    found.append(f"{mask} synchronizes registers on {', '.join(sorted(map(str, request_domains)))}, "
                                 f"not on {', '.join(sorted(domains))}")
                    continue
                problems = []
                for cell in sorted(applying):
                    key = (netlist.label(first), netlist.register_name(cell), MASKS[mask][0])
                    if key not in proofs:
                        proofs[key] = prove_request(files, libraries, *key, out)
                    if proofs[key]:
                        problems.append(f"{key[1]} may be set before {mask} is requested for a core cycle, "
                                        f"{proofs[key]}")
                if not problems:
                    found = []
                    break
                found += problems
            if found:
                failures.append(f"FAIL {where}: " + "; ".join(found))
            else:
                synchronized += 1

    for reset, sources in sorted(released.items()):
        failures.append(f"FAIL {reset} is not released by a synchronizer on the clock of the {len(sources)} "
                        f"registers that it clears in front of the counters, {sorted(sources)[0]} among them")

    # the link counters count the receiver's events, which LINK_RESET clears, so none found means a lost trace
    if not checked:
        failures.append("FAIL no register cleared from another clock was found in front of the counters")

    if failures:
        print("\n".join(failures))
        print(f"FAIL reset crossings: {len(crossings)} into the kept counters with the masks held, "
              f"{len(failures) - len(crossings)} other findings")
        return 1
    print(f"PASS reset crossings: {len(COUNTERS)} kept counters, {len(MASKS)} masks held, no register "
          "cleared by another reset reaches a counter")
    print(f"PASS reset crossings from another clock: {synchronized} event paths synchronized before their mask, "
          f"{len(proofs)} mask request proven ahead of its reset, {len(same_clock)} registers on the applying "
          "register's own clock left to the masks")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"FAIL reset crossings: the check did not finish ({type(error).__name__}: {error})")
        sys.exit(1)
