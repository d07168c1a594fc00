"""Static drop at each SRAM macro against the cells around it, from the sign-off's voltage file.

The IR solver gives each instance one node, and a macro's whole current enters there. This prints, for each macro,
the drop at that node and the worst drop of the cells within RADIUS_UM of it, so that the part of the drop that lies
between the grid and the macro's node shows apart from the part that the grid carries to the macro's place.
It judges nothing; it exits 1 on a file it cannot read.

usage: python3 scripts/ir_macros.py NET.voltage.csv SUPPLY_VOLTS
"""
import csv
import re
import sys

RADIUS_UM = 8.0
MACRO = re.compile(r"u_ram$")
HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]


def main(argv):
    if len(argv) != 3:
        sys.exit(__doc__.strip().splitlines()[-1])
    path, supply = argv[1], float(argv[2])
    nodes = []
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != HEADER:
            sys.exit(f"ir_macros: {path}: header {header} is not {HEADER}")
        for number, row in enumerate(reader, start=2):
            if len(row) != len(HEADER):
                sys.exit(f"ir_macros: {path}:{number}: {len(row)} fields")
            try:
                x, y, volts = float(row[3]), float(row[4]), float(row[5])
            except ValueError:
                sys.exit(f"ir_macros: {path}:{number}: unparsed line {row}")
            nodes.append((row[0], x, y, abs(supply - volts) * 1000.0))
    macros = [node for node in nodes if MACRO.search(node[0])]
    if not macros:
        sys.exit(f"ir_macros: {path}: no macro node")
    cells = [node for node in nodes if not MACRO.search(node[0])]
    print(f"{'macro':34} {'node (um)':>18} {'drop mV':>8} {'cells mV':>9} {'step mV':>8}")
    for name, x, y, drop in sorted(macros, key=lambda node: -node[3]):
        near = [d for _, cx, cy, d in cells if abs(cx - x) <= RADIUS_UM and abs(cy - y) <= RADIUS_UM]
        worst = max(near) if near else None
        around = f"{worst:9.2f}" if near else f"{'none':>9}"
        step = f"{drop - worst:8.2f}" if near else f"{'':8}"
        print(f"{name.replace(chr(92), ''):34} ({x:7.1f}, {y:7.1f}) {drop:8.2f} {around} {step}")


if __name__ == "__main__":
    main(sys.argv)
