#!/usr/bin/env python3
"""Compare two Liberty timing views of the block arc by arc.

Pairs every table of the first view (pin, related pin, timing type, table kind)
with the same table of the second and reports, for each timing type, the range
of the difference between them. Written to show which arcs of
the hand-off view carry the long-life derates (integration notes, "Timing views
and derates"). Exits 1 if a view has no tables, if the two views do not hold the
same tables, or if a table has values that do not parse.
"""
import argparse
import re
import sys
from collections import defaultdict


def tables(path):
    """Return {(pin, related, timing_type, kind): [values]} of one Liberty file."""
    text = open(path).read()
    result = {}
    pin = None
    pos = 0
    token = re.compile(r'pin\("([^"]+)"\)\s*\{|timing\(\)\s*\{')
    while True:
        m = token.search(text, pos)
        if not m:
            break
        if m.group(1) is not None:
            pin = m.group(1)
            pos = m.end()
            continue
        # the timing group: find its closing brace
        depth, i = 1, m.end()
        while depth:
            c = text[i]
            depth += (c == '{') - (c == '}')
            i += 1
        body = text[m.end():i - 1]
        pos = i
        related = re.search(r'related_pin\s*:\s*"([^"]+)"', body)
        ttype = re.search(r'timing_type\s*:\s*(\w+)', body)
        if pin is None or ttype is None:
            raise ValueError(f"{path}: timing group without pin or timing_type near offset {m.start()}")
        key_base = (pin, related.group(1) if related else '', ttype.group(1))
        for t in re.finditer(r'(\w+)\(\w+\)\s*\{\s*values\(([^;]*)\);', body):
            values = []
            for field in re.findall(r'"([^"]*)"', t.group(2)):
                for v in field.split(','):
                    values.append(float(v))  # a bad number raises
            if not values:
                raise ValueError(f"{path}: empty table {t.group(1)} of {key_base}")
            result[key_base + (t.group(1),)] = values
    return result


def main():
    ap = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    ap.add_argument('--with', dest='derated', required=True, help='view written with the derates')
    ap.add_argument('--without', required=True, help='view written without the derates')
    ap.add_argument('--out', required=True)
    args = ap.parse_args()
    try:
        a = tables(args.derated)
        b = tables(args.without)
    except IndexError:
        print("FAIL  a timing group does not end: a view is cut short")
        return 1
    except (ValueError, OSError) as err:
        print(f"FAIL  {err}")
        return 1
    problems = []
    if not a or not b:
        problems.append(f"no timing tables read ({len(a)} and {len(b)})")
    if set(a) != set(b):
        problems.append(f"the views hold different tables: {len(set(a) - set(b))} only in the first, "
                        f"{len(set(b) - set(a))} only in the second")
    stats = defaultdict(lambda: [0, float('inf'), float('-inf')])
    for key in sorted(set(a) & set(b)):
        va, vb = a[key], b[key]
        if len(va) != len(vb):
            problems.append(f"{key}: {len(va)} values against {len(vb)}")
            continue
        s = stats[(key[2], key[3])]
        s[0] += 1
        for x, y in zip(va, vb):
            s[1], s[2] = min(s[1], x - y), max(s[2], x - y)
    lines = [f"# {args.derated} (with derates) against {args.without} (without)",
             "# difference of each table entry, with minus without (ns)",
             f"{'timing type':<22} {'table':<18} {'tables':>6} {'diff min':>9} {'diff max':>9}"]
    for (ttype, kind), (n, dmin, dmax) in sorted(stats.items()):
        lines.append(f"{ttype:<22} {kind:<18} {n:6d} {dmin:9.4f} {dmax:9.4f}")
    for p in problems:
        lines.append(f"FAIL  {p}")
    lines.append("COMPARE FAIL" if problems else "COMPARE DONE")
    open(args.out, 'w').write('\n'.join(lines) + '\n')
    print('\n'.join(lines))
    return 1 if problems else 0


if __name__ == '__main__':
    sys.exit(main())
