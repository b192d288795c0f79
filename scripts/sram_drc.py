# Usage: python sram_drc.py GDS WORK_DIR [--expected N] [--jobs N] [--timeout SECONDS]
import argparse
import collections
import concurrent.futures
import multiprocessing
import os
import shutil
import subprocess
import sys
import time

try:
    import klayout.db as db
    import klayout.rdb as rdb
except ImportError as error:
    print(f"sram_drc: FAIL no klayout module in {sys.executable} ({error})")
    sys.exit(2)

SRAM_NAME = "sky130_sram_2kbyte_1rw1r_32x512_8"
METALS = range(67, 73)                       # li1 to met5
MERGED_DATATYPES = (16, 28)                  # pin and fill, counted as drawing (20)
BACK_END_RULES = ("m1.1", "via.1a", "via3.2", "m5.1")
ORIENTATIONS = ("R0", "R90", "R180", "R270", "MX", "MXR90", "MY", "MYR90")
SHOWN_LOCATIONS = 5

# The window reaches 5 um past the macro, which is the placement halo, so its
# edge cuts only wires. That is past the 3 um opening of the wide-metal rules
# and the 1.6 um met5 width and spacing, so a shape cut at the edge gives no
# marker that touches the macro. Markers that do not touch it are not counted.
MARGIN = 5.0

# The layouts are read once and reach the workers through fork
sources = {}


class CheckError(Exception):
    pass


def fail(message):
    print(f"sram_drc: FAIL {message}")
    sys.exit(2)


def clip(layout, cell, window, path):
    clipped = db.Layout()
    clipped.dbu = layout.dbu
    top = clipped.create_cell("clip")
    window_region = db.Region(window)
    for layer in layout.layer_indexes():
        info = layout.get_info(layer)
        datatype = info.datatype
        if info.layer in METALS and datatype in MERGED_DATATYPES:
            datatype = 20
        shapes = db.Region(db.RecursiveShapeIterator(layout, cell, layer, window, False)) & window_region
        if not shapes.is_empty():
            top.shapes(clipped.layer(info.layer, datatype)).insert(shapes)
    clipped.write(path)


def value_points(value):
    if value.is_polygon():
        polygon = value.polygon()
        points = list(polygon.each_point_hull())
        for hole in range(polygon.holes()):
            points += list(polygon.each_point_hole(hole))
        return points
    if value.is_edge_pair():
        pair = value.edge_pair()
        return [pair.first.p1, pair.first.p2, pair.second.p1, pair.second.p2]
    if value.is_edge():
        return [value.edge().p1, value.edge().p2]
    if value.is_box():
        box = value.box()
        return [box.p1, box.p2, db.DPoint(box.left, box.top), db.DPoint(box.right, box.bottom)]
    if value.is_path():
        return list(value.path().polygon().each_point_hull())
    return []


def read_report(name, path):
    if not os.path.isfile(path):
        raise CheckError(f"{name}: no report {path}")
    report = rdb.ReportDatabase("")
    try:
        report.load(path)
    except Exception as error:
        raise CheckError(f"{name}: cannot read {path} ({error})")
    rules = {category.name() for category in report.each_category()}
    missing = [rule for rule in BACK_END_RULES if rule not in rules]
    if missing:
        raise CheckError(f"{name}: {path} lacks the back-end rules {' '.join(missing)}")

    markers = []
    for item in report.each_item():
        rule = report.category_by_id(item.category_id()).name()
        cell = report.cell_by_id(item.cell_id()).name()
        points = [point for value in item.each_value() for point in value_points(value)]
        if cell != "clip" or not points:
            raise CheckError(f"{name}: a {rule} marker in {path} has no shape in the clip's top cell")
        markers.append((rule, [(point.x, point.y) for point in points]))
    return markers


