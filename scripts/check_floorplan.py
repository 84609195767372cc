import argparse
import json
import re
import sys

import odb

# TARGETS
# The outline was sized at RTL freeze for 53% of the core. Release 1.2 keeps
# the die, and its bank gates removed hold multiplexers, so the starting
# utilization may only fall below that.
UTILIZATION = 0.53
UTILIZATION_TOLERANCE = 0.005
ASPECT = 1.5
HALO_UM = 20.0
CHAINS = 8
RING_CHAIN = 7
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
PIN_SIDES = [("smp_*", "west"), ("rpt_*", "east"), ("*", "south")]

failures = []


# HELPERS
def fail(message):
    failures.append(message)
    print("FAIL: " + message)


def note(message):
    print("note: " + message)


def matches(pattern, name):
    return re.fullmatch(pattern.replace("[", r"\[").replace("]", r"\]").replace("*", ".*"), name)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def box(item):
    bbox = item.getBBox() if hasattr(item, "getBBox") else item
    return (bbox.xMin(), bbox.yMin(), bbox.xMax(), bbox.yMax())


def is_macro(inst):
    return inst.getMaster().isBlock()


def is_scan_flop(inst):
    return inst.getMaster().getName().startswith("sg13g2_sdf")


def is_buffer(inst):
    return re.match(r"sg13g2_(buf|inv)_\d+$", inst.getMaster().getName()) is not None


# OUTLINE AND UTILIZATION
def check_outline(block, record, dbu):
    core = block.getCoreArea()
    width = (core.xMax() - core.xMin()) / dbu
    height = (core.yMax() - core.yMin()) / dbu
    die = block.getDieArea()
    if abs(width / height - ASPECT) > 0.01:
        fail("core is %.2f x %.2f um, aspect %.3f instead of %.1f" % (width, height, width / height, ASPECT))
    if die.xMax() - die.xMin() <= die.yMax() - die.yMin():
        fail("die is not long west to east")
    if abs(width - record["core_width_um"]) > 0.5 or abs(height - record["core_height_um"]) > 4:
        fail("core %.2f x %.2f um differs from the generated %.2f x %.2f um"
             % (width, height, record["core_width_um"], record["core_height_um"]))

    sized = (record["cell_area_um2"] + record["macro_area_um2"]) / (width * height)
    if sized > UTILIZATION + UTILIZATION_TOLERANCE:
        fail("starting utilization %.1f%%, over the %.0f%% the outline was sized for" % (100 * sized, 100 * UTILIZATION))

    cell_area = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isBlock() and not master.isFiller():
            cell_area += master.getWidth() * master.getHeight()
    macro_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight()
                     for inst in block.getInsts() if is_macro(inst))
    print("utilization: sized %.1f%%, placed %.1f%% (cells %.0f um2, macros %.0f um2)"
          % (100 * sized, 100 * (cell_area + macro_area) / dbu ** 2 / (width * height),
             cell_area / dbu ** 2, macro_area / dbu ** 2))


# MACROS, ORIENTATION AND HALOS
def check_macros(block, record, dbu):
    core = block.getCoreArea()
    found = {}
    for inst in block.getInsts():
        if not is_macro(inst):
            continue
        unit = inst.getName().split(".")[0].split("/")[0]
        if unit not in record["macros"]:
            fail("macro %s is not in the floorplan" % inst.getName())
            continue
        found[unit] = inst
        planned = record["macros"][unit]
        x, y = inst.getLocation()
        px = core.xMin() + round(planned["x"] * dbu)
        py = core.yMin() + round(planned["y"] * dbu)
        if (x, y) != (px, py):
            fail("%s at (%.3f, %.3f), planned (%.3f, %.3f)" % (unit, x / dbu, y / dbu, px / dbu, py / dbu))
        if inst.getOrient() != planned["orient"]:
            fail("%s is %s, planned %s" % (unit, inst.getOrient(), planned["orient"]))
    for unit in record["macros"]:
        if unit not in found:
            fail("macro %s is missing" % unit)

    halo = round(HALO_UM * dbu)
    keepouts = []
    for inst in found.values():
        x0, y0, x1, y1 = box(inst)
        keepouts.append((inst.getName(), (x0 - halo, y0 - halo, x1 + halo, y1 + halo)))
    for name, area in keepouts:
        rows = [row.getName() for row in block.getRows() if overlaps(box(row), area)]
        if rows:
            fail("%d rows enter the halo of %s, first %s" % (len(rows), name, rows[0]))
    inside = {}
    for inst in block.getInsts():
        if is_macro(inst) or not inst.isPlaced():
            continue
        for name, area in keepouts:
            if overlaps(box(inst), area):
                inside.setdefault(name, []).append(inst.getName())
    for name, cells in inside.items():
        fail("%d cells inside the halo of %s, first %s" % (len(cells), name, cells[0]))


