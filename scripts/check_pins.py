import argparse
import os
import re
import sys

import odb

PLACE_PIN = re.compile(r"^place_pin -pin_name \{([^}]+)\} -layer (\S+) -location \{(\S+) (\S+)\}")

failures = []


def fail(message):
    failures.append(message)
    print("FAIL: " + message)


# RELEASED PLACES
def read_places(path):
    places = {}
    with open(path) as handle:
        for line in handle:
            if not line.startswith("place_pin"):
                continue
            match = PLACE_PIN.match(line)
            if match is None:
                fail("%s: unparsed line: %s" % (path, line.strip()))
                continue
            name, layer, x, y = match.groups()
            if name in places:
                fail("%s: %s is placed twice" % (path, name))
            places[name] = (layer, float(x), float(y))
    return places


# LAYOUT
def pin_places(block):
    dbu = block.getDbUnitsPerMicron()
    found = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
        if len(boxes) != 1:
            fail("port %s has %d pin shapes" % (bterm.getName(), len(boxes)))
            continue
        box = boxes[0]
        found[bterm.getName()] = (box.getTechLayer().getName(),
                                  (box.xMin() + box.xMax()) / 2 / dbu,
                                  (box.yMin() + box.yMax()) / 2 / dbu)
    return found


# DELIBERATE DAMAGE
def damage(block):
    pin = block.findBTerm("rpt_valid").getBPins()[0]
    box = pin.getBoxes()[0]
    layer = box.getTechLayer()
    rect = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
    step = block.getDbUnitsPerMicron() * 96 // 100
    odb.dbBox_destroy(box)
    odb.dbBox_create(pin, layer, rect[0], rect[1] + step, rect[2], rect[3] + step)
    print("damaged: rpt_valid moved 0.96 um along the edge in memory")


def main():
    parser = argparse.ArgumentParser(description="maumee_brx ports at their released places")
    parser.add_argument("--odb", required=True)
    parser.add_argument("--pins", required=True, help="place_pin list of the released pins")
    parser.add_argument("--damage", action="store_true", help="move one pin in memory first")
    parser.add_argument("--expect-fail", action="store_true", help="succeed only if the check fails")
    args = parser.parse_args()

    for path in (args.odb, args.pins):
        if not os.path.isfile(path):
            print("FAIL: %s is missing" % path)
            return 1

    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    if args.damage:
        damage(block)

    places = read_places(args.pins)
    found = pin_places(block)
    for name in sorted(set(places) | set(found)):
        if name not in found:
            fail("%s is in %s but not a port of the layout" % (name, args.pins))
        elif name not in places:
            fail("port %s has no released place" % name)
        else:
            layer, x, y = found[name]
            want_layer, want_x, want_y = places[name]
            if layer != want_layer or abs(x - want_x) > 0.001 or abs(y - want_y) > 0.001:
                fail("%s is on %s at (%.3f, %.3f), released on %s at (%.3f, %.3f)"
                     % (name, layer, x, y, want_layer, want_x, want_y))
    print("pins: %d ports in the layout, %d released places" % (len(found), len(places)))

    if args.expect_fail:
        if failures:
            print("check_pins: rejected as expected (%d failures)" % len(failures))
            return 0
        print("check_pins: a damaged layout passed")
        return 1
    if failures:
        print("check_pins: %d failures" % len(failures))
        return 1
    print("check_pins: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
