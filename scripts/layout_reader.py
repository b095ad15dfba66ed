# ============================================================================
# layout_reader.py : LEF and DEF reading for the floorplan checks
# ============================================================================
import glob
import os
import re


class LayoutError(Exception):
    pass


# ---------------------------------------------------------------- kit views
def kit_lefs():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    folder = os.path.join(flow_home, "platforms", "asap7", "lef")
    files = sorted(glob.glob(os.path.join(folder, "asap7_tech_*.lef")))
    files += sorted(glob.glob(os.path.join(folder, "asap7sc7p5t_28_*_1x_*.lef")))
    if not files:
        raise LayoutError(f"no ASAP7 LEF found under {folder}")
    return files


# ---------------------------------------------------------------- LEF
class Master:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = 0.0
        self.height = 0.0
        self.pins = {}

    @property
    def area(self):
        return self.width * self.height


def read_lef(paths):
    masters = {}
    sites = {}
    for path in paths:
        if not os.path.exists(path):
            raise LayoutError(f"LEF not found: {path}")
        current = None
        site = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    current = Master(words[1])
                    masters[current.name] = current
                elif words[0] == "SITE" and len(words) == 2 and current is None:
                    site = words[1]
                elif words[0] == "PIN" and len(words) > 1 and current is not None:
                    pin = words[1]
                    current.pins[pin] = ""
                elif words[0] == "DIRECTION" and len(words) > 1 and current is not None and pin is not None:
                    current.pins[pin] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if pin is not None and words[1] == pin:
                        pin = None
                    elif current is not None and words[1] == current.name:
                        current = None
                    elif site is not None and words[1] == site:
                        site = None
                elif words[0] == "CLASS" and len(words) > 1:
                    if current is not None and not current.kind:
                        current.kind = words[1]
                elif words[0] == "SIZE" and len(words) >= 4:
                    size = (float(words[1]), float(words[3]))
                    if current is not None:
                        current.width, current.height = size
                    elif site is not None:
                        sites[site] = size
    return masters, sites


# ---------------------------------------------------------------- DEF
class Component:
    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.status = "UNPLACED"
        self.x = 0.0
        self.y = 0.0
        self.orient = "N"


class Pin:
    def __init__(self, name):
        self.name = name
        self.net = name
        self.direction = ""
        self.use = "SIGNAL"
        self.special = False
        self.layers = set()
        self.boxes = []
        self.placed = False


class Design:
    def __init__(self):
        self.name = ""
        self.units = 1000.0
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.placement_blockages = []
        self.regions = {}
        self.nets = {}
        self.routed_layers = set()

    # rows as boxes, in um
    def row_boxes(self, sites):
        boxes = []
        for site, x, y, count_x, count_y, step_x, step_y in self.rows:
            width, height = sites.get(site, (0.0, 0.0))
            if width == 0.0:
                raise LayoutError(f"site {site} of the rows is in no LEF")
            span_x = max(count_x - 1, 0) * step_x + width
            span_y = max(count_y - 1, 0) * step_y + height
            boxes.append((x, y, x + span_x, y + span_y))
        return boxes


_POINT = re.compile(r"\(\s*(-?[\d.]+|\*)\s+(-?[\d.]+|\*)\s*(-?[\d.]+)?\s*\)")


def _clean(name):
    return name.replace("\\", "")


def _points(text, scale):
    found = []
    last = (0.0, 0.0)
    for match in _POINT.finditer(text):
        x = last[0] if match.group(1) == "*" else float(match.group(1)) / scale
        y = last[1] if match.group(2) == "*" else float(match.group(2)) / scale
        last = (x, y)
        found.append(last)
    return found


def _box(points):
    xs = [p[0] for p in points]
    ys = [p[1] for p in points]
    return (min(xs), min(ys), max(xs), max(ys))


def transform(orient, x, y):
    return {
        "N": (x, y), "W": (-y, x), "S": (-x, -y), "E": (y, -x),
        "FN": (-x, y), "FW": (y, x), "FS": (x, -y), "FE": (-y, -x),
    }[orient]


def _sections(text):
    pattern = re.compile(r"^\s*(COMPONENTS|PINS|BLOCKAGES|REGIONS|NETS|SPECIALNETS|GROUPS)\s+\d+\s*;(.*?)^\s*END\s+\1\b",
                         re.S | re.M)
    return {match.group(1): match.group(2) for match in pattern.finditer(text)}


def _statements(body):
    for statement in body.split(";"):
        statement = statement.strip()
        if statement.startswith("-"):
            yield statement[1:].strip()


