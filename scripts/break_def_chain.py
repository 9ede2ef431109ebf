#!/usr/bin/env python3
"""Copy a routed DEF with one scan chain broken, for the floorplan check's failing runs."""

import argparse
import re
import sys


def read_chain(table_path, chain):
    rows = []
    with open(table_path) as table:
        next(table)
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if len(fields) == 4 and int(fields[0]) == chain:
                rows.append((int(fields[1]), fields[3]))
    return [name for _, name in sorted(rows)]


def only(text, pattern, what, start=0, end=None):
    found = [match for match in re.finditer(pattern, text[start:end])]
    if len(found) != 1:
        sys.exit(f"break_def_chain: {len(found)} matches for {what}")
    match = found[0]
    return match.start() + start, match.end() + start, match


# A net statement runs from the ';' that ends the one before it, and lists its pins before the first '+'.
def net_around(text, position):
    start = text.rindex(";", 0, position) + 1
    end = text.index("+", position)
    words = text[start:end].split()
    return words[1], start, end


def scan_input(text, nets, flop):
    return only(text, r"\(\s*" + re.escape(flop) + r"\s+SCD\s*\)\s*", f"{flop}'s SCD", *nets)


def master_of(text, components, instance):
    return only(text, r"-\s+" + re.escape(instance) + r"\s+(\S+)", f"component {instance}", *components)[2][1]


def skip(text, names, chain, components, nets):
    position = len(names) // 2
    skipped, moved = names[position], names[position + 1]
    start, end, _ = scan_input(text, nets, moved)
    text = text[:start] + text[end:]
    _, end, _ = scan_input(text, nets, skipped)
    text = text[:end] + f"( {moved} SCD ) " + text[end:]

    # The check names the net where the hop starts, the output of the flop before, which differs from the scan
    # input's net where a buffer stands between them.
    output = only(text, r"\(\s*" + re.escape(names[position - 1]) + r"\s+Q\s*\)", f"{names[position - 1]}'s Q", *nets)[1]
    net, _, _ = net_around(text, output)
    return text, f"chain {chain} forks at net {net} into {skipped}, {moved}"


def invert(text, names, chain, components, nets):
    scan_inputs = {match[1]: match.end() for match in re.finditer(r"\(\s*(\S+)\s+SCD\s*\)", text[nets[0]:nets[1]])}
    # A hop between two flops if one has a buffer, else the scan input's own buffer
    for position in [*range(1, len(names)), 0]:
        if names[position] not in scan_inputs:
            sys.exit(f"break_def_chain: {names[position]} has no SCD connection")
        _, start, stop = net_around(text, nets[0] + scan_inputs[names[position]])
        for owner in re.findall(r"\(\s*(\S+)\s+X\s*\)", text[start:stop]):
            master = master_of(text, components, owner)
            if not re.fullmatch(r"sg13g2_buf_\d+", master):
                continue

            # Same width of text, so the offsets of the nets hold.
            first, last, _ = only(text, r"-\s+" + re.escape(owner) + r"\s+" + master + r"\s", owner, *components)
            text = text[:first] + text[first:last].replace(master, master.replace("buf", "inv")) + text[last:]
            first, last, _ = only(text, r"\(\s*" + re.escape(owner) + r"\s+X\s*\)", f"{owner}'s output", start, stop)
            text = text[:first] + f"( {owner} Y )" + text[last:]
            source = names[position - 1] if position else f"scan_in[{chain}]"
            return text, f"chain {chain} inverts between {source} and {names[position]}"
    sys.exit(f"break_def_chain: no buffer drives a scan input on chain {chain}")


def section(text, name):
    start = only(text, rf"\n{name} \d+ ;", f"the {name} section")[1]
    return start, text.index(f"\nEND {name}", start)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--chain", type=int, default=5)
    parser.add_argument("--mode", choices=["skip", "invert"], required=True,
                        help="skip: a flop's scan input moves to the net of the flop before it; "
                             "invert: a buffer on a hop becomes an inverter")
    parser.add_argument("def_file")
    parser.add_argument("table")
    parser.add_argument("output")
    arguments = parser.parse_args()

    names = read_chain(arguments.table, arguments.chain)
    if len(names) < 3:
        sys.exit(f"break_def_chain: chain {arguments.chain} has {len(names)} flops, too few to break")
    text = open(arguments.def_file).read()
    components, nets = section(text, "COMPONENTS"), section(text, "NETS")
    if arguments.mode == "invert" and components[0] > nets[0]:
        sys.exit("break_def_chain: the DEF lists its nets before its components")
    broken, expected = {"skip": skip, "invert": invert}[arguments.mode](
        text, names, arguments.chain, components, nets)
    with open(arguments.output, "w") as output:
        output.write(broken)
    print(expected)


if __name__ == "__main__":
    main()
