# NLF abstract against a released one

import argparse
import sys


class LefError(Exception):
    pass


def microns(word, path, number):
    try:
        return round(float(word) * 1000)
    except ValueError:
        raise LefError(f"{path}:{number}: not a number: {word}")


# Read the one macro of an abstract: its header lines, pins in order and obstructions by layer
def read_lef(path):
    try:
        with open(path) as lef:
            lines = lef.readlines()
    except OSError as error:
        raise LefError(f"cannot read {path}: {error}")
    macro = None
    header = {}
    pins = []
    obstructions = {}
    state = "top"
    pin = None
    layer = None
    for number, line in enumerate(lines, 1):
        words = line.replace(";", " ").split()
        if not words or words[0].startswith("#"):
            continue
        keyword = words[0]
        if state == "top":
            if keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "DATABASE"):
                continue
            if keyword == "UNITS" or words == ["END", "UNITS"]:
                continue
            if keyword == "MACRO" and len(words) == 2 and macro is None:
                macro = words[1]
                state = "macro"
                continue
            if words == ["END", "LIBRARY"]:
                state = "done"
                continue
        elif state == "macro":
            if keyword in ("FOREIGN", "CLASS", "SIZE", "ORIGIN", "SYMMETRY", "SITE"):
                if keyword in header:
                    raise LefError(f"{path}:{number}: {keyword} given twice")
                header[keyword] = " ".join(words[1:])
                continue
            if keyword == "PIN" and len(words) == 2:
                pin = {"name": words[1], "DIRECTION": None, "USE": None, "SHAPE": None, "shapes": []}
                pins.append(pin)
                state = "pin"
                continue
            if keyword == "OBS" and len(words) == 1:
                state = "obs"
                layer = None
                continue
            if words == ["END", macro]:
                state = "top"
                continue
        elif state == "pin":
            if keyword in ("DIRECTION", "USE", "SHAPE") and len(words) == 2:
                pin[keyword] = words[1]
                continue
            if keyword == "PORT" and len(words) == 1:
                state = "port"
                layer = None
                continue
            if words == ["END", pin["name"]]:
                state = "macro"
                continue
        elif state == "port":
            if keyword == "LAYER" and len(words) == 2:
                layer = words[1]
                continue
            if keyword == "RECT" and len(words) == 5 and layer:
                pin["shapes"].append((layer, tuple(microns(word, path, number) for word in words[1:])))
                continue
            if words == ["END"]:
                state = "pin"
                continue
        elif state == "obs":
            if keyword == "LAYER" and len(words) == 2:
                layer = words[1]
                obstructions.setdefault(layer, [])
                continue
            if keyword == "RECT" and len(words) == 5 and layer:
                obstructions[layer].append(tuple(microns(word, path, number) for word in words[1:]))
                continue
            if words == ["END"]:
                state = "macro"
                continue
        raise LefError(f"{path}:{number}: unparsed line: {line.strip()}")
    if macro is None:
        raise LefError(f"{path} holds no macro")
    if state != "done":
        raise LefError(f"{path} ends inside {state}, without END LIBRARY")
    if "SIZE" not in header:
        raise LefError(f"{path} gives the macro no SIZE")
    if not pins:
        raise LefError(f"{path} has no pins")
    return {"macro": macro, "header": header, "pins": pins, "obstructions": obstructions}


def rect_text(rect):
    return " ".join(f"{value / 1000:g}" for value in rect)


# Compare the macro, its header and its pins, and return one line for each difference
def compare(released, new):
    differences = []
    if released["macro"] != new["macro"]:
        differences.append(f"macro {new['macro']}, released {released['macro']}")
    for keyword in sorted(set(released["header"]) | set(new["header"])):
        old_value = released["header"].get(keyword)
        new_value = new["header"].get(keyword)
        if old_value != new_value:
            differences.append(f"{keyword} {new_value}, released {old_value}")
    old_names = [pin["name"] for pin in released["pins"]]
    new_names = [pin["name"] for pin in new["pins"]]
    for name in sorted(set(old_names) - set(new_names)):
        differences.append(f"pin {name} missing")
    for name in sorted(set(new_names) - set(old_names)):
        differences.append(f"pin {name} added")
    common_old = [name for name in old_names if name in new_names]
    common_new = [name for name in new_names if name in old_names]
    if common_old != common_new:
        first = next(index for index, pair in enumerate(zip(common_old, common_new)) if pair[0] != pair[1])
        differences.append(f"pin order differs from pin {first + 1}: {common_new[first]}, released {common_old[first]}")
    new_pins = {pin["name"]: pin for pin in new["pins"]}
    for old in released["pins"]:
        pin = new_pins.get(old["name"])
        if pin is None:
            continue
        for keyword in ("DIRECTION", "USE", "SHAPE"):
            if pin[keyword] != old[keyword]:
                differences.append(f"pin {old['name']} {keyword} {pin[keyword]}, released {old[keyword]}")
        old_shapes = sorted(old["shapes"])
        new_shapes = sorted(pin["shapes"])
        if old_shapes != new_shapes:
            lost = [shape for shape in old_shapes if shape not in new_shapes]
            gained = [shape for shape in new_shapes if shape not in old_shapes]
            detail = "; ".join([f"released {layer} {rect_text(rect)}" for layer, rect in lost[:2]] +
                               [f"new {layer} {rect_text(rect)}" for layer, rect in gained[:2]])
            differences.append(f"pin {old['name']} shapes differ ({len(old_shapes)} released, "
                               f"{len(new_shapes)} new): {detail}")
    return differences


def main():
    parser = argparse.ArgumentParser(description="Compare an abstract's size and pins with a released abstract")
    parser.add_argument("released")
    parser.add_argument("new")
    args = parser.parse_args()
    try:
        released = read_lef(args.released)
        new = read_lef(args.new)
    except LefError as error:
        print(f"lef_compare: error: {error}")
        sys.exit(1)

    shapes = sum(len(pin["shapes"]) for pin in released["pins"])
    print(f"lef_compare: released {args.released}: macro {released['macro']}, SIZE {released['header']['SIZE']}, "
          f"{len(released['pins'])} pins, {shapes} pin shapes")
    shapes = sum(len(pin["shapes"]) for pin in new["pins"])
    print(f"lef_compare: new {args.new}: macro {new['macro']}, SIZE {new['header']['SIZE']}, "
          f"{len(new['pins'])} pins, {shapes} pin shapes")
    layers = sorted(set(released["obstructions"]) | set(new["obstructions"]))
    changed = [layer for layer in layers
               if sorted(released["obstructions"].get(layer, [])) != sorted(new["obstructions"].get(layer, []))]
    print(f"lef_compare: obstructions on {len(layers)} layers, changed on "
          f"{len(changed)}{': ' + ' '.join(changed) if changed else ''}")

    differences = compare(released, new)
    for line in differences:
        print(f"lef_compare: FAIL {line}")
    if differences:
        print(f"lef_compare: FAIL, {len(differences)} differences outside the obstructions")
        sys.exit(1)
    print("lef_compare: PASS, size, pins, pin order and pin shapes as released")


if __name__ == "__main__":
    main()
