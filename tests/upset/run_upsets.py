#!/usr/bin/env python3
"""Run the upset testbench: plain runs, every register group, the handshake sweep and a random sweep."""

import argparse
import concurrent.futures
import json
import os
import random
import re
import shlex
import subprocess
import sys
import time
from collections import Counter, OrderedDict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gen_flip_targets  # noqa: E402
import upset_groups as groups_table  # noqa: E402

ROOT = os.path.abspath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))
KIT_MODELS = [
    "sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v",
    "sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v",
    "sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v",
]
TOP = "fec_upset_tb"
BENCH = os.path.join(ROOT, "tests", "upset", "fec_upset_tb.sv")
TIMEOUT_S = 300
SRAM_WORDS = 512
RANDOM_FLIPS = 100
SECOND_COPY_DELAY = 4

# Index of each register in the bench's reads (CONTROL, STATUS, ERROR, counters)
READ_INDEX = {"STATUS": 1, "ERROR": 2}

# Scenarios of the handshake sweep. The first three flip in every cycle of the
# transfer in flight, the idle ones at these cycles of the flipped register's
# clock after a transfer that the bus then rests on.
TRANSFER_SCENARIOS = ["write", "clear", "read"]
IDLE_SCENARIOS = ["idle_clear", "idle_write"]
IDLE_STEPS = {"apb": [2, 60, 150], "line": [3, 100, 240]}


class Target:
    def __init__(self, fields):
        self.id, self.group, self.variable, width, self.domain, bits, self.copy_set, copy, settle = fields
        self.width = int(width)
        self.bits_text = bits
        self.bits = []
        for part in bits.split(","):
            low, _, high = part.partition("-")
            self.bits += list(range(int(low), int(high or low) + 1))
        self.copy = None if copy == "-" else int(copy)

    @property
    def sram(self):
        return self.id.startswith("sram")


def read_targets(folder):
    path = os.path.join(folder, "fec_upset_targets.tsv")
    if not os.path.isfile(path) or not os.path.isfile(os.path.join(folder, "fec_upset_targets.svh")):
        sys.exit(f"no flip targets in {folder}; run tests/upset/gen_flip_targets.py")
    targets = []
    with open(path) as file:
        for line in file:
            if line.startswith("#") or line.startswith("id\t"):
                continue
            targets.append(Target(line.rstrip("\n").split("\t")))
    return targets


class Flip:
    def __init__(self, kind, group, name, bound, plusargs, answers=None):
        self.answers = answers
        self.kind = kind
        self.group = group
        self.name = name
        self.bound = bound
        self.plusargs = plusargs
        self.result = {}
        self.failure = ""
        self.log = ""
        self.assertions = Counter()
        self.latent = "-"
        self.judged = []


def group_plusargs(group):
    """Bound and the rules of the flipped register's group"""
    plusargs = [f"+bound={group.bound}"]
    if group.answers >= 0:
        plusargs.append(f"+answer_limit={group.answers}")
    if group.hardened:
        plusargs.append("+strict=1")
    return plusargs


def flag_args(name):
    flag = groups_table.FLAGS[name]
    return [f"+flag_register={READ_INDEX[flag['register']]}", f"+flag_bit={flag['bit']}"]


def watch_plusargs(target, release):
    """A copy that the upset flag watches: the flag must set, and its bit is the one difference allowed"""
    name = groups_table.WATCHED[release].get(target.copy_set)
    if not name:
        return []
    return flag_args(name) + ["+flag_watch=1"]


