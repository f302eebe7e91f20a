"""Chain lengths, clock gates and scan flops of a stitched database, as an include for the shift testbench."""

import argparse
import re
import sys

import odb


def escaped(name):
    return "\\" + name.replace("\\", "") + " "


def driver(net):
    for pin in net.getITerms():
        if pin.isOutputSignal():
            return pin
    return None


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
    """Walk back from the gate's test enable to the one phase flop that feeds it."""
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


def read_lengths(path):
    lengths = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*(\d+)\s+(\d+)\s+sdram_dq\[\d+\]\s+\S+\s+(\d+)\s", line)
            if match:
                lengths[int(match.group(1))] = int(match.group(3))
    if sorted(lengths) != list(range(16)):
        sys.exit("scan_shift_bench: %s lists chains %s, 0 to 15 expected" % (path, sorted(lengths)))
    return [lengths[i] for i in range(16)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--out", required=True, help="folder for scan_sizes.svh and scan_design.svh")
    args = parser.parse_args([a for a in sys.argv[1:] if a != "--"])

    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    lengths = read_lengths(args.report)

    phase_flops = {}
    for inst in block.getInsts():
        match = re.match(r"u_core\.u_shift_phase\.phase\\?\[(\d)\\?\]", inst.getName())
        if match and inst.getMaster().isSequential():
            phase_flops[inst.getName()] = int(match.group(1))

    gates = [i for i in block.getInsts() if i.getMaster().getName() == "sg13g2_slgcp_1"]
    gate_phase = {}
    for gate in gates:
        found = phase_of(gate, phase_flops)
        if len(found) == 1:
            gate_phase[gate.getName()] = found.pop()

    flops = []
    problems = []
    for inst in block.getInsts():
        if not inst.getMaster().getName().startswith("sg13g2_sdf"):
            continue
        gate, falling = clock_source(inst)
        if gate is None or gate.getName() not in gate_phase:
            problems.append(inst.getName())
            continue
        flops.append((inst.getName(), gate_phase[gate.getName()], falling))
    if problems:
        sys.exit("scan_shift_bench: %d scan flops without a phased clock gate, first %s" % (len(problems), problems[0]))

    # Every chain is shifted through twice over, so that each flop's bit is seen at the output.
    with open(args.out + "/scan_sizes.svh", "w") as handle:
        handle.write("localparam int SCAN_FLOPS = %d;\n" % len(flops))
        handle.write("localparam int SHIFTS = %d;\n" % (2 * max(lengths) + 8))

    lines = ["initial begin"]
    for chain, length in enumerate(lengths):
        lines.append("  chain_length[%d] = %d;" % (chain, length))
    for index, (name, group, falling) in enumerate(flops):
        lines.append("  flop_slot[%d] = %d;" % (index, 2 * group + (1 if falling else 0)))
    lines.append("end")
    lines.append("")

    # With its functional enable at 1 a clock_gate wrapper drives GATE with ~scan_en,
    # which is 0 for the whole of shift.
    lines.append("task automatic force_enables;")
    for gate in gates:
        if gate.getName() in gate_phase:
            lines.append("  force dut.%s.GATE = 1'b0;" % escaped(gate.getName()))
    lines.append("endtask")
    lines.append("")

    for index, (name, group, falling) in enumerate(flops):
        lines.append("always @(posedge dut.%s.CLK) note_edge(%d);" % (escaped(name), index))
    with open(args.out + "/scan_design.svh", "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("scan_shift_bench: %d chains, %d scan flops, %d phased clock gates"
          % (len(lengths), len(flops), len(gate_phase)))


main()
