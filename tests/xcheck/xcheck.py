#!/usr/bin/env python3

import argparse
import json
import os
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]


def kit_models():
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        raise RuntimeError("PDK_ROOT is not set")
    libs = Path(pdk) / "ihp-sg13g2" / "libs.ref"
    sram = libs / "sg13g2_sram" / "verilog"
    models = [
        libs / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v",
        libs / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v",
        libs / "sg13g2_io" / "verilog" / "sg13g2_io.v",
        sram / "RM_IHPSG13_1P_256x32_c2_bm_bist.v",
        sram / "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
        sram / "RM_IHPSG13_2P_256x32_c2_bm_bist.v",
        sram / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
    ]
    for model in models:
        if not model.is_file():
            raise RuntimeError(f"missing kit model {model}")
    return models


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="build/xcheck", help="folder for the compiled model and the log")
    parser.add_argument("--replace", action="append", default=[], metavar="RTL=FILE",
                        help="simulate FILE in place of the design file RTL")
    parser.add_argument("--timeout", type=int, default=300)
    args = parser.parse_args()

    design = json.loads((ROOT / "design.json").read_text())
    replaced = dict(item.split("=", 1) for item in args.replace)
    files = [replaced.pop(name, name) for name in design["files"]]
    if replaced:
        print(f"FAIL: --replace names no design file: {', '.join(replaced)}")
        return 1

    out = ROOT / args.out
    out.mkdir(parents=True, exist_ok=True)
    try:
        models = kit_models()
    except RuntimeError as error:
        print(f"FAIL: {error}")
        return 1

    # the kit's SRAM models take their zero-delay path with FUNCTIONAL
    compile_command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "xcheck_tb", "-o", str(out / "xcheck.vvp")]
    compile_command += [str(ROOT / name) for name in files]
    compile_command += [str(model) for model in models]
    compile_command.append(str(ROOT / "tests" / "xcheck" / "xcheck_tb.sv"))
    compiled = subprocess.run(compile_command, capture_output=True, text=True, cwd=ROOT)
    (out / "compile.log").write_text(compiled.stdout + compiled.stderr)
    if compiled.returncode != 0:
        print(compiled.stderr)
        print(f"FAIL: iverilog could not compile the RTL (see {out / 'compile.log'})")
        return 1

    try:
        run = subprocess.run(["vvp", "-n", str(out / "xcheck.vvp")], capture_output=True, text=True, cwd=ROOT,
                             timeout=args.timeout)
    except subprocess.TimeoutExpired:
        print(f"FAIL: simulation ran past {args.timeout} s")
        return 1
    (out / "run.log").write_text(run.stdout + run.stderr)
    lines = [line for line in run.stdout.splitlines() if line.strip()]
    for line in lines:
        if line.startswith("unknown") or line.startswith("at ") or "checks" in line or "XCHECK" in line:
            print(line)
    verdicts = [line for line in lines if line.startswith("XCHECK")]
    if run.returncode == 0 and verdicts == ["XCHECK PASS"]:
        print("PASS: no control is unknown after reset")
        return 0
    print(f"FAIL: see {out / 'run.log'}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
