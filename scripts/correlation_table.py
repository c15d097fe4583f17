#!/usr/bin/env python3
"""Compare the flow's parasitic readings of a layout with sign-off's, and judge their agreement."""

import argparse
import os
import statistics
import sys

JUDGED = ("extraction", "estimate")


class TableError(Exception):
    pass


def read_slews(path):
    slews = {}
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 2:
            raise TableError(f"{path}: unparsed line {line!r}")
        slews[fields[0]] = float(fields[1])
    if not slews:
        raise TableError(f"{path}: no trunk nets")
    return slews


def read_paths(path):
    paths = []
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if len(fields) == 3 and fields[2] == "none":
            paths.append((fields[0], fields[1], None))
        elif len(fields) == 5:
            slack, start_arrival, end_arrival = map(float, fields[2:])
            paths.append((fields[0], fields[1], (slack, end_arrival - start_arrival)))
        else:
            raise TableError(f"{path}: unparsed line {line!r}")
    return paths


def load(folder, reading):
    slews = os.path.join(folder, f"{reading}_slews.tsv")
    paths = os.path.join(folder, f"{reading}_paths.tsv")
    for path in (slews, paths):
        if not os.path.exists(path):
            raise TableError(f"{path} is missing: the {reading} reading did not run")
    return read_slews(slews), read_paths(paths)


def compare(reference, reading, args):
    """Figures of one reading against sign-off's, and the reasons it fails"""
    ref_slews, ref_paths = reference
    slews, paths = reading
    if set(slews) != set(ref_slews):
        raise TableError("the readings list different trunk nets")
    if [p[:2] for p in paths] != [p[:2] for p in ref_paths]:
        raise TableError("the readings time different paths")
    floor = args.bound * args.target

    def excess(net):
        return abs(slews[net] - ref_slews[net]) / max(args.bound * ref_slews[net], floor)

    outside = [net for net in ref_slews if excess(net) > 1]
    worst = max(ref_slews, key=excess)
    long_nets = [net for net, slew in ref_slews.items() if slew >= args.target / 2]
    ratios = []
    slack_deltas = []
    missing = 0
    for (_, _, ref), (_, _, own) in zip(ref_paths, paths):
        if own is None:
            missing += 1
            continue
        ratios.append(own[1] / ref[1])
        slack_deltas.append(own[0] - ref[0])
    figures = {
        "slew_outside": len(outside),
        "slew_worst": f"{worst} {slews[worst] - ref_slews[worst]:+.3f}",
        "slew_mean_long": statistics.mean(slews[net] / ref_slews[net] for net in long_nets),
        "path_mean": statistics.mean(ratios),
        "path_low": min(ratios),
        "path_high": max(ratios),
        "path_outside": sum(abs(ratio - 1) > args.bound for ratio in ratios),
        "slack_mean": statistics.mean(slack_deltas),
        "slack_low": min(slack_deltas),
        "slack_high": max(slack_deltas),
        "worst_slack": min(path[2][0] for path in paths if path[2]),
        "paths_missing": missing,
    }
    return figures


