#!/usr/bin/env python3
"""Splice the scratch session's routes of a metal-only change into the changed netlist's DEF.

Nets routed whole take the new routing in place of the old. Branched nets keep their old routing and get
the branch appended. Every other line of the DEF stays as it is.
"""
import argparse
import re
import sys

NET = re.compile(r"    - (\S+) ")


def net_statements(text):
    """Start and end offsets of each net statement in the NETS section"""
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    statements = {}
    position = text.index("\n", start + 1) + 1
    while position < end:
        stop = text.index(";\n", position) + 2
        match = NET.match(text, position)
        if not match:
            sys.exit(f"splice: cannot read the net statement at offset {position}")
        statements[match.group(1)] = (position, stop)
        position = stop
    return statements


def split_routing(statement):
    """The statement without its routing, and the routing's segments after ROUTED"""
    head, _, routing = statement.partition("\n      + ROUTED ")
    if not routing:
        return statement.rstrip().rstrip(";").rstrip(), ""
    if "\n      + " in routing:
        sys.exit("splice: a net has properties after its routing")
    return head, routing.rstrip().rstrip(";").rstrip()


def drop_old_vias(old, new):
    """The branch without its vias onto points where the old wiring has a via of the same layer.

    The scratch session frees the branch's pin of its old via, so the router often lands its own via on
    the same spot, which would stack two cuts there.
    """
    via = re.compile(r"(Metal\d) \( (\d+) (\d+) \) (Via\d)\S*$")
    old_vias = {match.group(1, 2, 3) for line in old.splitlines() if (match := via.search(line.strip()))}
    kept = [line.strip() for line in new.split("\n      NEW ")
            if not ((match := via.search(line.strip())) and match.group(1, 2, 3) in old_vias)]
    return "\n      NEW ".join(kept)


SEGMENT = re.compile(r"^(Metal\d) \( (\d+) (\d+) \) \( (\d+|\*) (\d+|\*) \)$")


def segments(routing):
    """Plain wire segments of a routing as (layer, x1, y1, x2, y2) with x1 <= x2 and y1 <= y2"""
    found = []
    for line in routing.split("\n      NEW "):
        match = SEGMENT.match(line.strip())
        if match:
            layer, x1, y1, x2, y2 = match.groups()
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            x1, y1, x2, y2 = int(x1), int(y1), int(x2), int(y2)
            found.append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
    return found


def trim_overlaps(old, new):
    """The branch without the parts of its segments that run along old segments of the same layer.

    A branch that starts on its old pin may run over the old wire that leaves the pin, which stacks two
    wires of one net on each other.
    """
    old_segments = segments(old)
    kept = []
    for line in new.split("\n      NEW "):
        found = segments(line)
        if not found:
            kept.append(line.strip())
            continue
        layer, x1, y1, x2, y2 = found[0]
        vertical = x1 == x2
        low, high = (y1, y2) if vertical else (x1, x2)
        for old_layer, ox1, oy1, ox2, oy2 in old_segments:
            if old_layer != layer or (vertical and (ox1 != ox2 or ox1 != x1)) or (not vertical and (oy1 != oy2 or oy1 != y1)):
                continue
            old_low, old_high = (oy1, oy2) if vertical else (ox1, ox2)
            if old_low <= low and high <= old_high:
                low = high
            elif old_low <= low < old_high:
                low = old_high
            elif old_low < high <= old_high:
                high = old_low
        if low >= high:
            continue
        if vertical:
            kept.append(f"{layer} ( {x1} {low} ) ( * {high} )")
        else:
            kept.append(f"{layer} ( {low} {y1} ) ( {high} * )")
    return "\n      NEW ".join(kept)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist_def", help="DEF of the changed netlist with the released wiring")
    parser.add_argument("routes_def", help="DEF written by the scratch routing session")
    parser.add_argument("nets", help="table of touched nets (net, routing new or branch)")
    parser.add_argument("output")
    args = parser.parse_args()

    text = open(args.netlist_def).read()
    routes = open(args.routes_def).read()
    statements = net_statements(text)
    routed = net_statements(routes)

    touched = {}
    for line in open(args.nets).read().splitlines()[1:]:
        name, routing, _ = line.split("\t")
        touched[name] = routing

    replacements = []
    added = 0
    length = {"branch": 0, "new": 0, "old": 0}
    for name, routing in touched.items():
        if name not in statements or name not in routed:
            sys.exit(f"splice: net {name} is missing from a DEF")
        start, stop = statements[name]
        head, old = split_routing(text[start:stop])
        _, new = split_routing(routes[slice(*routed[name])])
        if routing == "new":
            body = new
        elif routing == "branch":
            if not new:
                sys.exit(f"splice: the branch of {name} was not routed")
            new = trim_overlaps(old, drop_old_vias(old, new))
            body = f"{old}\n      NEW {new}" if old else new
        else:
            sys.exit(f"splice: unknown routing {routing} for {name}")
        added += len(new.splitlines()) if new else 0
        length[routing] += sum(x2 - x1 + y2 - y1 for _, x1, y1, x2, y2 in segments(new))
        if routing == "new":
            length["old"] += sum(x2 - x1 + y2 - y1 for _, x1, y1, x2, y2 in segments(old))
        statement = f"{head}\n      + ROUTED {body} ;\n" if body else f"{head} ;\n"
        replacements.append((start, stop, statement))

    pieces = []
    position = 0
    for start, stop, statement in sorted(replacements):
        pieces.append(text[position:start])
        pieces.append(statement)
        position = stop
    pieces.append(text[position:])
    open(args.output, "w").write("".join(pieces))
    print(f"splice: {len(replacements)} nets, {sum(r == 'new' for r in touched.values())} routed whole, "
          f"{sum(r == 'branch' for r in touched.values())} branched, {added} routing lines from the scratch session")
    microns = {key: value / 1000.0 for key, value in length.items()}
    print(f"splice: wire of the branches {microns['branch']:.1f} um; nets routed whole {microns['new']:.1f} um, "
          f"{microns['old']:.1f} um before; added {microns['branch'] + microns['new'] - microns['old']:.1f} um")


if __name__ == "__main__":
    main()