def counter_plusargs(group, target, bit, release="1.0"):
    """Counter and weight of a flip that may stay off by its weight until a CLEAR"""
    flag = groups_table.flag_of_group(group.name, release)
    if flag:
        return ["+sticky=1"] + flag_args(flag)
    if group.sticky:
        return ["+sticky=1", "+weight=1"]
    if not group.counter:
        return []
    match = re.search(r"gen_counter\[(\d+)\]\.(value|full_below)", target.variable)
    if match:
        counter = int(match.group(1))
        if match.group(2) == "value":
            weight = 1 << bit
        else:
            # full_below[s] lets the carry into segment s + 1
            low_bits = 8 if counter == 0 else 4
            weight = 1 << (low_bits + 4 * (bit + 1))
            return [f"+counter={counter}", f"+weight={weight}", "+weight_multiple=1"]
        return [f"+counter={counter}", f"+weight={weight}"]
    if target.variable.endswith("increment_sum"):
        return ["+counter=0", f"+weight={1 << bit}"]
    raise ValueError(f"no counter for {target.variable}")


def flip_args(target, bit):
    if target.sram:
        return [f"+sram={target.id[4:]}", f"+bit={bit}"]
    return [f"+target={target.id}", f"+bit={bit}"]


def partner_of(targets, target):
    """The next copy of the same register, for the second flip"""
    return next(t for t in targets if t.copy_set == target.copy_set and t.copy == (target.copy + 1) % 3
                and t.bits_text == target.bits_text)


def plan(targets, group_list, windows, release, seed, only):
    by_group = OrderedDict((g.name, g) for g in group_list)
    judge = [f"+judge={groups_table.JUDGE_CYCLE}", f"+margin={groups_table.JUDGE_MARGIN}"]
    flips = []

    # A flip must leave its bound and the margin before the judgement.
    def cycle(generator, bound=0):
        last = min(groups_table.FLIP_LAST, groups_table.JUDGE_CYCLE - groups_table.JUDGE_MARGIN - bound - 1)
        return generator.randint(groups_table.FLIP_FIRST, last)

    def wanted(name):
        return not only or name in only

    # Each register group, sampled where it is large
    for group in group_list:
        if not wanted(group.name):
            continue
        generator = random.Random(f"{seed}:{group.name}")
        members = [t for t in targets if t.group == group.name]
        bits = [(t, b) for t in members for b in t.bits if t.copy is None]
        if group.sample and len(bits) > group.sample:
            bits = generator.sample(bits, group.sample)
        for target, bit in bits:
            flips.append(Flip("group", group.name, f"{target.variable}[{bit}]", group.bound,
                              flip_args(target, bit) + [f"+flip_cycle={cycle(generator, group.bound)}"]
                              + group_plusargs(group) + counter_plusargs(group, target, bit, release) + judge))

        # Every copy of every bit in turn, then the next copy once the first is mended
        for target in [t for t in members if t.copy is not None]:
            partner = partner_of(targets, target)
            for bit in target.bits:
                flips.append(Flip("copies", group.name, f"{target.variable}[{bit}] then {partner.variable}[{bit}]",
                                  group.bound,
                                  flip_args(target, bit) + [f"+flip_cycle={cycle(generator, group.bound)}",
                                                            f"+second_target={partner.id}", f"+second_bit={bit}",
                                                            f"+second_delay={SECOND_COPY_DELAY}"]
                                  + group_plusargs(group) + watch_plusargs(target, release) + judge))

        # A watched copy stuck at its flipped value until after the judgement's clear
        for target in [t for t in members if t.copy is not None and watch_plusargs(t, release)]:
            for bit in target.bits:
                flips.append(Flip("stuck", group.name, f"{target.variable}[{bit}] stuck", group.bound,
                                  flip_args(target, bit) + [f"+flip_cycle={cycle(generator, group.bound)}", "+stuck=1"]
                                  + group_plusargs(group) + watch_plusargs(target, release) + judge))

    # SRAM words
    if wanted("sram"):
        generator = random.Random(f"{seed}:sram")
        for target in [t for t in targets if t.sram]:
            for _ in range(groups_table.SRAM_FLIPS):
                address = generator.randrange(SRAM_WORDS)
                bit = generator.randrange(target.width)
                flips.append(Flip("group", "sram", f"{target.variable}[{address}][{bit}]", groups_table.SRAM_BOUND,
                                  flip_args(target, bit) + [f"+address={address}", f"+flip_cycle={cycle(generator)}",
                                                            f"+bound={groups_table.SRAM_BOUND}"] + judge))

    # Handshake sweep: every cycle between the launch and the answer, and a few
    # cycles of the idle bus. Of a triplicated register one copy is flipped at
    # each cycle, a different one at the next cycle and in the next scenario.
    if wanted("handshake"):
        patterns = groups_table.HANDSHAKE_TARGETS[release]
        sweep = [t for t in targets if not t.sram and any(re.fullmatch(p, t.variable) for p in patterns)]
        for number, (scenario, steps) in enumerate(windows.items()):
            for target in sweep:
                group = by_group[target.group]
                for bit in target.bits:
                    for step in steps[target.domain]:
                        if target.copy is not None and target.copy != (bit + step + number) % 3:
                            continue
                        flips.append(Flip(f"handshake_{scenario}", f"handshake_{scenario}",
                                          f"{target.variable}[{bit}] step {step}", group.bound,
                                          flip_args(target, bit) + [f"+handshake={scenario}", f"+step={step}",
                                                                    f"+handshake_cycle={groups_table.HANDSHAKE_CYCLE}",
                                                                    f"+idle_lead={groups_table.IDLE_LEAD}"]
                                          + group_plusargs(group) + judge,
                                          answers=group.answers))

    # Random sweep over every flip-flop
    if wanted("random"):
        generator = random.Random(f"{seed}:random")
        bits = [(t, b) for t in targets if not t.sram for b in t.bits]
        for target, bit in generator.sample(bits, min(RANDOM_FLIPS, len(bits))):
            group = by_group[target.group]
            second = []
            if target.copy is not None:
                partner = partner_of(targets, target)
                second = [f"+second_target={partner.id}", f"+second_bit={bit}", f"+second_delay={SECOND_COPY_DELAY}"]
            flips.append(Flip("random", group.name, f"{target.variable}[{bit}]", group.bound,
                              flip_args(target, bit) + [f"+flip_cycle={cycle(generator, group.bound)}"]
                              + group_plusargs(group) + watch_plusargs(target, release)
                              + second + counter_plusargs(group, target, bit, release) + judge))
    for flip in flips:
        if flip.answers is None:
            flip.answers = by_group[flip.group].answers if flip.group in by_group else -1
    return flips


