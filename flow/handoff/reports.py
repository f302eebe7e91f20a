"""Timing and IR drop reports for the hand-off, read from the sign-off runs' output.

    python3 flow/handoff/reports.py --config signoff/fbd_chip.toml --signoff build/signoff \
        --odb FINAL_ODB --gds FINAL_GDS --out build/handoff/reports

Exits 1 when an expected file, report section or figure is missing, or when the sign-off
runs judged other files than the ones handed over.
"""

import argparse
import fnmatch
import hashlib
import json
import os
import re
import sys
import tomllib

# sign-off runs that measured power and IR drop, by mode
POWER_RUNS = {"func": "fbd_chip", "shift": "fbd_chip-shift"}
TIMING_RUN = "fbd_chip"


class Missing(Exception):
    pass


def need(condition, message):
    if not condition:
        raise Missing(message)


def read_text(path):
    need(os.path.isfile(path), "missing " + path)
    with open(path) as handle:
        return handle.read()


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 24), b""):
            digest.update(block)
    return digest.hexdigest()


def load_config(path):
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    includes = config.get("include", [])
    for include in [includes] if isinstance(includes, str) else includes:
        with open(include, "rb") as handle:
            for key, value in tomllib.load(handle).items():
                if isinstance(value, list) and isinstance(config.get(key), list):
                    config[key] = value + config[key]
                elif isinstance(value, dict) and isinstance(config.get(key), dict):
                    config[key] = {**value, **config[key]}
                else:
                    config.setdefault(key, value)
    return config


def load_report(folder):
    report = json.loads(read_text(os.path.join(folder, "report.json")))
    need(report.get("checks"), "no checks in %s/report.json" % folder)
    return report


def check_inputs(report, name, paths):
    """The run must have judged exactly these files."""
    for path in paths:
        need(path in report["inputs"], "the %s run did not read %s" % (name, path))
        need(os.path.isfile(path), "missing " + path)
        if sha256(path) != report["inputs"][path]:
            raise Missing("%s differs from the file that the %s run judged" % (path, name))


def item(report, check, name):
    need(check in report["checks"], "no %s check in the %s run" % (check, report["name"]))
    for entry in report["checks"][check]["items"]:
        if entry["name"] == name:
            return entry
    raise Missing("no %s item %s in the %s run" % (check, name, report["name"]))


def worst_by_group(path):
    """Worst slack of each path group in a report_checks listing."""
    worst = {}
    group = None
    for line in read_text(path).splitlines():
        found = re.match(r"Path Group: (.+)", line)
        if found:
            group = found.group(1).strip()
        found = re.match(r"\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", line)
        if found:
            need(group is not None, "slack without a path group in " + path)
            worst[group] = min(worst.get(group, float("inf")), float(found.group(1)))
            group = None
    need(worst, "no paths in " + path)
    return worst


def port_slacks(path, ports):
    """Worst setup and hold of each port's paths, from the sign-off's endpoint list."""
    slacks = {}
    rows = 0
    with open(path) as handle:
        for line in handle:
            if not line.startswith("slack\t"):
                continue
            rows += 1
            _, side, role, top_level, slack, endpoint, startpoint = line.rstrip("\n").split("\t")[:7]
            if top_level == "1" and endpoint in ports:
                key = (endpoint, "out", side)
            elif startpoint in ports:
                key = (startpoint, "in", side)
            else:
                continue
            slacks[key] = min(slacks.get(key, float("inf")), float(slack))
    need(rows, "no endpoint slacks in " + path)
    return slacks


def fmt(value):
    return "-" if value is None else "%.3f" % value


