"""Each of the project's checks, run on broken copies of its inputs, where it must fail."""

import argparse
import concurrent.futures
import os
import re
import shutil
import signal
import subprocess
import sys
import threading
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
CONFIG = ROOT / "flow" / "config.mk"
PENDING = ROOT / "signoff" / "pending"
FUNC_SDC = ROOT / "constraints" / "func.sdc"
SHIFT_SDC = ROOT / "constraints" / "shift.sdc"


class CannotRun(Exception):
    pass


def run(command, log, timeout, env=None):
    """Run a command with its output in log; return the exit code and the output."""
    full_env = dict(os.environ, **(env or {}))
    with open(log, "w") as handle:
        try:
            process = subprocess.Popen([str(c) for c in command], cwd=ROOT, env=full_env, stdout=handle,
                                       stderr=subprocess.STDOUT, start_new_session=True)
        except FileNotFoundError:
            raise CannotRun("%s not found" % command[0])
        try:
            code = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            # The shell scripts leave their simulator behind unless the whole group goes.
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise CannotRun("timed out after %d s, see %s" % (timeout, log))
    return code, Path(log).read_text(errors="replace")


def need(path):
    if not Path(path).is_file():
        raise CannotRun("no %s" % path)


# inputs

def broken_db(args, work, fault):
    """Copy of the routed database with one fault, and the line that describes it."""
    need(args.odb)
    out = work / (fault + ".odb")
    code, text = run(["openroad", "-python", "-exit", ROOT / "tests/checks/break_db.py",
                      "--odb", args.odb, "--out", out, "--fault", fault], work / (fault + ".break.log"), 900)
    found = re.findall(r"^break_db: (.*)$", text, re.M)
    if code != 0 or not found or not out.is_file():
        raise CannotRun("break_db.py %s exited %d: %s" % (fault, code, (found or ["no description"])[-1]))
    return out, found[-1]


def without_lines(source, pattern, out):
    """Copy of a text file without the lines that match; at least one must."""
    need(source)
    kept = []
    dropped = 0
    with open(source) as handle:
        for line in handle:
            if re.search(pattern, line):
                dropped += 1
            else:
                kept.append(line)
    if not dropped:
        raise CannotRun("no line of %s matches %s" % (source, pattern))
    Path(out).write_text("".join(kept))


def with_replaced(source, pattern, replacement, out):
    """Copy of a text file with a pattern replaced; it must occur."""
    need(source)
    text = Path(source).read_text()
    changed, count = re.subn(pattern, replacement, text)
    if not count:
        raise CannotRun("no line of %s matches %s" % (source, pattern))
    Path(out).write_text(changed)


def written_netlist(odb, work):
    """The netlist of a database, as the capture check writes it."""
    need(odb)
    script = work / "write_netlist.tcl"
    out = work / "capture_netlist.v"
    script.write_text("read_db %s\nwrite_verilog -remove_cells {bondpad_70x70} %s\n" % (odb, out))
    code, text = run(["openroad", "-no_init", "-exit", script], work / "write_netlist.log", 900)
    if code != 0 or not out.is_file():
        raise CannotRun("write_verilog exited %d" % code)
    return out


def gate_phase_moved(source, out):
    """Copy of a netlist with one clock gate's capture phase taken from the next group.

    The gate's SCE pin keeps its own group, so shift is unchanged and only
    capture clocks that gate's registers in the wrong slot."""
    text = Path(source).read_text()
    instance = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+ |\S+)\s*\((.*?)\);", re.M | re.S)
    pin = re.compile(r"\.(\w+)\(([^()]*)\)")
    buffered = {}
    phase_ands = []
    for match in instance.finditer(text):
        pins = {name: net.strip() for name, net in pin.findall(match.group(3))}
        if match.group(1).startswith("sg13g2_buf_") and "X" in pins:
            buffered[pins["X"]] = pins["A"]
        elif match.group(2).strip().endswith(".u_phase_and") and "B" in pins:
            phase_ands.append((match, pins["B"]))
    for match, net in phase_ands:
        root = net
        while root in buffered:
            root = buffered[root]
        group = re.fullmatch(r"capture_open\[(\d)\]", root)
        if group is None:
            continue
        moved = "capture_open[%d]" % ((int(group.group(1)) + 1) % 4)
        ports = re.sub(r"\.B\(\s*%s\s*\)" % re.escape(net), ".B(%s)" % moved, match.group(3), count=1)
        if ports == match.group(3):
            raise CannotRun("cannot rewire %s" % match.group(2).strip())
        Path(out).write_text(text[:match.start(3)] + ports + text[match.end(3):])
        return "%s takes %s instead of %s" % (match.group(2).strip(), moved, root)
    raise CannotRun("no u_phase_and in %s reaches a capture_open net" % source)


