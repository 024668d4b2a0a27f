# Holds a placed eif database to the floorplan and scan targets of flow/settings.mk
# Run: LANES=3 openroad -no_init -no_splash -exit -python scripts/check_floorplan.py DATABASE.odb
import os
import re
import sys

import odb

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SETTINGS = os.path.join(ROOT, "flow", "settings.mk")

# Port edges, first match wins
EDGES = [
    (r"core_clk|core_rst_n|in_.*", "west"),
    (r"out_.*", "east"),
    (r"ahb_.*|fabric_clk|fabric_rst_n|irq", "north"),
    (r"scan_en|test_mode|scan_in.*|scan_out.*", "south"),
]
PIN_LAYERS = {"M4", "M5"}
ROUTING_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
# Odd lanes swap LAG and port
STRAIGHT_ROW = [("vrf", 0), ("vrf", 1), ("vrf", 2), ("vrf", 3), ("vlan", 0), ("vlan", 1), ("lag", 0), ("port", 0)]
SWAPPED_ROW = STRAIGHT_ROW[:6] + [("port", 0), ("lag", 0)]
LEVEL_MASTERS = {"vrf": "fakeram_256x64", "vlan": "fakeram_256x64", "lag": "fakeram_256x128", "port": "fakeram7_64x256"}
# Lower-left corners of the three-lane floorplan (specification, Three-lane
# derivative, Floorplan), in um of die coordinates, by lane, level and bank
COLUMNS_LANES3 = {("vrf", 0): 19.440, ("vrf", 1): 46.176, ("vrf", 2): 62.928, ("vrf", 3): 89.664,
                  ("vlan", 0): 130.560, ("vlan", 1): 157.296}
ROWS_LANES3 = {0: 2.160, 1: 70.512, 2: 138.864}
PLACES_LANES3 = {(lane, slot): (x, ROWS_LANES3[lane]) for lane in range(3) for slot, x in COLUMNS_LANES3.items()}
PLACES_LANES3.update({
    (0, ("lag", 0)): (174.048, 2.160), (0, ("port", 0)): (200.784, 2.160),
    (1, ("port", 0)): (200.736, 68.112), (1, ("lag", 0)): (244.032, 49.536),
    (2, ("lag", 0)): (174.048, 96.864), (2, ("port", 0)): (200.784, 134.064),
})
PLACE_TOLERANCE_UM = 0.001
SYNCHRONIZER = re.compile(r"(^|\.)u_sync_[A-Za-z0-9_]+\.(meta|q)")
CHAIN_MAX_FLOPS = 1200
CHAIN_SLACK_PCT = 5
UTILIZATION_HEADROOM_PCT = 12
ASPECT_TOLERANCE = 0.05

failures = []


def fail(message):
    failures.append(message)
    print("FAIL " + message)


def settings():
    values = {}
    with open(SETTINGS) as file:
        for line in file:
            match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
            if match:
                values[match.group(1)] = match.group(2)
    for key in ("LANES", "CORE_WIDTH_UM", "CORE_HEIGHT_UM", "CORE_MARGIN_UM"):
        if key in os.environ:
            values[key] = os.environ[key]
    for key in ("CORE_WIDTH_UM", "CORE_HEIGHT_UM", "CORE_MARGIN_UM", "CORE_UTILIZATION", "CORE_ASPECT", "MACRO_HALO_UM", "SCAN_CHAINS_CORE", "SCAN_CHAIN_FABRIC", "MAX_ROUTING_LAYER", "LANES", "PIN_CHANNEL_UM"):
        if key not in values:
            raise SystemExit("check_floorplan: %s has no %s" % (SETTINGS, key))
    return values


def load(path):
    if not os.path.isfile(path):
        raise SystemExit("check_floorplan: no database %s" % path)
    db = odb.dbDatabase.create()
    db = odb.read_db(db, path)
    if db is None or db.getChip() is None or db.getChip().getBlock() is None:
        raise SystemExit("check_floorplan: %s holds no block" % path)
    return db, db.getChip().getBlock()


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def box_um(box, dbu):
    return (box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu)


