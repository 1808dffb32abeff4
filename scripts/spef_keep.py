#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# spef_keep.py: SPEF copy of the listed nets, scaled
# ---------------------------------------------------------------------------
# The closing round's repair session times the nets that it changes by their global routes. Against the final
# extraction of run 020, the global-route estimate read nets over 100 fF about 1.3 times too low at the median
# (the detailed router's detours), and it carries the nominal capacitance at every corner, where the sign-off
# command reads 1.12 times nominal at slow and 0.88 at fast. This copy keeps the listed nets of an estimate, scales
# every capacitance and resistance of the nets whose total exceeds LARGE_PF by LARGE_SCALE, and then every
# capacitance by CORNER_SCALE.
import sys


def plain(name):
    return name.replace("\\", "")


def scaled_line(line, factor):
    parts = line.split()
    if len(parts) < 3:
        sys.exit(f"spef_keep: value line not read: {line.strip()}")
    try:
        value = float(parts[-1])
    except ValueError:
        sys.exit(f"spef_keep: value not read: {line.strip()}")
    parts[-1] = f"{value * factor:.6g}"
    return " ".join(parts) + "\n"


def main():
    if len(sys.argv) != 7:
        sys.exit("usage: spef_keep.py IN.spef NETS.txt OUT.spef LARGE_PF LARGE_SCALE CORNER_SCALE")
    source, names_file, target = sys.argv[1:4]
    large = float(sys.argv[4])
    large_scale = float(sys.argv[5])
    corner_scale = float(sys.argv[6])

    with open(names_file) as handle:
        kept_names = {plain(line.strip()) for line in handle if line.strip()}

    unit = None
    index_names = {}
    in_name_map = False
    header_done = False
    keeping = False
    section = None
    factor_c = corner_scale
    factor_r = 1.0
    kept = 0
    enlarged = 0
    with open(source) as spef, open(target, "w") as out:
        for line in spef:
            if line.startswith("*C_UNIT"):
                parts = line.split()
                if len(parts) != 3 or parts[2] != "PF":
                    sys.exit(f"spef_keep: capacitance unit not read: {line.strip()}")
                unit = float(parts[1])
            if line.startswith("*NAME_MAP"):
                in_name_map = True
            elif in_name_map and line.startswith(("*PORTS", "*D_NET", "*POWER_NETS", "*GROUND_NETS")):
                in_name_map = False
            elif in_name_map and line.startswith("*") and " " in line:
                index, name = line.rstrip("\n").split(" ", 1)
                index_names[index] = plain(name)
            if line.startswith("*D_NET"):
                header_done = True
                parts = line.split()
                if len(parts) != 3 or unit is None:
                    sys.exit(f"spef_keep: D_NET line not read: {line.strip()}")
                name = index_names.get(parts[1], plain(parts[1]))
                keeping = name in kept_names
                if not keeping:
                    continue
                kept += 1
                total = float(parts[2]) * unit
                factor_r = large_scale if total > large else 1.0
                if factor_r != 1.0:
                    enlarged += 1
                factor_c = corner_scale * factor_r
                out.write(f"*D_NET {parts[1]} {float(parts[2]) * factor_c:.6g}\n")
                section = None
                continue
            if not header_done:
                out.write(line)
                continue
            if not keeping:
                continue
            stripped = line.strip()
            if stripped in ("*CONN", "*CAP", "*RES", "*INDUC"):
                section = stripped
            elif stripped.startswith("*END"):
                section = None
                keeping = False
            elif section == "*CAP" and stripped:
                line = scaled_line(line, factor_c)
            elif section == "*RES" and stripped:
                line = scaled_line(line, factor_r)
            out.write(line)

    if unit is None:
        sys.exit("spef_keep: no capacitance unit")
    print(f"spef_keep: {kept} of {len(kept_names)} listed nets kept, {enlarged} over {large * 1000:g} fF scaled by "
          f"{large_scale:g}, capacitance by {corner_scale:g}")


if __name__ == "__main__":
    main()
