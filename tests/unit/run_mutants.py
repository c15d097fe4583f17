#!/usr/bin/env python3
"""Run the unit testbenches on copies of the RTL with the sign-off draw's survivors.

Three mutants of the sign-off command's mutant draw survive the top-level bench
(survivors 7, 8 and 10 of the draw on the 1.2 RTL). Survivors 7 and 8 are
written here as an edit of one line in a copy of the RTL, and every unit run is
made on each copy. So are 24 and 24n: 24 survived the draw of release 1.0 and
is now caught by the top-level bench (mutant 22 of the 1.2 draw), and 24n is a
narrower variant of it that we wrote, in which only a deadline loaded into
entry 0 gets bit 1 forced. A mutant counts as caught when at least one unit run
fails on it. The script exits 1 if a mutant is not caught, if a line to edit is
not found as written, or if the unit runs do not all pass on the unchanged RTL.

Survivor 10 changes no output, so no run can catch it. It is proved equal to
the unchanged module instead (make mutant-proof), from the copy that
--write-copy 10 writes; 10v, an edit of the same branch that does change the
outputs, is the input on which that proof must fail.

The edits apply to every instance of the module, where the draw mutated one
instance; a unit bench holds one instance, so it sees the same fault.
"""

import argparse
import os
import shutil
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))

# id, file, line, text of the line, replacement, what the draw changed
MUTANTS = [
    (7, "fec_chien.sv", 111,
     "      search_fail <= in_fail;",
     "      search_fail <= 1'b0;",
     "search_fail stuck at 0 in 'if (load) begin'"),
    (8, "fec_row_tags.sv", 27,
     "      tags <= '0;",
     "      tags <= 33'h200;",
     "bit 9 of the constant inverted in 'tags <= '0;' of the flush"),
    (24, "fec_port0_arbiter.sv", 442,
     "      entry_countdown_next[insert_entry] = staging_deadline;",
     "      entry_countdown_next[insert_entry] = staging_deadline; entry_countdown_next[0][1] = 1'b1;",
     "bit 1 of the branch's countdowns (entry 0's bit 1) stuck at 1 when a codeword is inserted"),
    ("24n", "fec_port0_arbiter.sv", 442,
     "      entry_countdown_next[insert_entry] = staging_deadline;",
     "      entry_countdown_next[insert_entry] = staging_deadline; if (insert_entry == 1'b0) entry_countdown_next[0][1] = 1'b1;",
     "bit 1 of a new deadline stuck at 1 when it goes into entry 0"),
]


# Mutants answered by a proof, not by a run
PROVED = [
    (10, "fec_apb_registers.sv", 269,
     "      next_line_wait = 1'b0;",
     "      next_line_wait = 1'b0; next_wait_cycles[0] = !wait_cycles[0];",
     "bit 0 of the wait count inverted in the branch that clears line_wait"),
    ("10v", "fec_apb_registers.sv", 269,
     "      next_line_wait = 1'b0;",
     "      next_line_wait = 1'b1;",
     "line_wait held at 1 in the branch that clears it, which the outputs show"),
]


def write_copy(mutant, copy):
    """A copy of rtl/ with the mutant's line edited, or the reason why it can't be made"""
    number, name, line, old, new, _ = mutant
    shutil.copytree(os.path.join(ROOT, "rtl"), copy)
    path = os.path.join(copy, name)
    with open(path) as file:
        lines = file.read().split("\n")
    if line > len(lines) or lines[line - 1] != old:
        return f"mutant {number}: line {line} of rtl/{name} is not '{old.strip()}'"
    lines[line - 1] = new
    with open(path, "w") as file:
        file.write("\n".join(lines))
    return None


def units(simulator, rtl, out):
    command = [sys.executable, os.path.join(ROOT, "tests", "unit", "run_units.py"),
               "--simulator", simulator, "--rtl", rtl, "--out", out]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--simulator", help="as for run_units.py")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "units", "mutants"))
    parser.add_argument("--write-copy", metavar="ID",
                        help="only write the RTL copy of this mutant (of either list) to --out")
    arguments = parser.parse_args()
    out = os.path.abspath(arguments.out)
    shutil.rmtree(out, ignore_errors=True)

    if arguments.write_copy:
        found = [m for m in MUTANTS + PROVED if str(m[0]) == arguments.write_copy]
        if not found:
            sys.exit(f"run_mutants: no mutant {arguments.write_copy}")
        fault = write_copy(found[0], out)
        if fault:
            sys.exit(f"run_mutants: {fault}")
        print(f"mutant {found[0][0]}: rtl/{found[0][1]}:{found[0][2]}, {found[0][5]}, in {out}")
        return
    if not arguments.simulator:
        sys.exit("run_mutants: --simulator is needed for the unit runs")
    os.makedirs(out)

    faults = []
    code, text = units(arguments.simulator, os.path.join(ROOT, "rtl"), os.path.join(out, "unchanged"))
    print(f"unchanged RTL: {'all unit runs pass' if code == 0 else 'FAIL'}")
    if code != 0:
        print(text)
        faults.append("the unit runs fail on the unchanged RTL")

    for mutant in MUTANTS:
        number, name, line, _, _, change = mutant
        copy = os.path.join(out, f"mutant_{number}", "rtl")
        fault = write_copy(mutant, copy)
        if fault:
            faults.append(fault)
            print(f"mutant {number:>2}  NOT APPLIED  rtl/{name}:{line} has changed")
            continue
        code, text = units(arguments.simulator, copy, os.path.join(out, f"mutant_{number}", "units"))
        failed = [row.split()[0] for row in text.splitlines() if " FAIL" in row]
        with open(os.path.join(out, f"mutant_{number}", "units.txt"), "w") as file:
            file.write(text)
        if code != 0 and failed:
            print(f"mutant {number:>2}  caught by {', '.join(failed):30s} rtl/{name}:{line}, {change}")
        else:
            faults.append(f"mutant {number} survives the unit runs")
            print(f"mutant {number:>2}  SURVIVES     rtl/{name}:{line}, {change}")

    for fault in faults:
        print(f"FAIL  {fault}")
    print("UNIT MUTANTS PASS" if not faults else "UNIT MUTANTS FAIL")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
