# Usage: python gds_antenna.py GDS WORK_DIR [--top NAME] [--timeout SECONDS] [--threads N]
import argparse
import collections
import os
import re
import shutil
import subprocess
import sys
import time

try:
    import klayout.db as db
    import klayout.rdb as rdb
except ImportError as error:
    print(f"gds_antenna: FAIL no klayout module in {sys.executable} ({error})")
    sys.exit(2)

SRAM_NAME = "sky130_sram_2kbyte_1rw1r_32x512_8"
SHOWN_LOCATIONS = 5

# Metal, its GDS layer, and the cut that joins it to the layer below. Met5
# carries only the power grid here, and the SRAM has none.
STACK = (("li1", 67, "licon", 66),
         ("met1", 68, "mcon", 67),
         ("met2", 69, "via", 68),
         ("met3", 70, "via2", 69),
         ("met4", 71, "via3", 70))


class CheckError(Exception):
    pass


def fail(message):
    print(f"gds_antenna: FAIL {message}")
    sys.exit(2)


def tech_path():
    return os.path.join(os.environ["FLOW_HOME"], "platforms/sky130hd/lef/sky130_fd_sc_hd.tlef")


def read_rules(path):
    with open(path) as lef:
        text = lef.read()
    rules = {}
    for name, _, _, _ in STACK:
        block = re.search(rf"^LAYER {name}\s*$(.*?)^END {name}\s*$", text, re.M | re.S)
        if block is None:
            raise CheckError(f"no layer {name} in {path}")
        thickness = re.search(r"^\s*THICKNESS\s+([\d.]+)\s*;", block.group(1), re.M)
        pwl = re.search(r"^\s*ANTENNADIFFSIDEAREARATIO\s+PWL\s*\((.*?)\)\s*;", block.group(1), re.M)
        if thickness is None or pwl is None:
            raise CheckError(f"{name} in {path} lacks THICKNESS or ANTENNADIFFSIDEAREARATIO PWL")
        points = [(float(area), float(ratio))
                  for area, ratio in re.findall(r"\(\s*([\d.eE+-]+)\s+([\d.eE+-]+)\s*\)", pwl.group(1))]
        if len(points) < 2 or any(b[0] <= a[0] or b[1] < a[1] for a, b in zip(points, points[1:])):
            raise CheckError(f"the {name} PWL in {path} is not a rising curve of two points or more")

        # A net is held to the PWL's first ratio or, where it joins diffusion
        # pieces at least as large as the start of the last segment, to that
        # segment's line at their summed area, so the limit never exceeds the
        # PWL at the net's full diffusion area. The line goes on past the last
        # point, as in the router's antenna checker.
        (start, start_ratio), (end, end_ratio) = points[-2], points[-1]
        slope = (end_ratio - start_ratio) / (end - start)
        rules[name] = {"thickness": float(thickness.group(1)), "base": points[0][1],
                       "offset": start_ratio - slope * start, "slope": slope, "piece": start}
    pieces = {rule["piece"] for rule in rules.values()}
    if len(pieces) != 1:
        raise CheckError(f"the PWL segments in {path} start at different diffusion areas {sorted(pieces)}")
    return rules


