"""Floorplan and scan targets of fbd_chip, read from a placed or routed database.

Run with OpenROAD's Python:
    openroad -python -exit scripts/check_floorplan.py --odb build/fbd_chip/3_place.odb \
        --config flow/config.mk [--pending signoff/pending] [--stitched]

Each target prints PASS, MISS (failed, but listed in signoff/pending under its key) or FAIL.
The script exits 1 on any FAIL and 2 when it cannot read its inputs.
"""

import argparse
import re
import sys

import odb

# pad ring by side, from the specification's pad table
SIDE_SIGNALS = {
    "north": ["host_data[%d]" % i for i in range(8)]
    + ["host_valid", "host_ready", "host_irq", "host_clk", "clk_core", "clk_mem", "clk_pix", "rst_n"],
    "west": ["sdram_dq[%d]" % i for i in range(16)] + ["sdram_clk"],
    "south": ["sdram_a[%d]" % i for i in range(12)]
    + ["sdram_ba[0]", "sdram_ba[1]", "sdram_cs_n", "sdram_ras_n", "sdram_cas_n", "sdram_we_n",
       "sdram_cke", "sdram_dqm", "test_mode", "scan_en"],
    "east": ["video_r[%d]" % i for i in range(6)] + ["video_g[%d]" % i for i in range(6)]
    + ["video_b[%d]" % i for i in range(6)]
    + ["video_hsync", "video_vsync", "video_de", "video_clk"],
}
SIDE_SUPPLIES = {
    "north": {"sg13g2_IOPadVdd": 2, "sg13g2_IOPadVss": 1, "sg13g2_IOPadIOVdd": 2, "sg13g2_IOPadIOVss": 1},
    "west": {"sg13g2_IOPadVdd": 1, "sg13g2_IOPadVss": 2, "sg13g2_IOPadIOVdd": 1, "sg13g2_IOPadIOVss": 1},
    "south": {"sg13g2_IOPadVdd": 1, "sg13g2_IOPadVss": 1},
    "east": {"sg13g2_IOPadVdd": 1, "sg13g2_IOPadVss": 1},
}
SIDE_COUNTS = {"north": 22, "west": 22, "south": 24, "east": 24}

BANK_MASTER = "RM_IHPSG13_1P_512x64_c2_bm_bist"
TAG_MASTER = "RM_IHPSG13_1P_64x64_c2_bm_bist"
FIFO_MASTER = "RM_IHPSG13_2P_256x32_c2_bm_bist"
PALETTE_MASTER = "RM_IHPSG13_2P_256x16_c2_bm_bist"

UTILISATION_PCT = 53.0
UTILISATION_TOLERANCE_PCT = 1.0
KEEPOUT_UM = 250.0
HALO_UM = 20.0
CHANNEL_MIN_UM = 115.0
CHANNEL_MAX_UM = 130.0
STREET_UM = 120.0
CHAIN_BALANCE_PCT = 5.0
GROUP_BALANCE_PCT = 1.0
CHAINS = 16


class Report:
    def __init__(self, pending):
        self.pending = pending
        self.failed = False

    def item(self, key, ok, text):
        if ok:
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


