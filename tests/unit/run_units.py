#!/usr/bin/env python3
"""Build and run every unit testbench on its vectors."""

import argparse
import json
import os
import shlex
import subprocess
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))
KIT_MODELS = [
    "sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v",
    "sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v",
    "sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v",
]
TIMEOUT_S = 300


def benches():
    """Name, top, plusargs and macro definitions of each run."""
    cases = os.path.join(ROOT, "tests", "cases")
    runs = [
        ("decoder", "fec_bch_decoder_tb", [f"+vectors={cases}/unit_decoder/vectors.hex"], []),
        ("input_stage", "fec_input_stage_tb", [f"+prbs={cases}/unit_input/prbs_words.hex"], []),
        ("registers", "fec_registers_tb", [], []),
        ("registers_3", "fec_registers_tb", [], ["REGISTERS_TB_ENGINES=3"]),
    ]
    engine_cases = os.path.join(cases, "unit_engine")
    folders = sorted(name for name in os.listdir(engine_cases)
                     if os.path.isfile(os.path.join(engine_cases, name, "stream.hex")))
    if not folders:
        sys.exit(f"no engine cases in {engine_cases}")
    for name in folders:
        runs.append((f"engine_{name}", "fec_engine_tb", [f"+case={engine_cases}/{name}"], []))
    return runs


def rtl_files(rtl):
    """The design's files, taken from rtl instead of rtl/ when a copy is given."""
    with open(os.path.join(ROOT, "design.json")) as file:
        files = json.load(file)["files"]
    return [os.path.join(rtl, os.path.relpath(path, "rtl")) if path.startswith("rtl/") else os.path.join(ROOT, path)
            for path in files]


def run(simulator, work, files, top, plusargs, defines):
    os.makedirs(work, exist_ok=True)
    filelist = os.path.join(work, "files.f")

    # Zero cell delay, so that the clock gates' outputs switch in the same step as the clock
    with open(filelist, "w") as out:
        out.write("+define+FUNCTIONAL\n+define+UNIT_DELAY=\n")
        for define in defines:
            out.write(f"+define+{define}\n")
        for path in files:
            out.write(path + "\n")
    command = [word.format(filelist=filelist, top=top) for word in shlex.split(simulator)] + plusargs
    start = time.monotonic()
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=TIMEOUT_S)
        code, output = result.returncode, result.stdout + result.stderr
    except subprocess.TimeoutExpired as timeout:
        code, output = None, f"{timeout.stdout or ''}{timeout.stderr or ''}\nno end within {TIMEOUT_S} s\n"
    seconds = time.monotonic() - start
    with open(os.path.join(work, "simulation.log"), "w") as log:
        log.write(" ".join(shlex.quote(word) for word in command) + "\n")
        log.write(output)
    passed = code == 0 and any(line.strip() == "PASS" for line in output.splitlines())
    return passed, code, seconds


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--simulator", required=True,
                        help="command line with {filelist} and {top}; the plusargs follow it")
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl"), help="folder of the RTL")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "units"))
    parser.add_argument("--only", action="append", help="run only this name (repeatable)")
    arguments = parser.parse_args()

    kit = os.environ.get("PDK_ROOT")
    if not kit:
        sys.exit("PDK_ROOT is not set")
    models = [os.path.join(kit, model) for model in KIT_MODELS]
    for model in models:
        if not os.path.isfile(model):
            sys.exit(f"missing model {model}")
    design = rtl_files(os.path.abspath(arguments.rtl))

    runs = benches()
    if arguments.only:
        unknown = set(arguments.only) - {name for name, _, _, _ in runs}
        if unknown:
            sys.exit(f"no run named {', '.join(sorted(unknown))}")
        runs = [entry for entry in runs if entry[0] in arguments.only]

    failed = []
    total = 0.0
    for name, top, plusargs, defines in runs:
        bench = os.path.join(ROOT, "tests", "unit", f"{top}.sv")
        work = os.path.abspath(os.path.join(arguments.out, name))
        passed, code, seconds = run(arguments.simulator, work, models + design + [bench], top, plusargs, defines)
        total += seconds
        verdict = "PASS" if passed else f"FAIL (exit {code})"
        print(f"{name:16s} {verdict:14s} {seconds:6.1f} s   {os.path.relpath(work, ROOT)}/simulation.log")
        if not passed:
            failed.append(name)

    print(f"{len(runs) - len(failed)} of {len(runs)} unit runs passed in {total:.1f} s")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
