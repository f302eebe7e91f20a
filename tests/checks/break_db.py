"""Copy of a routed fbd_chip database with one fault put in, for the checks' self-test."""

import argparse
import contextlib
import math
import sys

import odb

BANK = "u_core.u_tile_cache.u_banks.g_bank\\[%d\\].u_bank.u_macro"
TAG = "u_core.u_tile_cache.u_lookup.u_tags.u_macro"
PALETTE = "u_core.u_palette_dec.u_palette.u_macro"
QUEUE = "u_core.u_cmd_queue.u_sram.u_macro"
BUFFERS = ("sg13g2_buf", "sg13g2_dlygate")


def instance(block, name):
    inst = block.findInst(name)
    if inst is None:
        sys.exit("break_db: no instance %s" % name)
    return inst


@contextlib.contextmanager
def movable(*insts):
    """OpenDB refuses to move or turn a FIRM or FIXED instance, so each is PLACED meanwhile."""
    statuses = [inst.getPlacementStatus() for inst in insts]
    for inst in insts:
        inst.setPlacementStatus("PLACED")
    yield
    for inst, status in zip(insts, statuses):
        inst.setPlacementStatus(status)


def turn(inst, orient):
    """New orientation with the lower left corner kept."""
    x, y = inst.getLocation()
    with movable(inst):
        inst.setOrient(orient)
        inst.setLocation(x, y)


def add_cell(block, master_name, name):
    """A new unplaced cell on the core supplies."""
    master = block.getDataBase().findMaster(master_name)
    inst = odb.dbInst.create(block, master, name)
    for pin, net_name in (("VDD", "VDD"), ("VSS", "VSS")):
        net = block.findNet(net_name)
        if net is None:
            sys.exit("break_db: no %s net" % net_name)
        inst.findITerm(pin).connect(net)
    return inst


def um(block, value):
    return int(round(value * block.getDbUnitsPerMicron()))


def swap_places(first, second):
    first_place = first.getLocation(), first.getOrient()
    second_place = second.getLocation(), second.getOrient()
    with movable(first, second):
        first.setOrient(second_place[1])
        first.setLocation(*second_place[0])
        second.setOrient(first_place[1])
        second.setLocation(*first_place[0])


def chain_flops(block, chain):
    """Scan flops of one chain in shift order, followed through buffers and lockup latches."""
    port = block.findBTerm("sdram_dq[%d]" % chain)
    pads = [p.getInst() for p in port.getNet().getITerms()
            if p.getMTerm().getName() == "pad" and p.getInst().findITerm("p2c") is not None]
    net = pads[0].findITerm("p2c").getNet()
    flops = []
    seen = set()
    while net is not None and net.getName() not in seen:
        seen.add(net.getName())
        net = next_element(net, flops)
    return flops


def next_element(net, flops, depth=0):
    if depth > 40:
        return None
    for pin in net.getITerms():
        inst = pin.getInst()
        master = inst.getMaster().getName()
        if master.startswith("sg13g2_sdf") and pin.getMTerm().getName() == "SCD":
            flops.append(inst)
            return inst.findITerm("Q").getNet()
        if master.startswith("sg13g2_dllrq") and pin.getMTerm().getName() == "D":
            return inst.findITerm("Q").getNet()
    for pin in net.getITerms():
        inst = pin.getInst()
        if inst.getMaster().getName().startswith(BUFFERS) and pin.getMTerm().getName() == "A":
            after = inst.findITerm("X").getNet()
            if after is not None:
                found = next_element(after, flops, depth + 1)
                if found is not None:
                    return found
    return None


# faults

def bank_rotated(block):
    bank = instance(block, BANK % 0)
    turn(bank, "R90")
    return "bank 0 turned to R90"


def bank_flipped(block):
    bank = instance(block, BANK % 2)
    turn(bank, "MX")
    return "bank 2 flipped from R0 to MX, so pair 1 no longer faces"


def tag_flipped(block):
    tag = instance(block, TAG)
    turn(tag, "R0")
    return "tag SRAM flipped from MX to R0"


def macro_in_halo(block):
    palette = instance(block, PALETTE)
    x, y = palette.getLocation()
    with movable(palette):
        palette.setLocation(x - um(block, 30.0), y)
    return "palette SRAM moved 30 um west, towards bank 1"


def macro_off_grid(block):
    queue = instance(block, QUEUE)
    x, y = queue.getLocation()
    with movable(queue):
        queue.setLocation(x + 1, y)
    return "command queue SRAM moved 1 nm east, off the 5 nm grid"


def cell_in_keepout(block):
    core = block.getCoreArea()
    for inst in block.getInsts():
        if inst.getMaster().getName() == "sg13g2_buf_1" and inst.isPlaced() and not inst.isFixed():
            inst.setLocation(core.xMax() - um(block, 100.0), core.yMax() - um(block, 100.0))
            return "%s moved 100 um inside the north-east corner" % inst.getName()
    sys.exit("break_db: no movable sg13g2_buf_1")


