# Extra design rules in windows of the chip GDS
#
# On a die of this size the sign-off leaves the kit's extra rules out, and it takes the kit's pads and bond
# pads as black boxes. This check cuts windows where the pad ring, the supply ring, the straps between them,
# the seal ring and the fill meet, and runs the kit's KLayout DRC with every rule on each window: the main
# rules, the extra rules and the recommended ones, without density (which needs the whole die). It also runs
# the project's rule for the space beside wide TopMetal2 lines (wide_space.drc) on the whole GDS, since the
# kit's own TM2.bR rule reported nothing on two supply rings 3 um apart.
#
# Windows: every core supply pad (sg13g2_IOPadVdd and sg13g2_IOPadVss) and the first and last pad of each
# side, each from the die edge to past the supply ring; the four die corners; the four corners of the
# supply ring; and the middle of the core.
#
# Cutting a window cuts the shapes and cells that cross its edges, which breaks rules that the chip does
# not break. So a marker counts where it lies in a cell that the cut left whole, or in the window's own
# shapes at least EDGE_UM inside its edges. A fault inside a cut cell is left to the other windows and to
# the sign-off's main rules.
#
# The kit's recommended pad rules (Pad.*R) fail on the bond pad cell against the kit's I/O cell: TopVia2 under
# the pad opening (Pad.kR), the I/O cell's Activ 8.1 um from the opening (Pad.d1R) and the metal where the two
# cells meet (Pad.fR_*). Their markers inside a bond pad cell or within BOND_PAD_UM of one are printed and
# counted apart as noted, and do not fail the check; any other pad marker fails it.

import argparse
import concurrent.futures
import os
import subprocess
import sys

import klayout.db as db
import klayout.rdb as rdb

EDGE_UM = 3.0
# the kit's recommended metal exit length beside a pad opening (Pad.fR) is 7 um
BOND_PAD_UM = 7.5
BOND_PAD_PREFIX = "bondpad"
SUPPLY_PADS = ("sg13g2_IOPadVdd", "sg13g2_IOPadVss")
PAD_PREFIX = "sg13g2_IOPad"
CORNER_CELL = "sg13g2_Corner"
# how far a pad window reaches past the pad's core-facing edge, and its margin along the pad
REACH_UM = 70.0
ALONG_UM = 10.0
CORNER_UM = 150.0
RING_CORNER_UM = 120.0
CORE_UM = 150.0
HERE = os.path.dirname(os.path.abspath(__file__))


class CheckFailed(Exception):
    pass


def arguments():
    parser = argparse.ArgumentParser(description="run the kit's full DRC in windows of the chip GDS")
    parser.add_argument("gds", help="chip GDS")
    parser.add_argument("--top", default="sibillini_chip")
    parser.add_argument("--out", required=True, help="folder for windows, reports and the summary")
    parser.add_argument("--workers", type=int, default=8, help="windows run at once")
    parser.add_argument("--threads", type=int, default=2, help="threads of each window's run")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each run")
    parser.add_argument("--kit-drc", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                                                          "ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py"))
    return parser.parse_args()


def pad_window(box, die):
    """A pad's window from the die edge past the supply ring, for the side that the pad stands on."""
    reach, along = REACH_UM, ALONG_UM
    distances = {"west": box.left - die.left, "east": die.right - box.right,
                 "south": box.bottom - die.bottom, "north": die.top - box.top}
    side = min(distances, key=distances.get)
    if side == "west":
        return db.DBox(die.left, box.bottom - along, box.right + reach, box.top + along)
    if side == "east":
        return db.DBox(box.left - reach, box.bottom - along, die.right, box.top + along)
    if side == "south":
        return db.DBox(box.left - along, die.bottom, box.right + along, box.top + reach)
    return db.DBox(box.left - along, box.bottom - reach, box.right + along, die.top)


