"""Reader for the parts of DEF and LEF that the layout checks use."""
import glob
import os
import re
from dataclasses import dataclass, field
from pathlib import Path

ORIENTATIONS = {"N": "R0", "W": "R90", "S": "R180", "E": "R270",
                "FN": "MY", "FS": "MX", "FW": "MX90", "FE": "MY90"}


@dataclass
class Component:
    name: str
    master: str
    x: float
    y: float
    orient: str
    status: str
    width: float = 0.0
    height: float = 0.0

    @property
    def box(self):
        return (self.x, self.y, self.x + self.width, self.y + self.height)

    @property
    def centre(self):
        return (self.x + self.width / 2, self.y + self.height / 2)


@dataclass
class Pin:
    name: str
    direction: str
    layer: str
    x: float
    y: float
    use: str = "SIGNAL"


@dataclass
class Design:
    units: int = 1000
    die: tuple = (0.0, 0.0, 0.0, 0.0)
    rows: list = field(default_factory=list)
    components: dict = field(default_factory=dict)
    pins: dict = field(default_factory=dict)
    regions: dict = field(default_factory=dict)
    groups: dict = field(default_factory=dict)
    net_layers: dict = field(default_factory=dict)
    net_pins: dict = field(default_factory=dict)

    @property
    def core(self):
        """The rows and the macros together, since rows stop short of a macro that meets a core edge."""
        if not self.rows:
            raise ValueError("DEF has no ROW statements")
        boxes = self.rows + [m.box for m in self.macros()]
        return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))

    def macros(self):
        return [c for c in self.components.values() if c.master in self.block_masters]

    block_masters: set = field(default_factory=set)


def read_lef_sizes(paths):
    sizes = {}
    blocks = set()
    for path in paths:
        macro = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif macro and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "CLASS" and words[1] == "BLOCK":
                blocks.add(macro)
            elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return sizes, blocks


def default_lefs():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    paths = sorted(glob.glob(f"{flow_home}/platforms/asap7/lef/*.lef"))
    if not paths:
        raise FileNotFoundError(f"no LEF files under {flow_home}/platforms/asap7/lef")
    return paths


def statements(text, start, end):
    section = re.search(rf"^{start}\b.*?^END {end}\b", text, re.S | re.M)
    if not section:
        return []
    body = section.group(0).split("\n", 1)[1]
    return [s.strip() for s in body.split(";") if s.strip() and not s.strip().startswith("END")]


def read_def(path, lef_paths=None):
    text = Path(path).read_text()
    design = Design()
    sizes, blocks = read_lef_sizes(lef_paths or default_lefs())
    design.block_masters = blocks

    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not units:
        raise ValueError(f"{path}: no UNITS statement")
    design.units = int(units.group(1))
    scale = 1.0 / design.units

    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not die:
        raise ValueError(f"{path}: no DIEAREA statement")
    design.die = tuple(int(v) * scale for v in die.groups())

    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        site, x, y, _, count_x, count_y, step_x, step_y = match.groups()
        x, y = int(x) * scale, int(y) * scale
        width = int(count_x) * int(step_x) * scale
        design.rows.append((x, y, x + max(width, int(step_x) * scale), y + 0.27))

    for statement in statements(text, "COMPONENTS", "COMPONENTS"):
        words = statement.replace("\n", " ").split()
        if words[0] != "-":
            continue
        name, master = words[1], words[2]
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if not place:
            continue
        status, x, y, orient = place.groups()
        if master not in sizes:
            raise ValueError(f"{path}: no LEF size for master {master}")
        width, height = sizes[master]
        if orient in ("W", "E", "FW", "FE"):
            width, height = height, width
        design.components[name] = Component(name, master, int(x) * scale, int(y) * scale,
                                            ORIENTATIONS[orient], status, width, height)

    for statement in statements(text, "PINS", "PINS"):
        words = statement.replace("\n", " ").split()
        if words[0] != "-":
            continue
        direction = re.search(r"\+ DIRECTION (\S+)", statement)
        layer = re.search(r"\+ LAYER (\S+)", statement)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
        if not place:
            continue
        use = re.search(r"\+ USE (\S+)", statement)
        design.pins[words[1]] = Pin(words[1], direction.group(1) if direction else "",
                                    layer.group(1) if layer else "",
                                    int(place.group(1)) * scale, int(place.group(2)) * scale,
                                    use.group(1) if use else "SIGNAL")

    for statement in statements(text, "REGIONS", "REGIONS"):
        words = statement.replace("\n", " ").split()
        boxes = re.findall(r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        design.regions[words[1]] = [tuple(int(v) * scale for v in box) for box in boxes]

    for statement in statements(text, "GROUPS", "GROUPS"):
        words = statement.replace("\n", " ").split()
        region = re.search(r"\+ REGION (\S+)", statement)
        members = [w for w in words[2:] if w != "+" and not w.startswith("REGION")]
        if region:
            members = [w for w in members if w != region.group(1)]
        design.groups[words[1]] = {"region": region.group(1) if region else None, "members": members}

    for statement in statements(text, "NETS", "NETS"):
        words = statement.replace("\n", " ").split()
        if words[0] != "-":
            continue
        name = words[1]
        design.net_layers[name] = set(re.findall(r"(?:ROUTED|NEW) (M\d+)", statement))
        design.net_pins[name] = re.findall(r"\( (\S+) (\S+) \)", statement.split("+")[0])
    return design


def inside(point, box, margin=0.0):
    x, y = point
    return box[0] - margin <= x <= box[2] + margin and box[1] - margin <= y <= box[3] + margin


def overlap(a, b, epsilon=0.002):
    return a[0] < b[2] - epsilon and b[0] < a[2] - epsilon and a[1] < b[3] - epsilon and b[1] < a[3] - epsilon
