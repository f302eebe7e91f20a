"""Shift groups and scan chains of fbd_chip, stitched on the globally placed database.

Every clock gate is given one of the four shift phases, so that each group holds a quarter of
the scan flops spread over the whole die. The phase reaches the gate's SCE pin for shift and the
AND in front of its GATE pin for capture. Each group is cut into four chains by location. Every
chain starts on a rising-edge clk_mem flop, and a lockup latch goes wherever a chain moves from
one gated clock to another.
"""

import argparse
import re
import sys

import odb

GROUPS = 4
CHAINS_PER_GROUP = 4
GROUP_BALANCE = 0.01
SCAN_OUTPUTS = (["video_r[%d]" % i for i in range(6)] + ["video_g[%d]" % i for i in range(6)]
                + ["video_b[%d]" % i for i in range(4)])

GATE_MASTER = "sg13g2_slgcp_1"
LOCKUP_MASTER = "sg13g2_dllrq_1"
TIE_MASTER = "sg13g2_tiehi"
AND_MASTER = "sg13g2_and2_1"
NOR_MASTER = "sg13g2_nor2b_1"
AOI_MASTER = "sg13g2_a21oi_1"
NAND_MASTER = "sg13g2_nand2b_1"
# clk_mem's root mux, whose flops head the chains
MEMORY_ROOT = "u_core.u_clock_reset.u_mem_root."
# The pad cells put a buffer between each scan-out mux and its pad, and may
# size the mux up.
MUX_MASTERS = ("sg13g2_mux2_1", "sg13g2_mux2_2")
HOP_MASTER = "sg13g2_buf_1"
# A register that launches an output pad drives a scan hop longer than this
# through a buffer of its own (um).
PORT_HOP_UM = 50


def fail(text):
    print("scan_stitch: error: " + text)
    sys.exit(1)


def is_scan_flop(inst):
    return inst.getMaster().getName().startswith("sg13g2_sdf")


def driver(net):
    for pin in net.getITerms():
        if pin.isOutputSignal():
            return pin
    return None


def loads(net):
    return [pin for pin in net.getITerms() if pin.isInputSignal()]


def output_net(inst):
    for pin in inst.getITerms():
        if pin.isOutputSignal():
            return pin.getNet()
    return None


def drives_pad(inst):
    """True for a register that reaches a pad through one gate, with or without the pad buffer."""
    net = inst.findITerm("Q").getNet()
    if net is None:
        return False
    for load in loads(net):
        gate_out = output_net(load.getInst())
        if gate_out is None:
            continue
        for pin in gate_out.getITerms():
            master = pin.getInst().getMaster().getName()
            if master.startswith("sg13g2_IOPad"):
                return True
            if master.startswith("sg13g2_buf") and pin.getMTerm().getName() == "A":
                buffered = output_net(pin.getInst())
                if buffered is not None and any(p.getInst().getMaster().getName().startswith("sg13g2_IOPad")
                                                for p in buffered.getITerms()):
                    return True
    return False


def location(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2.0, (box.yMin() + box.yMax()) / 2.0)


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def pad_of_port(block, port):
    bterm = block.findBTerm(port)
    if bterm is None:
        fail("port %s not found" % port)
    for pin in bterm.getNet().getITerms():
        if pin.getMTerm().getName() == "pad" and pin.getInst().getMaster().getName().startswith("sg13g2_IOPad"):
            return pin.getInst()
    fail("no pad cell on port %s" % port)


class Builder:
    def __init__(self, block):
        self.block = block
        self.db = block.getDataBase()
        self.created = 0

    def net(self, name):
        net = odb.dbNet_create(self.block, name)
        if net is None:
            fail("net %s already exists" % name)
        return net

    def inst(self, master_name, name, near):
        core = self.block.getCoreArea()
        near = (min(max(near[0], core.xMin()), core.xMax() - 10000), min(max(near[1], core.yMin()), core.yMax() - 10000))
        master = self.db.findMaster(master_name)
        inst = odb.dbInst_create(self.block, master, name)
        if inst is None:
            fail("instance %s already exists" % name)
        inst.setLocation(int(near[0]), int(near[1]))
        inst.setPlacementStatus("PLACED")
        self.created += 1
        return inst


def connect(inst, pin_name, net):
    pin = inst.findITerm(pin_name)
    if pin.getNet() is not None:
        pin.disconnect()
    pin.connect(net)


