#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# spef_drop.py: SPEF copy without the listed nets
# ---------------------------------------------------------------------------
# An ECO session estimates the nets it has changed and reads the routed extraction for the rest; the extraction
# still holds the old wiring of the changed nets, so their sections are left out of the copy it reads. A corner's
# capacitance scale, when given, is written into the copy's capacitance unit.
import sys


def plain(name):
    return name.replace("\\", "")


def main():
    if len(sys.argv) not in (4, 5):
        sys.exit("usage: spef_drop.py IN.spef CHANGED_NETS.txt OUT.spef [CAPACITANCE_SCALE]")
    source, names_file, target = sys.argv[1:4]
    scale = float(sys.argv[4]) if len(sys.argv) == 5 else None
    scaled = False

    with open(names_file) as handle:
        dropped = {plain(line.strip()) for line in handle if line.strip()}

    kept_count = 0
    dropped_count = 0
    index_names = {}
    in_name_map = False
    skipping = False
    with open(source) as spef, open(target, "w") as out:
        for line in spef:
            if scale is not None and line.startswith("*C_UNIT"):
                parts = line.split()
                if len(parts) != 3 or parts[2] != "PF":
                    sys.exit(f"spef_drop: capacitance unit not read: {line.strip()}")
                line = f"*C_UNIT {float(parts[1]) * scale:g} PF\n"
                scaled = True
            if line.startswith("*NAME_MAP"):
                in_name_map = True
                out.write(line)
                continue
            if in_name_map and line.startswith(("*PORTS", "*D_NET", "*POWER_NETS", "*GROUND_NETS")):
                in_name_map = False
            if in_name_map and line.startswith("*") and " " in line:
                index, name = line.rstrip("\n").split(" ", 1)
                index_names[index] = plain(name)
            if line.startswith("*D_NET"):
                token = line.split()[1]
                name = index_names.get(token, plain(token))
                skipping = name in dropped
                if skipping:
                    dropped_count += 1
                else:
                    kept_count += 1
            if not skipping:
                out.write(line)
            if skipping and line.startswith("*END"):
                skipping = False

    missing = len(dropped) - dropped_count
    print(f"spef_drop: {kept_count} nets kept, {dropped_count} left out, {missing} listed nets not in the SPEF")
    if kept_count == 0:
        sys.exit("spef_drop: no net kept")
    if scale is not None and not scaled:
        sys.exit("spef_drop: no capacitance unit to scale")


if __name__ == "__main__":
    main()
