#!/usr/bin/env python3
# =============================================================================
# scale_spef_net.py : SPEF copy with one net's capacitance scaled
# =============================================================================

import re
import sys


def fail(message):
    print(f"scale_spef_net: {message}")
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


def main():
    if len(sys.argv) != 6:
        fail("usage: scale_spef_net.py SPEF_IN SPEF_OUT INSTANCE PIN FACTOR")
    source, target, instance, pin, factor = sys.argv[1:]
    factor = float(factor)
    lines = open(source).read().split("\n")

    # Name map
    names = {}
    for line in lines:
        if line.startswith("*D_NET"):
            break
        match = re.match(r"^(\*\d+)\s+(\S+)$", line)
        if match:
            names[match.group(1)] = plain(match.group(2))

    # The net that holds INSTANCE:PIN
    wanted = f"{instance}:{pin}"
    starts = [index for index, line in enumerate(lines) if line.startswith("*D_NET")]
    found = []
    for start, end in zip(starts, starts[1:] + [len(lines)]):
        for line in lines[start:end]:
            if line.startswith("*CAP"):
                break
            match = re.match(r"^\*I\s+(\*\d+|\S+):(\S+)\s", line)
            if match and f"{names.get(match.group(1), plain(match.group(1)))}:{match.group(2)}" == wanted:
                found.append((start, end))
                break
    if len(found) != 1:
        fail(f"{len(found)} nets hold {wanted}, expected exactly one")
    start, end = found[0]

    # Total and every capacitance of that net
    head = lines[start].split()
    net = names.get(head[1], head[1])
    before = float(head[2])
    lines[start] = f"*D_NET {head[1]} {before * factor:g}"
    section = None
    for index in range(start + 1, end):
        words = lines[index].split()
        if words and words[0].startswith("*") and not words[0][1:].isdigit():
            section = words[0]
            continue
        if section == "*CAP" and len(words) in (3, 4):
            words[-1] = f"{float(words[-1]) * factor:g}"
            lines[index] = " ".join(words)
    open(target, "w").write("\n".join(lines))
    print(f"scale_spef_net: net {net} at {wanted}, {before:g} pF times {factor:g}, in {target}")


if __name__ == "__main__":
    main()
