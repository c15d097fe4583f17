#!/usr/bin/env python3
"""Two faulty copies of a netlist for the gate-level upset run's negative checks.

missing_copy.v: the flip-flop of u_registers.u_answer.copy_2[0] renamed, as a
copy merged away by synthesis or the ECO would leave the set: the run must
fail on the missing copy.
stuck_copy.v: the D input of u_line_registers.u_control.copy_1[0] tied to its
own Q, a copy that never reloads the vote: the run must fail on copies that
disagree after a flip.

Each edit must match exactly once, or the script stops.
"""
import argparse
import os
import re
import sys

MISSING = re.compile(r"^(\s*sky130_fd_sc_hd__\w+ \\u_registers\.u_answer\.)copy_2(\[0\]\S* +\()", re.M)
# The whole instance, its pins on one line (as the router writes them) or on several (as synthesis does)
STUCK = re.compile(r"^\s*sky130_fd_sc_hd__\w+ \\u_line_registers\.u_control\.copy_1\[0\]\S* +\(.*?\);", re.M | re.S)


def edit(text, pattern, replacement, what):
    result, count = pattern.subn(replacement, text)
    if count != 1:
        sys.exit("negative_netlists: %s matched %d times, not once" % (what, count))
    return result


def tie_d_to_q(match):
    """The instance with its D pin on the net of its own Q"""
    instance = match.group(0)
    q = re.search(r"\.Q\(\s*(\\\S+ |[\w\[\]]+)\s*\)", instance)
    d = re.search(r"\.D\(\s*[^()]*?\s*\)", instance)
    if not q or not d:
        sys.exit("negative_netlists: the u_control copy_1[0] flip-flop has no D or Q net")
    return instance[:d.start()] + ".D(%s)" % q.group(1) + instance[d.end():]


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    with open(args.netlist) as stream:
        text = stream.read()
    os.makedirs(args.out, exist_ok=True)
    missing = edit(text, MISSING, r"\1merged_2\2", "the u_answer copy_2[0] flip-flop")
    stuck = edit(text, STUCK, tie_d_to_q, "the D pin of the u_control copy_1[0] flip-flop")
    for name, content in (("missing_copy.v", missing), ("stuck_copy.v", stuck)):
        with open(os.path.join(args.out, name), "w") as stream:
            stream.write(content)
    print("negative_netlists: wrote missing_copy.v and stuck_copy.v in %s" % args.out)


if __name__ == "__main__":
    main()
