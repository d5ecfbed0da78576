#!/usr/bin/env python3
"""Compare two VCD files of the same design signal by signal, leaving out the named nets."""
import argparse
import re
import sys


def read_vcd(path, skip, skip_scopes, start):
    """Value changes of every kept signal, by full name, as a list of (time, value)."""
    names = {}
    scopes = []
    changes = {}
    time = 0
    with open(path) as vcd:
        for line in vcd:
            line = line.strip()
            if line.startswith("$scope"):
                scopes.append(line.split()[2])
            elif line.startswith("$upscope"):
                scopes.pop()
            elif line.startswith("$var"):
                fields = line.split()
                name = ".".join(scopes[1:] + [fields[4]])
                if not any(re.fullmatch(pattern, fields[4]) for pattern in skip) and not any(
                        re.fullmatch(pattern, scope) for scope in scopes for pattern in skip_scopes):
                    names.setdefault(fields[3], []).append(name)
            elif line.startswith("$enddefinitions"):
                break
        for name_list in names.values():
            for name in name_list:
                changes[name] = []
        for line in vcd:
            line = line.strip()
            if not line or line.startswith("$"):
                continue
            if line[0] == "#":
                time = int(line[1:])
                continue
            if line[0] in "bBrR":
                value, code = line[1:].split()
            else:
                value, code = line[0], line[1:]
            for name in names.get(code, ()):
                if time <= start and changes[name]:
                    changes[name][-1] = (start, value)
                else:
                    changes[name].append((max(time, start), value))
    return changes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference")
    parser.add_argument("other")
    parser.add_argument("--skip", action="append", default=[], help="regular expression of net names to leave out")
    parser.add_argument("--skip-scope", action="append", default=[], help="regular expression of scopes to leave out")
    parser.add_argument("--start", type=int, default=0, help="time from which values are compared")
    args = parser.parse_args()

    try:
        reference = read_vcd(args.reference, args.skip, args.skip_scope, args.start)
        other = read_vcd(args.other, args.skip, args.skip_scope, args.start)
    except (OSError, ValueError, IndexError) as error:
        print(f"FAIL: {error}")
        return 1
    if not reference or set(reference) != set(other):
        print(f"FAIL: the two dumps hold different signals ({len(reference)} and {len(other)})")
        return 1
    differing = 0
    for name in sorted(reference):
        if reference[name] != other[name]:
            first = next((a, b) for a, b in zip(reference[name] + [None], other[name] + [None]) if a != b)
            print(f"FAIL: {name} differs first at {first[0] or first[1]}")
            differing += 1
    changes = sum(len(values) for values in reference.values())
    if differing:
        print(f"FAIL: {differing} of {len(reference)} signals differ")
        return 1
    print(f"PASS: {len(reference)} signals, {changes} value changes, all equal")
    return 0


if __name__ == "__main__":
    sys.exit(main())
