#!/usr/bin/env python3
"""An ECO's sign-off configuration against the release it starts from.

Both files must hold the same settings but for the keys that an ECO has of
its own (by default design, vars, frozen and goal). Each key that differs is
printed, and the script exits 1 on any, or on a file that it cannot read.
"""

import argparse
import sys
import tomllib


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--release", required=True, help="the release's configuration")
    parser.add_argument("--eco", required=True, help="the ECO's configuration")
    parser.add_argument("--own", nargs="*", default=["design", "vars", "frozen", "goal"],
                        help="top-level keys that the ECO sets for itself")
    args = parser.parse_args()
    try:
        release = tomllib.load(open(args.release, "rb"))
        eco = tomllib.load(open(args.eco, "rb"))
    except (OSError, tomllib.TOMLDecodeError) as error:
        print("check_config_pair: cannot read: %s" % error)
        return 1

    differ = []
    for key in sorted(set(release) | set(eco)):
        if key in args.own:
            continue
        if key not in eco:
            differ.append("%s: only in %s" % (key, args.release))
        elif key not in release:
            differ.append("%s: only in %s" % (key, args.eco))
        elif release[key] != eco[key]:
            if isinstance(release[key], list) and isinstance(eco[key], list):
                missing = [entry for entry in release[key] if entry not in eco[key]]
                extra = [entry for entry in eco[key] if entry not in release[key]]
                differ.append("%s: %d entries only in the release, %d only in the ECO; first: %s" % (
                    key, len(missing), len(extra), (missing + extra)[0] if missing + extra else "order"))
            else:
                differ.append("%s: %r against %r" % (key, release[key], eco[key]))
    for line in differ:
        print("DIFFERS " + line)
    print("check_config_pair: %s, %s against %s (%d keys differ)" % (
        "FAIL" if differ else "PASS", args.eco, args.release, len(differ)))
    return 1 if differ else 0


if __name__ == "__main__":
    sys.exit(main())