def check_window(name, source, window, work, timeout):
    layout, cell = sources[source]
    window = db.Box(*window)
    clip_path = os.path.join(work, f"{name}.oas")
    report_path = os.path.join(work, f"{name}.lyrdb")
    log_path = os.path.join(work, f"{name}.log")
    for path in (clip_path, report_path, log_path):
        if os.path.exists(path):
            os.remove(path)
    start = time.time()
    clip(layout, cell, window, clip_path)

    # Back end only, one thread per run. The front end is left out because
    # the router adds none of its layers and the halo keeps cells out of the
    # window. Off-grid and angle checks are left out because merged Manhattan
    # shapes on the grid stay on it, and floating metal because the window
    # cuts wires off from their vias.
    command = ["klayout", "-b", "-r", deck_path(),
               "-rd", f"input={clip_path}", "-rd", "top_cell=clip", "-rd", f"report={report_path}",
               "-rd", "beol=true", "-rd", "feol=false", "-rd", "offgrid=false",
               "-rd", "floating_met=false", "-rd", "seal=false", "-rd", "thr=1"]
    with open(log_path, "w") as log:
        try:
            run = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{name}: no end after {timeout} s, see {log_path}")
    if run.returncode < 0:
        raise CheckError(f"{name}: klayout killed by signal {-run.returncode}, see {log_path}")
    if run.returncode != 0:
        raise CheckError(f"{name}: klayout exit {run.returncode}, see {log_path}")
    return read_report(name, report_path), time.time() - start


def deck_path():
    return os.path.join(os.environ["PDK_ROOT"], "sky130A/libs.tech/klayout/drc/sky130A_mr.drc")


def corners(box):
    return box.left, box.bottom, box.right, box.top


