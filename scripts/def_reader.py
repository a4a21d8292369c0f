"""DEF and LEF reader for the layout scripts."""

import re

ORIENT_SWAPS = {"N": False, "S": False, "FN": False, "FS": False,
                "E": True, "W": True, "FE": True, "FW": True}


def read_lef(paths):
    """Macro sizes, classes and pin boxes, in um, from LEF files."""
    macros = {}
    for path in paths:
        macro = None
        pin = None
        layer = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = {"size": (0.0, 0.0), "class": "", "pins": {}, "directions": {}}
                    macros[words[1]] = macro
                elif macro is None:
                    continue
                elif words[0] == "CLASS" and not macro["class"]:
                    macro["class"] = " ".join(w for w in words[1:] if w != ";")
                elif words[0] == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                    macro["pins"][pin] = []
                elif words[0] == "DIRECTION" and pin:
                    macro["directions"][pin] = words[1]
                elif words[0] == "LAYER" and pin:
                    layer = words[1]
                elif words[0] == "RECT" and pin and layer:
                    numbers = [float(w) for w in words[1:5]]
                    macro["pins"][pin].append((layer, numbers))
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "OBS":
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] in macros and macros[words[1]] is macro:
                    macro = None
    return macros


def _statements(text):
    for statement in text.split(";"):
        statement = statement.strip()
        if statement:
            yield statement


def _points(text):
    return [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)]


def read_def(path):
    """Die, rows, components, pins, blockages and nets of a DEF, in database units."""
    with open(path) as handle:
        text = handle.read()
    design = {"units": 1000, "die": None, "rows": [], "components": {}, "pins": {},
              "blockages": [], "nets": {}}
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if match:
        design["units"] = int(match.group(1))
    match = re.search(r"DIEAREA([^;]*);", text)
    if match:
        points = _points(match.group(1))
        xs = [p[0] for p in points]
        ys = [p[1] for p in points]
        design["die"] = (min(xs), min(ys), max(xs), max(ys))
    for match in re.finditer(r"^\s*ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)"
                             r"\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        name, site, x, y, orient, count_x, count_y, step_x, step_y = match.groups()
        design["rows"].append({"name": name, "x": int(x), "y": int(y), "count": int(count_x) * int(count_y),
                               "step": int(step_x), "orient": orient})

    def section(name):
        found = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (name, name), text, re.M | re.S)
        return found.group(1) if found else ""

    for statement in _statements(section("COMPONENTS")):
        words = statement.lstrip("-").split()
        component = {"master": words[1], "status": None, "at": None, "orient": None}
        placed = re.search(r"\+\s*(PLACED|FIXED|COVER|FIRM)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", statement)
        if placed:
            component["status"] = placed.group(1)
            component["at"] = (int(placed.group(2)), int(placed.group(3)))
            component["orient"] = placed.group(4)
        design["components"][words[0]] = component
    for statement in _statements(section("PINS")):
        words = statement.lstrip("-").split()
        pin = {"net": None, "direction": None, "use": None, "layers": [], "at": None, "orient": None}
        match = re.search(r"\+\s*NET\s+(\S+)", statement)
        pin["net"] = match.group(1) if match else None
        match = re.search(r"\+\s*DIRECTION\s+(\S+)", statement)
        pin["direction"] = match.group(1) if match else None
        match = re.search(r"\+\s*USE\s+(\S+)", statement)
        pin["use"] = match.group(1) if match else "SIGNAL"
        for layer, rest in re.findall(r"\+\s*LAYER\s+(\S+)((?:\s*\(\s*-?\d+\s+-?\d+\s*\)){2})", statement):
            pin["layers"].append((layer, _points(rest)))
        match = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", statement)
        if match:
            pin["at"] = (int(match.group(2)), int(match.group(3)))
            pin["orient"] = match.group(4)
        design["pins"].setdefault(words[0], pin)
    for statement in _statements(section("BLOCKAGES")):
        if "PLACEMENT" in statement:
            for match in re.finditer(r"RECT\s*(\(\s*-?\d+\s+-?\d+\s*\)\s*\(\s*-?\d+\s+-?\d+\s*\))", statement):
                (x1, y1), (x2, y2) = _points(match.group(1))
                design["blockages"].append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
    for statement in _statements(section("NETS")):
        words = statement.lstrip("-").split()
        body = statement.split("+")[0]
        design["nets"][words[0]] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body)
    return design


def component_box(component, macro, units):
    """Placed box of a component, in database units."""
    width = round(macro["size"][0] * units)
    height = round(macro["size"][1] * units)
    if ORIENT_SWAPS.get(component["orient"], False):
        width, height = height, width
    x, y = component["at"]
    return (x, y, x + width, y + height)