def read_config(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*)", line)
            if match:
                settings[match.group(1)] = match.group(2).strip()
    return settings


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def box_um(block, box):
    return tuple(microns(block, v) for v in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def gap(a, b):
    dx = max(b[0] - a[2], a[0] - b[2], 0.0)
    dy = max(b[1] - a[3], a[1] - b[3], 0.0)
    return max(dx, dy) if dx == 0.0 or dy == 0.0 else (dx * dx + dy * dy) ** 0.5


def pad_port(inst):
    pin = inst.findITerm("pad")
    if pin is None or pin.getNet() is None:
        return None
    for bterm in pin.getNet().getBTerms():
        return bterm.getName()
    return None


def nearest_side(block, inst):
    die = box_um(block, block.getDieArea())
    box = box_um(block, inst.getBBox())
    cx = (box[0] + box[2]) / 2
    cy = (box[1] + box[3]) / 2
    distances = {"west": cx - die[0], "east": die[2] - cx, "south": cy - die[1], "north": die[3] - cy}
    return min(distances, key=distances.get)


def check_pads(block, report):
    pads = [i for i in block.getInsts() if i.getMaster().getName().startswith("sg13g2_IOPad")]
    per_side = {side: 0 for side in SIDE_COUNTS}
    supplies = {side: {} for side in SIDE_COUNTS}
    wrong = []
    seen = set()
    for inst in pads:
        side = nearest_side(block, inst)
        per_side[side] += 1
        master = inst.getMaster().getName()
        if master in SIDE_SUPPLIES["north"]:
            supplies[side][master] = supplies[side].get(master, 0) + 1
            continue
        port = pad_port(inst)
        if port is None:
            wrong.append("%s has no port" % inst.getName())
            continue
        seen.add(port)
        if port not in SIDE_SIGNALS[side]:
            wrong.append("%s on %s" % (port, side))
    missing = [p for side in SIDE_SIGNALS for p in SIDE_SIGNALS[side] if p not in seen]
    report.item("pin_sides", not wrong and not missing,
                "%d signal pads; wrong side: %s; missing: %s"
                % (len(seen), ", ".join(wrong) or "none", ", ".join(missing) or "none"))
    report.item("pad_counts", per_side == SIDE_COUNTS and supplies == SIDE_SUPPLIES,
                "pads a side %s, supplies %s" % (per_side, supplies))


def check_macros(block, report):
    core = box_um(block, block.getCoreArea())
    macros = [i for i in block.getInsts() if i.getMaster().isBlock()]
    boxes = {m.getName(): box_um(block, m.getBBox()) for m in macros}

    rotated = [m.getName() for m in macros if m.getOrient() not in ("R0", "MX")]
    report.item("macro_rotation", not rotated, "rotated: %s" % (", ".join(rotated) or "none"))

    banks = sorted((m for m in macros if m.getMaster().getName() == BANK_MASTER),
                   key=lambda m: -boxes[m.getName()][3])
    problems = []
    if len(banks) != 8:
        problems.append("%d banks" % len(banks))
    else:
        xs = {round(boxes[b.getName()][0], 3) for b in banks}
        if len(xs) != 1:
            problems.append("banks not in one column")
        street = boxes[banks[0].getName()][0] - core[0]
        if abs(street - STREET_UM) > 10.0:
            problems.append("street %.1f um" % street)
        for pair in range(4):
            upper, lower = banks[2 * pair], banks[2 * pair + 1]
            if upper.getOrient() != "R0" or lower.getOrient() != "MX":
                problems.append("pair %d orientations %s/%s" % (pair, upper.getOrient(), lower.getOrient()))
            channel = boxes[upper.getName()][1] - boxes[lower.getName()][3]
            if not CHANNEL_MIN_UM <= channel <= CHANNEL_MAX_UM:
                problems.append("pair %d channel %.1f um" % (pair, channel))
    report.item("bank_column", not problems, "; ".join(problems) or "8 banks, 4 facing pairs")

    placed = {"tag": [], "queue": [], "palette": [], "scanout": []}
    for m in macros:
        name = m.getMaster().getName()
        if name == TAG_MASTER:
            placed["tag"].append(m)
        elif name == PALETTE_MASTER:
            placed["palette"].append(m)
        elif name == FIFO_MASTER:
            placed["scanout" if "scanout" in m.getName() else "queue"].append(m)
    problems = []
    for role, allowed in (("tag", ("MX",)), ("queue", ("R0",)), ("palette", ("R0",)),
                          ("scanout", ("R0", "MX"))):
        if len(placed[role]) != 1:
            problems.append("%s: %d found" % (role, len(placed[role])))
        elif placed[role][0].getOrient() not in allowed:
            problems.append("%s is %s" % (role, placed[role][0].getOrient()))
    report.item("macro_orientation", not problems, "; ".join(problems) or "tag MX, queue and palette R0")

    close = []
    names = sorted(boxes)
    for i, a in enumerate(names):
        for b in names[i + 1:]:
            distance = gap(boxes[a], boxes[b])
            if distance < HALO_UM - 1e-3:
                close.append("%s-%s %.1f um" % (a, b, distance))
    outside = [n for n in names if not (boxes[n][0] >= core[0] and boxes[n][1] >= core[1]
                                        and boxes[n][2] <= core[2] and boxes[n][3] <= core[3])]
    report.item("macro_halo", not close and not outside,
                "closer than %.0f um: %s; outside core: %s"
                % (HALO_UM, ", ".join(close) or "none", ", ".join(outside) or "none"))


def check_core(block, report):
    core = box_um(block, block.getCoreArea())
    width = core[2] - core[0]
    height = core[3] - core[1]
    report.item("core_square", abs(width - height) < 1.0, "core %.1f x %.1f um" % (width, height))

    cell_area = 0.0
    macro_area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getName().startswith("sg13g2_IOPad") or master.getType() in ("PAD", "PAD_SPACER", "COVER"):
            continue
        if master.getName().startswith(("sg13g2_Corner", "sg13g2_Filler", "sg13g2_fill", "sg13g2_decap")):
            continue
        area = microns(block, master.getWidth()) * microns(block, master.getHeight())
        if master.isBlock():
            macro_area += area
        else:
            cell_area += area
    utilisation = 100.0 * (cell_area + macro_area) / (width * height)
    report.item("utilisation", abs(utilisation - UTILISATION_PCT) <= UTILISATION_TOLERANCE_PCT,
                "%.2f%% (cells %.0f um2, macros %.0f um2, core %.0f um2), target %.0f%% +- %.1f"
                % (utilisation, cell_area, macro_area, width * height, UTILISATION_PCT,
                   UTILISATION_TOLERANCE_PCT))

    keepout = (core[2] - KEEPOUT_UM, core[3] - KEEPOUT_UM, core[2], core[3])
    inside = [i.getName() for i in block.getInsts()
              if i.isPlaced() and not i.getMaster().getName().startswith("sg13g2_IOPad")
              and overlaps(box_um(block, i.getBBox()), keepout)]
    blocked = any(overlaps(box_um(block, b.getBBox()), keepout) and not b.isSoft()
                  for b in block.getBlockages())
    report.item("keepout", not inside and blocked,
                "%d instances inside the north-east %.0f um square; hard blockage %s"
                % (len(inside), KEEPOUT_UM, "present" if blocked else "missing"))


def check_legal_macros(block, report):
    tech = block.getDataBase().getTech()
    grid = tech.getManufacturingGrid() if tech.hasManufacturingGrid() else 1
    die = box_um(block, block.getDieArea())
    macros = [i for i in block.getInsts() if i.getMaster().isBlock()]
    problems = []
    for macro in macros:
        x, y = macro.getLocation()
        box = box_um(block, macro.getBBox())
        if not macro.isFixed():
            problems.append("%s not fixed" % macro.getName())
        if x % grid or y % grid:
            problems.append("%s off the manufacturing grid" % macro.getName())
        if box[0] < die[0] or box[1] < die[1] or box[2] > die[2] or box[3] > die[3]:
            problems.append("%s outside the die" % macro.getName())
    for i, a in enumerate(macros):
        for b in macros[i + 1:]:
            if overlaps(box_um(block, a.getBBox()), box_um(block, b.getBBox())):
                problems.append("%s overlaps %s" % (a.getName(), b.getName()))
    report.item("macro_legal", not problems and len(macros) == 12,
                "%d macros; %s" % (len(macros), "; ".join(problems) or "fixed, on grid, inside, apart"))


def check_supplies(block, report):
    open_pins = []
    for inst in block.getInsts():
        for pin in inst.getITerms():
            if pin.getSigType() in ("POWER", "GROUND") and pin.getNet() is None:
                open_pins.append("%s/%s" % (inst.getName(), pin.getMTerm().getName()))
    report.item("supplies", not open_pins,
                "%d supply pins without a net%s" % (len(open_pins), (": " + ", ".join(open_pins[:5]))
                                                     if open_pins else ""))


def check_layers(block, settings, report):
    low = settings.get("MIN_ROUTING_LAYER")
    high = settings.get("MAX_ROUTING_LAYER")
    report.item("routing_layers", low in ("Metal1", "Metal2") and high == "Metal5",
                "flow routes signals on %s to %s" % (low, high))
    tech = block.getDataBase().getTech()
    top = tech.findLayer("Metal5").getRoutingLevel()
    above = set()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is None:
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        while True:
            step = decoder.next()
            if step == odb.dbWireDecoder.END_DECODE:
                break
            layer = decoder.getLayer()
            if layer is not None and layer.getRoutingLevel() > top:
                above.add(net.getName())
    report.item("signal_layers", not above, "%d signal nets above Metal5" % len(above))


def scan_flops(block):
    return [i for i in block.getInsts() if i.getMaster().getName().startswith("sg13g2_sdf")]


BUFFERS = ("sg13g2_buf", "sg13g2_dlygate")

# A chain head's scan-in may pass port hop buffers, hold buffers and up to
# 24 delay cells of the shift-hold step before its first element.
MAX_BUFFERS = 40


def chain_step(net, depth=0):
    """The next scan element behind a net, through any buffers on it.

    Returns (net after the element, 1 for a scan flop or 0 for a lockup latch),
    or None where the net reaches no scan element (a functional branch).
    """
    if net is None or depth > MAX_BUFFERS:
        return None
    for pin in net.getITerms():
        inst = pin.getInst()
        master = inst.getMaster().getName()
        name = pin.getMTerm().getName()
        if master.startswith("sg13g2_sdf") and name == "SCD":
            return inst.findITerm("Q").getNet(), 1
        if master.startswith("sg13g2_dllrq") and name == "D":
            return inst.findITerm("Q").getNet(), 0
    for pin in net.getITerms():
        inst = pin.getInst()
        if inst.getMaster().getName().startswith(BUFFERS) and pin.getMTerm().getName() == "A":
            found = chain_step(inst.findITerm("X").getNet(), depth + 1)
            if found is not None:
                return found
    return None


def trace_chain(start_net):
    length = 0
    net = start_net
    visited = set()
    while net is not None and net.getName() not in visited:
        visited.add(net.getName())
        step = chain_step(net)
        if step is None:
            break
        net, flops = step
        length += flops
    return length


def check_scan_replaced(block, report):
    flops = scan_flops(block)
    plain = [i for i in block.getInsts() if i.getMaster().getName().startswith("sg13g2_df")]
    report.item("scan_replaced", bool(flops) and len(plain) <= 8,
                "%d scan flops, %d plain flops (only the shift phase counter may stay plain)"
                % (len(flops), len(plain)))


def check_chains(block, report):
    flops = scan_flops(block)
    lengths = []
    for index in range(CHAINS):
        port = block.findBTerm("sdram_dq[%d]" % index)
        pad = None
        if port is not None:
            for pin in port.getNet().getITerms():
                if pin.getMTerm().getName() == "pad":
                    pad = pin.getInst()
        start = pad.findITerm("p2c").getNet() if pad is not None else None
        lengths.append(trace_chain(start) if start is not None else 0)
    longest = max(lengths)
    shortest = min(lengths)
    balanced = longest > 0 and (longest - shortest) <= CHAIN_BALANCE_PCT / 100.0 * longest
    report.item("chain_balance", balanced, "chain lengths %s" % lengths)
    report.item("chain_coverage", sum(lengths) == len(flops),
                "%d of %d scan flops on the 16 chains" % (sum(lengths), len(flops)))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--pending")
    parser.add_argument("--stitched", action="store_true", help="also judge the scan chains")
    args = parser.parse_args([a for a in sys.argv[1:] if a != "--"])

    try:
        database = odb.dbDatabase.create()
        database = odb.read_db(database, args.odb)
        block = database.getChip().getBlock()
        settings = read_config(args.config)
        pending = read_pending(args.pending)
    except Exception as error:  # an unreadable input is a failure, never a pass
        print("FAIL  inputs                   %s" % error)
        sys.exit(2)

    report = Report(pending)
    check_pads(block, report)
    check_core(block, report)
    check_macros(block, report)
    check_legal_macros(block, report)
    check_supplies(block, report)
    check_layers(block, settings, report)
    check_scan_replaced(block, report)
    if args.stitched:
        check_chains(block, report)
    else:
        report.item("scan_chains", False, "chains are not stitched in this database")
    sys.exit(1 if report.failed else 0)


main()
