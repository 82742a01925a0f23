"""Share of the partition that the sign-off DRC draws have checked, in the partition's own runs and in its copies inside
the top's runs, and share of the top's own area outside the partition copies, each against a minimum. The top's
windows do not align with the partition's, so the shares are taken by area, and the windows checked whole are counted
beside them."""

import argparse
import concurrent.futures
import functools
import hashlib
import json
import math
import pathlib
import re
import sys

import numpy as np
import klayout.db as db

WINDOW_UM = 10.0
RASTER_UM = 0.25
SMALL_UM = 3.0


def outline(gds):
    layout = db.Layout()
    layout.read(str(gds))
    return layout.top_cell().dbbox()


def grid(box):
    columns = math.ceil(box.width() / WINDOW_UM)
    lines = math.ceil(box.height() / WINDOW_UM)
    xs = np.linspace(box.left, box.right, columns + 1)
    ys = np.linspace(box.bottom, box.top, lines + 1)
    return xs, ys


def shapes(gds):
    """Boxes of every shape in one window's file, in um."""
    layout = db.Layout()
    layout.read(str(gds))
    top = layout.top_cell()
    boxes = []
    for index in layout.layer_indexes():
        found = top.begin_shapes_rec(index)
        while not found.at_end():
            box = found.shape().dbbox().transformed(found.dtrans())
            boxes.append((box.left, box.bottom, box.right, box.top))
            found.next()
    return np.array(boxes).reshape(-1, 4)


def locate(gds, xs, ys):
    """The grid square that a window's file was cut around, or None where its shapes leave it open.

    The file holds every shape that touches the window enlarged by a small margin, plus the nearest tap cell. Small
    shapes lie inside the window but for the tap, so their median centre falls in it. A file with long shapes only
    is placed where the most shapes touch a square, and left open on a tie."""
    boxes = shapes(gds)
    if len(boxes) == 0:
        return None
    sizes = np.maximum(boxes[:, 2] - boxes[:, 0], boxes[:, 3] - boxes[:, 1])
    small = boxes[sizes < SMALL_UM]
    if len(small) >= 20:
        x = np.median((small[:, 0] + small[:, 2]) / 2)
        y = np.median((small[:, 1] + small[:, 3]) / 2)
        column = int(np.searchsorted(xs, x, side="right")) - 1
        line = int(np.searchsorted(ys, y, side="right")) - 1
        if 0 <= column < len(xs) - 1 and 0 <= line < len(ys) - 1:
            return column, line
        return None
    touched = {}
    for column in range(len(xs) - 1):
        for line in range(len(ys) - 1):
            hits = np.count_nonzero((boxes[:, 0] <= xs[column + 1]) & (boxes[:, 2] >= xs[column])
                                    & (boxes[:, 1] <= ys[line + 1]) & (boxes[:, 3] >= ys[line]))
            touched[column, line] = hits
    best = max(touched.values())
    squares = [square for square, hits in touched.items() if hits == best]
    return squares[0] if len(squares) == 1 else None


def placements(def_path, master):
    """Origin (um) and orientation of every instance of the master in a DEF."""
    text = pathlib.Path(def_path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    found = re.findall(rf"- (\S+) {master} \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+) ;", text)
    return [(name, int(x) / units, int(y) / units, orient) for name, x, y, orient in found]


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 24), b""):
            sha.update(block)
    return sha.hexdigest()


def draw(folder, layouts):
    """Verdict, figures and window files of one draw, or None where its report names another GDS."""
    path = pathlib.Path(folder) / "report.json"
    if not path.is_file():
        sys.exit(f"FAIL {folder}: no report.json")
    report = json.loads(path.read_text())
    if not set(layouts) <= set(report.get("inputs", {}).values()):
        return None
    drc = report["checks"].get("drc")
    if not drc or drc["status"] not in ("pass", "fail"):
        sys.exit(f"FAIL {folder}: no DRC result in its report")
    figures = {name: value["value"] for name, value in drc.get("figures", {}).items()}
    files = sorted((pathlib.Path(folder) / "drc").glob("window*.gds"), key=lambda path: int(path.stem[6:]))
    if not files:
        sys.exit(f"FAIL {folder}: no window files")
    return drc["status"], figures, files