def write_deck(path, rules):
    piece = next(iter(rules.values()))["piece"]
    lines = ['source($input, $top_cell)',
             'deep',
             'threads($threads.to_i)',
             'report("GDS antenna ratios", $report)',
             '',
             '# DEVICES',
             'diff = input(65, 20)',
             'poly = input(66, 20)',
             'gate = poly & diff',
             'junction = diff - poly',
             f'counted = junction.with_area({piece!r}, nil)',
             '',
             '# ROUTING',
             'licon = input(66, 44)']
    for metal, layer, cut, cut_layer in STACK:
        if cut != "licon":
            lines.append(f'{cut} = input({cut_layer}, 44)')
        lines.append(f'{metal} = input({layer}, 20) + input({layer}, 16)')
    lines += ['',
              'connect(gate, poly)',
              'connect(poly, licon)',
              'connect(junction, licon)',
              'connect(counted, licon)']

    # Connections grow one layer at a time, so a junction joined above the
    # metal under check does not count for it. Both checks go to the report,
    # because a boolean or a selection such as not_interacting drops the values
    # on the markers.
    below = None
    for metal, _, cut, _ in STACK:
        rule = rules[metal]
        side = f'perimeter_only({metal}, {rule["thickness"]!r})'
        lines += ['', f'# {metal.upper()}', 'started = Time.now']
        if below:
            lines.append(f'connect({below}, {cut})')
        lines += [f'connect({cut}, {metal})',
                  f'bare = antenna_check(gate, {side}, {rule["base"]!r}, counted)',
                  f'joined = antenna_check(gate, {side}, {rule["offset"]!r}, [counted, {rule["slope"]!r}])',
                  f'bare.output("{metal}", "side area over gate area above the limit")',
                  f'joined.output("{metal}", "side area over gate area above the limit")',
                  f'log("gds_antenna: {metal} done in #{{(Time.now - started).round}} s")']
        below = metal
    with open(path, "w") as deck:
        deck.write("\n".join(lines) + "\n")


def read_report(path):
    if not os.path.isfile(path):
        raise CheckError(f"no report {path}")
    report = rdb.ReportDatabase("")
    try:
        report.load(path)
    except Exception as error:
        raise CheckError(f"cannot read {path} ({error})")
    categories = {category.name() for category in report.each_category()}
    missing = [metal for metal, _, _, _ in STACK if metal not in categories]
    if missing:
        raise CheckError(f"{path} lacks the layers {' '.join(missing)}")

    # Shapes are grouped into nets by cell and values, so two nets of one cell
    # with equal values count once. A net over both limits keeps the lower.
    nets = {}
    for item in report.each_item():
        metal = report.category_by_id(item.category_id()).name()
        cell = report.cell_by_id(item.cell_id())
        values = {}
        box = db.DBox()
        for value in item.each_value():
            if value.is_polygon():
                box += value.polygon().bbox()
            elif value.tag_id and value.is_float():
                values[report.tag_name(value.tag_id)] = value.float()
        limit = values.get("max_ratio_eff", values.get("max_ratio"))
        if box.empty() or "ratio" not in values or limit is None:
            raise CheckError(f"a {metal} marker in {path} has no shape, ratio or limit")
        key = (metal, cell.layout_name() or cell.name(), values["ratio"], values.get("agate"))
        if key in nets:
            box += nets[key][0]
            limit = min(limit, nets[key][1])
        nets[key] = (box, limit)
    return nets