def reset_tied_off(source, flop, out):
    """Copy of a netlist with one flop's RESET_B tied inactive."""
    need(source)
    text = Path(source).read_text()
    header = re.compile(r"^\s*sg13g2_\w+ \\%s\S*\s+\(" % re.escape(flop), re.M)
    starts = [m.end() for m in header.finditer(text)]
    if len(starts) != 1:
        raise CannotRun("%d flops named %s in %s" % (len(starts), flop, source))
    end = text.index(");", starts[0])
    ports = text[starts[0]:end]
    tied = re.sub(r"\.RESET_B\([^)]*\)", ".RESET_B(1'b1)", ports)
    if tied == ports:
        raise CannotRun("%s has no RESET_B" % flop)
    Path(out).write_text(text[:starts[0]] + tied + text[end:])


# checks

def floorplan(odb, log, pending=True, config=CONFIG):
    command = ["openroad", "-python", "-exit", "scripts/check_floorplan.py", "--odb", odb,
               "--config", config, "--stitched"]
    if pending:
        command += ["--pending", PENDING]
    return run(command, log, 900)


def hold_share(odb, log):
    return run(["openroad", "-python", "-exit", "scripts/check_hold_share.py", "--odb", odb,
                "--pending", PENDING], log, 900)


def scan_enable(odb, log, func_sdc=FUNC_SDC, shift_sdc=SHIFT_SDC):
    return run(["openroad", "-exit", "scripts/check_scan_enable.tcl"], log, 900,
               {"DATABASE": str(odb), "FUNC_SDC": str(func_sdc), "SHIFT_SDC": str(shift_sdc)})


def item_failed(item):
    return lambda text: re.search(r"^FAIL\s+%s\s" % re.escape(item), text, re.M) is not None


def enable_failed(what):
    """check_scan_enable prints a count for each item and one FAIL line for the run."""
    def judge(text):
        found = re.search(r"^check_scan_enable: %s: (\d+) of (\d+) at" % re.escape(what), text, re.M)
        return (found is not None and found.group(1) != found.group(2)
                and re.search(r"^check_scan_enable: FAIL", text, re.M) is not None)
    return judge


# cases

def floorplan_case(fault, item):
    def make(args, work):
        odb, broken = broken_db(args, work, fault)
        code, text = floorplan(odb, work / (fault + ".check.log"))
        return broken, code, text, [odb]
    return ("check_floorplan", item, make, item_failed(item))


def hold_case(fault, item):
    def make(args, work):
        odb, broken = broken_db(args, work, fault)
        code, text = hold_share(odb, work / (fault + ".check.log"))
        return broken, code, text, [odb]
    return ("check_hold_share", item, make, item_failed(item))


def utilisation(args, work):
    odb, broken = broken_db(args, work, "hold_padded")
    code, text = floorplan(odb, work / "utilisation.check.log", pending=False)
    return broken + ", run without signoff/pending, which lists utilisation", code, text, [odb]


