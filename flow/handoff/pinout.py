"""Writes doc/pinout.rst from the final database.

    openroad -python -exit flow/handoff/pinout.py --odb FINAL_ODB --out doc/pinout.rst
"""

import argparse
import sys

import odb

SUPPLIES = {
    "sg13g2_IOPadVdd": "power",
    "sg13g2_IOPadVss": "ground",
    "sg13g2_IOPadIOVdd": "power",
    "sg13g2_IOPadIOVss": "ground",
}
SUPPLY_USE = {
    "VDD": "core supply, 1.2 V",
    "VSS": "core ground",
    "IOVDD": "pad ring supply, 3.3 V",
    "IOVSS": "pad ring ground",
}
DIRECTIONS = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout"}
SIDES = ("north", "east", "south", "west")


def fail(message):
    print("pinout: " + message, file=sys.stderr)
    sys.exit(1)


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()

    return [rule, line(header), rule] + [line(row) for row in rows] + [rule]


parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

db = odb.dbDatabase.create()
if odb.read_db(db, args.odb) is None:
    fail("cannot read " + args.odb)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()

# pads, each with its side, its place along the side and its bond pad
pads = {side: [] for side in SIDES}
bond_sizes = set()
ports_seen = set()
for instance in block.getInsts():
    master = instance.getMaster()
    if not master.getType().startswith("PAD_") or master.getType() == "PAD_SPACER":
        continue

    bond = block.findInst("IO_BOND_" + instance.getName())
    if bond is None:
        fail("pad %s has no bond pad" % instance.getName())
    bond_box = bond.getBBox()
    centre = ((bond_box.xMin() + bond_box.xMax()) / 2 / dbu, (bond_box.yMin() + bond_box.yMax()) / 2 / dbu)
    bond_net = bond.findITerm("pad").getNet()
    if bond_net is None:
        fail("bond pad of %s is not connected" % instance.getName())

    if master.getName() in SUPPLIES:
        signal = bond_net.getName()
        direction = SUPPLIES[master.getName()]
    else:
        ports = list(bond_net.getBTerms())
        if len(ports) != 1:
            fail("pad %s reaches %d ports" % (instance.getName(), len(ports)))
        signal = ports[0].getName()
        direction = DIRECTIONS[ports[0].getIoType()]
        ports_seen.add(signal)

    box = instance.getBBox()
    gaps = {
        "north": die.yMax() - box.yMax(),
        "south": box.yMin() - die.yMin(),
        "east": die.xMax() - box.xMax(),
        "west": box.xMin() - die.xMin(),
    }
    side = min(gaps, key=gaps.get)
    along = centre[0] if side in ("north", "south") else centre[1]
    pads[side].append((along, signal, direction, master.getName(), centre))
    bond_sizes.add((bond.getMaster().getWidth() / dbu, bond.getMaster().getHeight() / dbu))

signal_ports = {
    port.getName() for port in block.getBTerms() if port.getSigType() not in ("POWER", "GROUND")
}
if signal_ports != ports_seen:
    fail("ports without a pad: %s" % ", ".join(sorted(signal_ports - ports_seen)))
total = sum(len(side_pads) for side_pads in pads.values())
die_side = "{:,.2f}".format(die.dx() / dbu)

lines = [
    "Pinout",
    "======",
    "",
    "This page is generated from the final database by ``flow/handoff/pinout.py`` (``make pinout``),",
    "so it is rebuilt rather than edited.",
    "",
    "``fbd_chip`` has %d pads on a %s um square die: %s." % (
        total, die_side, ", ".join("%d %s" % (len(pads[side]), side) for side in SIDES)),
    "Pads are numbered along each side, north and south from west to east, east and west from south",
    "to north. Each pad has a %s um bond pad on its outer edge, and the centres below are in um"
    % " or ".join("%g x %g" % size for size in sorted(bond_sizes)),
    "from the die's lower left corner, with north up.",
]

for side in SIDES:
    rows = []
    for number, (_, signal, direction, cell, centre) in enumerate(sorted(pads[side]), start=1):
        name = "``%s``" % signal if direction not in ("power", "ground") else signal
        rows.append((number, name, direction, cell, "%.2f" % centre[0], "%.2f" % centre[1]))
    title = "%s side" % side.capitalize()
    lines += ["", title, "-" * len(title), ""]
    lines += table(("Pad", "Signal", "Direction", "Pad cell", "Bond pad x", "Bond pad y"), rows)

# supply pads by net
supplies = {}
for side in SIDES:
    for number, (_, signal, direction, cell, centre) in enumerate(sorted(pads[side]), start=1):
        if direction in ("power", "ground"):
            supplies.setdefault(signal, []).append("%s %d" % (side, number))
rows = []
for net in ("VDD", "VSS", "IOVDD", "IOVSS"):
    if net not in supplies:
        fail("no %s pad" % net)
    rows.append((net, SUPPLY_USE[net], len(supplies[net]), ", ".join(supplies[net])))
lines += ["", "Supply pads", "-----------", ""]
lines += [
    "The core supply pads feed the core ring on TopMetal1 and TopMetal2. The pad ring's own supply",
    "reaches every pad cell through the ring by abutment.",
    "",
]
lines += table(("Net", "Use", "Pads", "Side and pad number"), rows)

with open(args.out, "w") as out:
    out.write("\n".join(lines) + "\n")
print("pinout: %d pads, %d signal ports, written to %s" % (total, len(ports_seen), args.out))