def windows_of(layout, top):
    die = top.dbbox()
    pads, corners, bond_pads = [], [], []
    for instance in top.each_inst():
        name = instance.cell.name
        if name.startswith(BOND_PAD_PREFIX):
            bond_pads.append(instance.dbbox().enlarged(BOND_PAD_UM, BOND_PAD_UM))
        elif name.startswith(PAD_PREFIX):
            pads.append((name, instance.dbbox()))
        elif name == CORNER_CELL:
            corners.append(instance.dbbox())
    if not pads or len(corners) != 4:
        raise CheckFailed(f"{len(pads)} pads and {len(corners)} corner cells in {top.name}, pads and 4 corners expected")

    windows = []
    supply = [(name, box) for name, box in pads if name in SUPPLY_PADS]
    if not supply:
        raise CheckFailed(f"no core supply pad ({', '.join(SUPPLY_PADS)}) in {top.name}")
    for index, (name, box) in enumerate(supply):
        windows.append((f"supply_{index:02d}", pad_window(box, die)))

    # first and last pad of each side
    sides = {}
    for name, box in pads:
        window = pad_window(box, die)
        vertical = window.width() > window.height()
        key = ("west" if window.left == die.left else "east") if vertical else \
              ("south" if window.bottom == die.bottom else "north")
        sides.setdefault(key, []).append((box.center().y if vertical else box.center().x, window))
    for side, entries in sorted(sides.items()):
        entries.sort(key=lambda entry: entry[0])
        windows.append((f"{side}_first", entries[0][1]))
        windows.append((f"{side}_last", entries[-1][1]))

    # die corners, and the supply ring's corners just inside each corner cell
    half = RING_CORNER_UM / 2.0
    for index, box in enumerate(sorted(corners, key=lambda box: (box.left, box.bottom))):
        x = die.left if box.left - die.left < die.right - box.right else die.right - CORNER_UM
        y = die.bottom if box.bottom - die.bottom < die.top - box.top else die.top - CORNER_UM
        windows.append((f"die_corner_{index}", db.DBox(x, y, x + CORNER_UM, y + CORNER_UM)))
        inner_x = box.right if x == die.left else box.left
        inner_y = box.top if y == die.bottom else box.bottom
        step_x = half if x == die.left else -half
        step_y = half if y == die.bottom else -half
        windows.append((f"ring_corner_{index}", db.DBox(inner_x + step_x - half, inner_y + step_y - half,
                                                         inner_x + step_x + half, inner_y + step_y + half)))
    center = die.center()
    windows.append(("core_middle", db.DBox(center.x - CORE_UM / 2, center.y - CORE_UM / 2,
                                           center.x + CORE_UM / 2, center.y + CORE_UM / 2)))

    # a pad that is both a supply pad and the first or last of its side is cut once
    unique = []
    for name, box in windows:
        if all(box != other for _, other in unique):
            unique.append((name, box))
    return unique, bond_pads


def cut(layout, top, name, box, folder):
    index = layout.clip(top.cell_index(), box.to_itype(layout.dbu))
    layout.cell(index).name = f"window_{name}"
    options = db.SaveLayoutOptions()
    options.add_cell(index)
    path = os.path.join(folder, f"{name}.gds")
    layout.write(path, options)
    return path


def run_window(kit_drc, path, name, timeout, threads):
    """Run the kit's rules on a window, and once more if the first run fails, saying so."""
    name, report, error = run_window_once(kit_drc, path, name, timeout, threads)
    if error is None:
        return name, report, None
    print(f"drc_windows: {name}: first run failed ({error}), running it again", flush=True)
    name, report, second = run_window_once(kit_drc, path, name, timeout, threads)
    return name, report, None if second is None else f"failed twice: {error}; then {second}"


def run_window_once(kit_drc, path, name, timeout, threads):
    run_dir = os.path.join(os.path.dirname(path), name)
    if os.path.isdir(run_dir):
        for entry in os.listdir(run_dir):
            os.remove(os.path.join(run_dir, entry))
    os.makedirs(run_dir, exist_ok=True)
    log = os.path.join(run_dir, "run.log")
    command = [sys.executable, kit_drc, f"--path={path}", f"--topcell=window_{name}", f"--run_dir={run_dir}",
               "--no_density", "--mp=1", f"--density_thr={threads}"]
    with open(log, "w") as stream:
        try:
            status = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout,
                                    check=False).returncode
        except subprocess.TimeoutExpired:
            return name, None, f"timed out after {timeout} s"
    if "Traceback" in open(log, errors="replace").read():
        return name, None, f"the kit's runner stopped (exit {status}); see {log}"
    report = os.path.join(run_dir, f"{name}_window_{name}_full.lyrdb")
    if not os.path.exists(report):
        return name, None, f"no report {report}; see {log}"
    text = open(log, errors="replace").read()
    for deck in ("main", "sg13g2_maximal"):
        if not os.path.exists(os.path.join(run_dir, f"{name}_window_{name}_{deck}.log")):
            return name, None, f"the {deck} rules did not run; see {log}"
    if "Total DRC Run time" not in text:
        return name, None, f"the run did not finish; see {log}"
    return name, report, None


def item_boxes(item):
    boxes = []
    for value in item.each_value():
        for kind in ("polygon", "edge_pair", "box", "edge"):
            if getattr(value, "is_" + kind)():
                boxes.append(getattr(value, kind)().bbox())
    return boxes


def recommended_pad_rule(rule):
    return rule.startswith("Pad.") and (rule.endswith("R") or "R_" in rule)