def timing_report(config, run, mode, corners, ports, database):
    folder = os.path.join(run, "timing", mode)
    report = load_report(run)
    budgets = [entry for entry in config["timing"]["port"] if mode in entry.get("modes", [mode])]
    lines = ["fbd_chip, mode %s: timing at sign-off, whose whole run gave SIGNOFF %s" % (mode, report["verdict"]),
             database, ""]
    for corner in corners:
        here = os.path.join(folder, corner)
        setup = worst_by_group(os.path.join(here, "setup.rpt"))
        hold = worst_by_group(os.path.join(here, "hold.rpt"))
        lines.append("Corner %s" % corner)
        for kind in ("setup", "hold", "output_setup", "output_hold"):
            try:
                entry = item(report, "slack", "%s/%s/%s" % (kind, mode, corner))
            except Missing:
                # The sign-off run gives capture mode no output hold item (pass-13);
                # the excerpt says so rather than leave the line out.
                if not kind.startswith("output_"):
                    raise
                lines.append("  %-12s NONE  the sign-off run has no %s item for %s at %s" % (kind, kind, mode, corner))
                continue
            lines.append("  %-12s %s  %s" % (kind, entry["status"].upper(), entry["text"]))
        lines += ["", "  %-16s %9s %9s" % ("path group", "setup", "hold")]
        for group in sorted(set(setup) | set(hold)):
            lines.append("  %-16s %9s %9s" % (group, fmt(setup.get(group)), fmt(hold.get(group))))

        slacks = port_slacks(os.path.join(here, "sta.tsv"), ports)
        lines += ["", "  %-12s %5s %12s %12s %9s %9s %9s %9s" % (
            "ports", "count", "input min/max", "output min/max", "in setup", "in hold", "out setup", "out hold")]
        for budget in budgets:
            names = budget["name"] if isinstance(budget["name"], list) else [budget["name"]]
            members = [port for port in ports if any(fnmatch.fnmatchcase(port, name) for name in names)]
            need(members, "no port matches %s" % names)

            def worst(direction, side):
                values = [slacks[(port, direction, side)] for port in members if (port, direction, side) in slacks]
                return min(values) if values else None

            window = lambda pair: "%g / %g" % tuple(pair) if pair else "-"
            lines.append("  %-12s %5d %12s %12s %9s %9s %9s %9s" % (
                ",".join(names), len(members), window(budget.get("input_ns")), window(budget.get("output_ns")),
                fmt(worst("in", "max")), fmt(worst("in", "min")), fmt(worst("out", "max")), fmt(worst("out", "min"))))
        lines.append("")
    lines.append("Slacks in ns. A path group's slack is its worst path in the sign-off run's report_checks,")
    lines.append("where asynchronous holds recovery and removal and path delay the set_max_delay bounds.")
    lines.append("A port's slack is the worst path that starts or ends at it, among each endpoint's worst path.")
    return "\n".join(lines) + "\n"


def ir_report(config, signoff, database):
    limit = config["limits"]["ir_drop_pct"]
    lines = ["fbd_chip: static IR drop at sign-off, at most %g%% per rail at each mode's workload power" % limit,
             "(2% at 1.25 times its peak), with the supplies ideal at the five VDD and five VSS core pads",
             database, ""]
    for mode, name in POWER_RUNS.items():
        report = load_report(os.path.join(signoff, name))
        power = item(report, "power", "total")
        lines.append("Mode %s, %s" % (mode, power["text"]))
        for rail in ("VDD", "VSS"):
            drop = item(report, "ir", "drop/" + rail)
            lines.append("  %-4s %-5s %s" % (rail, drop["status"].upper(), drop["text"]))
        lines.append("")
    lines.append("The pads' own current and the IOVDD and IOVSS rails are not part of the analysis.")
    return "\n".join(lines) + "\n"


parser = argparse.ArgumentParser()
parser.add_argument("--config", required=True)
parser.add_argument("--signoff", required=True)
parser.add_argument("--odb", required=True)
parser.add_argument("--gds", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

try:
    config = load_config(args.config)
    modes = {mode["name"]: mode["sdc"] for mode in config["mode"]}
    corners = [corner["name"] for corner in config["corner"]]
    need("func" in modes and "shift" in modes, "%s lists no func or shift mode" % args.config)

    timing_run = os.path.join(args.signoff, TIMING_RUN)
    report = load_report(timing_run)
    check_inputs(report, TIMING_RUN, [args.odb, args.gds] + [sdc for files in modes.values() for sdc in files])
    shift_run = load_report(os.path.join(args.signoff, POWER_RUNS["shift"]))
    check_inputs(shift_run, POWER_RUNS["shift"], [args.odb])

    # signal ports, from the endpoint list's port rows
    ports = set()
    for line in read_text(os.path.join(timing_run, "timing", "func", corners[0], "sta.tsv")).splitlines():
        if line.startswith("port\t"):
            ports.add(line.split("\t")[1])
    need(ports, "no ports in the func timing of " + corners[0])

    database = "database %s, sha256 %s" % (args.odb, report["inputs"][args.odb][:16])
    os.makedirs(args.out, exist_ok=True)
    for mode in modes:
        with open(os.path.join(args.out, "timing_%s.txt" % mode), "w") as handle:
            handle.write(timing_report(config, timing_run, mode, corners, ports, database))
    with open(os.path.join(args.out, "ir_drop.txt"), "w") as handle:
        handle.write(ir_report(config, args.signoff, database))
except (Missing, KeyError, ValueError) as error:
    print("reports: %s" % error, file=sys.stderr)
    sys.exit(1)

print("reports: modes %s at %s, IR drop of %s" % (" ".join(modes), " ".join(corners), " ".join(POWER_RUNS)))