def read_def(path):
    if not os.path.exists(path):
        raise LayoutError(f"DEF not found: {path}")
    with open(path) as handle:
        text = handle.read()
    design = Design()

    match = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
    if not match:
        raise LayoutError(f"{path}: no DESIGN statement")
    design.name = _clean(match.group(1))
    match = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text)
    if not match:
        raise LayoutError(f"{path}: no UNITS DISTANCE MICRONS")
    scale = float(match.group(1))
    design.units = scale
    match = re.search(r"^\s*DIEAREA\s+([^;]*);", text, re.M)
    if not match:
        raise LayoutError(f"{path}: no DIEAREA")
    design.die = _box(_points(match.group(1), scale))

    row_pattern = re.compile(r"^\s*ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+"
                             r"(?:\s+DO\s+(\d+)\s+BY\s+(\d+)(?:\s+STEP\s+(\d+)\s+(\d+))?)?\s*;", re.M)
    for row in row_pattern.finditer(text):
        site, x, y, count_x, count_y, step_x, step_y = row.groups()
        design.rows.append((site, int(x) / scale, int(y) / scale, int(count_x or 1), int(count_y or 1),
                            int(step_x or 0) / scale, int(step_y or 0) / scale))

    sections = _sections(text)

    for statement in _statements(sections.get("COMPONENTS", "")):
        words = statement.split()
        component = Component(_clean(words[0]), words[1])
        placed = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", statement)
        if placed:
            component.status = placed.group(1)
            component.x = int(placed.group(2)) / scale
            component.y = int(placed.group(3)) / scale
            component.orient = placed.group(4)
        design.components[component.name] = component

    for statement in _statements(sections.get("PINS", "")):
        words = statement.split()
        pin = Pin(_clean(words[0]))
        for key, value in re.findall(r"\+\s*(NET|DIRECTION|USE)\s+(\S+)", statement):
            if key == "NET":
                pin.net = _clean(value)
            elif key == "DIRECTION":
                pin.direction = value
            else:
                pin.use = value
        pin.special = bool(re.search(r"\+\s*SPECIAL\b", statement))
        for port in re.split(r"\+\s*PORT\b", statement):
            shapes = re.findall(r"\+\s*LAYER\s+(\S+)(?:\s+MASK\s+\d+)?(?:\s+(?:SPACING|DESIGNRULEWIDTH)\s+\d+)?"
                                r"\s*(\([^)]*\)\s*\([^)]*\))", port)
            placed = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", port)
            if not placed:
                continue
            pin.placed = True
            origin_x = int(placed.group(2)) / scale
            origin_y = int(placed.group(3)) / scale
            orient = placed.group(4)
            for layer, rect in shapes:
                pin.layers.add(layer)
                corners = [transform(orient, x, y) for x, y in _points(rect, scale)]
                low_x, low_y, high_x, high_y = _box(corners)
                pin.boxes.append((layer, (origin_x + low_x, origin_y + low_y, origin_x + high_x, origin_y + high_y)))
        design.pins[pin.name] = pin

    for statement in _statements(sections.get("BLOCKAGES", "")):
        if not statement.startswith("PLACEMENT"):
            continue
        for rect in re.findall(r"RECT\s*(\([^)]*\)\s*\([^)]*\))", statement):
            design.placement_blockages.append(_box(_points(rect, scale)))

    for statement in _statements(sections.get("REGIONS", "")):
        words = statement.split()
        boxes = []
        for rect in re.findall(r"(\([^)]*\)\s*\([^)]*\))", statement):
            boxes.append(_box(_points(rect, scale)))
        kind = re.search(r"\+\s*TYPE\s+(\S+)", statement)
        design.regions[_clean(words[0])] = (kind.group(1) if kind else "", boxes)

    for statement in _statements(sections.get("NETS", "")):
        head, _, routing = statement.partition("+")
        words = head.split()
        name = _clean(words[0])
        connections = [(_clean(inst), _clean(pin)) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        design.nets[name] = connections
        if routing:
            for layer in re.findall(r"(?:ROUTED|FIXED|COVER|NEW)\s+(\S+)", "+" + routing):
                design.routed_layers.add(layer)

    return design


# ---------------------------------------------------------------- areas
def union_area(boxes, minus=()):
    """Area of the union of boxes less the union of minus, by a grid of their edges."""
    boxes = [b for b in boxes if b[2] > b[0] and b[3] > b[1]]
    if not boxes:
        return 0.0
    minus = [b for b in minus if b[2] > b[0] and b[3] > b[1]]
    xs = sorted({v for b in boxes + minus for v in (b[0], b[2])})
    ys = sorted({v for b in boxes + minus for v in (b[1], b[3])})
    area = 0.0
    for i in range(len(xs) - 1):
        middle_x = (xs[i] + xs[i + 1]) / 2
        column_in = [b for b in boxes if b[0] <= middle_x <= b[2]]
        if not column_in:
            continue
        column_out = [b for b in minus if b[0] <= middle_x <= b[2]]
        for j in range(len(ys) - 1):
            middle_y = (ys[j] + ys[j + 1]) / 2
            if any(b[1] <= middle_y <= b[3] for b in column_in) and \
                    not any(b[1] <= middle_y <= b[3] for b in column_out):
                area += (xs[i + 1] - xs[i]) * (ys[j + 1] - ys[j])
    return area


def inside(point, boxes):
    x, y = point
    return any(b[0] <= x <= b[2] and b[1] <= y <= b[3] for b in boxes)


def component_box(component, master):
    width, height = master.width, master.height
    if component.orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (component.x, component.y, component.x + width, component.y + height)


# ---------------------------------------------------------------- cell kinds
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
TAP = re.compile(r"^TAPCELL")
BUFFER = re.compile(r"^(BUF|INV|HB\d|CKINV)")
TIE = re.compile(r"^TIE(HI|LO)")
FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
SCAN_FLOP = re.compile(r"^SDF")
LATCH = re.compile(r"^(DHL|DLL)")
