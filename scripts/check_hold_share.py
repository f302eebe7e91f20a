"""Share of the standard-cell area that the flow's hold repair added, read from a CTS or routed database.

Run with OpenROAD's Python:
    openroad -python -exit scripts/check_hold_share.py --odb build/.../6_final.odb [--pending signoff/pending]

Prints PASS, MISS (failed, but listed in signoff/pending under its key) or FAIL for each item.
The script exits 1 on any FAIL and 2 when it cannot read its inputs.
"""

import argparse
import os
import re
import sys

import odb

LIMIT_PCT = 10.0

# repair_timing names each hold buffer that it inserts "hold" and a number,
# at the top of the hierarchy, and takes it from the kit's buffers and delay
# cells. The flow's own hold steps name their delay cells dly_* (shift hold
# and the read return's data pins) and capture_hold_* (capture hold); the
# read return's clock-side cells (clkdly_*) are clock balancing and are not
# counted. Both the name and the master must fit, so that no cell of the
# netlist is counted by chance.
HOLD_NAME = re.compile(r"hold\d+|dly_.+|capture_hold_\d+_\d+")
HOLD_MASTER = re.compile(r"sg13g2_(buf_\d+|dlygate4sd\d_1)")

# The tree builder names its buffers clkbuf_*. Without them the database is
# from before the tree, where hold has not been repaired yet.
TREE_NAME = re.compile(r"clkbuf_.*")


class Report:
    def __init__(self, pending):
        self.pending = pending
        self.failed = False

    def item(self, key, ok, text):
        if ok and key in self.pending:
            print("FAIL  %-24s %s, so its row in signoff/pending must go" % (key, text))
            self.failed = True
        elif ok:
            print("PASS  %-24s %s" % (key, text))
        elif key in self.pending:
            print("MISS  %-24s %s (pending: %s)" % (key, text, self.pending[key]))
        else:
            print("FAIL  %-24s %s" % (key, text))
            self.failed = True


def read_pending(path):
    rows = {}
    if not path:
        return rows
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            key, _, reason = line.partition(" ")
            if ":" not in key:
                rows[key] = reason.strip()
    return rows


def is_cell(master):
    kind = master.getType()
    return kind.startswith("CORE") and kind != "CORE_SPACER"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--pending")
    parser.add_argument("--limit-pct", type=float, default=LIMIT_PCT)
    args = parser.parse_args([a for a in sys.argv[1:] if a != "--"])

    # OpenROAD aborts on a database that is not there, so look first.
    if not os.path.isfile(args.odb):
        print("FAIL  inputs                   no database %s" % args.odb)
        sys.exit(2)
    try:
        database = odb.dbDatabase.create()
        database = odb.read_db(database, args.odb)
        block = database.getChip().getBlock()
        pending = read_pending(args.pending)
    except Exception as error:
        print("FAIL  inputs                   %s" % error)
        sys.exit(2)

    units = block.getDbUnitsPerMicron() ** 2
    cell_area = 0.0
    hold_area = 0.0
    hold_count = 0
    hold_masters = {}
    odd_names = []
    tree_buffers = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if not is_cell(master):
            continue
        area = master.getWidth() * master.getHeight() / units
        cell_area += area
        name = inst.getName()
        if TREE_NAME.fullmatch(name):
            tree_buffers += 1
        if not HOLD_NAME.fullmatch(name):
            continue
        if not HOLD_MASTER.fullmatch(master.getName()):
            odd_names.append("%s (%s)" % (name, master.getName()))
            continue
        hold_area += area
        hold_count += 1
        hold_masters[master.getName()] = hold_masters.get(master.getName(), 0) + 1

    report = Report(pending)
    report.item("clock_tree", tree_buffers > 0,
                "%d clock tree buffers; hold is repaired only once the tree is built" % tree_buffers)
    report.item("hold_names", not odd_names,
                "instances named like hold buffers with another master: %s" % (", ".join(odd_names[:5]) or "none"))
    if cell_area <= 0.0:
        report.item("hold_share", False, "no standard cells in %s" % args.odb)
    else:
        share = 100.0 * hold_area / cell_area
        masters = ", ".join("%d %s" % (count, name) for name, count in sorted(hold_masters.items())) or "none"
        report.item("hold_share", share < args.limit_pct,
                    "%.2f%% (%d hold buffers, %.0f of %.0f um2 of cells; %s), limit %.1f%%"
                    % (share, hold_count, hold_area, cell_area, masters, args.limit_pct))
    sys.exit(1 if report.failed else 0)


main()
