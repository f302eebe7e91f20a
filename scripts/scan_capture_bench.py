"""Chain order, shift groups and clock gates of a stitched database, as includes for the capture testbench."""

import argparse
import re
import sys

import odb

GROUPS = 4
# The zero-delay run replaces the two flop masters and keeps the kit's latches.
SEQUENTIAL_MASTERS = ("sg13g2_sdfrbpq_1", "sg13g2_sdfrbpq_2", "sg13g2_dfrbpq_1", "sg13g2_dfrbpq_2",
                      "sg13g2_dllrq_1", "sg13g2_slgcp_1")
SCAN_OUTPUTS = (["video_r[%d]" % i for i in range(6)] + ["video_g[%d]" % i for i in range(6)]
                + ["video_b[%d]" % i for i in range(4)])


def fail(text):
    sys.exit("scan_capture_bench: " + text)


def escaped(name):
    return "\\" + name.replace("\\", "") + " "


def driver(net):
    if net is None:
        return None
    for pin in net.getITerms():
        if pin.isOutputSignal():
            return pin
    return None


def is_scan_flop(inst):
    return inst.getMaster().getName().startswith("sg13g2_sdf")


def pad_of_port(block, port):
    bterm = block.findBTerm(port)
    if bterm is None:
        fail("port %s not found" % port)
    for pin in bterm.getNet().getITerms():
        if pin.getMTerm().getName() == "pad" and pin.getInst().getMaster().getName().startswith("sg13g2_IOPad"):
            return pin.getInst()
    fail("no pad cell on port %s" % port)


def clock_source(flop):
    """The clock gate behind a flop and whether an odd number of inverters lies between."""
    falling = False
    net = flop.findITerm("CLK").getNet()
    while True:
        source = driver(net)
        if source is None:
            return None, falling
        inst = source.getInst()
        master = inst.getMaster().getName()
        if master == "sg13g2_slgcp_1":
            return inst, falling
        if master.startswith("sg13g2_inv"):
            falling = not falling
        elif not master.startswith(("sg13g2_buf", "sg13g2_dlygate")):
            return None, falling
        net = inst.findITerm("A").getNet()


def phase_of(gate, phase_flops):
    """The phase flops that reach a gate's SCE pin, which set its shift group."""
    found = set()
    waiting = [gate.findITerm("SCE").getNet()]
    seen = set()
    while waiting:
        net = waiting.pop()
        if net is None or net.getName() in seen:
            continue
        seen.add(net.getName())
        source = driver(net)
        if source is None:
            continue
        inst = source.getInst()
        if inst.getName() in phase_flops:
            found.add(phase_flops[inst.getName()])
            continue
        master = inst.getMaster()
        if master.isSequential() or master.isBlock() or master.getName().startswith("sg13g2_IOPad"):
            continue
        waiting.extend(pin.getNet() for pin in inst.getITerms() if pin.isInputSignal())
    return found


def previous_element(net, scan_in):
    """Walk back from a scan-data net through buffers, hold cells and lockup latches to the flop or pad before it."""
    while True:
        if net is None:
            return None
        if net.getName() == scan_in.getName():
            return "scan_in"
        source = driver(net)
        if source is None:
            return None
        inst = source.getInst()
        master = inst.getMaster().getName()
        if is_scan_flop(inst):
            return inst
        if master.startswith(("sg13g2_buf", "sg13g2_dlygate")):
            net = inst.findITerm("A").getNet()
        elif master == "sg13g2_dllrq_1":
            net = inst.findITerm("D").getNet()
        else:
            fail("scan path through %s (%s)" % (inst.getName(), master))


def trace_chain(block, chain):
    """Flops of one chain, from its scan input to its scan output."""
    scan_in = pad_of_port(block, "sdram_dq[%d]" % chain).findITerm("p2c").getNet()
    out_pad = pad_of_port(block, SCAN_OUTPUTS[chain])
    mux = driver(out_pad.findITerm("c2p").getNet()).getInst()
    while mux.getMaster().getName().startswith("sg13g2_buf"):
        mux = driver(mux.findITerm("A").getNet()).getInst()
    if not mux.getMaster().getName().startswith("sg13g2_mux2"):
        fail("%s is not driven by a scan-out mux" % SCAN_OUTPUTS[chain])
    flops = []
    element = previous_element(mux.findITerm("A1").getNet(), scan_in)
    while element != "scan_in":
        if element is None:
            fail("chain %d is broken after %d flops from its output" % (chain, len(flops)))
        flops.append(element)
        if len(flops) > 100000:
            fail("chain %d loops" % chain)
        element = previous_element(element.findITerm("SCD").getNet(), scan_in)
    flops.reverse()
    return flops


