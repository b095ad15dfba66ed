#!/usr/bin/env python3
# ============================================================================
# lef_view.py : LEF abstract of a level against its DEF
# ============================================================================
import argparse
import hashlib
import json
import sys
from decimal import Decimal, InvalidOperation
from pathlib import Path

# DEF pin orientations as maps of a shape's point about the pin's origin
ORIENTATIONS = {
    "N":  lambda x, y: (x, y),
    "S":  lambda x, y: (-x, -y),
    "W":  lambda x, y: (-y, x),
    "E":  lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}
PLACEMENTS = {"FIXED", "PLACED", "COVER"}
SHOWN = 20


class Unreadable(Exception):
    pass


def read_inputs(names, inputs):
    texts, problems = [], []
    for name in names:
        path = Path(name)
        data = path.read_bytes() if path.is_file() else None
        if data is None:
            problems.append(f"{name} is missing")
        elif not data.strip():
            problems.append(f"{name} is empty")
        else:
            inputs[name] = hashlib.sha256(data).hexdigest()
            texts.append(data.decode())
    if problems:
        raise Unreadable(", ".join(problems))
    return texts


def integer(word, where):
    try:
        return int(word)
    except ValueError:
        raise Unreadable(f"{where}: '{word}' is not an integer") from None


# ---------------------------------------------------------------- DEF
def read_def(name, text):
    design = units = die = None
    declared = None
    pin_tokens = []
    special_nets = []
    section = None
    for number, line in enumerate(text.splitlines(), 1):
        if section not in (None, "PINS", "SPECIALNETS"):
            if line.lstrip().startswith("END ") and line.split() == ["END", section]:
                section = None
            continue
        where = f"{name}:{number}"
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if section and words == ["END", section]:
            section = None
        elif section == "PINS":
            pin_tokens += [(word, where) for word in words]
        elif section == "SPECIALNETS":
            if words[0] == "-":
                special_nets.append(words[1])
        elif words[0] == "DESIGN":
            design = words[1]
        elif words[0] == "UNITS":
            if len(words) != 5 or words[1:3] != ["DISTANCE", "MICRONS"] or words[4] != ";":
                raise Unreadable(f"{where}: cannot parse '{line.strip()}'")
            units = integer(words[3], where)
        elif words[0] == "DIEAREA":
            if len(words) != 10 or words[1::4] != ["(", "(", ";"] or words[4::4] != [")", ")"]:
                raise Unreadable(f"{where}: DIEAREA is not one rectangle: '{line.strip()}'")
            die = [integer(word, where) for word in (words[2], words[3], words[6], words[7])]
        elif words[0] == "PINS":
            declared = integer(words[1], where)
            section = "PINS"
        elif words[0] == "PROPERTYDEFINITIONS" or (len(words) == 3 and words[2] == ";"
                                                    and words[1].isdigit()):
            section = words[0]
    if section is not None:
        raise Unreadable(f"{name}: section {section} has no END")
    for value, label in ((design, "DESIGN"), (units, "UNITS"), (die, "DIEAREA"),
                         (declared, "PINS section")):
        if value is None:
            raise Unreadable(f"{name} has no {label}")

    pins = def_pins(pin_tokens, die)
    if len(pins) != declared:
        raise Unreadable(f"{name}: PINS declares {declared} pins and holds {len(pins)}")
    return {"design": design, "units": units, "size": (die[2] - die[0], die[3] - die[1]),
            "pins": pins, "special_nets": special_nets}


def def_pins(tokens, die):
    pins = {}
    statement = []
    for token in tokens:
        if token[0] != ";":
            statement.append(token)
            continue
        if not statement:
            raise Unreadable(f"{token[1]}: empty statement in PINS")
        name, pin = def_pin(statement, die)
        if name in pins:
            raise Unreadable(f"{statement[0][1]}: pin {name} is given twice")
        pins[name] = pin
        statement = []
    if statement:
        raise Unreadable(f"{statement[0][1]}: PINS ends inside a statement")
    return pins


