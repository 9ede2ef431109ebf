#!/usr/bin/env python3
"""Compare two LEF abstracts of one block: the macro's lines, each pin and the obstructions, in any order.

Comment lines are left out. The order of the pins may differ, since it follows the database that wrote each
abstract, but every pin must have the same lines, shapes included, and so must the obstructions.
"""
import argparse
import re
import sys


def blocks(path):
    """Header lines, and the lines of each PIN and of OBS, by name"""
    lines = [line.rstrip() for line in open(path) if line.strip() and not line.lstrip().startswith("#")]
    header, parts, name = [], {}, None
    for line in lines:
        start = re.match(r"\s*PIN (\S+)", line)
        if name is None and start:
            name = f"PIN {start.group(1)}"
            parts[name] = [line]
        elif name is None and line.strip() == "OBS":
            name = "OBS"
            parts[name] = [line]
        elif name is not None:
            parts[name].append(line)
            if (name == "OBS" and line.strip() == "END") or line.strip() == f"END {name[4:]}":
                name = None
        else:
            header.append(line)
    if name is not None:
        sys.exit(f"compare_lef: {path} ends inside {name}")
    parts["header"] = header
    return parts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("released")
    parser.add_argument("changed")
    args = parser.parse_args()
    released, changed = blocks(args.released), blocks(args.changed)
    problems = [f"{name} is only in {args.released}" for name in sorted(released.keys() - changed.keys())]
    problems += [f"{name} is only in {args.changed}" for name in sorted(changed.keys() - released.keys())]
    for name in sorted(released.keys() & changed.keys()):
        if released[name] != changed[name]:
            first = next((i for i, pair in enumerate(zip(released[name], changed[name])) if pair[0] != pair[1]),
                         min(len(released[name]), len(changed[name])))
            problems.append(f"{name} differs from its line {first + 1}")
    for problem in problems[:20]:
        print(f"FAIL {problem}")
    pins = sum(name.startswith("PIN ") for name in released)
    print(f"compare_lef: {pins} pins, obstructions and header, {len(problems)} differences")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