# PINS
def check_pins(block):
    die = block.getDieArea()
    edges = {"west": lambda b: b[0] == die.xMin(), "east": lambda b: b[2] == die.xMax(),
             "south": lambda b: b[1] == die.yMin(), "north": lambda b: b[3] == die.yMax()}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        side = next(side for pattern, side in PIN_SIDES if matches(pattern, name))
        pins = bterm.getBPins()
        if not pins:
            fail("port %s has no pin" % name)
            continue
        for pin in pins:
            if pin.getPlacementStatus() not in ("PLACED", "FIRM", "LOCKED", "COVER"):
                fail("port %s is not placed" % name)
                continue
            for shape in pin.getBoxes():
                layer = shape.getTechLayer().getName()
                if layer not in SIGNAL_LAYERS:
                    fail("port %s is on %s" % (name, layer))
                if not edges[side](box(shape)):
                    fail("port %s is not on the %s edge" % (name, side))


# ROUTING LAYERS AND THE SUPPLY GRID
def check_layers(block, config_text):
    for key, layer in (("MIN_ROUTING_LAYER", "Metal2"), ("MAX_ROUTING_LAYER", "Metal5")):
        match = re.search(r"^export %s\s*=\s*(\S+)" % key, config_text, re.M)
        if not match or match.group(1) != layer:
            fail("%s is not %s in the flow settings" % (key, layer))
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            for swire in net.getSWires():
                for shape in swire.getWires():
                    if shape.isVia():
                        via = shape.getBlockVia() or shape.getTechVia()
                        layer = via.getTopLayer().getName()
                    else:
                        layer = shape.getTechLayer().getName()
                    if layer == "TopMetal2":
                        fail("supply net %s has a shape on TopMetal2" % net.getName())
                        return
            continue
        wire = net.getWire()
        if wire is None:
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        while True:
            opcode = decoder.next()
            if opcode == odb.dbWireDecoder.END_DECODE:
                break
            layer = decoder.getLayer()
            if layer is not None and layer.getType() == "ROUTING" and layer.getName() not in SIGNAL_LAYERS:
                fail("net %s is routed on %s" % (net.getName(), layer.getName()))
                break


# SCAN CHAINS
def clock_root(net):
    for _ in range(64):
        if net is None:
            return ""
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if not drivers:
            return ""
        inst = drivers[0].getInst()
        master = inst.getMaster().getName()
        if "lgcp" in master:
            net = inst.findITerm("CLK").getNet()
        elif is_buffer(inst):
            net = inst.findITerm("A").getNet()
        else:
            return ""
    return ""


def next_in_chain(net):
    # Through buffers to the next SCD pin or scan_out port
    pending = [net]
    while pending:
        net = pending.pop()
        if net is None:
            continue
        for bterm in net.getBTerms():
            if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out"):
                return bterm.getName(), None
        for iterm in net.getITerms():
            inst = iterm.getInst()
            if iterm.getMTerm().getName() == "SCD" and is_scan_flop(inst):
                return None, inst
            if is_buffer(inst) and iterm.isInputSignal():
                pending.append(inst.findITerm("X" if "buf" in inst.getMaster().getName() else "Y").getNet())
    return None, None