def check_outline(block, config, dbu):
    core = box_um(block.getCoreArea(), dbu)
    width, height = core[2] - core[0], core[3] - core[1]
    die = box_um(block.getDieArea(), dbu)
    margin = float(config["CORE_MARGIN_UM"])
    expected = (margin, margin, margin + float(config["CORE_WIDTH_UM"]), margin + float(config["CORE_HEIGHT_UM"]))
    if any(abs(a - b) > 0.001 for a, b in zip(core, expected)):
        fail("outline: core %s um, the fixed outline is %s" % (core, expected))
    expected_die = (0.0, 0.0, expected[2] + margin, expected[3] + margin)
    if any(abs(a - b) > 0.001 for a, b in zip(die, expected_die)):
        fail("outline: die %s um, the fixed outline is %s" % (die, expected_die))
    aspect = width / height
    target = float(config["CORE_ASPECT"])
    if abs(aspect - target) > ASPECT_TOLERANCE * target:
        fail("outline: core %.1f x %.1f um is %.2f:1, target %.2f:1" % (width, height, aspect, target))
    area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() in ("CORE_SPACER",) or master.getName().startswith(("FILLER", "DECAP")):
            continue
        area += master.getWidth() * master.getHeight() / dbu / dbu
    utilization = 100.0 * area / (width * height)
    limit = float(config["CORE_UTILIZATION"]) + UTILIZATION_HEADROOM_PCT
    print("outline: core %.1f x %.1f um, utilization %.1f%%" % (width, height, utilization))
    if utilization > limit:
        fail("utilization: %.1f%% above %.1f%%" % (utilization, limit))
    return core


def macro_slot(inst):
    name = inst.getName()
    lane = re.search(r"lanes?[^0-9]*([0-9]+)", name)
    level = re.search(r"(vrf|vlan|lag|port)", name, re.IGNORECASE)
    if not lane or not level:
        raise SystemExit("check_floorplan: macro %s has no lane or level in its name" % name)
    bank = re.search(r"bank[^0-9]*([0-9]+)", name)
    level = level.group(1).lower()
    if inst.getMaster().getName() != LEVEL_MASTERS[level]:
        fail("macro %s: %s for level %s" % (name, inst.getMaster().getName(), level))
    return int(lane.group(1)), level, int(bank.group(1)) if bank else 0