def def_pin(statement, die):
    words = [word for word, _ in statement]
    position = 0

    def take(count):
        nonlocal position
        if position + count > len(words):
            raise Unreadable(f"{statement[-1][1]}: statement '{' '.join(words[:2])}' ends early")
        position += count
        return words[position - count:position]

    def point():
        opening, x, y, closing = take(4)
        where = statement[position - 1][1]
        if (opening, closing) != ("(", ")"):
            raise Unreadable(f"{where}: cannot parse point '{opening} {x} {y} {closing}'")
        return integer(x, where), integer(y, where)

    dash, name = take(2)
    if dash != "-":
        raise Unreadable(f"{statement[0][1]}: cannot parse '{dash} {name}' in PINS")
    pin = {"direction": None, "use": "SIGNAL", "special": False, "shapes": set()}
    ports = []
    while position < len(words):
        plus, key = take(2)
        where = statement[position - 1][1]
        if plus != "+":
            raise Unreadable(f"{where}: cannot parse '{plus} {key}' in pin {name}")
        if key == "NET":
            take(1)
        elif key == "SPECIAL":
            pin["special"] = True
        elif key in ("DIRECTION", "USE"):
            pin[key.lower()] = take(1)[0]
        elif key == "PORT":
            ports.append({"rects": [], "placement": None})
        elif key == "LAYER" or key in PLACEMENTS:
            if not ports:
                ports.append({"rects": [], "placement": None})
            if key == "LAYER":
                layer = take(1)[0]
                ports[-1]["rects"].append((layer, *point(), *point()))
            elif ports[-1]["placement"]:
                raise Unreadable(f"{where}: pin {name} is placed twice in one port")
            else:
                x, y = point()
                orientation = take(1)[0]
                if orientation not in ORIENTATIONS:
                    raise Unreadable(f"{where}: pin {name} has orientation '{orientation}'")
                ports[-1]["placement"] = (x, y, ORIENTATIONS[orientation])
        else:
            raise Unreadable(f"{where}: cannot parse '+ {key}' in pin {name}")

    # Placed shapes, moved so that the die's lower left is at 0 0
    for port in ports:
        if port["rects"] and not port["placement"]:
            raise Unreadable(f"{statement[0][1]}: pin {name} has shapes and no placement")
        for layer, x1, y1, x2, y2 in port["rects"]:
            x, y, turn = port["placement"]
            (ax, ay), (bx, by) = turn(x1, y1), turn(x2, y2)
            pin["shapes"].add((layer, min(ax, bx) + x - die[0], min(ay, by) + y - die[1],
                               max(ax, bx) + x - die[0], max(ay, by) + y - die[1]))
    return name, pin


# ---------------------------------------------------------------- LEF
def read_lef(name, text, units):
    def grid(word, where):
        try:
            value = Decimal(word) * units
        except InvalidOperation:
            raise Unreadable(f"{where}: '{word}' is not a number") from None
        if value != value.to_integral_value():
            raise Unreadable(f"{where}: {word} um is off the DEF grid of 1/{units} um")
        return int(value)

    macros = []
    macro = pin = layer = None
    state = "library"
    for number, line in enumerate(text.splitlines(), 1):
        where = f"{name}:{number}"
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        key = words[0]
        shape = key == "RECT" and len(words) == 6 and words[5] == ";"
        if state == "library" and key in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR"):
            continue
        elif state == "library" and words == ["UNITS"]:
            state = "units"
        elif state == "units" and words[:2] == ["DATABASE", "MICRONS"] and len(words) == 4:
            continue
        elif state == "units" and words == ["END", "UNITS"]:
            state = "library"
        elif state == "library" and key == "MACRO" and len(words) == 2:
            macro = {"name": words[1], "size": None, "origin": (0, 0), "pins": {}, "obstructions": 0}
            macros.append(macro)
            state = "macro"
        elif state == "library" and words == ["END", "LIBRARY"]:
            state = "end"
        elif state == "macro" and key in ("CLASS", "FOREIGN", "SYMMETRY", "SITE"):
            continue
        elif state == "macro" and key == "SIZE" and len(words) == 5 and words[2::2] == ["BY", ";"]:
            macro["size"] = (grid(words[1], where), grid(words[3], where))
        elif state == "macro" and key == "ORIGIN" and len(words) == 4 and words[3] == ";":
            macro["origin"] = (grid(words[1], where), grid(words[2], where))
        elif state == "macro" and key == "PIN" and len(words) == 2:
            if words[1] in macro["pins"]:
                raise Unreadable(f"{where}: pin {words[1]} is given twice")
            pin = {"direction": None, "use": "SIGNAL", "shapes": set()}
            macro["pins"][words[1]] = pin
            pin_name = words[1]
            state = "pin"
        elif state == "macro" and words == ["OBS"]:
            state, layer = "obs", None
        elif state == "macro" and words == ["END", macro["name"]]:
            state = "library"
        elif state == "pin" and key in ("DIRECTION", "USE") and len(words) >= 3 and words[-1] == ";":
            pin[key.lower()] = " ".join(words[1:-1])
        elif state == "pin" and key == "SHAPE":
            continue
        elif state == "pin" and words == ["PORT"]:
            state, layer = "port", None
        elif state == "pin" and words == ["END", pin_name]:
            state = "macro"
        elif state in ("port", "obs") and key == "LAYER" and len(words) == 3 and words[2] == ";":
            layer = words[1]
        elif state == "port" and shape and layer:
            x1, y1, x2, y2 = (grid(word, where) for word in words[1:5])
            x, y = macro["origin"]
            pin["shapes"].add((layer, min(x1, x2) + x, min(y1, y2) + y,
                               max(x1, x2) + x, max(y1, y2) + y))
        elif state == "obs" and shape and layer:
            macro["obstructions"] += 1
        elif state == "port" and words == ["END"]:
            state = "pin"
        elif state == "obs" and words == ["END"]:
            state = "macro"
        else:
            raise Unreadable(f"{where}: cannot parse '{line.strip()}'")
    if state != "end":
        raise Unreadable(f"{name} ends before END LIBRARY")
    if len(macros) != 1:
        raise Unreadable(f"{name} holds {len(macros)} macros, not one")
    if macros[0]["size"] is None:
        raise Unreadable(f"{name} has no SIZE")
    return macros[0]