def marker_key(rule, points, dbu):
    return rule, tuple(sorted({(round(x / dbu), round(y / dbu)) for x, y in points}))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("work")
    parser.add_argument("--expected", type=int, default=8, help="SRAM instances in the top cell")
    parser.add_argument("--jobs", type=int, default=8, help="klayout runs at once")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for one footprint")
    args = parser.parse_args()
    if args.expected < 1 or args.jobs < 1 or args.timeout < 1:
        fail("--expected, --jobs and --timeout must be at least 1")
    # klayout takes a relative report path from the input's folder
    args.work = os.path.abspath(args.work)
    os.makedirs(args.work, exist_ok=True)
    summary_path = os.path.join(args.work, "summary.txt")
    if os.path.exists(summary_path):
        os.remove(summary_path)

    # TOOLS AND FILES
    if shutil.which("klayout") is None:
        fail("no klayout on PATH")
    if not os.environ.get("PDK_ROOT"):
        fail("PDK_ROOT is not set")
    kit_gds = os.path.join(os.environ["PDK_ROOT"], f"sky130A/libs.ref/sky130_sram_macros/gds/{SRAM_NAME}.gds")
    for path in (args.gds, deck_path(), kit_gds):
        if not os.path.isfile(path):
            fail(f"no file {path}")

    # DESIGN
    design = db.Layout()
    try:
        design.read(args.gds)
    except Exception as error:
        fail(f"cannot read {args.gds} ({error})")
    tops = design.top_cells()
    if len(tops) != 1:
        fail(f"{args.gds} has {len(tops)} top cells")
    top = tops[0]
    sram = design.cell(SRAM_NAME)
    instances = [] if sram is None else [inst for inst in top.each_inst() if inst.cell_index == sram.cell_index()]
    if len(instances) != args.expected:
        fail(f"{len(instances)} instances of {SRAM_NAME} in {top.name}, expected {args.expected}")
    for inst in instances:
        if inst.is_complex() or inst.is_regular_array():
            fail(f"{SRAM_NAME} at {inst.dcplx_trans} is magnified, rotated off 90 degrees or arrayed")

    # KIT SRAM
    kit = db.Layout()
    kit.read(kit_gds)
    kit_sram = kit.cell(SRAM_NAME)
    if kit_sram is None:
        fail(f"no cell {SRAM_NAME} in {kit_gds}")
    if kit_sram.dbbox() != sram.dbbox():
        fail(f"{SRAM_NAME} spans {sram.dbbox()} in {args.gds} and {kit_sram.dbbox()} in the kit")

    # CLIP AND CHECK
    sources["kit"] = (kit, kit_sram)
    sources["design"] = (design, top)
    kit_margin = round(MARGIN / kit.dbu)
    design_margin = round(MARGIN / design.dbu)
    windows = {"sram_alone": ("kit", corners(kit_sram.bbox().enlarged(kit_margin, kit_margin)))}
    for number, inst in enumerate(instances, 1):
        windows[f"sram_{number}"] = ("design", corners(inst.bbox().enlarged(design_margin, design_margin)))
    results = {}
    errors = []
    context = multiprocessing.get_context("fork")
    with concurrent.futures.ProcessPoolExecutor(args.jobs, mp_context=context) as pool:
        futures = {pool.submit(check_window, name, source, window, args.work, args.timeout): name
                   for name, (source, window) in windows.items()}
        for future in concurrent.futures.as_completed(futures):
            name = futures[future]
            try:
                results[name] = future.result()
            except CheckError as error:
                errors.append(str(error))
            except Exception as error:
                errors.append(f"{name}: {type(error).__name__} {error}")
    if errors:
        for error in sorted(errors):
            print(f"sram_drc: FAIL {error}")
        sys.exit(2)

    # COMPARE
    # A marker is new unless the kit's SRAM alone has one of the same rule at
    # the same place, carried into the top by the instance's transform.
    alone, alone_seconds = results["sram_alone"]
    rows = []
    details = []
    total_new = 0
    for number, inst in enumerate(instances, 1):
        transform = inst.dcplx_trans
        footprint = inst.dbbox()
        known = {marker_key(rule, [(point.x, point.y) for point in (transform * db.DPoint(x, y) for x, y in points)],
                            design.dbu)
                 for rule, points in alone}
        markers, seconds = results[f"sram_{number}"]
        new = collections.defaultdict(list)
        counts = collections.Counter()
        for rule, points in markers:
            box = db.DBox()
            for x, y in points:
                box += db.DPoint(x, y)
            if not box.touches(footprint):
                counts["outside"] += 1
            elif marker_key(rule, points, design.dbu) in known:
                counts["known"] += 1
            else:
                new[rule].append(box.center())
        new_count = sum(len(locations) for locations in new.values())
        total_new += new_count
        origin = transform.disp
        rows.append(f"{number:<5} {origin.x:10.3f} {origin.y:10.3f}  {ORIENTATIONS[inst.trans.rot]:<11} "
                    f"{new_count:5} {counts['known']:6} {counts['outside']:8} {seconds:9.0f}")
        for rule in sorted(new):
            shown = " ".join(f"({point.x:.3f}, {point.y:.3f})" for point in new[rule][:SHOWN_LOCATIONS])
            details.append(f"sram {number}  {rule}  {len(new[rule])} new, at {shown}")

    # SUMMARY
    lines = [f"{args.gds}: top {top.name}, {len(instances)} instances of {SRAM_NAME}",
             f"kit deck sky130A_mr.drc, back end, window {MARGIN:g} um past each macro, locations in um in the top",
             f"kit SRAM alone: {len(alone)} markers, {alone_seconds:.0f} s",
             "",
             f"{'sram':<5} {'x (um)':>10} {'y (um)':>10}  {'orientation':<11} {'new':>5} {'known':>6} {'outside':>8} {'time (s)':>9}"]
    lines += rows
    lines += [""] + (details or ["no new markers"])
    lines += ["", f"sram_drc: {total_new} new markers in {len(instances)} SRAM footprints"]
    with open(summary_path, "w") as summary:
        summary.write("\n".join(lines) + "\n")
    for line in details:
        print(line)
    print(f"sram_drc: {total_new} new markers in {len(instances)} SRAM footprints, see {summary_path}")
    sys.exit(0 if total_new == 0 else 1)


# Exit 1 is a finding and 2 a check that could not run, so an uncaught error
# must not leave through Python's own exit 1.
if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        fail(f"{type(error).__name__} {error}")
