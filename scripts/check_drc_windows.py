"""The kit's full DRC, extra rules included, on windows cut out of the GDS.

The sign-off command leaves the kit's extra rules (sg13g2_maximal.drc) out
on a design of this size, and on the whole die they had not ended after
3.6 hours. This check cuts windows out of the final GDS and runs the kit's
run_drc.py on each, with the main deck (ihp-sg13g2.drc) and the extra rules, flat,
and without the density rules, which judge a whole die.

Windows:
- band: the strip from the die edge to REACH um inside the pads' inner edge,
  all the way round, in tiles. It holds the pads, the seal ring, the core
  ring and the supply straps, all the metal wider than the core's stripes.
- core: a row of tiles across the middle of the core, which takes in the
  SRAM columns and standard cells of both halves.

Each window is cut with a HALO around it, and a marker counts for the window
that holds its centre, so that the shapes cut at the edge of a piece make no
marker of their own. The kit's bond pad against its I/O cell breaks Pad.fR
(the sign-off command notes those and does not count them either); they are
printed, and not counted. A rule with markers is a MISS when signoff/pending
(given by --pending) has a row for it keyed drc_windows/RULE, and FAIL
otherwise. A window whose run fails or leaves no result, or a marker that
cannot be read, fails the check.

Run with the Python that has the klayout module ($PYTHON_EXE):
    $PYTHON_EXE scripts/check_drc_windows.py --gds 6_final.gds --work DIR -j 4
"""

import argparse
import concurrent.futures
import os
import re
import shutil
import subprocess
import sys
import time
import xml.etree.ElementTree as ET
from pathlib import Path

import klayout.db as db

PAD_PREFIXES = ("sg13g2_IOPad", "sg13g2_Corner")
NOT_COUNTED = {
    "Pad.fR": "the kit's bond pad against the kit's I/O cell",
    "Seal.n": "a window holds a piece of the seal ring, never a ring; the sign-off command's DRC runs this rule of "
              "the main deck on the whole die",
}


def not_counted(rule):
    """The reason a rule's markers are not counted, or None; Pad.fR has one
    rule for each metal (Pad.fR_M2 and so on)."""
    for name, reason in NOT_COUNTED.items():
        if rule == name or rule.startswith(name + "_"):
            return reason
    return None


NUMBER = r"-?\d+(?:\.\d+)?(?:e-?\d+)?"
POINT = re.compile(rf"({NUMBER}),({NUMBER})")


def parse_args():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--gds", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--topcell", default=None)
    parser.add_argument("-j", "--jobs", type=int, default=4)
    parser.add_argument("--tile", type=float, default=600.0, help="largest window side, um")
    parser.add_argument("--reach", type=float, default=200.0, help="band depth past the pads, um")
    parser.add_argument("--halo", type=float, default=40.0, help="margin cut around a window, um")
    parser.add_argument("--core-rows", type=int, default=1, help="rows of core tiles")
    parser.add_argument("--pending", default=None, help="signoff/pending, for rules listed as misses")
    parser.add_argument("--only", default=None, help="comma-separated window names, for a trial")
    parser.add_argument("--at", default=None, help="X,Y in um: only the window that holds this point")
    parser.add_argument("--timeout", type=float, default=4 * 3600.0, help="per window, s")
    parser.add_argument("--reuse", action="store_true",
                        help="read the results already in WORK for windows whose decks both ended, without running them")
    return parser.parse_args()


def read_pending(path):
    """Rows of the pending file keyed drc_windows/RULE, as {rule: reason}."""
    rows = {}
    if not path:
        return rows
    for line in Path(path).read_text().splitlines():
        key, _, reason = line.strip().partition(" ")
        if key.startswith("drc_windows/"):
            rows[key[len("drc_windows/"):]] = reason.strip()
    return rows