def check_scan(block):
    flops = [inst for inst in block.getInsts() if inst.getMaster().isSequential()
             and not is_macro(inst) and "lgcp" not in inst.getMaster().getName()]
    plain = [inst.getName() for inst in flops if not is_scan_flop(inst)]
    if plain:
        fail("%d flops are not scan flops, first %s" % (len(plain), plain[0]))
    roots = {inst.getName(): clock_root(inst.findITerm("CLK").getNet()) for inst in flops}

    chained = set()
    for chain in range(CHAINS):
        port = block.findBTerm("scan_in[%d]" % chain)
        if port is None:
            fail("no port scan_in[%d]" % chain)
            continue
        end, inst = next_in_chain(port.getNet())
        members = []
        while inst is not None and inst.getName() not in chained and len(members) <= len(flops):
            members.append(inst)
            chained.add(inst.getName())
            end, inst = next_in_chain(inst.findITerm("Q").getNet())
        if end != "scan_out[%d]" % chain:
            fail("chain %d from scan_in[%d] ends at %s" % (chain, chain, end or "nothing"))
        clock = "ring_clk" if chain == RING_CHAIN else "clk"
        others = [m.getName() for m in members if roots[m.getName()] != clock]
        if others:
            fail("chain %d has %d flops not on %s, first %s" % (chain, len(others), clock, others[0]))
        if members and first_stage(members[-1], roots):
            fail("chain %d ends on the synchronizer stage %s" % (chain, members[-1].getName()))
        print("scan chain %d: %d flops on %s" % (chain, len(members), clock))
    missing = [inst.getName() for inst in flops if inst.getName() not in chained]
    if missing:
        fail("%d scan flops are in no chain, first %s" % (len(missing), missing[0]))


def first_stage(inst, roots):
    net = inst.findITerm("D").getNet()
    if net is None:
        return False
    for iterm in net.getITerms():
        if not iterm.isOutputSignal():
            continue
        source = iterm.getInst()
        if is_scan_flop(source):
            return roots.get(source.getName()) != roots.get(inst.getName())
        if source.getMaster().getName().startswith("sg13g2_tie"):
            reset = inst.findITerm("RESET_B").getNet()
            return reset is not None and len(reset.getBTerms()) > 0
    return False


# DELIBERATE DAMAGE
def damage(block, dbu):
    turned = next(inst for inst in block.getInsts() if is_macro(inst) and inst.getName().startswith("u_slot0"))
    turned.setPlacementStatus("PLACED")
    turned.setOrient("R180")
    cell = next(inst for inst in block.getInsts() if not is_macro(inst) and inst.isPlaced())
    x0, y0, x1, y1 = box(turned)
    cell.setLocation(x0 - round(5 * dbu), y0 - round(5 * dbu))
    port = block.findBTerm("rpt_valid")
    for pin in port.getBPins():
        for shape in pin.getBoxes():
            odb.dbBox_destroy(shape)
        die = block.getDieArea()
        odb.dbBox_create(pin, block.getTech().findLayer("Metal3"), die.xMin(), die.yMin() + 1000,
                         die.xMin() + 500, die.yMin() + 1200)
    print("damaged: u_slot0 turned R180, %s moved into its halo, rpt_valid moved west" % cell.getName())


def main():
    parser = argparse.ArgumentParser(description="Floorplan and scan targets of the placed maumee_brx")
    parser.add_argument("--odb", required=True)
    parser.add_argument("--record", required=True, help="floorplan.json from flow/floorplan.py")
    parser.add_argument("--config", required=True, help="flow/config.mk")
    parser.add_argument("--damage", action="store_true", help="break the design in memory first")
    parser.add_argument("--expect-fail", action="store_true", help="succeed only if the check fails")
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    record = json.load(open(args.record))
    config_text = open(args.config).read()
    if args.damage:
        damage(block, dbu)

    check_outline(block, record, dbu)
    check_macros(block, record, dbu)
    check_pins(block)
    check_layers(block, config_text)
    check_scan(block)

    if args.expect_fail:
        if failures:
            print("check_floorplan: rejected as expected (%d failures)" % len(failures))
            return 0
        print("check_floorplan: a damaged design passed")
        return 1
    if failures:
        print("check_floorplan: %d failures" % len(failures))
        return 1
    print("check_floorplan: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