def plan_gates(targets, seed, release):
    """Every flip-flop of the hardened groups, then the next copy of the same bit once the first is mended,
    a stuck copy of each watched bit, and the upset flag's own flip-flop"""
    generator = random.Random(f"{seed}:gates")
    flips = []
    for target in targets:
        second = []
        if target.copy is not None:
            partner = partner_of(targets, target)
            second = [f"+second_target={partner.id}", "+second_bit=0", f"+second_delay={SECOND_COPY_DELAY}"]
        flag = groups_table.flag_of_group(target.group, release)
        own = flag_args(flag) if flag else []
        cycle = generator.randint(groups_table.FLIP_FIRST, groups_table.FLIP_LAST)
        base = [f"+target={target.id}", "+bit=0", "+bound=0", "+case=workload"] + watch_plusargs(target, release)
        flips.append(Flip("gates", target.group, target.variable + (" and the next copy" if second else ""), 0,
                          base + [f"+flip_cycle={cycle}"] + second + own, answers=-1))
        if watch_plusargs(target, release):
            cycle = generator.randint(groups_table.FLIP_FIRST, groups_table.FLIP_LAST)
            flips.append(Flip("stuck", target.group, target.variable + " stuck", 0,
                              base + [f"+flip_cycle={cycle}", "+stuck=1"], answers=-1))
    return flips


