"""DEF and LEF reader"""

import os
import re

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
DEFAULT_LEFS = ["asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
                "fakeram_256x64.lef", "fakeram_256x128.lef", "fakeram7_256x32.lef"]
POWER_PINS = {"VDD", "VSS"}


class DefError(Exception):
    pass


def default_lefs():
    return [os.path.join(PLATFORM, name) for name in DEFAULT_LEFS]


def read_lefs(paths):
    """Masters without power pins"""
    masters = {}
    for path in paths:
        if not os.path.isfile(path):
            raise DefError(f"missing LEF {path}")
        macro = pin = None
        with open(path) as fh:
            for line in fh:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) >= 2:
                    macro = words[1]
                    masters[macro] = {"size": None, "class": None, "pins": {}}
                    pin = None
                elif macro is None:
                    continue
                elif words[0] == "CLASS" and pin is None and len(words) >= 2:
                    masters[macro]["class"] = words[1]
                elif words[0] == "SIZE" and pin is None and len(words) >= 4:
                    masters[macro]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and len(words) >= 2:
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None and len(words) >= 2:
                    if pin not in POWER_PINS:
                        masters[macro]["pins"][pin] = words[1]
                elif words[0] == "USE" and pin is not None and len(words) >= 2 and words[1].rstrip(";") in ("POWER", "GROUND"):
                    masters[macro]["pins"].pop(pin, None)
                elif words[0] == "END" and len(words) >= 2:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    if not masters:
        raise DefError("the LEF files name no cell")
    return masters


COMPONENT = re.compile(r"^- (\S+) (\S+)(.*)$")
PLACE = re.compile(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
ROW = re.compile(r"^ROW (\S+) (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+) ;$")


def _entries(lines, start):
    entries = []
    entry = []
    i = start
    while i < len(lines):
        line = lines[i].strip()
        i += 1
        if line.startswith("END "):
            if entry:
                raise DefError(f"an entry does not end before '{line}': {' '.join(entry)[:120]}")
            return entries, i
        if not line:
            continue
        entry.append(line)
        if line.endswith(";"):
            entries.append(" ".join(entry))
            entry = []
    raise DefError("a section has no END line")


def read_def(path):
    """DEF contents in um"""
    if not os.path.isfile(path):
        raise DefError(f"missing DEF {path}")
    with open(path) as fh:
        lines = fh.read().split("\n")
    d = {"path": path, "units": None, "components": {}, "nets": {}, "pins": {}, "port_dir": {}, "rows": []}
    i = 0
    seen = set()
    while i < len(lines):
        line = lines[i].strip()
        i += 1
        if line.startswith("UNITS DISTANCE MICRONS"):
            d["units"] = float(line.split()[3])
        elif line.startswith("ROW "):
            m = ROW.match(line)
            if not m:
                raise DefError(f"{path}: unparsed row: {line}")
            d["rows"].append((int(m.group(3)), int(m.group(4)), m.group(5), int(m.group(6)), int(m.group(8))))
        elif re.match(r"^COMPONENTS \d+ ;$", line):
            seen.add("COMPONENTS")
            declared = int(line.split()[1])
            entries, i = _entries(lines, i)
            for entry in entries:
                m = COMPONENT.match(entry)
                if not m:
                    raise DefError(f"{path}: unparsed component: {entry[:120]}")
                name, master, rest = m.groups()
                p = PLACE.search(rest)
                comp = {"master": master, "status": None, "x": None, "y": None, "orient": None}
                if p:
                    comp.update(status=p.group(1), x=int(p.group(2)), y=int(p.group(3)), orient=p.group(4))
                d["components"][name] = comp
            if len(d["components"]) != declared:
                raise DefError(f"{path}: COMPONENTS says {declared}, the section holds {len(d['components'])}")
        elif re.match(r"^PINS \d+ ;$", line):
            seen.add("PINS")
            entries, i = _entries(lines, i)
            for entry in entries:
                m = re.match(r"^- (\S+) \+ NET (\S+)", entry)
                if not m:
                    raise DefError(f"{path}: unparsed pin: {entry[:120]}")
                d["pins"][m.group(1)] = m.group(2)
                io = re.search(r"\+ DIRECTION (\S+)", entry)
                d["port_dir"][m.group(1)] = io.group(1) if io else None
        elif re.match(r"^NETS \d+ ;$", line):
            seen.add("NETS")
            declared = int(line.split()[1])
            entries, i = _entries(lines, i)
            for entry in entries:
                m = re.match(r"^- (\S+)(.*)$", entry)
                if not m:
                    raise DefError(f"{path}: unparsed net: {entry[:120]}")
                name, rest = m.groups()
                head = rest.split(" + ")[0].rstrip(";")
                d["nets"][name] = CONNECTION.findall(head)
            if len(d["nets"]) != declared:
                raise DefError(f"{path}: NETS says {declared}, the section holds {len(d['nets'])}")
    if d["units"] is None:
        raise DefError(f"{path}: no UNITS line")
    for section in ("COMPONENTS", "PINS", "NETS"):
        if section not in seen:
            raise DefError(f"{path}: no {section} section")
    for comp in d["components"].values():
        if comp["x"] is not None:
            comp["x"] /= d["units"]
            comp["y"] /= d["units"]
    d["rows"] = [(x / d["units"], y / d["units"], o, n, s / d["units"]) for x, y, o, n, s in d["rows"]]
    return d


def connections(d):
    conn = {}
    for net, pins in d["nets"].items():
        for inst, pin in pins:
            conn[(inst, pin)] = net
    return conn


def pin_direction(d, masters, inst, pin):
    """Pin or port direction"""
    if inst == "PIN":
        return "PORT_" + str(d["port_dir"].get(pin))
    comp = d["components"].get(inst)
    if comp is None:
        raise DefError(f"net pin ( {inst} {pin} ): no component {inst}")
    m = masters.get(comp["master"])
    if m is None:
        raise DefError(f"component {inst}: master {comp['master']} is in no LEF")
    if pin not in m["pins"]:
        raise DefError(f"component {inst} ({comp['master']}) has no signal pin {pin}")
    return m["pins"][pin]
