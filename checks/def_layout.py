# DEF and LEF reader for the layout checks

import os
import re

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
CELL_LEF = os.path.join(KIT, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")
SRAM_LEFS = [os.path.join(KIT, "sg13g2_sram", "lef", f"RM_IHPSG13_{kind}_256x32_c2_bm_bist.lef") for kind in ("1P", "2P")]


class LayoutError(Exception):
    pass


# Read macro classes, sizes and pins, and site sizes
def read_lef(paths):
    macros = {}
    sites = {}
    for path in paths:
        if not os.path.exists(path):
            raise LayoutError(f"missing LEF {path}")
        kind = None
        name = None
        pin = None
        layer = None
        with open(path) as handle:
            for line in handle:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if pin is not None:
                    if words[0] == "END" and len(words) > 1 and words[1] == pin["name"]:
                        pin = None
                    elif words[0] in ("DIRECTION", "USE") and len(words) > 1:
                        pin[words[0].lower()] = words[1]
                    elif words[0] == "LAYER" and len(words) > 1:
                        layer = words[1]
                    elif words[0] == "RECT":
                        numbers = [float(word) for word in words[1:] if re.match(r"-?[\d.]+$", word)]
                        if words[1] == "MASK":
                            numbers = numbers[1:]
                        if len(numbers) != 4:
                            raise LayoutError(f"cannot read a rectangle of pin {pin['name']} of {name} in {path}: {line.strip()}")
                        pin["shapes"].append((layer, tuple(numbers)))
                    continue
                if words[0] == "PIN" and kind == "MACRO" and name and len(words) > 1:
                    pin = {"name": words[1], "direction": "", "use": "SIGNAL", "shapes": []}
                    macros[name]["pins"][words[1]] = pin
                    layer = None
                elif words[0] == "PROPERTYDEFINITIONS":
                    kind = "PROPERTIES"
                elif kind == "PROPERTIES":
                    if words[:2] == ["END", "PROPERTYDEFINITIONS"]:
                        kind = None
                elif words[0] in ("MACRO", "SITE") and len(words) > 1 and kind != "MACRO":
                    kind, name = words[0], words[1]
                    if kind == "MACRO":
                        macros[name] = {"class": "", "size": None, "pins": {}}
                    else:
                        sites[name] = None
                elif words[0] == "CLASS" and kind == "MACRO" and name:
                    macros[name]["class"] = " ".join(words[1:])
                elif words[0] == "SIZE" and name and len(words) >= 4:
                    size = (float(words[1]), float(words[3]))
                    if kind == "MACRO":
                        macros[name]["size"] = size
                    else:
                        sites[name] = size
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    kind = name = None
    return macros, sites


# Split a DEF section into statements ending with ';'
def statements(handle, first_line):
    buffer = ""
    for line in handle:
        stripped = line.strip()
        if stripped.startswith("END ") or stripped == "END":
            return
        buffer += " " + stripped
        if stripped.endswith(";"):
            yield buffer.strip()
            buffer = ""
    raise LayoutError(f"section '{first_line.strip()}' has no END")


CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
NET_STOP = re.compile(r"(?:^|\s)[+;]")


def unescape(name):
    return name.replace("\\", "")


# Place a rectangle by a DEF orientation about the origin
def orient_rect(rect, orient):
    x1, y1, x2, y2 = rect
    corners = [(x1, y1), (x2, y2)]
    turn = {
        "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
        "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
        "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
        "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
    }[orient]
    points = [turn(x, y) for x, y in corners]
    xs = [p[0] for p in points]
    ys = [p[1] for p in points]
    return (min(xs), min(ys), max(xs), max(ys))


class Def:
    def __init__(self, path, read_components=True, read_nets=False):
        if not os.path.exists(path):
            raise LayoutError(f"missing DEF {path}")
        self.path = path
        self.design = None
        self.units = None
        self.die = None
        self.rows = []
        self.components = []
        self.status = {}
        self.pins = []
        self.nets = {}
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                key = words[0]
                if key == "DESIGN":
                    self.design = words[1]
                elif key == "UNITS":
                    self.units = int(words[3])
                elif key == "DIEAREA":
                    numbers = [int(n) for n in re.findall(r"-?\d+", line)]
                    if len(numbers) != 4:
                        raise LayoutError(f"only a rectangular die is read: {line.strip()}")
                    self.die = tuple(numbers)
                elif key == "ROW":
                    self.row(line)
                elif key == "COMPONENTS" and read_components:
                    for statement in statements(handle, line):
                        self.component(statement)
                elif key == "PINS":
                    for statement in statements(handle, line):
                        self.pin(statement)
                elif key == "NETS" and read_nets:
                    self.read_nets(handle, line)
                elif key in ("NETS", "SPECIALNETS") or (key == "COMPONENTS" and not read_components):
                    for _ in statements(handle, line):
                        pass
        if self.units is None or self.die is None:
            raise LayoutError(f"{path} has no UNITS or DIEAREA")

    def row(self, line):
        match = re.match(r"ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)(?:\s+STEP\s+(\d+)\s+(\d+))?", line.strip())
        if not match:
            raise LayoutError(f"cannot read row: {line.strip()}")
        name, site, x, y, orient, nx, ny, sx, sy = match.groups()
        self.rows.append((site, int(x), int(y), int(nx), int(ny), int(sx or 0), int(sy or 0)))

    def component(self, statement):
        match = re.match(r"-\s+(\S+)\s+(\S+)", statement)
        if not match:
            raise LayoutError(f"cannot read component: {statement[:120]}")
        name, master = match.groups()
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
        location = (int(place.group(2)), int(place.group(3)), place.group(4)) if place else None
        self.status[unescape(name)] = place.group(1) if place else "UNPLACED"
        self.components.append((unescape(name), master, location))

    def pin(self, statement):
        match = re.match(r"-\s+(\S+)", statement)
        if not match:
            raise LayoutError(f"cannot read pin: {statement[:120]}")
        name = unescape(match.group(1))
        use = re.search(r"\+\s+USE\s+(\S+)", statement)
        direction = re.search(r"\+\s+DIRECTION\s+(\S+)", statement)
        net = re.search(r"\+\s+NET\s+(\S+)", statement)
        ports = []
        for port in re.split(r"\+\s+PORT\b", statement):
            layers = re.findall(r"\+\s+LAYER\s+(\S+)(?:\s+MASK\s+\d+)?(?:\s+SPACING\s+\d+|\s+DESIGNRULEWIDTH\s+\d+)?\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", port)
            place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", port)
            if not layers:
                continue
            if not place:
                raise LayoutError(f"pin {name} has a shape but no placement")
            x, y, orient = int(place.group(2)), int(place.group(3)), place.group(4)
            for layer, *numbers in layers:
                x1, y1, x2, y2 = orient_rect(tuple(int(n) for n in numbers), orient)
                ports.append((layer, (x + x1, y + y1, x + x2, y + y2)))
        self.pins.append({
            "name": name,
            "use": use.group(1) if use else "SIGNAL",
            "direction": direction.group(1) if direction else "",
            "net": unescape(net.group(1)) if net else name,
            "shapes": ports,
        })

    # Read each net's connections and pass over its wiring
    # Routed nets run to many lines, so only the lines before the first '+'
    # are split, and the wiring is skipped up to the ';' that ends the net.
    def read_nets(self, handle, first_line):
        connections = None
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("END NETS") or stripped == "END":
                return
            if stripped.startswith("- "):
                words = stripped.split(None, 2)
                connections = []
                self.nets[unescape(words[1])] = connections
                stripped = words[2] if len(words) > 2 else ""
            elif connections is None:
                continue
            stop = NET_STOP.search(stripped)
            head = stripped[:stop.start()] if stop else stripped
            connections.extend((unescape(cell), pin) for cell, pin in CONNECTION.findall(head))
            if stop:
                connections = None
        raise LayoutError(f"section '{first_line.strip()}' has no END")

    # Core area as the bounding box of the rows, as the placer takes it
    def core(self, sites):
        if not self.rows:
            raise LayoutError(f"{self.path} has no rows")
        boxes = []
        for site, x, y, nx, ny, sx, sy in self.rows:
            if site not in sites or sites[site] is None:
                raise LayoutError(f"unknown site {site}")
            width = round(sites[site][0] * self.units)
            height = round(sites[site][1] * self.units)
            boxes.append((x, y, x + (nx - 1) * (sx or width) + width, y + (ny - 1) * (sy or height) + height))
        return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))