def sweep(block, nets):
    """Remove the logic that drove the old test enables once nothing reads it."""
    removed = 0
    waiting = [net.getName() for net in nets]
    while waiting:
        net = block.findNet(waiting.pop())
        if net is None or loads(net) or net.getBTerms():
            continue
        source = driver(net)
        if source is None:
            odb.dbNet_destroy(net)
            continue
        inst = source.getInst()
        master = inst.getMaster()
        if master.isSequential() or master.isBlock() or inst.isDoNotTouch() or master.getName().startswith("sg13g2_IOPad"):
            continue
        inputs = [pin.getNet().getName() for pin in inst.getITerms() if pin.isInputSignal() and pin.getNet() is not None]
        odb.dbInst_destroy(inst)
        odb.dbNet_destroy(net)
        removed += 1
        waiting.extend(inputs)
    return removed


def phase_and(gate):
    """The wrapper's kept AND in front of GATE, whose B pin takes the gate's capture phase."""
    net = gate.findITerm("GATE").getNet()
    source = driver(net) if net is not None else None
    expected = gate.getName().rsplit(".", 1)[0] + ".u_phase_and"
    if source is None or source.getInst().getName() != expected or source.getMTerm().getName() != "X":
        fail("clock gate %s has no %s in front of GATE" % (gate.getName(), expected))
    if source.getInst().getMaster().getName() != AND_MASTER:
        fail("%s is a %s, not a %s" % (expected, source.getInst().getMaster().getName(), AND_MASTER))
    if len(loads(net)) != 1:
        fail("%s drives more than the GATE pin of %s" % (expected, gate.getName()))
    return source.getInst()


def clock_root(gate):
    """Name of the cell that drives the gate's clock, through buffers and inverters."""
    net = gate.findITerm("CLK").getNet()
    while net is not None:
        source = driver(net)
        if source is None:
            return ""
        inst = source.getInst()
        if not inst.getMaster().getName().startswith(("sg13g2_buf", "sg13g2_inv", "sg13g2_dlygate")):
            return inst.getName()
        net = inst.findITerm("A").getNet()
    return ""


class Gate:
    def __init__(self, inst):
        self.inst = inst
        self.name = inst.getName()
        self.clock = inst.findITerm("GCLK").getNet()
        self.phase_and = phase_and(inst)
        self.memory = clock_root(inst).startswith(MEMORY_ROOT)
        self.flops = []
        self.group = None

    def centre(self):
        points = [flop.place for flop in self.flops] or [location(self.inst)]
        return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


class Flop:
    def __init__(self, inst, gate, falling):
        self.inst = inst
        self.gate = gate
        self.falling = falling
        self.place = location(inst)
        self.second = None


def find_flops(block, gates):
    """Follow each gate's output through clock inverters and buffers to its scan flops."""
    flops = {}
    for gate in gates:
        waiting = [(gate.clock, False)]
        while waiting:
            net, falling = waiting.pop()
            for pin in loads(net):
                inst = pin.getInst()
                master = inst.getMaster().getName()
                if is_scan_flop(inst) and pin.getMTerm().getName() == "CLK":
                    flop = Flop(inst, gate, falling)
                    gate.flops.append(flop)
                    flops[inst.getName()] = flop
                elif master.startswith("sg13g2_inv"):
                    waiting.append((output_net(inst), not falling))
                elif master.startswith(("sg13g2_buf", "sg13g2_dlygate")):
                    waiting.append((output_net(inst), falling))
    loose = [i.getName() for i in block.getInsts() if is_scan_flop(i) and i.getName() not in flops]
    if loose:
        fail("%d scan flops behind no clock gate, first %s" % (len(loose), loose[0]))
    return flops


# The read-data registers take the capture registers' data behind the read
# return's delay cells (flow/read_return.tcl), about 4 ns later than their
# clock at the slow corner. In capture both gates see the test clock, and on
# pass-14 the path missed capture hold by 3.40 ns with no setup room for hold
# cells in functional mode. Gates of different groups never pass an edge in
# the same test-clock cycle, so the two gates go to different groups.
SEPARATE_GATES = ("u_core.u_sdram_phy.u_cg_capture.u_cell", "u_core.u_sdram_phy.u_cg_return.u_cell")


def partner_group(gate, gates, moved=None):
    """The group of the gate that must not share gate's group, counting a pending move."""
    if gate.name not in SEPARATE_GATES:
        return None
    for other in gates:
        if other.name in SEPARATE_GATES and other is not gate:
            return moved[1] if moved and moved[0] is other else other.group
    return None


