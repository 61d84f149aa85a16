import gzip
import re


def lef_sizes(paths):
    """Width and height in microns of every macro of the LEFs, and the class of each."""
    sizes = {}
    classes = {}
    for path in paths:
        name = None
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                elif name and words[0] == "CLASS":
                    classes[name] = words[1]
                elif name and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return sizes, classes


def statements(handle):
    """DEF statements of a section, each joined to one string, up to the section's END."""
    text = []
    for line in handle:
        stripped = line.strip()
        if stripped.startswith("END "):
            return
        text.append(stripped)
        if stripped.endswith(";"):
            yield " ".join(text)
            text = []


POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def route_segments(text):
    """Wire segments (layer, x0, y0, x1, y1) of a net's routing, in database units."""
    segments = []
    for part in re.split(r"\+ ROUTED |\bNEW ", text)[1:]:
        words = part.split()
        layer = words[0]
        body = part.split("RECT")[0]
        points = []
        for x, y in POINT.findall(body):
            last = points[-1] if points else (0, 0)
            points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
        for start, end in zip(points, points[1:]):
            segments.append((layer, start[0], start[1], end[0], end[1]))
    return segments


class Design:
    """Die, components, pins, regions, groups, blockages and the routes of the chosen nets."""

    def __init__(self, path, keep_net=lambda name: False):
        self.units = 1000
        self.die = None
        self.components = []
        self.pins = []
        self.regions = {}
        self.groups = {}
        self.blockages = []
        self.routes = {}
        self.net_pins = {}
        self.rows = []
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "UNITS":
                    self.units = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                    self.die = (numbers[0], numbers[1], numbers[2], numbers[3])
                elif words[0] == "ROW":
                    self.rows.append((int(words[3]), int(words[4]), int(words[7]), int(words[9]), int(words[11])))
                elif words[0] == "COMPONENTS":
                    self._components(handle)
                elif words[0] == "PINS":
                    self._pins(handle)
                elif words[0] == "REGIONS":
                    for text in statements(handle):
                        numbers = [int(value) for value in re.findall(r"-?\d+", text)]
                        boxes = [tuple(numbers[i:i + 4]) for i in range(0, len(numbers) - 3, 4)]
                        self.regions[text.split()[1]] = boxes
                elif words[0] == "GROUPS":
                    for text in statements(handle):
                        members = text.split("+")[0].split()[2:]
                        region = re.search(r"\+ REGION (\S+)", text)
                        self.groups[text.split()[1]] = (region.group(1) if region else None,
                                                        [member for member in members if member != ";"])
                elif words[0] == "BLOCKAGES":
                    for text in statements(handle):
                        corners = [int(value) for value in re.findall(r"-?\d+", text.split("RECT", 1)[1])]
                        kind = "placement" if "PLACEMENT" in text else "routing"
                        self.blockages.append((kind, "SOFT" in text, tuple(corners[:4])))
                elif words[0] == "NETS":
                    for text in statements(handle):
                        name = text.split()[1]
                        if keep_net(name):
                            self.routes[name] = route_segments(text)
                            self.net_pins[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text.split("+")[0])

    def _components(self, handle):
        for text in statements(handle):
            match = re.match(r"- (\S+) (\S+) .*?\+ (PLACED|FIXED|FIRM|COVER) \(\s*(-?\d+)\s+(-?\d+)\s*\) (\S+)", text)
            if match:
                name, master, status, x, y, orient = match.groups()
                self.components.append((name, master, status, int(x), int(y), orient))

    def _pins(self, handle):
        for text in statements(handle):
            direction = re.search(r"\+ DIRECTION (\S+)", text)
            use = re.search(r"\+ USE (\S+)", text)
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \(\s*(-?\d+)\s+(-?\d+)\s*\) (\S+)", text)
            self.pins.append({
                "name": text.split()[1],
                "direction": direction.group(1) if direction else "",
                "use": use.group(1) if use else "SIGNAL",
                "layers": re.findall(r"\+ LAYER (\S+)", text),
                "layer": (re.findall(r"\+ LAYER (\S+)", text) or [""])[0],
                "x": int(place.group(1)) if place else None,
                "y": int(place.group(2)) if place else None,
            })

    def edge(self, pin):
        """The die edge nearest a pin."""
        x0, y0, x1, y1 = self.die
        distances = {"west": pin["x"] - x0, "east": x1 - pin["x"], "south": pin["y"] - y0, "north": y1 - pin["y"]}
        return min(distances, key=distances.get)

    def microns(self, value):
        return value / self.units

    def core(self):
        """Box of the rows, in microns."""
        if not self.rows:
            return tuple(self.microns(value) for value in self.die)
        x0 = min(row[0] for row in self.rows)
        y0 = min(row[1] for row in self.rows)
        x1 = max(row[0] + row[2] * row[4] for row in self.rows)
        y1 = max(row[1] for row in self.rows) + 270
        return tuple(self.microns(value) for value in (x0, y0, x1, y1))


PHYSICAL_ONLY = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def boxes(design, sizes, classes):
    """Standard cells and blocks as (name, master, x0, y0, x1, y1) in microns, physical-only cells left out."""
    cells = []
    blocks = []
    for name, master, status, x, y, orient in design.components:
        if master not in sizes or PHYSICAL_ONLY.match(master):
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = (name, master, design.microns(x), design.microns(y), design.microns(x) + width,
               design.microns(y) + height)
        (blocks if classes.get(master) == "BLOCK" else cells).append(box)
    return cells, blocks


def overlap(a, b):
    width = min(a[2], b[2]) - max(a[0], b[0])
    height = min(a[3], b[3]) - max(a[1], b[1])
    return width * height if width > 0 and height > 0 else 0.0


def density_bins(cells, keepouts, core, step):
    """Cell area and free area (core less keep-outs) per bin of the core, keyed by the bin's column and row."""
    x0, y0, x1, y1 = core
    columns = int((x1 - x0) // step) + 1
    rows = int((y1 - y0) // step) + 1
    bins = {}
    for column in range(columns):
        for row in range(rows):
            box = (x0 + column * step, y0 + row * step, min(x1, x0 + (column + 1) * step), min(y1, y0 + (row + 1) * step))
            if box[2] <= box[0] or box[3] <= box[1]:
                continue
            free = (box[2] - box[0]) * (box[3] - box[1]) - sum(overlap(box, keepout) for keepout in keepouts)
            bins[(column, row)] = [box, 0.0, free]
    for cell in cells:
        box = cell[2:]
        for column in range(int((box[0] - x0) // step), int((box[2] - x0) // step) + 1):
            for row in range(int((box[1] - y0) // step), int((box[3] - y0) // step) + 1):
                if (column, row) in bins:
                    bins[(column, row)][1] += overlap(bins[(column, row)][0], box)
    return bins
