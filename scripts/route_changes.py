#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# route_changes.py: nets whose new global route is much longer than their routed wiring
# ---------------------------------------------------------------------------
# The closing round's repair session takes every signal wire out and routes all nets globally afresh; the detailed
# router then follows the new guides. Nets that the session does not edit keep the extraction of the old wiring for
# timing, which is wrong where the new global route takes another, longer way: in run 020 an a22oi_1 net read
# 133 fF on the old wiring and 298 fF once routed again round an SRAM stack, and a clock gate's output net 122 fF
# against 346 fF. This script compares each net's total capacitance in the estimate from the new global routes with
# the routed extraction, and lists the nets whose estimate exceeds RATIO times the extraction plus MARGIN (pF), and
# the nets that the extraction lacks, so that the session times them by their global routes.
import sys


def plain(name):
    return name.replace("\\", "")


def totals(path):
    names = {}
    caps = {}
    unit = None
    in_map = False
    with open(path) as spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                parts = line.split()
                if len(parts) != 3 or parts[2] != "PF":
                    sys.exit(f"route_changes: capacitance unit not read in {path}: {line.strip()}")
                unit = float(parts[1])
            elif line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith(("*PORTS", "*D_NET", "*POWER_NETS", "*GROUND_NETS")):
                in_map = False
            if in_map and line.startswith("*") and " " in line and not line.startswith("*NAME_MAP"):
                index, name = line.rstrip("\n").split(" ", 1)
                names[index] = plain(name)
            if line.startswith("*D_NET"):
                parts = line.split()
                if len(parts) != 3:
                    sys.exit(f"route_changes: D_NET line not read in {path}: {line.strip()}")
                caps[names.get(parts[1], plain(parts[1]))] = float(parts[2])
    if unit is None:
        sys.exit(f"route_changes: no capacitance unit in {path}")
    if not caps:
        sys.exit(f"route_changes: no net in {path}")
    return {name: cap * unit for name, cap in caps.items()}


def main():
    if len(sys.argv) != 6:
        sys.exit("usage: route_changes.py ROUTED.spef GLOBAL.spef OUT.txt RATIO MARGIN_PF")
    routed = totals(sys.argv[1])
    estimate = totals(sys.argv[2])
    ratio = float(sys.argv[4])
    margin = float(sys.argv[5])
    listed = []
    missing = 0
    for name, cap in estimate.items():
        old = routed.get(name)
        if old is None:
            missing += 1
            listed.append((name, None, cap))
        elif cap > ratio * old + margin:
            listed.append((name, old, cap))
    with open(sys.argv[3], "w") as out:
        for name, _, _ in listed:
            out.write(name + "\n")
    grown = [entry for entry in listed if entry[1] is not None]
    grown.sort(key=lambda entry: entry[1] - entry[2])
    print(f"route_changes: {len(estimate)} nets estimated, {len(routed)} extracted; {len(grown)} grown over "
          f"{ratio:g} x + {margin * 1000:g} fF, {missing} without extraction")
    for name, old, cap in grown[:10]:
        print(f"route_changes:   {name}: {old * 1000:.1f} fF routed, {cap * 1000:.1f} fF on the new global route")


if __name__ == "__main__":
    main()