def pads_swapped(block):
    swap_places(instance(block, "u_pad_host_irq"), instance(block, "u_pad_sdram_dqm"))
    return "host_irq pad swapped with sdram_dqm's (north and south)"


def supply_pads_swapped(block):
    swap_places(instance(block, "u_pad_vss_north0"), instance(block, "u_pad_vdd_south0"))
    return "north VSS pad swapped with south VDD pad"


def core_stretched(block):
    core = block.getCoreArea()
    block.setCoreArea(odb.Rect(core.xMin(), core.yMin() - um(block, 20.0), core.xMax(), core.yMax()))
    return "core's lower edge moved 20 um south"


def supply_open(block):
    for inst in block.getInsts():
        if inst.getMaster().getName() != "sg13g2_buf_1":
            continue
        pin = inst.findITerm("VDD")
        if pin is not None and pin.getNet() is not None:
            pin.disconnect()
            return "%s/VDD disconnected" % inst.getName()
    sys.exit("break_db: no sg13g2_buf_1 with a VDD net")


def top_metal_wire(block):
    layer = block.getDataBase().getTech().findLayer("TopMetal1")
    net = odb.dbNet.create(block, "selftest_top_wire")
    wire = odb.dbWire.create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    encoder.newPath(layer, "ROUTED")
    x = um(block, 1700.0)
    y = um(block, 1700.0)
    encoder.addPoint(x, y)
    encoder.addPoint(x + um(block, 20.0), y)
    encoder.end()
    return "20 um signal wire added on TopMetal1"


def plain_flops(block):
    for index in range(5):
        add_cell(block, "sg13g2_dfrbpq_1", "selftest_plain_%d" % index)
    return "5 plain sg13g2_dfrbpq_1 added (9 with the phase counter's 4)"


def chain_cut(block):
    flops = chain_flops(block, 3)
    middle = flops[len(flops) // 2]
    middle.findITerm("SCD").disconnect()
    return "chain 3 cut at flop %d of %d (SCD of %s open)" % (len(flops) // 2, len(flops), middle.getName())


def chain_tail_off(block):
    flops = chain_flops(block, 0)
    flops[-1].findITerm("SCD").disconnect()
    return "last flop of chain 0 taken off it (SCD of %s open)" % flops[-1].getName()


def chain_pair_swapped(block):
    flops = chain_flops(block, 15)
    first, second = flops[600], flops[601]
    first_pin = first.findITerm("SCD")
    second_pin = second.findITerm("SCD")
    first_net = first_pin.getNet()
    second_net = second_pin.getNet()
    first_pin.disconnect()
    second_pin.disconnect()
    first_pin.connect(second_net)
    second_pin.connect(first_net)
    return "scan inputs of flops 600 and 601 of chain 15 swapped (%s, %s)" % (first.getName(), second.getName())


def hold_padded(block):
    # Delay cells of 12% of the cell area make at least 10.7% of the new total,
    # whatever the share of hold buffers already there.
    cell_area = sum(i.getMaster().getWidth() * i.getMaster().getHeight() for i in block.getInsts()
                    if i.getMaster().getType().startswith("CORE") and i.getMaster().getType() != "CORE_SPACER")
    delay = block.getDataBase().findMaster("sg13g2_dlygate4sd3_1")
    count = math.ceil(0.12 * cell_area / (delay.getWidth() * delay.getHeight()))
    for index in range(count):
        add_cell(block, "sg13g2_dlygate4sd3_1", "hold%d" % (900000 + index))
    return "%d sg13g2_dlygate4sd3_1 (12%% of the cell area) added as hold900000 on" % count


def hold_misnamed(block):
    add_cell(block, "sg13g2_inv_1", "hold999999")
    return "sg13g2_inv_1 added as hold999999"


def memory_enable_high(block):
    bank = instance(block, BANK % 0)
    tie = add_cell(block, "sg13g2_tiehi", "selftest_men_tie")
    net = odb.dbNet.create(block, "selftest_men_high")
    tie.findITerm("L_HI").connect(net)
    enable = bank.findITerm("A_MEN")
    enable.disconnect()
    enable.connect(net)
    return "bank 0 A_MEN tied high"


FAULTS = {f.__name__: f for f in (
    bank_rotated, bank_flipped, tag_flipped, macro_in_halo, macro_off_grid, cell_in_keepout,
    pads_swapped, supply_pads_swapped, core_stretched, supply_open, top_metal_wire, plain_flops,
    chain_cut, chain_tail_off, chain_pair_swapped, hold_padded, hold_misnamed, memory_enable_high)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--fault", required=True, choices=sorted(FAULTS))
    args = parser.parse_args([a for a in sys.argv[1:] if a != "--"])

    database = odb.dbDatabase.create()
    database = odb.read_db(database, args.odb)
    if database is None:
        sys.exit("break_db: cannot read %s" % args.odb)
    block = database.getChip().getBlock()
    print("break_db: %s" % FAULTS[args.fault](block))
    odb.write_db(database, args.out)


main()