def count_markers(report, window, top_name, bond_pads):
    """Markers by rule that the cut cannot have made, with the first place of each, and apart from them the
    recommended pad rules' markers at the bond pads."""
    database = rdb.ReportDatabase()
    database.load(report)
    inner = window.enlarged(-EDGE_UM, -EDGE_UM)
    counts, places, noted, artifacts = {}, {}, {}, 0
    for item in database.each_item():
        rule = database.category_by_id(item.category_id()).name()
        cell = database.cell_by_id(item.cell_id()).name()
        if "$" in cell:
            artifacts += 1
            continue
        if cell == top_name:
            boxes = item_boxes(item)
            if not boxes:
                raise CheckFailed(f"{report}: a {rule} marker without a shape")
            if not all(inner.contains(box.p1) and inner.contains(box.p2) for box in boxes):
                artifacts += 1
                continue
            at_bond_pad = all(any(pad.contains(box.p1) and pad.contains(box.p2) for pad in bond_pads) for box in boxes)
            place = f"({boxes[0].center().x:.2f}, {boxes[0].center().y:.2f})"
        else:
            at_bond_pad = cell.startswith(BOND_PAD_PREFIX)
            place = f"in cell {cell}"
        if recommended_pad_rule(rule) and at_bond_pad:
            noted[rule] = noted.get(rule, 0) + 1
            continue
        counts[rule] = counts.get(rule, 0) + 1
        places.setdefault(rule, place)
    return counts, places, noted, artifacts


def main():
    options = arguments()
    os.makedirs(options.out, exist_ok=True)
    if not os.path.exists(options.gds):
        raise CheckFailed(f"missing input {options.gds}")
    if not os.path.exists(options.kit_drc):
        raise CheckFailed(f"missing kit DRC runner {options.kit_drc}")
    layout = db.Layout()
    layout.read(options.gds)
    top = layout.cell(options.top)
    if top is None:
        raise CheckFailed(f"no cell {options.top} in {options.gds}")
    windows, bond_pads = windows_of(layout, top)
    paths = {name: (cut(layout, top, name, box, options.out), box) for name, box in windows}
    print(f"drc_windows: {len(windows)} windows of {options.gds}")

    # the project's wide-space rule on the whole GDS
    wide_report = os.path.abspath(os.path.join(options.out, "wide_space.lyrdb"))
    if os.path.exists(wide_report):
        os.remove(wide_report)
    wide = subprocess.run(["klayout", "-b", "-r", os.path.join(HERE, "wide_space.drc"),
                           "-rd", f"input={os.path.abspath(options.gds)}", "-rd", f"top_cell={options.top}",
                           "-rd", f"report={wide_report}"], capture_output=True, text=True, timeout=options.timeout)
    if wide.returncode != 0 or not os.path.exists(wide_report):
        raise CheckFailed(f"wide_space.drc failed (exit {wide.returncode}): {wide.stderr[-500:]}")

    failures = []
    rows = []
    with concurrent.futures.ThreadPoolExecutor(options.workers) as pool:
        jobs = [pool.submit(run_window, options.kit_drc, path, name, options.timeout, options.threads) for name, (path, _) in paths.items()]
        for job in concurrent.futures.as_completed(jobs):
            name, report, error = job.result()
            if error:
                failures.append(f"{name}: {error}")
                continue
            counts, places, noted, artifacts = count_markers(report, paths[name][1], f"window_{name}", bond_pads)
            rows.append((name, counts, places, noted, artifacts))

    wide_counts, wide_places, _, _ = count_markers(wide_report, top.dbbox().enlarged(EDGE_UM, EDGE_UM), options.top, [])
    rows.append(("whole die, wide_space.drc", wide_counts, wide_places, {}, 0))
    noted_total = {}
    with open(os.path.join(options.out, "summary.txt"), "w") as summary:
        for name, counts, places, noted, artifacts in sorted(rows):
            text = ", ".join(f"{rule} {count} at {places[rule]}" for rule, count in sorted(counts.items())) or "none"
            noted_text = ", ".join(f"{rule} {count}" for rule, count in sorted(noted.items())) or "none"
            for rule, count in noted.items():
                noted_total[rule] = noted_total.get(rule, 0) + count
            line = (f"{name:<28} markers: {text}; noted at bond pads: {noted_text}; "
                    f"cut artifacts left out: {artifacts}")
            print(f"drc_windows: {line}")
            summary.write(line + "\n")
            for rule, count in sorted(counts.items()):
                failures.append(f"{name}: {rule} {count} at {places[rule]}")
    if noted_total:
        print("drc_windows: noted, not counted, the kit's recommended pad rules at the bond pads: "
              + ", ".join(f"{rule} {count}" for rule, count in sorted(noted_total.items())))
    if failures:
        for failure in failures:
            print(f"drc_windows: FAIL: {failure}")
        return 1
    print(f"drc_windows: PASS: no marker in {len(windows)} windows and none on the whole die")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckFailed as error:
        print(f"drc_windows: FAIL: {error}")
        sys.exit(1)