def verdict(name, figures, args):
    """An extraction reads the same wires as sign-off, so every net and path
    must agree. An estimate reads a global route, whose wires differ net by
    net, so it must agree on average over the long trunk nets and on every
    path."""
    faults = []
    if figures["paths_missing"]:
        faults.append(f"{figures['paths_missing']} paths not found")
    if figures["path_outside"]:
        faults.append(f"{figures['path_outside']} path delays outside {args.bound:.0%}")
    if name == "extraction" and figures["slew_outside"]:
        faults.append(f"{figures['slew_outside']} trunk slews outside the bound")
    if name == "estimate" and abs(figures["slew_mean_long"] - 1) > args.bias:
        faults.append(f"trunk slews off by {figures['slew_mean_long'] - 1:+.1%} on average")
    if abs(figures["path_mean"] - 1) > args.bias:
        faults.append(f"path delays off by {figures['path_mean'] - 1:+.1%} on average")
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True, help="folder of the readings' tables")
    parser.add_argument("--readings", nargs="+", default=["extraction", "estimate", "placement"])
    parser.add_argument("--bound", type=float, default=0.10, help="agreement of each net and path")
    parser.add_argument("--bias", type=float, default=0.05, help="agreement on average")
    parser.add_argument("--target", type=float, default=0.40, help="trunk slew target, ns")
    parser.add_argument("--title", default="")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        reference = load(args.dir, "signoff")
        readings = {name: load(args.dir, name) for name in args.readings}
        for name in JUDGED:
            if name not in readings:
                raise TableError(f"the {name} reading is not listed")
        figures = {name: compare(reference, reading, args) for name, reading in readings.items()}
    except (TableError, OSError, ValueError, statistics.StatisticsError) as error:
        print(f"correlation: FAIL: {error}", file=sys.stderr)
        return 1

    ref_slews = reference[0]
    names = list(readings)
    lines = [args.title, ""] if args.title else []
    lines.append(f"Trunk nets at or above {args.target / 2:.2f} ns on sign-off's reading, worst slew at the loads (ns)"
                 " and its ratio to sign-off's:")
    lines.append("")
    header = f"{'net':34s} {'sign-off':>8s}" + "".join(f" {name:>18s}" for name in names)
    lines += [header, "-" * len(header)]
    for net in sorted(ref_slews, key=lambda net: -ref_slews[net]):
        if ref_slews[net] < args.target / 2:
            break
        row = f"{net:34s} {ref_slews[net]:8.3f}"
        for name in names:
            slew = readings[name][0][net]
            row += f" {slew:11.3f} ({slew / ref_slews[net]:.2f})"
        lines.append(row)
    lines.append("")
    floor = args.bound * args.target
    lines.append(f"Summary over {len(ref_slews)} trunk nets and {len(reference[1])} setup paths (path delay from the"
                 f" startpoint to the endpoint; a net is outside when it is off by more than {args.bound:.0%}"
                 f" and {floor:.3f} ns):")
    lines.append("")
    rows = [
        ("trunk nets outside", lambda f: f"{f['slew_outside']}"),
        ("worst trunk net against the bound (ns)", lambda f: f["slew_worst"]),
        (f"mean slew ratio, nets >= {args.target / 2:.2f} ns", lambda f: f"{f['slew_mean_long']:.3f}"),
        ("mean path delay ratio", lambda f: f"{f['path_mean']:.3f}"),
        ("lowest, highest ratio", lambda f: f"{f['path_low']:.3f}, {f['path_high']:.3f}"),
        (f"paths outside {args.bound:.0%}", lambda f: f"{f['path_outside']}"),
        ("slack change, mean (ns)", lambda f: f"{f['slack_mean']:+.3f}"),
        ("slack change, range (ns)", lambda f: f"{f['slack_low']:+.3f}, {f['slack_high']:+.3f}"),
        ("worst slack (ns)", lambda f: f"{f['worst_slack']:.3f}"),
    ]
    ref_worst = min(path[2][0] for path in reference[1])
    lines.append(f"{'':40s}" + "".join(f" {name:>32s}" for name in names))
    for label, value in rows:
        lines.append(f"{label:40s}" + "".join(f" {value(figures[name]):>32s}" for name in names))
    lines.append(f"{'worst slack on sign-off reading (ns)':40s} {ref_worst:32.3f}")
    lines.append("")

    status = 0
    for name in names:
        if name not in JUDGED:
            lines.append(f"{name}: not judged")
            continue
        faults = verdict(name, figures[name], args)
        if faults:
            status = 1
            lines.append(f"{name}: FAIL: " + "; ".join(faults))
        else:
            lines.append(f"{name}: PASS")
    lines.append(f"correlation: {'FAIL' if status else 'PASS'}")

    with open(args.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return status


if __name__ == "__main__":
    sys.exit(main())