def check_macros(block, config, dbu, core):
    halo = float(config["MACRO_HALO_UM"])
    # make exports the lane count of the run, settings.mk only its default
    lanes = int(os.environ.get("LANES", config["LANES"]))
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    if not macros:
        fail("macros: none in the database")
        return
    boxes = {}
    rows = {}
    for inst in macros:
        box = box_um(inst.getBBox(), dbu)
        boxes[inst.getName()] = box
        if not inst.isPlaced():
            fail("macro %s is not placed" % inst.getName())
        if box[0] < core[0] or box[1] < core[1] or box[2] > core[2] or box[3] > core[3]:
            fail("macro %s lies outside the core" % inst.getName())
        lane, level, bank = macro_slot(inst)
        rows.setdefault(lane, []).append((box[0], (level, bank), inst.getOrient(), box))
    names = sorted(boxes)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            if overlaps(boxes[first], boxes[second]):
                fail("macros %s and %s overlap" % (first, second))

    # Rows, order and orientation
    if sorted(rows) != list(range(lanes)):
        fail("macro rows for lanes %s, expected %d lanes" % (sorted(rows), lanes))
    middle = (core[1] + core[3]) / 2
    for lane in range(lanes):
        plan = SWAPPED_ROW if lane % 2 else STRAIGHT_ROW
        edge = "south" if lane == 0 else "north" if lane == lanes - 1 else "middle"
        row = sorted(rows.get(lane, []), key=lambda entry: entry[0])
        if [entry[1] for entry in row] != plan:
            fail("macro row of lane %d: %s, expected %s" % (lane, [entry[1] for entry in row], plan))
            continue
        for position, (x, slot, orientation, box) in enumerate(row):
            expected = "MY" if position % 2 == 0 else "R0"
            if orientation != expected:
                fail("macro lane %d %s %d: %s, expected %s" % (lane, slot[0], slot[1], orientation, expected))
            if edge == "south":
                gap = box[1] - core[1]
            elif edge == "north":
                gap = core[3] - box[3]
            else:
                gap = abs((box[1] + box[3]) / 2 - middle)
            if not 0 <= gap < 0.3:
                fail("macro lane %d %s %d is %.2f um off the %s of the core" % (lane, slot[0], slot[1], gap, edge))

    # Places of the three-lane floorplan
    if lanes == 3:
        for lane, row in rows.items():
            for x, slot, orientation, box in row:
                expected = PLACES_LANES3.get((lane, slot))
                if expected is None:
                    fail("macro lane %d %s %d has no place in the three-lane floorplan" % (lane, slot[0], slot[1]))
                elif abs(box[0] - expected[0]) > PLACE_TOLERANCE_UM or abs(box[1] - expected[1]) > PLACE_TOLERANCE_UM:
                    fail("macro lane %d %s %d at (%.3f, %.3f) um, the floorplan places it at (%.3f, %.3f)"
                         % (lane, slot[0], slot[1], box[0], box[1], expected[0], expected[1]))

    # Neighbours in a row are flush or a pin channel apart
    channel = float(config["PIN_CHANNEL_UM"])
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            a, b = boxes[first], boxes[second]
            if a[1] >= b[3] or b[1] >= a[3]:
                continue
            gap = max(b[0] - a[2], a[0] - b[2])
            if 0.05 < gap < channel - 0.1:
                fail("macros %s and %s stand %.2f um apart" % (first, second, gap))

    # Keep-outs
    keep_outs = [(name, (b[0] - halo, b[1] - halo, b[2] + halo, b[3] + halo)) for name, b in boxes.items()]
    intruders = 0
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        box = box_um(inst.getBBox(), dbu)
        for name, keep_out in keep_outs:
            if overlaps(box, keep_out):
                intruders += 1
                if intruders <= 5:
                    fail("cell %s inside the keep-out of %s" % (inst.getName(), name))
                break
    print("macros: %d, %d cells in keep-outs" % (len(macros), intruders))


def check_pins(block, dbu):
    die = box_um(block.getDieArea(), dbu)
    height = die[3] - die[1]
    count = 0
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        pins = bterm.getBPins()
        if not pins:
            fail("port %s has no pin" % name)
            continue
        box = pins[0].getBoxes()[0]
        layer = box.getTechLayer().getName()
        x0, y0, x1, y1 = box_um(box, dbu)
        if x0 <= die[0]:
            edge = "west"
        elif x1 >= die[2]:
            edge = "east"
        elif y1 >= die[3]:
            edge = "north"
        elif y0 <= die[1]:
            edge = "south"
        else:
            edge = "inside"
        expected = next((side for pattern, side in EDGES if re.fullmatch(pattern, name)), None)
        if expected is None:
            fail("port %s has no edge in the plan" % name)
        elif edge != expected:
            fail("port %s on the %s edge, expected %s" % (name, edge, expected))
        if layer not in PIN_LAYERS:
            fail("port %s on %s" % (name, layer))
        if name in ("core_clk", "core_rst_n") and (y0 + y1) / 2 - die[1] > 0.1 * height:
            fail("port %s is %.1f um from the southwest corner" % (name, (y0 + y1) / 2 - die[1]))
        count += 1
    if count == 0:
        fail("pins: no ports")
    print("pins: %d ports" % count)


def clock_port(iterm):
    net = iterm.getNet()
    for _ in range(32):
        if net is None:
            return None
        bterms = net.getBTerms()
        if bterms:
            return bterms[0].getName()
        drivers = [term for term in net.getITerms() if term.isOutputSignal()]
        if not drivers:
            return None
        inst = drivers[0].getInst()
        clock_input = inst.findITerm("CLK") or inst.findITerm("A")
        if clock_input is None:
            return None
        net = clock_input.getNet()
    return None


