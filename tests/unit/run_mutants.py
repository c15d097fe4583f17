#!/usr/bin/env python3
"""Run the unit testbenches on copies of the RTL with the sign-off draw's survivors
and with mutants of the upset flag and its neighbours.

Three mutants of the sign-off command's mutant draw survive the top-level bench
(survivors 7, 8 and 10 of the draw on the 1.3 RTL). Survivors 7 and 8 are
written here as an edit of one line in a copy of the RTL, and every unit run is
made on each copy. So are 24 and 24n: 24 survived the draw of release 1.0 and
is now caught by the top-level bench (mutant 22 of the 1.2 draw), and 24n is a
narrower variant of it that we wrote, in which only a deadline loaded into
entry 0 gets bit 1 forced. A mutant counts as caught when at least one unit run
fails on it. The script exits 1 if a mutant is not caught, if a line to edit is
not found as written, or if the unit runs do not all pass on the unchanged RTL.

The top-level bench never makes the copies of CONTROL differ, so it cannot see
the copy detector of fec_voted_register (which the draw leaves out, as a kept
module) or the set of the upset flag. The mutants d*, u* and e* are ours, of
the kinds that the draw makes (an operator, term, condition or constant
inverted or stuck, a lost reset), on the detector, the line side's UPSET flag
and ERROR, whose bit 1 has no flag behind it and must read 0 whatever the
copies of the APB copy of CONTROL do.

The mutants h* take back each half of the handshake mend of 1.4: the APB
side's own view of the line reset left out of busy, and request fields reset
by rst_apb_n again. The registers bench must catch both, through its sweep of
the release order and its check of the request fields.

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

# Our mutants of the copy detector, the upset flag and ERROR
MUTANTS += [
    ("d1", "fec_voted_register.sv", 31,
     "  assign differ = |((copy_0 ^ copy_1) | (copy_0 ^ copy_2));",
     "  assign differ = 1'b0;",
     "differ stuck at 0"),
    ("d2", "fec_voted_register.sv", 31,
     "  assign differ = |((copy_0 ^ copy_1) | (copy_0 ^ copy_2));",
     "  assign differ = 1'b1;",
     "differ stuck at 1"),
    ("d3", "fec_voted_register.sv", 31,
     "  assign differ = |((copy_0 ^ copy_1) | (copy_0 ^ copy_2));",
     "  assign differ = |(copy_0 ^ copy_1);",
     "copy_2 left out of differ"),
    ("d4", "fec_voted_register.sv", 31,
     "  assign differ = |((copy_0 ^ copy_1) | (copy_0 ^ copy_2));",
     "  assign differ = |(copy_0 ^ copy_2);",
     "copy_1 left out of differ"),
    ("d5", "fec_voted_register.sv", 31,
     "  assign differ = |((copy_0 ^ copy_1) | (copy_0 ^ copy_2));",
     "  assign differ = (copy_0[0] ^ copy_1[0]) | (copy_0[0] ^ copy_2[0]);",
     "differ of bit 0 alone"),
    ("d6", "fec_voted_register.sv", 31,
     "  assign differ = |((copy_0 ^ copy_1) | (copy_0 ^ copy_2));",
     "  assign differ = (copy_0[WIDTH-1] ^ copy_1[WIDTH-1]) | (copy_0[WIDTH-1] ^ copy_2[WIDTH-1]);",
     "differ of the top bit alone"),
    ("d7", "fec_voted_register.sv", 31,
     "  assign differ = |((copy_0 ^ copy_1) | (copy_0 ^ copy_2));",
     "  assign differ = &((copy_0 ^ copy_1) | (copy_0 ^ copy_2));",
     "reduction OR of differ made AND"),
    ("d8", "fec_voted_register.sv", 31,
     "  assign differ = |((copy_0 ^ copy_1) | (copy_0 ^ copy_2));",
     "  assign differ = |((copy_0 ^ copy_1) & (copy_0 ^ copy_2));",
     "OR of the two comparisons made AND"),
    ("d9", "fec_voted_register.sv", 31,
     "  assign differ = |((copy_0 ^ copy_1) | (copy_0 ^ copy_2));",
     "  assign differ = |(~(copy_0 ^ copy_1) | (copy_0 ^ copy_2));",
     "first comparison inverted"),
    ("u1", "fec_line_registers.sv", 131,
     "      upset <= control_differ || (upset && !clear);",
     "      upset <= 1'b0 || (upset && !clear);",
     "UPSET set term stuck at 0"),
    ("u2", "fec_line_registers.sv", 131,
     "      upset <= control_differ || (upset && !clear);",
     "      upset <= control_differ;",
     "UPSET hold term stuck at 0"),
    ("u3", "fec_line_registers.sv", 131,
     "      upset <= control_differ || (upset && !clear);",
     "      upset <= control_differ || upset;",
     "CLEAR left out of UPSET"),
    ("u4", "fec_line_registers.sv", 131,
     "      upset <= control_differ || (upset && !clear);",
     "      upset <= control_differ || (upset && clear);",
     "CLEAR of UPSET inverted"),
    ("u5", "fec_line_registers.sv", 131,
     "      upset <= control_differ || (upset && !clear);",
     "      upset <= (control_differ || upset) && !clear;",
     "CLEAR wins over a set of UPSET"),
    ("u6", "fec_line_registers.sv", 129,
     "      upset <= 1'b0;",
     "      upset <= 1'b1;",
     "UPSET resets to 1"),
    ("u7", "fec_line_registers.sv", 129,
     "      upset <= 1'b0;",
     "      upset <= upset;",
     "UPSET loses its reset"),
    ("u8", "fec_line_registers.sv", 299,
     "      selected_value = {23'd0, alignment_offset, 1'b0, upset, lock_state};",
     "      selected_value = {23'd0, alignment_offset, 1'b0, 1'b0, lock_state};",
     "UPSET read as 0 in STATUS"),
    ("u9", "fec_line_registers.sv", 299,
     "      selected_value = {23'd0, alignment_offset, 1'b0, upset, lock_state};",
     "      selected_value = {23'd0, alignment_offset, upset, 1'b0, lock_state};",
     "UPSET read in STATUS bit 3"),
    ("e1", "fec_apb_registers.sv", 158,
     "        local_read_data = {31'd0, error_timeout};",
     "        local_read_data = {30'd0, 1'b1, error_timeout};",
     "ERROR bit 1 reads 1"),
    ("e2", "fec_apb_registers.sv", 158,
     "        local_read_data = {31'd0, error_timeout};",
     "        local_read_data = {30'd0, error_timeout, error_timeout};",
     "ERROR bit 1 reads TIMEOUT"),
    ("e3", "fec_apb_registers.sv", 158,
     "        local_read_data = {31'd0, error_timeout};",
     "        local_read_data = {30'd0, u_control_copy.differ, error_timeout};",
     "ERROR bit 1 reads the detector of the APB copy of CONTROL"),
    ("e4", "fec_apb_registers.sv", 400,
     "    end else if (decode && apb_pwrite && word_address == ADDRESS_ERROR && apb_pwdata[0]) begin",
     "    end else if (decode && apb_pwrite && word_address == ADDRESS_ERROR && apb_pwdata[1]) begin",
     "TIMEOUT cleared by a write of 1 to bit 1"),
    ("e5", "fec_apb_registers.sv", 400,
     "    end else if (decode && apb_pwrite && word_address == ADDRESS_ERROR && apb_pwdata[0]) begin",
     "    end else if (decode && apb_pwrite && word_address == ADDRESS_ERROR) begin",
     "TIMEOUT cleared by any write to ERROR"),
]


# The two halves of the handshake mend, taken back
MUTANTS += [
    ("h1", "fec_apb_registers.sv", 187,
     "  assign busy = request_toggle != acknowledge_sync || !line_view_ready;",
     "  assign busy = request_toggle != acknowledge_sync;",
     "line view left out of busy"),
    ("h2", "fec_apb_registers.sv", 233,
     "    .RESETTABLE (1'b0)",
     "    .RESETTABLE (1'b1)",
     "request fields reset by rst_apb_n"),
]


# Mutants answered by a proof, not by a run
PROVED = [
    (10, "fec_apb_registers.sv", 291,
     "      next_line_wait = 1'b0;",
     "      next_line_wait = 1'b0; next_wait_cycles[0] = !wait_cycles[0];",
     "bit 0 of the wait count inverted in the branch that clears line_wait"),
    ("10v", "fec_apb_registers.sv", 291,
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