def placements(layout, top, cell):
    if cell.cell_index() == top.cell_index():
        return [db.DCplxTrans()]
    iterator = db.RecursiveInstanceIterator(layout, top)
    iterator.targets = [cell.cell_index()]
    found = []
    while not iterator.at_end():
        found.append(iterator.dtrans() * iterator.inst_dtrans())
        iterator.next()
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("work")
    parser.add_argument("--top", help="top cell, by default the only one")
    parser.add_argument("--timeout", type=int, default=10800, help="seconds for the klayout run")
    parser.add_argument("--threads", type=int, default=2, help="klayout threads")
    args = parser.parse_args()
    if args.timeout < 1 or args.threads < 1:
        fail("--timeout and --threads must be at least 1")
    # klayout takes a relative report path from the input's folder
    args.gds = os.path.abspath(args.gds)
    args.work = os.path.abspath(args.work)
    os.makedirs(args.work, exist_ok=True)
    deck_path = os.path.join(args.work, "gds_antenna.drc")
    report_path = os.path.join(args.work, "gds_antenna.lyrdb")
    log_path = os.path.join(args.work, "gds_antenna.log")
    summary_path = os.path.join(args.work, "summary.txt")
    for path in (report_path, log_path, summary_path):
        if os.path.exists(path):
            os.remove(path)

    # TOOLS AND FILES
    if shutil.which("klayout") is None:
        fail("no klayout on PATH")
    if not os.environ.get("FLOW_HOME"):
        fail("FLOW_HOME is not set")
    for path in (args.gds, tech_path()):
        if not os.path.isfile(path):
            fail(f"no file {path}")
    try:
        rules = read_rules(tech_path())
    except CheckError as error:
        fail(str(error))

    # DESIGN
    layout = db.Layout()
    try:
        layout.read(args.gds)
    except Exception as error:
        fail(f"cannot read {args.gds} ({error})")
    if args.top:
        top = layout.cell(args.top)
        if top is None:
            fail(f"no cell {args.top} in {args.gds}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            fail(f"{args.gds} has {len(tops)} top cells, name one with --top")
        top = tops[0]
    sram = layout.cell(SRAM_NAME)
    footprints = [] if sram is None else [inst.dbbox() for inst in top.each_inst()
                                          if inst.cell_index == sram.cell_index()]

    # CHECK
    write_deck(deck_path, rules)
    command = ["klayout", "-b", "-r", deck_path,
               "-rd", f"input={args.gds}", "-rd", f"top_cell={top.name}", "-rd", f"report={report_path}",
               "-rd", f"threads={args.threads}"]
    start = time.time()
    with open(log_path, "w") as log:
        try:
            run = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout)
        except subprocess.TimeoutExpired:
            run = None
    with open(log_path) as log:
        done = re.findall(r"gds_antenna: (\w+) done in (\d+) s", log.read())
    timings = " ".join(f"{metal} {seconds} s" for metal, seconds in done) or "none"
    if run is None:
        fail(f"no end after {args.timeout} s, layers done: {timings}, see {log_path}")
    if run.returncode < 0:
        fail(f"klayout killed by signal {-run.returncode}, see {log_path}")
    if run.returncode != 0:
        fail(f"klayout exit {run.returncode}, see {log_path}")
    try:
        nets = read_report(report_path)
    except CheckError as error:
        fail(str(error))
    seconds = time.time() - start

    # LOCATIONS
    markers = collections.defaultdict(list)
    for (metal, cell_name, ratio, _), (box, limit) in nets.items():
        cell = layout.cell(cell_name)
        if cell is None:
            fail(f"a {metal} marker lies in cell {cell_name}, which {args.gds} lacks")
        places = placements(layout, top, cell)
        if not places:
            fail(f"a {metal} marker lies in cell {cell_name}, which {top.name} does not place")
        for trans in places:
            center = (trans * box).center()
            inside = any(footprint.contains(center) for footprint in footprints)
            markers[metal].append((ratio, limit, center, inside))

    # SUMMARY
    total = sum(len(found) for found in markers.values())
    lines = [f"{args.gds}: top {top.name}, {len(footprints)} instances of {SRAM_NAME}",
             f"klayout {seconds:.0f} s, layers {timings}, locations in um in the top",
             "",
             f"{'layer':<6} {'nets':>6} {'in SRAM':>8} {'worst':>8} {'limit':>8}"]
    table = []
    details = []
    shown = []
    for metal, _, _, _ in STACK:
        found = sorted(markers[metal], key=lambda marker: marker[0] / marker[1], reverse=True)
        inside = sum(1 for marker in found if marker[3])
        worst = f"{found[0][0]:8.0f} {found[0][1]:8.0f}" if found else f"{'-':>8} {'-':>8}"
        table.append(f"{metal:<6} {len(found):6} {inside:8} {worst}")
        for number, (ratio, limit, center, inside) in enumerate(found):
            place = "in an SRAM footprint" if inside else "outside the SRAMs"
            details.append(f"{metal}  ratio {ratio:.0f} against {limit:.0f} at ({center.x:.3f}, {center.y:.3f}), {place}")
            if number < SHOWN_LOCATIONS:
                shown.append(details[-1])
    summary = f"gds_antenna: {total} nets over the limit in GDS"
    lines += table + [""] + (details or ["no nets over the limit"]) + ["", summary]
    with open(summary_path, "w") as output:
        output.write("\n".join(lines) + "\n")
    for line in lines[3:4] + table + shown:
        print(line)
    print(f"{summary}, see {summary_path}")
    sys.exit(0 if total == 0 else 1)


# Exit 1 is a finding and 2 a check that could not run, so an uncaught error
# must not leave through Python's own exit 1.
if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        fail(f"{type(error).__name__} {error}")