def missing_copies(targets, release):
    """Bits of the copies that the release must hold and the record or netlist does not, each in a complete set
    of three. A register record names a variable with its bits, a netlist one flip-flop per bit."""
    missing = []
    for variable, (name, _, width, _) in groups_table.copy_variables(release).items():
        found = set()
        for target in targets:
            if target.copy is None or target.copy_set != name:
                continue
            if target.variable == variable:
                found.update(target.bits)
            elif target.variable.startswith(variable + "["):
                found.add(int(target.variable[len(variable) + 1:-1]))
        absent = [bit for bit in range(width) if bit not in found]
        if absent:
            missing.append(f"{variable} bit{'s' if len(absent) > 1 else ''} "
                           f"{gen_flip_targets.ranges(absent)}")
    return missing


def write_filelist(path, design, targets_dir, netlist=None, release="1.0"):
    kit = os.environ.get("PDK_ROOT")
    if not kit:
        sys.exit("PDK_ROOT is not set")
    models = [os.path.join(kit, model) for model in KIT_MODELS]
    for model in models:
        if not os.path.isfile(model):
            sys.exit(f"missing model {model}")
    if netlist:
        files = [netlist]
    else:
        with open(design) as file:
            files = [os.path.join(ROOT, path) for path in json.load(file)["files"]]
    for rtl in files:
        if not os.path.isfile(rtl):
            sys.exit(f"missing design file {rtl}")
    # Zero cell delay, so that the clock gates' outputs switch in the same step as the clock
    with open(path, "w") as out:
        out.write("+define+FUNCTIONAL\n+define+UNIT_DELAY=\n")
        if netlist:
            out.write("+define+UPSET_GATES\n")
        if groups_table.flags_of(release):
            out.write("+define+UPSET_FLAGS\n")
        out.write(f"+incdir+{targets_dir}\n")
        for name in models + files + [BENCH]:
            out.write(name + "\n")


def simulate(simulator, filelist, plusargs, log_path):
    command = [word.format(filelist=filelist, top=TOP) for word in shlex.split(simulator)] + plusargs
    start = time.monotonic()
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=TIMEOUT_S)
        code, output = result.returncode, result.stdout + result.stderr
    except subprocess.TimeoutExpired as timeout:
        code, output = None, f"{timeout.stdout or ''}{timeout.stderr or ''}\nno end within {TIMEOUT_S} s\n"
    with open(log_path, "w") as log:
        log.write(" ".join(shlex.quote(word) for word in command) + "\n")
        log.write(output)
    return code, output, time.monotonic() - start


ASSERTION = re.compile(r"\b(fec_[a-z0-9_]+: .*)")


def assertions(output):
    """RTL assertion messages, with their numbers taken out"""
    found = Counter()
    for line in output.splitlines():
        if line.startswith("ERROR at "):
            continue
        match = ASSERTION.search(line)
        if match:
            module, _, message = match.group(1).partition(": ")
            found[f"{module}: {re.sub(r'[0-9]+', 'N', message)}"] += 1
    return found


def judge_flip(flip, code, output, assertions_on):
    verdict = [line for line in output.splitlines() if line.startswith("UPSET PASS") or line.startswith("UPSET FAIL")]
    result = next((line for line in output.splitlines() if line.startswith("UPSET RESULT ")), None)
    latent = next((line for line in output.splitlines() if line.startswith("LATENT ")), "LATENT - -")
    flip.assertions = assertions(output)
    flip.latent = latent.split()[1]
    if result is None or not verdict:
        flip.failure = f"no verdict (exit {code})"
        return
    flip.result = dict(field.split("=", 1) for field in result.split()[2:])
    flip.judged = [line[len("JUDGED "):] for line in output.splitlines() if line.startswith("JUDGED ")]
    recovery = int(flip.result["recovery"])
    problems = []
    if flip.result["class"] == "c/d":
        problems.append(f"still wrong at the end ({flip.result['reasons']})")
    elif recovery > flip.bound:
        problems.append(f"recovery {recovery} over the bound of {flip.bound}")
    answers = int(flip.result.get("answers", "0"))
    if flip.answers is not None and flip.answers >= 0 and answers > flip.answers:
        problems.append(f"{answers} wrong APB answers, more than {flip.answers}")
    # Errors of the bench beyond those above, such as copies that disagree or a
    # triplicated register whose flip shows at all
    bench_errors = [line.split(": ", 1)[-1] for line in output.splitlines() if line.startswith("ERROR at ")
                    and "still wrong at the end" not in line and "wrong APB answers" not in line]
    if verdict[0].startswith("UPSET FAIL"):
        if bench_errors:
            problems.append(bench_errors[0])
        elif not problems:
            problems.append(verdict[0])
    if code != 0 and not (assertions_on and flip.assertions):
        fired = ", ".join(sorted(flip.assertions)) or "no assertion message"
        problems.append(f"simulator exit {code}: {fired}")
    flip.failure = "; ".join(problems)