def successors(net):
    """Scan inputs and scan output ports that a net reaches through buffers and inverters."""
    found = []
    nets = [net]
    for _ in range(8):
        following = []
        for current in nets:
            if current is None:
                continue
            found += [bterm.getName() for bterm in current.getBTerms() if bterm.getName().startswith("scan_out")]
            for iterm in current.getITerms():
                if not iterm.isInputSignal():
                    continue
                inst = iterm.getInst()
                master = inst.getMaster().getName()
                if master.startswith("SDFH") and iterm.getMTerm().getName() == "SI":
                    found.append(inst)
                elif re.match(r"(BUF|HB|INV)", master):
                    output = [term for term in inst.getITerms() if term.isOutputSignal()]
                    if output:
                        following.append(output[0].getNet())
        nets = following
        if not nets:
            break
    return found


def check_chains(block, config):
    core_chains = int(config["SCAN_CHAINS_CORE"])
    fabric_chain = int(config["SCAN_CHAIN_FABRIC"])
    flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")]
    if not flops:
        fail("scan: no scan flops")
        return
    chained = set()
    limit = CHAIN_MAX_FLOPS * (100 + CHAIN_SLACK_PCT) / 100
    for chain in range(core_chains + 1):
        port = block.findBTerm("scan_in[%d]" % chain)
        if port is None or port.getNet() is None:
            fail("scan chain %d: no scan_in[%d] net" % (chain, chain))
            continue
        domain = "fabric_clk" if chain == fabric_chain else "core_clk"
        net = port.getNet()
        length = 0
        while True:
            reached = successors(net)
            if len(reached) != 1:
                fail("scan chain %d: link %d reaches %d scan inputs or outputs" % (chain, length, len(reached)))
                break
            step = reached[0]
            if isinstance(step, str):
                if step != "scan_out[%d]" % chain:
                    fail("scan chain %d ends on %s" % (chain, step))
                break
            if step.getName() in chained:
                fail("scan chain %d loops at %s" % (chain, step.getName()))
                break
            chained.add(step.getName())
            if SYNCHRONIZER.search(step.getName()):
                fail("scan chain %d holds synchronizer flop %s" % (chain, step.getName()))
            clock = clock_port(step.findITerm("CLK"))
            if clock != domain:
                fail("scan chain %d holds %s on %s" % (chain, step.getName(), clock))
            length += 1
            net = step.findITerm("QN").getNet()
        print("scan chain %d: %d flops on %s" % (chain, length, domain))
        if length > limit:
            fail("scan chain %d: %d flops, above %d" % (chain, length, CHAIN_MAX_FLOPS))
        if length == 0:
            fail("scan chain %d is empty" % chain)
    loose = [inst.getName() for inst in flops if inst.getName() not in chained and not SYNCHRONIZER.search(inst.getName())]
    if loose:
        fail("scan: %d scan flops in no chain, such as %s" % (len(loose), loose[0]))


def check_layers(block, config):
    top = config["MAX_ROUTING_LAYER"]
    if top != "M7":
        fail("routing: flow's top signal layer is %s, not M7" % top)
    allowed = set(ROUTING_LAYERS[: ROUTING_LAYERS.index("M7") + 1])
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                if box.getTechLayer().getName() not in allowed:
                    fail("routing: port %s on %s" % (bterm.getName(), box.getTechLayer().getName()))
    wired = 0
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        wired += 1
        decoder = odb.dbWireDecoder()
        decoder.begin(net.getWire())
        while True:
            opcode = decoder.next()
            if opcode == odb.dbWireDecoder.END_DECODE:
                break
            layer = decoder.getLayer()
            if layer is not None and layer.getRoutingLevel() > 0 and layer.getName() not in allowed:
                fail("routing: net %s on %s" % (net.getName(), layer.getName()))
                break
    print("routing: %d routed signal nets" % wired)


def main():
    if len(sys.argv) != 2:
        raise SystemExit("usage: check_floorplan.py DATABASE.odb")
    config = settings()
    db, block = load(sys.argv[1])
    dbu = block.getDbUnitsPerMicron()
    core = check_outline(block, config, dbu)
    check_macros(block, config, dbu, core)
    check_pins(block, dbu)
    check_chains(block, config)
    check_layers(block, config)
    if failures:
        print("check_floorplan: %d failures" % len(failures))
        sys.exit(1)
    print("check_floorplan: pass")


try:
    main()
except SystemExit:
    raise
except Exception as error:
    print("check_floorplan: %s: %s" % (type(error).__name__, error))
    sys.exit(2)
