# NLF cell views and placed components

import re


def read_lef(path, masters):
    name = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"class": None, "area": None}
            elif name and words[0] == "CLASS" and masters[name]["class"] is None:
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[0] == "SIZE" and masters[name]["area"] is None:
                masters[name]["area"] = float(words[1]) * float(words[3])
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