def run_plain(simulator, filelist, out, name, plusargs):
    log_path = os.path.join(out, f"plain_{name}.log")
    code, output, seconds = simulate(simulator, filelist, plusargs, log_path)
    passed = code == 0 and any(line.startswith("UPSET PASS") for line in output.splitlines())
    print(f"plain {name:26s} {'PASS' if passed else f'FAIL (exit {code})':14s} {seconds:6.1f} s   "
          f"{os.path.relpath(log_path, ROOT)}")
    return passed, output


def handshake_window(output):
    """Steps of each clock from the launch to the answer, as the plain run of the scenario measured them"""
    match = re.search(r"^HANDSHAKE \w+ apb_steps=(\d+) line_steps=(\d+)", output, re.M)
    if not match:
        return None
    return {"apb": list(range(int(match.group(1)))), "line": list(range(int(match.group(2))))}


def summary(flips, group_list, targets):
    """One row per group: flip-flops, flips, classes seen, worst recovery and failures"""
    flops = Counter()
    for target in targets:
        if target.sram:
            flops["sram"] += target.width * SRAM_WORDS
        else:
            flops[target.group] += len(target.bits)
    rows = []
    scenarios = [f"handshake_{s}" for s in TRANSFER_SCENARIOS + IDLE_SCENARIOS]
    for name in [g.name for g in group_list] + ["sram"] + scenarios:
        members = [f for f in flips if f.group == name]
        if not members:
            continue
        classes = "/".join(sorted({f.result.get("class", "?") for f in members}))
        worst = max((int(f.result["recovery"]) for f in members if f.result and f.result["class"] != "c/d"),
                    default=0)
        failed = sum(1 for f in members if f.failure)
        rows.append((name, flops[name] if name in flops else "-", len(members), classes, worst,
                     max(f.bound for f in members), failed))
    return rows


