import re

from figures import Failed

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+(\S+))?\s*\)")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}


# LEF
def read_lefs(paths):
    # Macros with their class, size and pin directions, and the technology's
    # routing layers and fixed vias
    masters, layers, vias = {}, {}, {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for name, body in re.findall(r"^MACRO\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.M | re.S):
            size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
            kind = re.search(r"^\s*CLASS\s+([^;]+);", body, re.M)
            pins = {pin: direction for pin, direction in
                    re.findall(r"^\s*PIN\s+(\S+)\s*$.*?^\s*DIRECTION\s+(\w+)", body, re.M | re.S)}
            if not size or not kind:
                raise Failed(f"{path}: macro {name} has no SIZE or CLASS")
            masters[name] = {"width": float(size.group(1)), "height": float(size.group(2)),
                             "class": kind.group(1).split(), "pins": pins}
        for name, body in re.findall(r"^SITE\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.M | re.S):
            size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
            masters[name] = {"width": float(size.group(1)), "height": float(size.group(2)), "class": ["SITE"],
                             "pins": {}}
        for name, body in re.findall(r"^LAYER\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.M | re.S):
            if not re.search(r"^\s*TYPE\s+ROUTING\s*;", body, re.M):
                continue
            layer = {"direction": re.search(r"^\s*DIRECTION\s+(\w+)", body, re.M).group(1),
                     "width": float(re.search(r"^\s*WIDTH\s+(\S+)\s*;", body, re.M).group(1)),
                     "spacing": [(0.0, float(re.search(r"^\s*SPACING\s+(\S+)\s*;", body, re.M).group(1)))]}
            table = re.search(r"^\s*SPACINGTABLE\s+PARALLELRUNLENGTH(.*?);", body, re.M | re.S)
            if table:
                rows = re.findall(r"WIDTH\s+(\S+)\s+(\S+)", table.group(1))
                if not rows:
                    raise Failed(f"{path}: the spacing table of {name} could not be read")
                layer["spacing"] = [(float(width), float(spacing)) for width, spacing in rows]
            layers[name] = layer
        for name, body in re.findall(r"^VIA\s+(\S+)[^\n]*$(.*?)^END\s+\1\s*$", text, re.M | re.S):
            shapes = []
            for layer, rects in re.findall(r"^\s*LAYER\s+(\S+)\s*;(.*?)(?=^\s*LAYER|\Z)", body, re.M | re.S):
                for box in re.findall(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", rects):
                    shapes.append((layer, *(float(value) for value in box)))
            vias[name] = shapes
    return masters, layers, vias


def spacing_for(layer, width):
    # The spacing table's row for the widest wire of a pair, at any run length
    spacing = layer["spacing"][0][1]
    for least, value in layer["spacing"]:
        if width >= least:
            spacing = value
    return spacing


# DEF
def split_sections(path):
    with open(path) as handle:
        text = handle.read()
    sections = {}
    for name, body in re.findall(r"^(COMPONENTS|PINS|NETS|SPECIALNETS|VIAS|BLOCKAGES)\s+\d+\s*;(.*?)^END\s+\1\s*$",
                                 text, re.M | re.S):
        sections[name] = body
    header = text[:text.find("\nCOMPONENTS ")] if "\nCOMPONENTS " in text else text
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", header, re.M)
    die = re.search(r"^DIEAREA\s*\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)\s*;", header, re.M)
    if not units or not die:
        raise Failed(f"{path} has no UNITS or DIEAREA")
    scale = float(units.group(1))
    design = {"scale": scale, "die": [float(value) / scale for value in die.groups()], "sections": sections,
              "rows": [], "tracks": []}
    for site, x, y, count, step in re.findall(r"^ROW\s+\S+\s+(\S+)\s+(\S+)\s+(\S+)\s+\S+\s+DO\s+(\d+)\s+BY\s+\d+"
                                              r"\s+STEP\s+(\S+)\s+\S+", header, re.M):
        design["rows"].append((site, float(x) / scale, float(y) / scale, (float(x) + int(count) * float(step)) / scale))
    for axis, start, count, step, layers in re.findall(r"^TRACKS\s+([XY])\s+(\S+)\s+DO\s+(\d+)\s+STEP\s+(\S+)"
                                                       r"((?:\s+MASK\s+\d+(?:\s+SAMEMASK)?)?\s+LAYER\s+[^;]+);",
                                                       header, re.M):
        for layer in re.sub(r".*LAYER", "", layers).split():
            design["tracks"].append((axis, float(start) / scale, int(count), float(step) / scale, layer))
    return design


def statements(body):
    # Statements of a DEF section, each begun by "-" and ended by ";"
    for chunk in re.split(r";\s*(?=-\s|\Z)", body):
        chunk = chunk.strip()
        if chunk.startswith("-"):
            yield chunk[1:].strip().rstrip(";").strip()


def components(design):
    placed = []
    for text in statements(design["sections"].get("COMPONENTS", "")):
        words = text.split()
        status = re.search(r"\+\s+(PLACED|FIXED|COVER|UNPLACED)\b(?:\s*\(\s*(\S+)\s+(\S+)\s*\)\s*(\S+))?", text)
        if not status:
            raise Failed(f"component {words[0]} has no placement status")
        if status.group(1) == "UNPLACED":
            raise Failed(f"component {words[0]} is not placed")
        placed.append((words[0], words[1], status.group(1)))
    if not placed:
        raise Failed("the DEF has no components")
    return placed


def nets(design):
    # Each net's connections, ( instance pin ) or ( PIN port ), before its wiring
    connected = {}
    for text in statements(design["sections"].get("NETS", "")):
        name = text.split()[0]
        head = re.split(r"\s\+\s", text)[0]
        connected[name] = [(instance, pin) for instance, pin, _ in POINT.findall(head[len(name):])]
    return connected


def unescape(name):
    return name.replace("\\", "")


# VERILOG
def net_name(text):
    return unescape(text.strip())


def read_verilog(path):
    # Ports, cell instances with their pins' nets, and assigned aliases of a
    # flat netlist
    with open(path) as handle:
        text = handle.read()
    ports, instances, aliases = {}, {}, {}
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s+(\[\s*\d+\s*:\s*\d+\s*\])?\s*([^;]+);",
                                              text, re.M):
        for name in names.replace(",", " ").split():
            if width:
                high, low = (int(value) for value in re.findall(r"\d+", width))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = (direction, f"{name}[{bit}]")
            else:
                ports[name] = (direction, name)
    for left, right in re.findall(r"^\s*assign\s+(\\\S+\s|[^=\s]+)\s*=\s*(\\\S+\s|[^;\s]+)\s*;", text, re.M):
        aliases[net_name(left)] = net_name(right)
    for master, name, body in re.findall(r"(?:^|;)\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;",
                                         text, re.M | re.S):
        if master in KEYWORDS:
            continue
        pins = {}
        for pin, connected in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s)|[^(){}]*?)\s*\)", body):
            if connected:
                pins[pin] = net_name(connected)
        instances[net_name(name)] = (master, pins)
    if not instances:
        raise Failed(f"{path} has no cell instances")
    return ports, instances, aliases