def box_nm(left, bottom, right, top):
    return db.Box(round(left * 1000), round(bottom * 1000), round(right * 1000), round(top * 1000))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--part-gds", required=True)
    parser.add_argument("--top-gds")
    parser.add_argument("--top-def")
    parser.add_argument("--part-draw", action="append", default=[])
    parser.add_argument("--top-draw", action="append", default=[])
    parser.add_argument("--min-pct", type=float, required=True)
    parser.add_argument("--top-min-pct", type=float)
    parser.add_argument("--jobs", type=int, default=1)
    args = parser.parse_args()
    if (args.top_draw or args.top_gds) and not (args.top_gds and args.top_def and args.top_min_pct is not None):
        sys.exit("FAIL the top needs --top-gds, --top-def and --top-min-pct")
    pool = concurrent.futures.ProcessPoolExecutor(args.jobs)
    part_digest = digest(args.part_gds)

    part_box = outline(args.part_gds)
    part_xs, part_ys = grid(part_box)
    part_squares = (len(part_xs) - 1) * (len(part_ys) - 1)
    raster = np.zeros((math.ceil(part_box.width() / RASTER_UM), math.ceil(part_box.height() / RASTER_UM)), bool)
    status = 0

    def mark(left, bottom, right, top):
        columns = slice(max(0, round((left - part_box.left) / RASTER_UM)), max(0, round((right - part_box.left) / RASTER_UM)))
        lines = slice(max(0, round((bottom - part_box.bottom) / RASTER_UM)), max(0, round((top - part_box.bottom) / RASTER_UM)))
        raster[columns, lines] = True

    # PARTITION DRAWS
    for folder in args.part_draw:
        found = draw(folder, [part_digest])
        if found is None:
            print(f"draw {folder}: run on another partition GDS, not counted")
            continue
        verdict, figures, files = found
        open_files = 0
        for square in pool.map(functools.partial(locate, xs=part_xs, ys=part_ys), files):
            if square is None:
                open_files += 1
                continue
            column, line = square
            mark(part_xs[column], part_ys[line], part_xs[column + 1], part_ys[line + 1])
        print(f"draw {folder}: partition, {len(files)} of {part_squares} windows, {open_files} not located, "
              f"drc {verdict}, violations {figures.get('drc_violations')}, stock markers {figures.get('drc_stock_markers')}")
        if verdict != "pass":
            status = 1

    # TOP DRAWS, MAPPED INTO EVERY PARTITION COPY
    if args.top_gds:
        top_box = outline(args.top_gds)
        top_xs, top_ys = grid(top_box)
        copies = placements(args.top_def, "tmux_part")
        if len(copies) != 6:
            sys.exit(f"FAIL {len(copies)} partition copies in {args.top_def}, expected 6")
        width, height = part_box.width(), part_box.height()
        top_seen = set()
        top_digest = digest(args.top_gds)
        for folder in args.top_draw:
            found = draw(folder, [top_digest, part_digest])
            if found is None:
                print(f"draw {folder}: run on another top or partition GDS, not counted")
                continue
            verdict, figures, files = found
            open_files = inside = 0
            for square in pool.map(functools.partial(locate, xs=top_xs, ys=top_ys), files):
                if square is None:
                    open_files += 1
                    continue
                top_seen.add(square)
                column, line = square
                left, right = top_xs[column], top_xs[column + 1]
                bottom, top = top_ys[line], top_ys[line + 1]
                for _, x, y, orient in copies:
                    if right <= x or left >= x + width or top <= y or bottom >= y + height:
                        continue
                    inside += 1
                    if orient == "N":
                        mark(left - x, bottom - y, right - x, top - y)
                    elif orient == "FS":
                        mark(left - x, y + height - top, right - x, y + height - bottom)
                    else:
                        sys.exit(f"FAIL orientation {orient} of a partition copy is not handled")
            print(f"draw {folder}: top, {len(files)} of {(len(top_xs) - 1) * (len(top_ys) - 1)} windows, "
                  f"{inside} over partition copies, {open_files} not located, drc {verdict}, "
                  f"violations {figures.get('drc_violations')}, stock markers {figures.get('drc_stock_markers')}")
            if verdict != "pass":
                status = 1
        print(f"top windows checked over all top draws: {len(top_seen)} of {(len(top_xs) - 1) * (len(top_ys) - 1)}")

    # COVERAGE OF THE PARTITION'S WINDOWS
    covered = 0
    left_out = []
    for column in range(len(part_xs) - 1):
        for line in range(len(part_ys) - 1):
            columns = slice(round((part_xs[column] - part_box.left) / RASTER_UM), round((part_xs[column + 1] - part_box.left) / RASTER_UM))
            lines = slice(round((part_ys[line] - part_box.bottom) / RASTER_UM), round((part_ys[line + 1] - part_box.bottom) / RASTER_UM))
            if raster[columns, lines].all():
                covered += 1
            else:
                left_out.append(f"({part_xs[column]:.0f} {part_ys[line]:.0f}) {100 * raster[columns, lines].mean():.0f}%")
    share = 100.0 * covered / part_squares
    area = 100.0 * raster.mean()
    print(f"partition area checked {area:.1f}% (minimum {args.min_pct:.0f}%), windows checked whole {covered} of "
          f"{part_squares} ({share:.1f}%)")
    print("windows not checked whole (lower left corner in um, share checked): " + ", ".join(left_out))
    if area < args.min_pct:
        print(f"FAIL partition area checked {area:.1f}% below {args.min_pct:.0f}%")
        status = 1

    # COVERAGE OF THE TOP OUTSIDE THE PARTITION COPIES
    if args.top_gds:
        copies_area = db.Region()
        for _, x, y, _ in copies:
            copies_area.insert(box_nm(x, y, x + width, y + height))
        own = db.Region(box_nm(top_box.left, top_box.bottom, top_box.right, top_box.top)) - copies_area
        checked = db.Region()
        own_windows = own_seen = 0
        own_left_out = []
        for column in range(len(top_xs) - 1):
            for line in range(len(top_ys) - 1):
                window = box_nm(top_xs[column], top_ys[line], top_xs[column + 1], top_ys[line + 1])
                if (db.Region(window) - copies_area).is_empty():
                    continue
                own_windows += 1
                if (column, line) in top_seen:
                    own_seen += 1
                    checked.insert(window)
                else:
                    own_left_out.append(f"({top_xs[column]:.0f} {top_ys[line]:.0f})")
        own_area = own.area() / 1e6
        own_share = 100.0 * (own & checked).area() / own.area()
        print(f"top own area checked {own_share:.1f}% of {own_area:.0f} um2 (minimum {args.top_min_pct:.0f}%), "
              f"own windows checked {own_seen} of {own_windows}")
        print("own windows never checked (lower left corner in um): " + ", ".join(own_left_out))
        if own_share < args.top_min_pct:
            print(f"FAIL top own area checked {own_share:.1f}% below {args.top_min_pct:.0f}%")
            status = 1

    sys.exit(status)


if __name__ == "__main__":
    main()