# ---------------------------------------------------------------- comparison
def plural(count):
    return f"{count} difference" + ("s" if count != 1 else "")


def compare(level, lef_name, lef_text, def_name, def_text):
    layout = read_def(def_name, def_text)
    units = layout["units"]
    view = read_lef(lef_name, lef_text, units)
    source = Path(def_name).name

    def microns(*values, joint=" "):
        return joint.join(f"{Decimal(value) / units:f}" for value in values)

    differences = []
    if view["name"] != level or layout["design"] != level:
        differences.append(f"MACRO {view['name']} in the LEF, DESIGN {layout['design']} "
                           f"in {source}, level {level}")
    if view["size"] != layout["size"]:
        differences.append(f"SIZE {microns(*view['size'], joint=' x ')} um in the LEF, "
                           f"DIEAREA {microns(*layout['size'], joint=' x ')} um in {source}")

    for name in sorted(layout["pins"].keys() - view["pins"].keys()):
        differences.append(f"pin {name} in {source} only")
    for name in sorted(view["pins"].keys() - layout["pins"].keys()):
        differences.append(f"pin {name} in the LEF only")

    # Supply pins are compared like signal pins, by the shapes that the DEF
    # gives them in PINS with + SPECIAL. Their SPECIALNETS wiring has no
    # counterpart among the LEF pins, so it is only listed.
    for name in sorted(layout["pins"].keys() & view["pins"].keys()):
        drawn, abstract = layout["pins"][name], view["pins"][name]
        for field in ("direction", "use"):
            if drawn[field] != abstract[field]:
                differences.append(f"pin {name} {field.upper()} {abstract[field]} in the LEF, "
                                   f"{drawn[field]} in {source}")
        for layer, *box in sorted(drawn["shapes"] - abstract["shapes"]):
            differences.append(f"pin {name} {layer} {microns(*box)} in {source} only")
        for layer, *box in sorted(abstract["shapes"] - drawn["shapes"]):
            differences.append(f"pin {name} {layer} {microns(*box)} in the LEF only")

    shapes = sum(len(pin["shapes"]) for pin in layout["pins"].values())
    supplies = sum(1 for pin in layout["pins"].values() if pin["special"])
    verdict = f"{plural(len(differences))} from {source}" if differences else f"all equal to {source}"
    print(f"{level}: size {microns(*layout['size'], joint=' x ')} um, "
          f"{len(layout['pins']):,} pins ({supplies} supply), {shapes:,} shapes, {verdict}")
    print(f"{level}: not compared: OBS ({view['obstructions']:,} rectangles), SPECIALNETS wiring of "
          f"{' '.join(layout['special_nets']) or 'no net'}")
    for difference in differences[:SHOWN]:
        print(f"FAIL  {level}: {difference}")
    if len(differences) > SHOWN:
        print(f"FAIL  {level}: and {len(differences) - SHOWN} more differences")
    return len(differences)


# ---------------------------------------------------------------- main
def main():
    parser = argparse.ArgumentParser(description="Compare LEF abstracts with their levels' DEF.")
    parser.add_argument("--level", nargs=3, action="append", required=True,
                        metavar=("NAME", "LEF", "DEF"))
    parser.add_argument("--record", type=Path, required=True)
    arguments = parser.parse_args()

    # A record left from an earlier call must not outlive a failed one.
    if arguments.record.exists():
        arguments.record.unlink()

    inputs = {}
    failures = []
    for level, lef_name, def_name in arguments.level:
        try:
            lef_text, def_text = read_inputs([lef_name, def_name], inputs)
            count = compare(level, lef_name, lef_text, def_name, def_text)
        except Unreadable as error:
            print(f"FAIL  {level}: {error}")
            failures.append(f"{level} not read")
            continue
        if count:
            failures.append(f"{plural(count)} in {level}")

    verdict = "FAIL" if failures else "PASS"
    arguments.record.parent.mkdir(parents=True, exist_ok=True)
    arguments.record.write_text(json.dumps({"check": "check-lef-views", "verdict": verdict,
                                            "inputs": inputs}, indent=2) + "\n")
    print(f"lef_view: FAIL, {', '.join(failures)}" if failures else
          f"lef_view: PASS, {' '.join(level for level, _, _ in arguments.level)}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
