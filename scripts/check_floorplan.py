import collections
import re
import sys
from pathlib import Path

import odb

ROOT = Path(__file__).resolve().parents[1]

# TARGETS
# The outline is frozen, and the finished layout must stand at 52 to 54 %. The macros take
# 20.3 % of the core, and the clock trees, repair and hold buffers add 8 to 12 % of cell area
# after placement, so the placed design must stand at 48.5 to 51.5 %.
UTILIZATION = (48.5, 51.5)
ASPECT = (1.58, 1.62)
KEEP_OUT = (9.6, 37.8)
MIN_CORRIDOR = 60.0
GROUP_SHARE = (24.0, 26.0)
GROUP_LIMIT = 30.0
TOP_LAYER = "TopMetal1"

# Rows from north to south, each listed west to east, and the side its pins face.
ROWS = [
    ("N", ["u_geom0", "u_geom1"], "south"),
    ("M1", ["u_geom2", "u_drift0", "u_drift1", "u_lr0"], "north"),
    ("M2", ["u_geom3", "u_drift3", "u_drift4", "u_lr2"], "south"),
    ("S", ["u_geom4", "u_drift2", "u_lr1", "u_arc"], "north"),
]

OUTPUT_PINS = {"X", "Y", "Z", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
FLOP = re.compile(r"sg13g2_s?dfrbpq?_\d")
RESETS = {"core_rst_n", "reg_rst_n"}

failures = []


def check(ok, what):
    print(f"{'ok  ' if ok else 'FAIL'}  {what}")
    if not ok:
        failures.append(what)


# PLACED DESIGN
def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def box(block, shape):
    return tuple(microns(block, value) for value in (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def find_macros(block):
    macros = {}
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            for part in re.split(r"[./\\]", inst.getName()):
                if part.startswith("u_") and any(part in names for _, names, _ in ROWS):
                    macros.setdefault(part, []).append(inst)
    return macros


def pin_side(block, inst):
    """The edge of the placed macro that holds its signal pins."""
    transform = inst.getTransform()
    centre = (inst.getBBox().yMin() + inst.getBBox().yMax()) / 2
    ys = []
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        for mpin in iterm.getMTerm().getMPins():
            for geometry in mpin.getGeometry():
                point = odb.Point((geometry.xMin() + geometry.xMax()) // 2, (geometry.yMin() + geometry.yMax()) // 2)
                transform.apply(point)
                ys.append(point.y())
    if not ys:
        return "none"
    return "north" if sum(ys) / len(ys) > centre else "south"


def check_outline(block):
    die, core = box(block, block.getDieArea()), box(block, block.getCoreArea())
    width, height = die[2] - die[0], die[3] - die[1]
    check(ASPECT[0] <= width / height <= ASPECT[1], f"die {width:.1f} x {height:.1f} um, aspect {width / height:.3f} (1.6, long side west to east)")

    core_area = (core[2] - core[0]) * (core[3] - core[1])
    area = sum(microns(block, inst.getMaster().getWidth()) * microns(block, inst.getMaster().getHeight())
               for inst in block.getInsts() if not inst.getMaster().isFiller())
    utilization = 100 * area / core_area
    check(UTILIZATION[0] <= utilization <= UTILIZATION[1], f"utilization {utilization:.2f} % of the core at placement (48.5 to 51.5)")
    return die, core


def check_macros(block, core):
    macros = find_macros(block)
    placed = {}
    for _, names, _ in ROWS:
        for name in names:
            found = macros.get(name, [])
            check(len(found) == 1, f"{name}: one macro instance ({len(found)} found)")
            if len(found) == 1:
                placed[name] = found[0]
    if len(placed) != sum(len(names) for _, names, _ in ROWS):
        return placed

    grid = block.getTech().getManufacturingGrid()
    boxes = {name: box(block, inst.getBBox()) for name, inst in placed.items()}
    for name, inst in placed.items():
        x, y = inst.getLocation()
        on_grid = x % grid == 0 and y % grid == 0
        inside = core[0] <= boxes[name][0] and boxes[name][2] <= core[2] and core[1] <= boxes[name][1] and boxes[name][3] <= core[3]
        check(inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER") and on_grid and inside,
              f"{name}: fixed, on the manufacturing grid and inside the core")
    clash = [(a, b) for a in boxes for b in boxes if a < b and overlaps(boxes[a], boxes[b])]
    check(not clash, f"macros overlap nothing ({clash[:2]})")

    bottoms = []
    for row, names, facing in ROWS:
        ys = {boxes[name][1] for name in names}
        xs = [boxes[name][0] for name in names]
        check(len(ys) == 1 and xs == sorted(xs), f"row {row}: {' '.join(names)} share one row, west to east")
        sides = {pin_side(block, placed[name]) for name in names}
        check(sides == {facing}, f"row {row}: pins face {facing} ({' '.join(sorted(sides))})")
        bottoms.append(min(ys))
    check(bottoms == sorted(bottoms, reverse=True), "rows run N, M1, M2, S from north to south")
    check(boxes["u_geom2"][1] - boxes["u_geom3"][3] <= KEEP_OUT[1], "rows M1 and M2 stand back to back")
    check(boxes["u_arc"][2] == max(boxes[name][2] for name in ROWS[3][1]), "u_arc is at the east end of row S")
    corridor = core[2] - max(boxes[name][2] for name in ROWS[1][1] + ROWS[2][1])
    check(corridor >= MIN_CORRIDOR, f"corridor east of rows M1 and M2 is {corridor:.1f} um (at least {MIN_CORRIDOR})")
    check(boxes["u_geom1"][0] - boxes["u_geom0"][2] >= MIN_CORRIDOR, "row N leaves a corridor between u_geom0 and u_geom1")
    return boxes


def check_keep_outs(block, boxes):
    zones = [(b[0] - KEEP_OUT[0], b[1] - KEEP_OUT[1], b[2] + KEEP_OUT[0], b[3] + KEEP_OUT[1]) for b in boxes.values()]
    intruders = [inst.getName() for inst in block.getInsts()
                 if not inst.getMaster().isBlock() and any(overlaps(box(block, inst.getBBox()), zone) for zone in zones)]
    check(not intruders, f"no cell inside a macro keep-out of {KEEP_OUT[0]} x {KEEP_OUT[1]} um ({len(intruders)} found{': ' + intruders[0] if intruders else ''})")
    rows = [row.getName() for row in block.getRows() if any(overlaps(box(block, row.getBBox()), zone) for zone in zones)]
    check(not rows, f"no row inside a macro keep-out ({len(rows)} found)")


def check_pins(block, die, boxes):
    upper = (boxes["u_geom2"][3], boxes["u_geom0"][1])
    lower = (boxes["u_geom4"][3], boxes["u_geom3"][1])
    corridor = (boxes["u_geom0"][2], boxes["u_geom1"][0])
    wrong = collections.defaultdict(list)
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        shapes = [box(block, shape) for bpin in bterm.getBPins() for shape in bpin.getBoxes()]
        if not shapes:
            wrong["unplaced"].append(name)
            continue
        x0, y0, x1, y1 = shapes[0]
        side = "west" if x0 <= die[0] else "east" if x1 >= die[2] else "north" if y1 >= die[3] else "south" if y0 <= die[1] else "inside"
        y, x = (y0 + y1) / 2, (x0 + x1) / 2
        if name.startswith("cand_"):
            bit = int(re.search(r"\[(\d+)\]", name)[1]) if "[" in name else None
            band = lower if bit is not None and bit < 216 and (bit // 24) % 2 else upper
            if side != "west" or not band[0] < y < band[1]:
                wrong["cand_ on the west edge beside its channel"].append(name)
        elif name.startswith("trk_"):
            if side != "east" or not lower[0] < y < lower[1]:
                wrong["trk_ on the east edge at the lower channel"].append(name)
        elif side != "north" or not corridor[0] < x < corridor[1]:
            wrong["clocks, resets, reg_, scan_ and test_mode in the north corridor"].append(name)
    check(not wrong["unplaced"], f"every pin is placed ({len(wrong['unplaced'])} not)")
    for rule in ("cand_ on the west edge beside its channel", "trk_ on the east edge at the lower channel",
                 "clocks, resets, reg_, scan_ and test_mode in the north corridor"):
        names = wrong[rule]
        check(not names, f"pins: {rule} ({len(names)} astray{': ' + names[0] if names else ''})")


def check_taps(block, die):
    width = die[2] - die[0]
    expected = {"VDD": {"north": [1, 3, 5], "south": [2, 4]}, "VSS": {"north": [2, 4], "south": [1, 3, 5]}}
    for name, sides in expected.items():
        net = block.findNet(name)
        shapes = [box(block, shape) for bterm in (net.getBTerms() if net else []) for bpin in bterm.getBPins() for shape in bpin.getBoxes()]
        found = {"north": sorted(((s[0] + s[2]) / 2 - die[0]) / width * 6 for s in shapes if s[3] > (die[1] + die[3]) / 2),
                 "south": sorted(((s[0] + s[2]) / 2 - die[0]) / width * 6 for s in shapes if s[3] <= (die[1] + die[3]) / 2)}
        for side, sixths in sides.items():
            near = len(found[side]) == len(sixths) and all(abs(a - b) < 0.15 for a, b in zip(found[side], sixths))
            check(near, f"{name} taps on the {side} edge at {sixths} sixths of the width ({' '.join(f'{a:.2f}' for a in found[side])})")


def check_layers(block):
    settings = dict(re.findall(r"^export\s+(\w+)\s*=\s*(\S+)", (ROOT / "flow" / "config.mk").read_text(), re.M))
    check(settings.get("MAX_ROUTING_LAYER") == TOP_LAYER, f"flow routes signals up to {TOP_LAYER} ({settings.get('MAX_ROUTING_LAYER')})")
    tech = block.getTech()
    top = tech.findLayer(TOP_LAYER).getRoutingLevel()
    above = set()
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            above |= {shape.getTechLayer().getName() for shape in bpin.getBoxes() if shape.getTechLayer().getRoutingLevel() > top}
    for net in block.getNets():
        for swire in net.getSWires():
            for shape in swire.getWires():
                layer = shape.getTechLayer() if not shape.isVia() else None
                if layer is not None and layer.getRoutingLevel() > top:
                    above.add(layer.getName())
    check(not above, f"no pin or supply shape above {TOP_LAYER} ({' '.join(sorted(above))})")


# SYNTHESIZED NETLIST
def read_netlist(path):
    text = Path(path).read_text()
    ports = {name: way for way, name in re.findall(r"^\s*(input|output)\s+(?:\[[^\]]*\]\s*)?(\S+)\s*;", text, re.M)}

    def net(expression):
        return re.sub(r"\s+", "", expression.replace("\\", ""))

    cells = {}
    for cell, name, body in re.findall(r"^\s*(sg13g2_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.M | re.S):
        cells[net(name)] = (cell, {pin: net(value) for pin, value in re.findall(r"\.(\w+)\(([^()]*)\)", body)})
    drivers, loads = {}, collections.defaultdict(list)
    for name, (cell, pins) in cells.items():
        for pin, value in pins.items():
            if pin in OUTPUT_PINS:
                drivers[value] = (name, pin)
            else:
                loads[value].append((name, pin))
    return ports, cells, drivers, loads


def check_scan_groups(path):
    ports, cells, drivers, loads = read_netlist(path)

    def clock_root(value, side):
        for _ in range(32):
            if ports.get(re.sub(r"\[\d+\]$", "", value)) == "input":
                return value
            if value not in drivers:
                return None
            name, _ = drivers[value]
            cell, pins = cells[name]
            if cell.startswith("sg13g2_slgcp"):
                value = pins["CLK"]
            elif cell.startswith("sg13g2_mux2"):
                value = pins[side]
            elif cell.startswith(("sg13g2_buf", "sg13g2_dlygate")):
                value = pins["A"]
            else:
                return None
        return None

    def data_source(value):
        for _ in range(8):
            if value not in drivers:
                return value
            name, _ = drivers[value]
            cell, pins = cells[name]
            if not re.match(r"sg13g2_(buf|inv)_", cell):
                return name
            value = pins["A"]
        return None

    flops = {name: pins for name, (cell, pins) in cells.items() if FLOP.fullmatch(cell)}
    first_stages = set()
    for name, pins in flops.items():
        own = clock_root(pins["CLK"], "A0")
        targets = loads.get(pins.get("Q", ""), [])
        if len(targets) != 1 or targets[0][1] != "D" or targets[0][0] not in flops or clock_root(flops[targets[0][0]]["CLK"], "A0") != own:
            continue
        source = data_source(pins["D"])
        if source in RESETS or source in flops and clock_root(flops[source]["CLK"], "A0") != own:
            first_stages.add(name)

    groups = collections.Counter(clock_root(pins["CLK"], "A1") for name, pins in flops.items() if name not in first_stages)
    total = sum(groups.values())
    print(f"      {len(flops)} flops, {len(first_stages)} synchronizer first stages left out, {total} scan flops")
    check(set(groups) == {f"scan_clk{group}" for group in range(4)}, f"every scan flop belongs to one of the four groups ({' '.join(sorted(map(str, groups)))})")
    for group in range(4):
        share = 100 * groups[f"scan_clk{group}"] / max(total, 1)
        check(GROUP_SHARE[0] <= share <= GROUP_SHARE[1] and share <= GROUP_LIMIT,
              f"group {group}: {groups[f'scan_clk{group}']} scan flops, {share:.1f} % (25 +- 1, at most {GROUP_LIMIT})")


def main(placed, netlist):
    database = odb.dbDatabase.create()
    block = odb.read_db(database, placed).getChip().getBlock()
    die, core = check_outline(block)
    boxes = check_macros(block, core)
    if len(boxes) == sum(len(names) for _, names, _ in ROWS):
        check_keep_outs(block, boxes)
        check_pins(block, die, boxes)
    check_taps(block, die)
    check_layers(block)
    check_scan_groups(netlist)
    print(f"{len(failures)} of the floorplan and scan targets missed" if failures else "floorplan and scan targets met")
    return 1 if failures else 0


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: openroad -python -exit scripts/check_floorplan.py PLACED.odb SYNTHESIZED.v")
    sys.exit(main(*sys.argv[1:]))