def copy_table(flips, targets, release, missing):
    """Each set of copies that the release must have: the copies found, and the flips of its copies"""
    sets = groups_table.HARDENED_COPIES[release]
    if not sets:
        return []
    lines = ["", f"{'copies of':34s} {'width':>5s} {'found':>5s} {'flips':>6s} {'failed':>6s}"]
    for name, (copies, width, _) in sets.items():
        variables = [f"{name}.{copy}" for copy in copies]
        found = sum(1 for variable in variables
                    if not any(entry.startswith(variable + " ") for entry in missing)
                    and any(t.variable == variable or t.variable.startswith(variable + "[") for t in targets))
        own = [f for f in flips if f.kind in ("copies", "gates", "random", "stuck") and
               any(f.name.startswith(variable + "[") or f.name.startswith(variable + " ") or f.name == variable
                   for variable in variables)]
        lines.append(f"{name:34s} {width:5d} {found:5d} {len(own):6d} {sum(1 for f in own if f.failure):6d}")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--simulator", required=True,
                        help="command line with {filelist} and {top}; the plusargs follow it")
    parser.add_argument("--design", default=os.path.join(ROOT, "design.json"),
                        help="design.json whose file list is simulated")
    parser.add_argument("--targets", default=os.path.join(ROOT, "tests", "upset"),
                        help="folder of fec_upset_targets.svh and .tsv for that design")
    parser.add_argument("--release", choices=groups_table.RELEASES, default="1.0",
                        help="release of the design: its register groups, and from 1.1 on every triplicated copy")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "upset_bench", "rtl"))
    parser.add_argument("-j", "--jobs", type=int, default=8)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--only", action="append", help="run only this group, sram, handshake or random")
    parser.add_argument("--assertions-on", action="store_true",
                        help="leave dut's assertions on and count them instead of failing on them")
    parser.add_argument("--netlist", help="run the hardened groups on this flat netlist, without a twin")
    parser.add_argument("--register-map", help="for --netlist: lines of an RTL register name and the netlist "
                                               "instance that holds it, tab between, where the names differ")
    arguments = parser.parse_args()

    out = os.path.abspath(arguments.out)
    logs = os.path.join(out, "logs")
    os.makedirs(logs, exist_ok=True)
    netlist = os.path.abspath(arguments.netlist) if arguments.netlist else None
    if arguments.register_map and not netlist:
        sys.exit("--register-map names netlist instances, so it needs --netlist")
    if arguments.register_map and not os.path.isfile(arguments.register_map):
        sys.exit(f"no register map at {arguments.register_map}")
    if netlist:
        if not os.path.isfile(netlist):
            sys.exit(f"no netlist at {netlist}")
        targets_dir = os.path.join(out, "targets")
        os.makedirs(targets_dir, exist_ok=True)
        gate_targets, copy_sets, members, srams_found, probes, flags = gen_flip_targets.build_gates(
            netlist, arguments.release, arguments.register_map)
        gen_flip_targets.write_gate_include(os.path.join(targets_dir, "fec_upset_targets.svh"), netlist,
                                            gate_targets, copy_sets, members, srams_found, probes, flags)
        gen_flip_targets.write_gate_table(os.path.join(targets_dir, "fec_upset_targets.tsv"), netlist, gate_targets)
        engines = len(srams_found) // 2 - 1
    else:
        targets_dir = os.path.abspath(arguments.targets)
    targets = read_targets(targets_dir)
    if not netlist:
        engines = gen_flip_targets.engines_of({t.variable: None for t in targets})
    group_list = groups_table.groups(engines, arguments.release)
    filelist = os.path.join(out, "files.f")
    write_filelist(filelist, os.path.abspath(arguments.design), targets_dir, netlist, arguments.release)
    start = time.monotonic()

    # Copies that the release must have
    missing = missing_copies(targets, arguments.release)
    for copy in missing:
        print(f"FAIL missing copy: {copy} not in a complete set of three in {targets_dir}/fec_upset_targets.tsv")

    # Plain runs: the reference against the model, and the handshake windows of the sweep
    judge_args = [f"+judge={groups_table.JUDGE_CYCLE}", f"+margin={groups_table.JUDGE_MARGIN}"]
    plain_ok = True
    windows = OrderedDict()
    plain_runs = [("workload", ["+case=workload"])] + ([] if netlist else [("upset", judge_args)])
    id_args = [f"+id={groups_table.BLOCK_ID[arguments.release]:08x}"]
    for name, plusargs in plain_runs:
        passed, _ = run_plain(arguments.simulator, filelist, out, name, plusargs + id_args)
        plain_ok = plain_ok and passed
    for scenario in ([] if netlist else TRANSFER_SCENARIOS + IDLE_SCENARIOS):
        passed, output = run_plain(arguments.simulator, filelist, out, f"handshake_{scenario}",
                                   id_args + judge_args + [f"+handshake={scenario}",
                                                 f"+handshake_cycle={groups_table.HANDSHAKE_CYCLE}",
                                                 f"+idle_lead={groups_table.IDLE_LEAD}"])
        if scenario in IDLE_SCENARIOS:
            window = IDLE_STEPS if re.search(r"^REST ", output, re.M) else None
        else:
            window = handshake_window(output)
        plain_ok = plain_ok and passed and window is not None
        if window:
            windows[scenario] = window
    if not plain_ok:
        print("FAIL: a plain run failed, so no flip was run")
        sys.exit(1)

    if netlist:
        flips = plan_gates(targets, arguments.seed, arguments.release)
    else:
        flips = plan(targets, group_list, windows, arguments.release, arguments.seed, arguments.only)
    extra = id_args + (["+assertions_on=1"] if arguments.assertions_on else [])
    print(f"{len(flips)} flips, {arguments.jobs} at a time")

    def run_flip(index_flip):
        index, flip = index_flip
        flip.log = os.path.join(logs, f"{index:05d}.log")
        code, output, _ = simulate(arguments.simulator, filelist, flip.plusargs + extra, flip.log)
        judge_flip(flip, code, output, arguments.assertions_on)
        return flip

    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        for flip in pool.map(run_flip, enumerate(flips)):
            if flip.failure:
                print(f"FAIL {flip.group:24s} {flip.name:56s} {flip.failure}   {os.path.relpath(flip.log, ROOT)}")

    # Results of every flip
    with open(os.path.join(out, "flips.tsv"), "w") as file:
        file.write("kind\tgroup\tflip\tflip_cycle\tfirst\tlast\trecovery\tbound\tclass\treasons\tcounts"
                   "\twait_differences\tanswers\tclears\tlatent\tassertions\tfailure\tlog\n")
        for flip in flips:
            r = flip.result
            fired = ",".join(f"{name} x{count}" for name, count in sorted(flip.assertions.items())) or "-"
            file.write("\t".join(str(x) for x in [
                flip.kind, flip.group, flip.name, r.get("flip_cycle", "-"), r.get("first", "-"), r.get("last", "-"),
                r.get("recovery", "-"), flip.bound, r.get("class", "-"), r.get("reasons", "-"), r.get("counts", "-"),
                r.get("wait_differences", "-"), r.get("answers", "-"), r.get("clears", "-"), flip.latent, fired,
                flip.failure or "-", os.path.relpath(flip.log, ROOT)]) + "\n")

    rows = summary(flips, group_list, targets)
    lines = [f"{'group':24s} {'flip-flops':>10s} {'flips':>6s} {'class':>8s} {'worst':>6s} {'bound':>6s} {'failed':>6s}"]
    for name, flops, count, classes, worst, bound, failed in rows:
        lines.append(f"{name:24s} {str(flops):>10s} {count:6d} {classes:>8s} {worst:6d} {bound:6d} {failed:6d}")
    lines += copy_table(flips, targets, arguments.release, missing)
    fired = Counter()
    for flip in flips:
        for name, count in flip.assertions.items():
            fired[name] += 1
    lines.append("")
    lines.append("assertions that fired (flips):" if fired else "assertions that fired: none")
    for name, count in fired.most_common():
        lines.append(f"  {count:5d}  {name}")
    failed = [f for f in flips if f.failure]
    lines.append("")
    lines.append(f"failing flips: {len(failed)}" + (f", missing copies: {len(missing)}" if missing else ""))
    for flip in failed:
        lines.append(f"  {flip.group:24s} {flip.name:56s} cycle {flip.result.get('flip_cycle', '-'):>5s}  "
                     f"{flip.failure}")
    text = "\n".join(lines) + "\n"
    with open(os.path.join(out, "summary.txt"), "w") as file:
        file.write(text)
    print(text, end="")
    seconds = time.monotonic() - start
    print(f"{len(flips)} flips in {seconds:.0f} s, results in {os.path.relpath(out, ROOT)}/flips.tsv")
    print(f"upsets: {len(flips) - len(failed)} passed, {len(failed) + len(missing)} failed")
    sys.exit(1 if failed or missing else 0)


if __name__ == "__main__":
    main()