def routing_layers(args, work):
    need(args.odb)
    config = work / "config_top_metal.mk"
    text = CONFIG.read_text()
    changed = re.sub(r"(?m)^(export MAX_ROUTING_LAYER\s*\??=\s*)Metal5\s*$", r"\1TopMetal1", text)
    if changed == text:
        raise CannotRun("no MAX_ROUTING_LAYER = Metal5 in %s" % CONFIG)
    config.write_text(changed)
    code, text = floorplan(args.odb, work / "routing_layers.check.log", config=config)
    return "flow settings with MAX_ROUTING_LAYER = TopMetal1", code, text, []


def shift_sdc_free(args, work):
    need(args.odb)
    sdc = work / "shift_no_test_mode.sdc"
    without_lines(SHIFT_SDC, r"^\s*set_case_analysis 1 \[get_ports test_mode\]", sdc)
    code, text = scan_enable(args.odb, work / "shift_sdc_free.check.log", shift_sdc=sdc)
    return "shift SDC without its test_mode case analysis", code, text, []


def shift_ports_at_gates(args, work):
    need(args.odb)
    sdc = work / "shift_ports_at_gates.sdc"
    with_replaced(SHIFT_SDC, r"set clock clk_shift\[expr \{\$chain / 4\}\]_pin", "set clock clk_shift[expr {$chain / 4}]", sdc)
    code, text = scan_enable(args.odb, work / "shift_ports_at_gates.check.log", shift_sdc=sdc)
    return "shift SDC with the scan ports on the generated group clocks", code, text, []


def func_sdc_free(args, work):
    need(args.odb)
    sdc = work / "func_no_case.sdc"
    without_lines(FUNC_SDC, r"^\s*set_case_analysis 0 \[get_ports (test_mode|scan_en)\]", sdc)
    code, text = scan_enable(args.odb, work / "func_sdc_free.check.log", func_sdc=sdc)
    return "functional SDC without its test_mode and scan_en case analysis", code, text, []


def memory_enable(args, work):
    odb, broken = broken_db(args, work, "memory_enable_high")
    code, text = scan_enable(odb, work / "memory_enable_high.check.log")
    return broken, code, text, [odb]


def reset_x(args, work):
    flop = "u_core.u_sdram_ctrl.init_step[0]$"
    netlist = work / "reset_tied.v"
    reset_tied_off(args.netlist, flop, netlist)
    code, text = run([ROOT / "scripts/check_reset_x.sh", netlist, work / "reset_x"], work / "reset_x.check.log", 1500)
    return ("RESET_B of the SDRAM controller's init_step[0] tied high", code, text,
            [netlist, work / "reset_x" / "reset.vvp"])


def scan_shift(args, work):
    need(args.scan_report)
    odb, broken = broken_db(args, work, "chain_pair_swapped")
    code, text = run([ROOT / "scripts/check_scan_shift.sh", odb, args.scan_report, work / "scan_shift"],
                     work / "scan_shift.check.log", 1800)
    return broken, code, text, [odb, work / "scan_shift" / "scan.vvp", work / "scan_shift" / "netlist.v"]


def capture_check(args, work, name, env):
    need(args.scan_report)
    return run([ROOT / "scripts/check_scan_capture.sh", args.odb, args.scan_report, work / name],
               work / (name + ".check.log"), 1800, dict(env, CAPTURE_RUNS="forced"))


def capture_wrong_phase(args, work):
    netlist = work / "gate_phase_moved.v"
    broken = gate_phase_moved(written_netlist(args.odb, work), netlist)
    code, text = capture_check(args, work, "capture_wrong_phase", {"CAPTURE_NETLIST": str(netlist)})
    folder = work / "capture_wrong_phase"
    return (broken, code, text, [netlist, work / "capture_netlist.v", folder / "capture.vvp",
                                 folder / "reference.vvp", folder / "netlist.v"])


def capture_early_scan_en(args, work):
    code, text = capture_check(args, work, "capture_early_scan_en",
                               {"CAPTURE_PLUSARGS": "+scan_en_lead_ns=5", "SCAN_EN_DELAY_NS": "8"})
    folder = work / "capture_early_scan_en"
    return ("scan_en lowered 5 ns before the capture frame, 8 ns from pin to flops", code, text,
            [folder / "capture.vvp", folder / "reference.vvp", folder / "netlist.v"])


