# NLF cell views and placed components

import re


def read_lef(path, masters):
    name = None
    pin = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"class": None, "area": None, "size": None, "pins": {}}
            elif name and words[0] == "CLASS" and masters[name]["class"] is None:
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[0] == "SIZE" and masters[name]["area"] is None:
                masters[name]["area"] = float(words[1]) * float(words[3])
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "PIN" and len(words) > 1:
                pin = words[1]
                masters[name]["pins"][pin] = {"direction": None, "use": "SIGNAL"}
            elif name and pin and words[0] == "DIRECTION":
                masters[name]["pins"][pin]["direction"] = words[1].rstrip(";")
            elif name and pin and words[0] == "USE":
                masters[name]["pins"][pin]["use"] = words[1].rstrip(";")
            elif name and pin and words[0] == "END" and words[1:] == [pin]:
                pin = None
            elif name and words[0] == "END" and words[1:] == [name]:
                name = None


def read_components(path):
    declared = None
    components = []
    pending = ""
    with open(path) as def_file:
        for line in def_file:
            if declared is None:
                match = re.match(r"\s*COMPONENTS\s+(\d+)\s*;", line)
                if match:
                    declared = int(match.group(1))
                continue
            if line.startswith("END COMPONENTS"):
                break
            pending += " " + line.strip()
            if not pending.rstrip().endswith(";"):
                continue
            words = pending.split()
            pending = ""
            if len(words) < 3 or words[0] != "-":
                raise ValueError(f"unparsed component line in {path}: {line.strip()}")
            components.append(words[2])
        else:
            raise ValueError(f"no COMPONENTS section in {path}" if declared is None else f"no END COMPONENTS in {path}")
    if len(components) != declared:
        raise ValueError(f"{path} declares {declared} components and lists {len(components)}")
    return components


def read_placements(path):
    """Return the DEF's units a micron and the name, master and location of each placed component"""
    units = None
    declared = None
    placements = []
    pending = ""
    with open(path) as def_file:
        for line in def_file:
            if units is None:
                match = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", line)
                if match:
                    units = int(match.group(1))
                continue
            if declared is None:
                match = re.match(r"\s*COMPONENTS\s+(\d+)\s*;", line)
                if match:
                    declared = int(match.group(1))
                continue
            if line.startswith("END COMPONENTS"):
                break
            pending += " " + line.strip()
            if not pending.rstrip().endswith(";"):
                continue
            words = pending.split()
            pending = ""
            match = re.search(r"\+\s*(PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", " ".join(words))
            if len(words) < 3 or words[0] != "-" or not match:
                raise ValueError(f"unparsed or unplaced component in {path}: {' '.join(words)[:120]}")
            x, y = int(match.group(2)) / units, int(match.group(3)) / units
            placements.append((words[1].replace("\\", ""), words[2], x, y, match.group(4)))
        else:
            if units is None:
                raise ValueError(f"no UNITS line in {path}")
            raise ValueError(f"no COMPONENTS section in {path}" if declared is None else f"no END COMPONENTS in {path}")
    if len(placements) != declared:
        raise ValueError(f"{path} declares {declared} components and lists {len(placements)}")
    return placements


def read_net_pins(path, wanted):
    """Return the pins of each net of a DEF that holds a pin of an instance for which wanted(name) is true"""
    nets = {}
    pin_pattern = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    in_nets = False
    name = None
    pins = []
    collecting = False
    with open(path) as def_file:
        for line in def_file:
            if not in_nets:
                in_nets = re.match(r"\s*NETS\s+\d+\s*;", line) is not None
                continue
            if line.startswith("END NETS"):
                break
            stripped = line.strip()
            if stripped.startswith("- "):
                if name and any(wanted(instance) for instance, _ in pins):
                    nets[name] = pins
                name = stripped.split()[1].replace("\\", "")
                pins = []
                collecting = True
                stripped = stripped.split(None, 2)[2] if len(stripped.split(None, 2)) > 2 else ""
            elif name is None or not collecting:
                continue
            head = stripped.split("+", 1)[0]
            pins += [(instance.replace("\\", ""), pin) for instance, pin in pin_pattern.findall(head)]
            collecting = "+" not in stripped and not stripped.endswith(";")
        else:
            raise ValueError(f"no NETS section in {path}" if not in_nets else f"no END NETS in {path}")
    if name and any(wanted(instance) for instance, _ in pins):
        nets[name] = pins
    return nets