def read_lengths(path):
    lengths = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*(\d+)\s+(\d+)\s+sdram_dq\[\d+\]\s+\S+\s+(\d+)\s", line)
            if match:
                lengths[int(match.group(1))] = int(match.group(3))
    if sorted(lengths) != list(range(16)):
        fail("%s lists chains %s, 0 to 15 expected" % (path, sorted(lengths)))
    return [lengths[i] for i in range(16)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--out", required=True, help="folder for capture_sizes.svh and capture_design.svh")
    args = parser.parse_args([a for a in sys.argv[1:] if a != "--"])

    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    lengths = read_lengths(args.report)

    others = sorted(set(inst.getMaster().getName() for inst in block.getInsts()
                        if inst.getMaster().isSequential() and not inst.getMaster().isBlock()
                        and inst.getMaster().getName() not in SEQUENTIAL_MASTERS))
    if others:
        fail("sequential cells without a zero-delay model: %s" % " ".join(others))

    phase_flops = {}
    for inst in block.getInsts():
        match = re.match(r"u_core\.u_shift_phase\.phase\\?\[(\d)\\?\]", inst.getName())
        if match and inst.getMaster().isSequential():
            phase_flops[inst.getName()] = int(match.group(1))
    if sorted(phase_flops.values()) != list(range(GROUPS)):
        fail("shift phase flops not found")

    # gates, each in the group of the phase bit at its SCE pin
    gates = []
    gate_group = {}
    for inst in block.getInsts():
        if inst.getMaster().getName() != "sg13g2_slgcp_1":
            continue
        found = phase_of(inst, phase_flops)
        if len(found) == 1:
            gate_group[inst.getName()] = found.pop()
            gates.append(inst)
    gate_index = {gate.getName(): index for index, gate in enumerate(gates)}

    # chains
    chains = [trace_chain(block, chain) for chain in range(len(lengths))]
    traced = [len(flops) for flops in chains]
    if traced != lengths:
        fail("chain lengths %s traced, %s in the stitch report" % (traced, lengths))
    flops = []
    for chain, members in enumerate(chains):
        for position, inst in enumerate(members):
            gate, falling = clock_source(inst)
            if gate is None or gate.getName() not in gate_group:
                fail("scan flop %s has no phased clock gate" % inst.getName())
            flops.append((inst.getName(), chain, position, gate_group[gate.getName()], falling,
                          gate_index[gate.getName()]))
    every = sum(1 for inst in block.getInsts() if is_scan_flop(inst))
    if len(flops) != every:
        fail("%d of %d scan flops on the chains" % (len(flops), every))

    with open(args.out + "/capture_sizes.svh", "w") as handle:
        handle.write("localparam int SCAN_FLOPS = %d;\n" % len(flops))
        handle.write("localparam int MAX_LENGTH = %d;\n" % max(lengths))
        handle.write("localparam int GATES = %d;\n" % len(gates))

    lines = ["initial begin"]
    for chain, length in enumerate(lengths):
        lines.append("  chain_length[%d] = %d;" % (chain, length))
    for index, (name, chain, position, group, falling, gate) in enumerate(flops):
        lines.append("  flop_chain[%d] = %d; flop_position[%d] = %d; flop_slot[%d] = %d; flop_gate[%d] = %d;"
                     % (index, chain, index, position, index, 2 * group + (1 if falling else 0), index, gate))
    for index, gate in enumerate(gates):
        lines.append("  gate_group[%d] = %d;" % (index, gate_group[gate.getName()]))
    lines.append("end")
    lines.append("")

    # functional enables, at the A pin of the AND in front of each gate's GATE pin
    for index, gate in enumerate(gates):
        phase_and = escaped(gate.getName().rsplit(".", 1)[0] + ".u_phase_and")
        lines.append("assign gate_enable[%d] = dut.%s.A;" % (index, phase_and))
    lines.append("")
    # The enable net may be a flop's output on a chain, so the AND's output is
    # forced to its phase input instead, which is an enable of 1.
    lines.append("task automatic force_enables;")
    for gate in gates:
        phase_and = escaped(gate.getName().rsplit(".", 1)[0] + ".u_phase_and")
        lines.append("  force dut.%s.X = dut.%s.B;" % (phase_and, phase_and))
    lines.append("endtask")
    lines.append("")

    for index, (name, chain, position, group, falling, gate) in enumerate(flops):
        lines.append("always @(posedge dut.%s.CLK) note_edge(%d);" % (escaped(name), index))
    for index, gate in enumerate(gates):
        lines.append("always @(posedge dut.%s.GCLK) note_gate_edge(%d);" % (escaped(gate.getName()), index))
    lines.append("")

    # The zero-delay run loads and reads the flops directly.
    lines.append("`ifdef ZERO_DELAY")
    lines.append("task automatic load_flops;")
    for index, (name, chain, position, group, falling, gate) in enumerate(flops):
        lines.append("  dut.%s.u_scan.u_flop.state = pattern[%d][%d];" % (escaped(name), chain, position))
    lines.append("endtask")
    lines.append("")
    lines.append("task automatic read_flops;")
    for index, (name, chain, position, group, falling, gate) in enumerate(flops):
        lines.append("  captured[%d][%d] = dut.%s.u_scan.u_flop.state;" % (chain, position, escaped(name)))
    lines.append("endtask")
    lines.append("`endif")
    with open(args.out + "/capture_design.svh", "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("scan_capture_bench: %d chains traced, %d scan flops, %d phased clock gates"
          % (len(chains), len(flops), len(gates)))


main()