# A TopMetal1 plate of 45 x 60 um in the west band, 300 um in from the die
# edge at half its height, where the core ring's supply straps run. It is
# wider than the 30 um that TopMetal1 may be without slits.
PLATE = (300.0, 45.0, 60.0)


def top_metal_plate(args, work):
    need(args.gds)
    gds = work / "top_metal_plate.gds"
    script = work / "top_metal_plate.py"
    depth, width, height = PLATE
    script.write_text(
        "import sys\n"
        "import klayout.db as db\n"
        "layout = db.Layout()\n"
        "layout.read(sys.argv[1])\n"
        "top = layout.top_cell()\n"
        "die = top.dbbox()\n"
        "y = (die.bottom + die.top) / 2\n"
        f"box = db.DBox(die.left + {depth}, y - {height} / 2, die.left + {depth} + {width}, y + {height} / 2)\n"
        "top.shapes(layout.layer(126, 0)).insert(box)\n"
        "layout.write(sys.argv[2])\n"
        "print('plate at %.2f %.2f' % (box.center().x, box.center().y))\n")
    code, text = run([args.python_klayout, script, args.gds, gds], work / "top_metal_plate.break.log", 900)
    found = re.findall(r"^plate at (\S+) (\S+)$", text, re.M)
    if code != 0 or not found or not gds.is_file():
        raise CannotRun("the plate was not drawn (exit %d)" % code)
    x, y = found[-1]
    code, text = run([args.python_klayout, ROOT / "scripts/check_drc_windows.py", "--gds", gds,
                      "--work", work / "drc_windows", "--at", "%s,%s" % (x, y), "-j", "1", "--pending", PENDING],
                     work / "top_metal_plate.check.log", 3600)
    return ("final GDS with a TopMetal1 plate of %g x %g um at (%s, %s)" % (width, height, x, y), code, text,
            [gds])


def plate_judge(text):
    return (re.search(r"^check_drc_windows: FAIL [1-9]", text, re.M) is not None
            and re.search(r"^  rule Slt\.c\.TM1: FAIL ", text, re.M) is not None)


def reset_judge(text):
    return (re.search(r"^RESET CHECK FAIL", text, re.M) is not None
            and re.search(r"^unknown output after reset", text, re.M) is not None)


def shift_judge(text):
    return (re.search(r"^scan shift FAIL", text, re.M) is not None
            and re.search(r"^data error: chain 15 ", text, re.M) is not None)


def wrong_phase_judge(text):
    return (re.search(r"^scan capture FAIL", text, re.M) is not None
            and re.search(r"^clock error: gate \d+ of group \d+, enable 1, pulsed 1 times", text, re.M) is not None)


# Group 0 still shifts at its capture pulse, so the data differs as well.
def early_scan_en_judge(text):
    return (re.search(r"^scan capture FAIL", text, re.M) is not None
            and re.search(r"^sequence error: clock edge at ", text, re.M) is not None
            and re.search(r"^data error: chain [0-3] ", text, re.M) is not None)