def split(low, high, tile):
    count = max(1, int(-(-(high - low) // tile)))
    step = (high - low) / count
    return [(low + i * step, low + (i + 1) * step) for i in range(count)]


def windows_of(layout, top, reach, tile, core_rows):
    """Named windows (x0, y0, x1, y1) in um."""
    die = top.dbbox()
    depth = 0.0
    pads = 0
    for inst in top.each_inst():
        name = inst.cell.name
        if not name.startswith(PAD_PREFIXES):
            continue
        pads += 1
        box = inst.dbbox()
        depth = max(depth, min(box.left - die.left, die.right - box.right,
                               box.bottom - die.bottom, die.top - box.top) + max(box.width(), box.height()))
    if pads == 0:
        raise SystemExit("check_drc_windows: FAIL no pad cell in the top cell")
    band = depth + reach
    # The core windows take longest, so they start first.
    windows = {}
    middle = (die.bottom + die.top) / 2
    for row in range(core_rows):
        y0 = middle - tile / 2 + (row - (core_rows - 1) / 2) * tile
        for i, (x0, x1) in enumerate(split(die.left + band, die.right - band, tile)):
            windows[f"core_{row}_{i}"] = (x0, y0, x1, y0 + tile)
    for i, (x0, x1) in enumerate(split(die.left, die.right, tile)):
        windows[f"band_south_{i}"] = (x0, die.bottom, x1, die.bottom + band)
        windows[f"band_north_{i}"] = (x0, die.top - band, x1, die.top)
    for i, (y0, y1) in enumerate(split(die.bottom + band, die.top - band, tile)):
        windows[f"band_west_{i}"] = (die.left, y0, die.left + band, y1)
        windows[f"band_east_{i}"] = (die.right - band, y0, die.right, y1)
    return band, windows


def cut(gds, topcell, name, window, halo, folder):
    layout = db.Layout()
    layout.read(gds)
    top = layout.cell(topcell) if topcell else layout.top_cell()
    x0, y0, x1, y1 = window
    box = db.DBox(x0 - halo, y0 - halo, x1 + halo, y1 + halo).to_itype(layout.dbu)
    piece = layout.clip(top.cell_index(), box)
    layout.rename_cell(piece, f"window_{name}")
    path = folder / f"{name}.gds"
    options = db.SaveLayoutOptions()
    options.select_cell(piece)
    layout.write(str(path), options)
    return path, f"window_{name}"


def placements(root, topcell):
    """{cell: [DCplxTrans into the top cell]} from the report's cell references.
    The run is flat, but a rule may still report in a cell below the top."""
    parents = {}
    for cell in root.find("cells").findall("cell"):
        name = (cell.findtext("name") or "").strip()
        refs = []
        for ref in cell.iter("ref"):
            refs.append(((ref.findtext("parent") or "").strip(), db.DCplxTrans.from_s(ref.findtext("trans") or "")))
        parents[name] = refs

    def walk(name, depth=0):
        if name == topcell:
            return [db.DCplxTrans()]
        if depth > 20 or not parents.get(name):
            raise ValueError(f"cell {name!r} has no path of references to the top cell")
        return [up * trans for parent, trans in parents[name] for up in walk(parent, depth + 1)]

    return {name: walk(name) for name in parents}


def markers(rdb, topcell):
    """(rule, x, y) for each marker, at the centre of its shapes, in the top
    cell's coordinates, once for each placement of the cell that holds it."""
    root = ET.parse(rdb).getroot()
    items = root.find("items")
    if items is None or root.find("cells") is None:
        raise ValueError(f"{rdb}: no items or cells section")
    where = placements(root, topcell)
    found = []
    for item in items.findall("item"):
        rule = (item.findtext("category") or "").strip().strip("'")
        cell = (item.findtext("cell") or "").strip()
        texts = [value.text or "" for value in item.iter("value")]
        points = [(float(a), float(b)) for text in texts for a, b in POINT.findall(text)]
        if not rule or not points or cell not in where:
            raise ValueError(f"{rdb}: marker without a rule, a shape or a known cell: {cell!r} {texts!r}")
        xs = [p[0] for p in points]
        ys = [p[1] for p in points]
        centre = db.DPoint((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2)
        for trans in where[cell]:
            point = trans * centre
            found.append((rule, point.x, point.y))
    return found


def decks_ended(run_dir):
    """The decks whose logs in run_dir end with their completion line."""
    ended = []
    for deck_name in ("main", "sg13g2_maximal"):
        logs = list(run_dir.glob(f"*_{deck_name}.log"))
        if len(logs) == 1 and re.search(r"KLayout DRC run for .* completed", logs[0].read_text(errors="replace")):
            ended.append(deck_name)
    return ended


def run_window(args, name, window, folder):
    start = time.time()
    run_dir = folder / name
    topcell = f"window_{name}"
    if args.reuse and len(decks_ended(run_dir)) == 2 and len(list(run_dir.glob("*_full.lyrdb"))) == 1:
        return read_window(run_dir, topcell, window, start, 0)
    gds, topcell = cut(args.gds, args.topcell, name, window, args.halo, folder)
    shutil.rmtree(run_dir, ignore_errors=True)
    run_dir.mkdir(parents=True, exist_ok=True)
    deck = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py"
    # One thread a window (run_drc.py's --density_thr sets every deck's
    # threads); the windows run side by side.
    command = [sys.executable, str(deck), f"--path={gds}", f"--topcell={topcell}",
               f"--run_dir={run_dir}", "--mp=1", "--density_thr=1", "--no_density", "--run_mode=flat"]
    with open(folder / f"{name}.log", "w") as log:
        try:
            done = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout,
                                  env=dict(os.environ, TMPDIR="/tmp"))
        except subprocess.TimeoutExpired:
            return name, None, f"timed out after {args.timeout:.0f} s"
    return read_window(run_dir, topcell, window, start, done.returncode)


def read_window(run_dir, topcell, window, start, code):
    """The window's counted and noted markers. run_drc.py merges the decks'
    results into one *_full.lyrdb, and each deck's log ends with a line that
    says it completed."""
    name = run_dir.name
    rdbs = sorted(run_dir.glob("*_full.lyrdb"))
    ended = decks_ended(run_dir)
    if len(rdbs) != 1 or len(ended) != 2:
        return name, None, f"exit {code}, results {[r.name for r in rdbs]}, decks ended {ended}"
    counted, noted = [], []
    x0, y0, x1, y1 = window
    try:
        for rdb in rdbs:
            for rule, x, y in markers(rdb, topcell):
                if not (x0 <= x < x1 and y0 <= y < y1):
                    continue
                (noted if not_counted(rule) else counted).append((rule, x, y))
    except (ValueError, ET.ParseError) as error:
        return name, None, f"unread result: {error}"
    return name, (counted, noted, time.time() - start), None


def main():
    sys.stdout.reconfigure(line_buffering=True)
    args = parse_args()
    if "PDK_ROOT" not in os.environ:
        raise SystemExit("check_drc_windows: FAIL PDK_ROOT is not set")
    if not Path(args.gds).is_file():
        raise SystemExit(f"check_drc_windows: FAIL no GDS at {args.gds}")
    pending = read_pending(args.pending)
    folder = Path(args.work)
    folder.mkdir(parents=True, exist_ok=True)
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.topcell) if args.topcell else layout.top_cell()
    if top is None:
        raise SystemExit("check_drc_windows: FAIL no top cell")
    band, windows = windows_of(layout, top, args.reach, args.tile, args.core_rows)
    if args.only:
        wanted = args.only.split(",")
        unknown = [name for name in wanted if name not in windows]
        if unknown:
            raise SystemExit(f"check_drc_windows: FAIL unknown windows {unknown}")
        windows = {name: windows[name] for name in wanted}
    if args.at:
        x, y = (float(value) for value in args.at.split(","))
        windows = {name: box for name, box in windows.items()
                   if box[0] <= x < box[2] and box[1] <= y < box[3]}
        if not windows:
            raise SystemExit(f"check_drc_windows: FAIL no window holds ({x}, {y})")
    top_name = top.name
    del layout
    print(f"check_drc_windows: {args.gds}, top cell {top_name}, band {band:.2f} um deep, "
          f"{len(windows)} windows, halo {args.halo} um, main deck and extra rules, no density")

    failures = 0
    counted_total = 0
    by_rule = {}
    with concurrent.futures.ProcessPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(run_window, args, name, window, folder) for name, window in windows.items()]
        for future in concurrent.futures.as_completed(futures):
            try:
                name, result, problem = future.result()
            except Exception as error:  # a crash in a window fails the check
                failures += 1
                print(f"  window crashed: {error!r}")
                continue
            x0, y0, x1, y1 = windows[name]
            where = f"({x0:.1f}, {y0:.1f}) to ({x1:.1f}, {y1:.1f})"
            if problem:
                failures += 1
                print(f"  {name} {where}: FAIL {problem}")
                continue
            counted, noted, seconds = result
            counted_total += len(counted)
            for rule, x, y in counted:
                by_rule.setdefault(rule, []).append((x, y))
            if not counted:
                state = "ok"
            elif all(rule in pending for rule, _, _ in counted):
                state = "MISS"
            else:
                state = "FAIL"
            print(f"  {name} {where}: {state}, {len(counted)} markers, {len(noted)} not counted, {seconds:.0f} s")
            noted_rules = {}
            for rule, x, y in noted:
                noted_rules.setdefault(rule, []).append((x, y))
            for rule, places in sorted(noted_rules.items()):
                print(f"    not counted: {rule}, {len(places)} markers, first at ({places[0][0]:.2f}, "
                      f"{places[0][1]:.2f}): {not_counted(rule)}")
    unlisted = 0
    for rule in sorted(by_rule):
        places = by_rule[rule]
        shown = "; ".join(f"({x:.2f}, {y:.2f})" for x, y in places[:6])
        listed = pending.get(rule)
        state = f"MISS (pending: {listed})" if listed else "FAIL"
        unlisted += 0 if listed else len(places)
        print(f"  rule {rule}: {state} {len(places)} markers, at {shown}{' ...' if len(places) > 6 else ''}")
    if failures or unlisted:
        verdict = "FAIL"
    else:
        verdict = "MISS" if counted_total else "PASS"
    print(f"check_drc_windows: {verdict} {counted_total} markers in {len(windows)} windows "
          f"({counted_total - unlisted} on rules listed in pending), {failures} windows without a result")
    return 0 if verdict in ("PASS", "MISS") else 1


if __name__ == "__main__":
    sys.exit(main())
