#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# sim_delays.py: layout delays in a form that Icarus annotates
# ---------------------------------------------------------------------------
"""Usage: sim_delays.py DELAYS.sdf NETLIST.v FOLDER

Icarus finds each SDF instance and INTERCONNECT pin by a linear search of
the scope, which is far too slow for a flat netlist of 60,000 cells. Every
cell's delays therefore go into a file of their own, annotated at the cell's
own scope (FOLDER/cell_delays.svh), and every wire delay becomes a delayed
assignment in front of the pin that it loads (FOLDER/coorg_aead_sim.v).
Icarus takes the typical values, which STA writes midway between its early
and late delays.
"""
import os
import re
import sys

CELL = re.compile(r"\n \(CELL\n.*?\n \)(?=\n)", re.S)
INTERCONNECT = re.compile(r"\(INTERCONNECT (\S+) (\S+) \(([^)]*)\) \(([^)]*)\)\)")
INSTANCE = re.compile(r"^(\s*)(\w+) (\\\S+ |\w+) ?\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(([^()]*)\)")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def split_pin(path):
    # The pin follows the last dot that is not escaped
    match = re.match(r"^(.*[^\\])\.([^.\\]+)$", path)
    return (unescape(match.group(1)), match.group(2)) if match else (None, unescape(path))


def typical(triple):
    values = triple.split(":")
    return float(values[1] if len(values) == 3 else values[0])


def escaped(name):
    return "\\" + name + " "


def main(sdf_path, netlist_path, folder):
    text = open(sdf_path).read()
    header = text[:text.index("\n (CELL\n") + 1]
    # Icarus rejects the empty typical value that STA writes in these lines
    header = re.sub(r"(?m)^ \((VOLTAGE|PROCESS|TEMPERATURE) .*\n", "", header)

    cells = os.path.join(folder, "cells")
    os.makedirs(cells, exist_ok=True)
    wires = {}
    annotations = []
    for block in CELL.findall(text):
        instance = re.search(r"\(INSTANCE ?([^)]*)\)", block).group(1)
        if instance == "":
            for source, load, rise, fall in INTERCONNECT.findall(block):
                wires[split_pin(load)] = (split_pin(source), typical(rise), typical(fall))
            continue
        # The SRAM models have no specify paths; the macros stay disabled in test mode
        if re.search(r'\(CELLTYPE "RM_IHPSG13_', block):
            continue
        block = re.sub(r"\(INSTANCE [^)]*\)", "(INSTANCE)", block)
        block = re.sub(r"\n  \(TIMINGCHECK\n.*?\n  \)(?=\n)", "", block, flags=re.S)
        # Icarus reads && in a condition but not the & that STA writes for some cells
        block = re.sub(r"(?m)^\s*\(COND .*$", lambda match: match.group(0).replace(" & ", " && "), block)
        path = os.path.join(cells, f"{len(annotations)}.sdf")
        with open(path, "w") as stream:
            stream.write(header + block.lstrip("\n") + "\n)\n")
        annotations.append(f'  $sdf_annotate("{path}", dut.{escaped(unescape(instance))});\n')

    with open(os.path.join(folder, "cell_delays.svh"), "w") as stream:
        stream.write("initial begin\n" + "".join(annotations) + "end\n")

    # Wire delays at the loads: each delayed pin gets a net of its own. A wire
    # to an output port is delayed between the driver, which gets a net of its
    # own, and the port.
    ports = {source: (load[1], rise, fall) for load, (source, rise, fall) in wires.items() if load[0] is None}
    declarations = []
    assignments = []

    def connect(match):
        indent, cell, name, connections = match.groups()
        instance = unescape(name.strip())

        def delay(pin_match):
            pin, net = pin_match.groups()
            if (instance, pin) in wires and "{" not in net:
                _, rise, fall = wires[(instance, pin)]
                wire = escaped(f"sdf_wire.{instance}.{pin}")
                assignments.append(f"  assign #({rise:.3f}, {fall:.3f}) {wire}= {net};\n")
            elif (instance, pin) in ports and net.strip() == ports[(instance, pin)][0]:
                port, rise, fall = ports[(instance, pin)]
                wire = escaped(f"sdf_wire.{port}")
                assignments.append(f"  assign #({rise:.3f}, {fall:.3f}) {port} = {wire};\n")
            else:
                return pin_match.group(0)
            declarations.append(f"  wire {wire};\n")
            return f".{pin}({wire})"

        return indent + cell + " " + name + "(" + CONNECTION.sub(delay, connections) + ");"

    netlist = INSTANCE.sub(connect, open(netlist_path).read())
    body = netlist.index(");\n", netlist.index("module ")) + 3
    end = netlist.rindex("endmodule")
    netlist = ("`timescale 1ns/1ps\n" + netlist[:body] + "".join(declarations) + netlist[body:end]
               + "".join(assignments) + netlist[end:])
    open(os.path.join(folder, "coorg_aead_sim.v"), "w").write(netlist)

    left = len(wires) - len(assignments)
    print(f"sim_delays: {len(annotations)} cells, {len(assignments)} wire delays, {left} left out (SRAM bus pins)")


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    main(*sys.argv[1:])