CASES = {
    "scan_shift": ("check_scan_shift", "chain 15 data", scan_shift, shift_judge),
    "capture_wrong_phase": ("check_scan_capture", "capture clock slot", capture_wrong_phase, wrong_phase_judge),
    "capture_early_scan_en": ("check_scan_capture", "scan_en quiet time", capture_early_scan_en,
                              early_scan_en_judge),
    "bank_rotated": floorplan_case("bank_rotated", "macro_rotation"),
    "bank_flipped": floorplan_case("bank_flipped", "bank_column"),
    "tag_flipped": floorplan_case("tag_flipped", "macro_orientation"),
    "macro_in_halo": floorplan_case("macro_in_halo", "macro_halo"),
    "macro_off_grid": floorplan_case("macro_off_grid", "macro_legal"),
    "cell_in_keepout": floorplan_case("cell_in_keepout", "keepout"),
    "pads_swapped": floorplan_case("pads_swapped", "pin_sides"),
    "supply_pads_swapped": floorplan_case("supply_pads_swapped", "pad_counts"),
    "core_stretched": floorplan_case("core_stretched", "core_square"),
    "utilisation": ("check_floorplan", "utilisation", utilisation, item_failed("utilisation")),
    "supply_open": floorplan_case("supply_open", "supplies"),
    "routing_layers": ("check_floorplan", "routing_layers", routing_layers, item_failed("routing_layers")),
    "top_metal_wire": floorplan_case("top_metal_wire", "signal_layers"),
    "plain_flops": floorplan_case("plain_flops", "scan_replaced"),
    "chain_cut": floorplan_case("chain_cut", "chain_balance"),
    "chain_tail_off": floorplan_case("chain_tail_off", "chain_coverage"),
    "hold_padded": hold_case("hold_padded", "hold_share"),
    "hold_misnamed": hold_case("hold_misnamed", "hold_names"),
    "shift_sdc_free": ("check_scan_enable", "shift SCE", shift_sdc_free, enable_failed("shift mode, scan flop SCE")),
    "shift_ports_at_gates": ("check_scan_enable", "scan ports at the pin", shift_ports_at_gates,
                             enable_failed("shift mode, scan port timed against its group's edges at the clk_core pin")),
    "func_sdc_free": ("check_scan_enable", "functional SCE", func_sdc_free,
                      enable_failed("functional mode, scan flop SCE")),
    "memory_enable_high": ("check_scan_enable", "SRAM memory enable", memory_enable,
                           enable_failed("shift mode, SRAM memory enable")),
    "reset_x": ("check_reset_x", "outputs after reset", reset_x, reset_judge),
    "top_metal_plate": ("check_drc_windows", "Slt.c.TM1", top_metal_plate, plate_judge),
}


def run_case(name, args, work, lock):
    check, item, make, judge = CASES[name]
    start = time.time()
    broken = name
    leftovers = []
    try:
        broken, code, text, leftovers = make(args, work)
        if judge(text) and code != 0:
            result, caught = "failed as required (exit %d)" % code, True
        elif code == 0:
            result, caught = "PASSED, not caught", False
        else:
            result, caught = "exit %d without %s named as failing" % (code, item), False
    except CannotRun as error:
        result, caught = "could not run: %s" % error, False
    except Exception as error:
        result, caught = "could not run: %s: %s" % (type(error).__name__, error), False
    if caught:
        for path in leftovers:
            Path(path).unlink(missing_ok=True)
    with lock:
        print("%-18s %-20s %s: %s [%.0f s]" % (check, item, broken, result, time.time() - start), flush=True)
    return caught


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True, help="routed database, read only")
    parser.add_argument("--netlist", required=True, help="synthesis netlist for the reset check")
    parser.add_argument("--scan-report", required=True, help="scan_chains.rpt of the stitched database")
    parser.add_argument("--gds", required=True, help="final GDS, read only")
    parser.add_argument("--python-klayout", default=os.environ.get("PYTHON_EXE", ""),
                        help="a Python with the klayout module (default $PYTHON_EXE)")
    parser.add_argument("--work", required=True)
    parser.add_argument("-j", "--jobs", type=int, default=3)
    parser.add_argument("--only", nargs="+", choices=sorted(CASES))
    args = parser.parse_args()
    args.odb = Path(args.odb).resolve()
    args.netlist = Path(args.netlist).resolve()
    args.scan_report = Path(args.scan_report).resolve()
    args.gds = Path(args.gds).resolve()

    work = Path(args.work).resolve()
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)

    # The shift and capture simulations start first because they take longest.
    names = args.only or list(CASES)
    lock = threading.Lock()
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        caught = list(pool.map(lambda name: run_case(name, args, work, lock), names))

    print("check-selftest: %d of %d bad inputs caught; logs in %s" % (sum(caught), len(caught), work))
    sys.exit(0 if all(caught) else 1)


main()
