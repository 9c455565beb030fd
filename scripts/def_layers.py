#!/usr/bin/env python3
"""Routing shapes that differ between two DEF files of one design, counted by mask layer."""

import argparse
import re
from collections import Counter, defaultdict

LEF_VIA = re.compile(r"^(Top)?Via(\d)")


def read_routes(path):
    """Net -> Counter of its route segments, and via name -> (bottom, cut, top)."""
    vias = {}
    routes = defaultdict(Counter)
    section = None
    statement = []
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] in ("VIAS", "NETS", "SPECIALNETS") and section is None:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section is None:
                continue
            if words[0] == "-" and statement:
                store(section, statement, vias, routes)
                statement = []
            statement.extend(words)
            if words[-1] == ";":
                store(section, statement, vias, routes)
                statement = []
    return routes, vias


def store(section, words, vias, routes):
    if section == "VIAS":
        if "LAYERS" in words:
            start = words.index("LAYERS") + 1
            vias[words[1]] = tuple(words[start:start + 3])
        return
    net = words[1]
    text = " ".join(words[2:]).rstrip(" ;")
    text = re.sub(r"\+ (ROUTED|FIXED|COVER|NOSHIELD)\b", "NEW", text)
    for part in text.split("NEW ")[1:]:
        part = re.sub(r"\s*\+ (USE|SOURCE|WEIGHT|NONDEFAULTRULE|PROPERTY)\b.*$", "", part.strip())
        routes[net][part] += 1


def layers_of(part, vias):
    words = part.split()
    found = {words[0]}
    for word in words[1:]:
        if word in vias:
            found.update(vias[word])
        else:
            match = LEF_VIA.match(word)
            if match:
                level = int(match.group(2))
                if match.group(1):
                    found.update({"Metal5", "TopVia1", "TopMetal1"} if level == 1 else
                                 {"TopMetal1", "TopVia2", "TopMetal2"})
                else:
                    found.update({f"Metal{level}", f"Via{level}", f"Metal{level + 1}"})
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before")
    parser.add_argument("after")
    args = parser.parse_args()

    before, vias = read_routes(args.before)
    after, after_vias = read_routes(args.after)
    vias.update(after_vias)
    removed = Counter()
    added = Counter()
    nets = defaultdict(set)
    for net in sorted(set(before) | set(after)):
        gone = before.get(net, Counter()) - after.get(net, Counter())
        new = after.get(net, Counter()) - before.get(net, Counter())
        for parts, counter in ((gone, removed), (new, added)):
            for part, count in parts.items():
                for layer in layers_of(part, vias):
                    counter[layer] += count
                    nets[layer].add(net)
    order = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5",
             "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
    print(f"{'layer':<10} {'removed':>8} {'added':>8} {'nets':>6}")
    for layer in order + sorted(set(nets) - set(order)):
        print(f"{layer:<10} {removed[layer]:>8} {added[layer]:>8} {len(nets[layer]):>6}")
    changed = [layer for layer in order if nets[layer]]
    print(f"changed layers: {' '.join(changed) if changed else 'none'}")
    print(f"nets changed: {len(set().union(*nets.values())) if nets else 0}")


if __name__ == "__main__":
    main()