def assign_groups(gates, dbu):
    """Large gates go first to the lightest group, then the rest in location order, then swaps even out."""
    separate = [g for g in gates if g.name in SEPARATE_GATES]
    if len(separate) != len(SEPARATE_GATES):
        fail("found %d of the gates %s" % (len(separate), ", ".join(SEPARATE_GATES)))
    counts = [0] * GROUPS
    total = sum(len(g.flops) for g in gates)
    large = sorted((g for g in gates if len(g.flops) > total / GROUPS / 20), key=lambda g: -len(g.flops))
    small = [g for g in gates if g not in large]

    # Interleave the small gates along a serpentine of 100 um rows, so that each group
    # gets every fourth neighbour.
    row = 100 * dbu
    small.sort(key=lambda g: (int(g.centre()[1] // row), g.centre()[0] * (1 if int(g.centre()[1] // row) % 2 == 0 else -1)))
    for gate in large + small:
        taken = partner_group(gate, gates)
        group = min((c, g) for g, c in enumerate(counts) if g != taken)[1]
        gate.group = group
        counts[group] += len(gate.flops)

    # move or swap single gates between the heaviest and lightest group
    for _ in range(10000):
        heavy = counts.index(max(counts))
        light = counts.index(min(counts))
        spread = counts[heavy] - counts[light]
        if spread <= 1:
            break
        best = None
        for gate in gates:
            if gate.group != heavy:
                continue
            for other in [None] + [g for g in gates if g.group == light]:
                step = len(gate.flops) - (len(other.flops) if other else 0)
                if partner_group(gate, gates, (other, heavy)) == light:
                    continue
                if other is not None and partner_group(other, gates, (gate, light)) == heavy:
                    continue
                if 0 < step < spread and (best is None or abs(spread - 2 * step) < abs(spread - 2 * best[2])):
                    best = (gate, other, step)
        if best is None:
            break
        gate, other, step = best
        gate.group = light
        if other is not None:
            other.group = heavy
        counts[heavy] -= step
        counts[light] += step
    if max(counts) - min(counts) > GROUP_BALANCE * max(counts):
        fail("groups %s differ by more than 1%%" % counts)
    if separate[0].group == separate[1].group:
        fail("%s and %s share group %d" % (separate[0].name, separate[1].name, separate[0].group))
    return counts


def pair_synchronisers(flops):
    """Keep each synchroniser's second stage right behind its first, so that no chain ends on a first stage."""
    seconds = set()
    for flop in flops.values():
        if not re.search(r"\.meta\$", flop.inst.getName()):
            continue
        followers = [pin.getInst().getName() for pin in loads(flop.inst.findITerm("Q").getNet())
                     if pin.getMTerm().getName() == "D" and pin.getInst().getName() in flops]
        if len(followers) != 1:
            fail("synchroniser %s drives %d flops" % (flop.inst.getName(), len(followers)))
        flop.second = flops[followers[0]]
        seconds.add(followers[0])
    return seconds


def nearest_order(units, start):
    ordered = []
    left = list(units)
    here = start
    while left:
        index = min(range(len(left)), key=lambda k: distance(here, left[k].place))
        unit = left.pop(index)
        ordered.append(unit)
        here = (unit.second or unit).place
    return ordered


# Two clk_mem gates run late against the clock's other registers once the
# tree is built, and a chain head is a port register in shift, held to
# 1.2 ns of its shift clock's mean. The read-data registers' gate gets
# delay cells after it (flow/read_return.tcl): on pass-13 read_data[10]
# headed a chain of clk_shift2 3.57 ns from that mean. The launch gate's
# tree runs along the west pad street: stage_dq_out[6] headed one of
# clk_shift3 1.29 ns from it.
DELAYED_GATES = ("u_core.u_sdram_phy.u_cg_return.u_cell", "u_core.u_sdram_phy.u_cg_launch.u_cell")


def head_candidate(unit):
    """A rising-edge clk_mem flop that is no synchroniser's first stage, and whose gate gets no delay cells, can take the scan-in."""
    return unit.gate.memory and not unit.falling and unit.second is None and unit.gate.name not in DELAYED_GATES


def give_heads(parts, scan_places, group):
    """Swap single units between a group's chains until each holds a head candidate."""
    for index, members in enumerate(parts):
        if any(head_candidate(u) for u in members):
            continue
        for other_index, other in enumerate(parts):
            spare = [u for u in other if head_candidate(u)]
            if other_index == index or len(spare) < 2:
                continue
            incoming = min(spare, key=lambda u: distance(u.place, scan_places[index]))
            outgoing = [u for u in members if u.second is None and not head_candidate(u)]
            if not outgoing:
                continue
            leaving = min(outgoing, key=lambda u: distance(u.place, incoming.place))
            other.remove(incoming)
            members.append(incoming)
            members.remove(leaving)
            other.append(leaving)
            break
        else:
            fail("group %d has no rising-edge clk_mem flop to head chain %d" % (group, group * CHAINS_PER_GROUP + index))


def order_chain(units, start):
    """Falling-edge flops lead, then runs of one gate each, gates taken west to east."""
    ordered = []
    here = start
    for falling in (True, False):
        pieces = {}
        for unit in units:
            if unit.falling == falling:
                pieces.setdefault(unit.gate.name, []).append(unit)
        for name in sorted(pieces, key=lambda n: sum(u.place[0] for u in pieces[n]) / len(pieces[n])):
            run = nearest_order(pieces[name], here)
            ordered.extend(run)
            here = (run[-1].second or run[-1]).place
    flat = []
    for unit in ordered:
        flat.append(unit)
        if unit.second is not None:
            flat.append(unit.second)
    return flat


def split_group(units, parts):
    """Cut a group's units, taken south to north by gate, into equal chains."""
    by_gate = {}
    for unit in units:
        by_gate.setdefault(unit.gate.name, []).append(unit)
    order = sorted(by_gate, key=lambda n: sum(u.place[1] for u in by_gate[n]) / len(by_gate[n]))
    sequence = []
    for name in order:
        sequence.extend(sorted(by_gate[name], key=lambda u: u.place[1]))
    total = sum(2 if u.second else 1 for u in sequence)
    chains = [[] for _ in range(parts)]
    taken = 0
    for unit in sequence:
        part = min(parts - 1, int(taken * parts / total))
        chains[part].append(unit)
        taken += 2 if unit.second else 1
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--input", required=True)
    parser.add_argument("--journal", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args([a for a in sys.argv[1:] if a != "--"])

    db = odb.dbDatabase.create()
    odb.read_db(db, args.input)
    block = db.getChip().getBlock()
    build = Builder(block)
    odb.dbDatabase.beginEco(block)

    # scan enable from its pad, qualified by test mode
    scan_en_pad = pad_of_port(block, "scan_en")
    test_mode_pad = pad_of_port(block, "test_mode")
    test_mode = test_mode_pad.findITerm("p2c").getNet()
    scan_enable = build.net("scan_enable")
    gate_and = build.inst(AND_MASTER, "u_scan_enable", location(scan_en_pad))
    connect(gate_and, "A", scan_en_pad.findITerm("p2c").getNet())
    connect(gate_and, "B", test_mode)
    connect(gate_and, "X", scan_enable)

    # phase counter outputs
    # The counter resets to 0001, and the kit's flops reset to 0, so synthesis
    # keeps bit 0 inverted. Group 0's enable is then a nor2b of Q and the scan enable.
    phase_flops = [None] * GROUPS
    for inst in block.getInsts():
        match = re.match(r"u_core\.u_shift_phase\.phase\\?\[(\d)\\?\]", inst.getName())
        if match and inst.getMaster().isSequential():
            phase_flops[int(match.group(1))] = inst
    if None in phase_flops:
        fail("shift phase flops not found")

    # Clock gates whose test enable is tied off belong to the phase counter and stay as they are.
    gates = []
    for inst in block.getInsts():
        if inst.getMaster().getName() != GATE_MASTER:
            continue
        source = driver(inst.findITerm("SCE").getNet())
        if source is not None and source.getInst().getMaster().getName().startswith("sg13g2_tie"):
            continue
        gates.append(Gate(inst))
    flops = find_flops(block, gates)

    # shift groups
    counts = assign_groups(gates, block.getDbUnitsPerMicron())
    old_enables = []
    for group in range(GROUPS):
        members = [g for g in gates if g.group == group]
        centre = (sum(g.centre()[0] for g in members) / len(members), sum(g.centre()[1] for g in members) / len(members))
        enable = build.net("scan_phase_enable[%d]" % group)
        flop = phase_flops[group]
        inverted = (group == 0) == (flop.findITerm("RESET_B") is not None)
        if inverted:
            cell = build.inst(NOR_MASTER, "u_scan_phase_enable_%d" % group, centre)
            connect(cell, "A", flop.findITerm("Q").getNet())
            connect(cell, "B_N", scan_enable)
            connect(cell, "Y", enable)
        else:
            cell = build.inst(AND_MASTER, "u_scan_phase_enable_%d" % group, centre)
            connect(cell, "A", scan_enable)
            connect(cell, "B", flop.findITerm("Q").getNet())
            connect(cell, "X", enable)
        for gate in members:
            pin = gate.inst.findITerm("SCE")
            old_enables.append(pin.getNet())
            connect(gate.inst, "SCE", enable)

        # In capture a gate passes its functional enable only in its group's
        # phase, so its AND takes the same phase bit as its SCE pin.
        # capture_open = ~scan_enable & (~test_mode | phase)
        capture_open = build.net("capture_open[%d]" % group)
        if inverted:
            cell = build.inst(AOI_MASTER, "u_capture_open_%d" % group, centre)
            connect(cell, "A1", test_mode)
            connect(cell, "A2", flop.findITerm("Q").getNet())
            connect(cell, "B1", scan_enable)
            connect(cell, "Y", capture_open)
        else:
            phase_allowed = build.net("capture_phase[%d]" % group)
            cell = build.inst(NAND_MASTER, "u_capture_phase_%d" % group, centre)
            connect(cell, "A_N", flop.findITerm("Q").getNet())
            connect(cell, "B", test_mode)
            connect(cell, "Y", phase_allowed)
            cell = build.inst(NOR_MASTER, "u_capture_open_%d" % group, centre)
            connect(cell, "A", scan_enable)
            connect(cell, "B_N", phase_allowed)
            connect(cell, "Y", capture_open)
        for gate in members:
            old_enables.append(gate.phase_and.findITerm("B").getNet())
            connect(gate.phase_and, "B", capture_open)
    swept = sweep(block, old_enables)

    # chain ends
    scan_ins = []
    scan_outs = []
    for chain in range(GROUPS * CHAINS_PER_GROUP):
        pad = pad_of_port(block, "sdram_dq[%d]" % chain)
        scan_ins.append((pad.findITerm("p2c").getNet(), location(pad)))
        out_pad = pad_of_port(block, SCAN_OUTPUTS[chain])
        mux = driver(out_pad.findITerm("c2p").getNet()).getInst()
        if mux.getMaster().getName().startswith("sg13g2_buf"):
            mux = driver(mux.findITerm("A").getNet()).getInst()
        if mux.getMaster().getName() not in MUX_MASTERS:
            fail("%s is not driven by a scan-out mux" % SCAN_OUTPUTS[chain])
        scan_outs.append(mux)

    # chains of each group, chain i in group i / 4
    seconds = pair_synchronisers(flops)
    chains = []
    # Each chain starts on a rising-edge clk_mem flop, the one nearest its
    # scan-in pad. The scan-in path then stays inside the clk_mem family
    # (sdram_clk is forwarded from clk_mem), so it is no clock-domain crossing
    # in functional mode, and no chain starts on a lockup latch fed from a pad.
    for group in range(GROUPS):
        units = [f for f in flops.values() if f.gate.group == group and f.inst.getName() not in seconds]
        parts = split_group(units, CHAINS_PER_GROUP)
        first = group * CHAINS_PER_GROUP
        give_heads(parts, [scan_ins[first + k][1] for k in range(CHAINS_PER_GROUP)], group)
        for part, members in enumerate(parts):
            chain = first + part
            head = min((u for u in members if head_candidate(u)), key=lambda u: distance(u.place, scan_ins[chain][1]))
            rest = [u for u in members if u is not head]
            chains.append([head] + order_chain(rest, head.place))

    # Registers beside the output pads keep the scan wire off their pad path.
    port_registers = set(name for name, flop in flops.items() if drives_pad(flop.inst))
    hop_limit = PORT_HOP_UM * block.getDbUnitsPerMicron()
    hops = [0]

    def port_hop(net, source, target, chain):
        if source is None or source.inst.getName() not in port_registers or distance(source.place, target) <= hop_limit:
            return net
        name = "scan_hop_%d_%d" % (chain, hops[0])
        hops[0] += 1
        buffer = build.inst(HOP_MASTER, name, source.place)
        connect(buffer, "A", net)
        net = build.net(name + "_x")
        connect(buffer, "X", net)
        return net

    # stitch
    lockups = [0] * len(chains)
    heads = 0
    wire = [0.0] * len(chains)

    def lockup(net, clock, place, chain):
        name = "scan_lockup_%d_%d" % (chain, lockups[chain])
        latch = build.inst(LOCKUP_MASTER, name, place)
        tie = build.inst(TIE_MASTER, name + "_tie", place)
        high = build.net(name + "_high")
        connect(tie, "L_HI", high)
        connect(latch, "RESET_B", high)
        connect(latch, "D", net)
        connect(latch, "GATE_N", clock)
        net = build.net(name + "_q")
        connect(latch, "Q", net)
        lockups[chain] += 1
        return net

    # With a group's clock rising at 0 and falling at 5 ns, a rising-edge flop
    # takes SCD at 0 and a falling-edge one at 5, so a falling-edge flop may
    # feed a rising-edge one of its own group directly. A latch between gates
    # holds the previous flop's bit while the next gate's edge comes, and the
    # head's latch in front of the falling-edge flops that follow it, on the
    # head's own gate too, is closed from 0 to 5 ns, so that they take the bit
    # from before the head's edge.
    for chain, members in enumerate(chains):
        net, here = scan_ins[chain]
        previous = None
        for flop in members:
            if previous is None and flop.falling:
                fail("chain %d starts on a falling-edge flop" % chain)
            elif previous is not None and ((previous.gate is not flop.gate and not (previous.falling and not flop.falling))
                                           or (flop.falling and not previous.falling)):
                net = lockup(net, previous.inst.findITerm("CLK").getNet(), previous.place, chain)
            else:
                net = port_hop(net, previous, flop.place, chain)
            connect(flop.inst, "SCD", net)
            connect(flop.inst, "SCE", scan_enable)
            wire[chain] += distance(here, flop.place)
            here = flop.place
            net = flop.inst.findITerm("Q").getNet()
            if net is None:
                net = build.net(flop.inst.getName() + "_scan")
                connect(flop.inst, "Q", net)
            previous = flop
        mux = scan_outs[chain]
        tied = mux.findITerm("A1").getNet()
        net = port_hop(net, previous, location(mux), chain)
        connect(mux, "A1", net)
        wire[chain] += distance(here, location(mux))
        swept += sweep(block, [tied])

    # report
    lines = ["Scan stitch of %s" % block.getName(), ""]
    lines.append("group  gates  scan flops  quadrants SW/SE/NW/NE")
    core = block.getCoreArea()
    middle = ((core.xMin() + core.xMax()) / 2.0, (core.yMin() + core.yMax()) / 2.0)
    for group in range(GROUPS):
        members = [f for f in flops.values() if f.gate.group == group]
        quadrants = [0] * 4
        for flop in members:
            quadrants[(flop.place[0] >= middle[0]) + 2 * (flop.place[1] >= middle[1])] += 1
        lines.append("%5d  %5d  %10d  %s" % (group, sum(1 for g in gates if g.group == group), counts[group],
                                             "/".join(str(q) for q in quadrants)))
    spread = 100.0 * (max(counts) - min(counts)) / max(counts)
    lines.append("group spread %.2f%%" % spread)
    lines.append("")
    lines.append("chain  group  scan_in         scan_out     length  lockups  falling  wire_mm")
    for chain, members in enumerate(chains):
        lines.append("%5d  %5d  %-14s  %-11s  %6d  %7d  %7d  %7.1f"
                     % (chain, chain // CHAINS_PER_GROUP, "sdram_dq[%d]" % chain, SCAN_OUTPUTS[chain],
                        len(members), lockups[chain], sum(1 for f in members if f.falling),
                        wire[chain] / block.getDbUnitsPerMicron() / 1000.0))
    lengths = [len(c) for c in chains]
    lines.append("chain spread %.2f%%, %d lockup latches (%d at chain heads), %d port hop buffers, %d scan flops, "
                 "%d cells added, %d swept"
                 % (100.0 * (max(lengths) - min(lengths)) / max(lengths), sum(lockups), heads, hops[0], sum(lengths),
                    build.created, swept))
    text = "\n".join(lines) + "\n"
    print(text)
    with open(args.report, "w") as handle:
        handle.write(text)

    if sum(lengths) != len(flops):
        fail("%d of %d scan flops stitched" % (sum(lengths), len(flops)))
    if max(lengths) - min(lengths) > 0.05 * max(lengths):
        fail("chains differ by more than 5%")
    odb.dbDatabase.endEco(block)
    odb.dbDatabase.writeEco(block, args.journal)


main()
