# LEF and DEF readers

import re
import sys


class CheckError(Exception):
    pass


def fail(message):
    raise CheckError(message)


def progress(tag, message):
    print(f"{tag}: {message}", flush=True)


def statements(path, first=None, last=None, required=True):
    """Yield the token lists of the DEF statements between the lines that start first and last."""
    inside = first is None
    tokens = []
    with open(path) as stream:
        for line in stream:
            if not inside:
                if line.startswith(first):
                    inside = True
                continue
            if last is not None and line.startswith(last):
                return
            if line.startswith("END "):
                if tokens:
                    yield tokens
                    tokens = []
                yield line.split()
                continue
            for token in line.split():
                if token == ";":
                    if tokens:
                        yield tokens
                    tokens = []
                elif token.endswith(";") and not token.startswith("\\"):
                    tokens.append(token[:-1])
                    yield tokens
                    tokens = []
                else:
                    tokens.append(token)
    if first is not None and not inside and required:
        fail(f"{path} has no {first.strip()} section")


# Technology and cell abstracts
class Library:
    def __init__(self):
        self.layers = {}
        self.vias = {}
        self.macros = {}

    def read(self, path):
        with open(path) as stream:
            lines = [line.split("#")[0] for line in stream.read().splitlines()]
        index = 0
        while index < len(lines):
            words = lines[index].split()
            if not words:
                index += 1
                continue
            if words[0] == "LAYER" and len(words) == 2:
                index = self._read_layer(lines, index, words[1])
            elif words[0] == "VIA" and len(words) >= 2:
                index = self._read_via(lines, index, words[1])
            elif words[0] == "MACRO" and len(words) == 2:
                index = self._read_macro(lines, index, words[1])
            else:
                index += 1

    def _read_layer(self, lines, index, name):
        layer = {"type": None, "direction": None, "width": None}
        index += 1
        while index < len(lines):
            words = lines[index].replace(";", " ").split()
            if words[:2] == ["END", name]:
                break
            if words and words[0] == "TYPE" and layer["type"] is None:
                layer["type"] = words[1]
            elif words and words[0] == "DIRECTION" and layer["direction"] is None:
                layer["direction"] = words[1]
            elif words and words[0] == "WIDTH" and len(words) == 2 and layer["width"] is None:
                layer["width"] = float(words[1])
            index += 1
        self.layers.setdefault(name, layer)
        self.layers[name]["order"] = self.layers[name].get("order", len(self.layers))
        return index + 1

    def _read_via(self, lines, index, name):
        shapes = []
        layer = None
        index += 1
        while index < len(lines):
            words = lines[index].replace(";", " ").split()
            if words[:2] == ["END", name]:
                break
            if words and words[0] == "LAYER":
                layer = words[1]
            elif words and words[0] == "RECT" and layer:
                x1, y1, x2, y2 = (float(value) for value in words[1:5])
                shapes.append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
            index += 1
        self.vias[name] = {"shapes": shapes}
        return index + 1

    def _read_macro(self, lines, index, name):
        macro = {"class": None, "size": None, "pins": {}}
        pin = None
        index += 1
        while index < len(lines):
            words = lines[index].replace(";", " ").split()
            if words[:2] == ["END", name]:
                break
            if not words:
                pass
            elif words[0] == "CLASS" and pin is None and macro["class"] is None:
                macro["class"] = " ".join(words[1:])
            elif words[0] == "SIZE" and pin is None:
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                macro["pins"][pin] = {"direction": None, "use": "SIGNAL"}
            elif words[0] == "DIRECTION" and pin is not None:
                macro["pins"][pin]["direction"] = words[1]
            elif words[0] == "USE" and pin is not None:
                macro["pins"][pin]["use"] = words[1]
            elif words[0] == "END" and pin is not None and words[1:2] == [pin]:
                pin = None
            index += 1
        self.macros[name] = macro
        return index + 1

    def signal_pins(self, master, direction):
        pins = self.macros[master]["pins"]
        return [name for name, pin in pins.items()
                if pin["direction"] == direction and pin["use"] not in ("POWER", "GROUND")]

    def routing_layers(self):
        names = [name for name, layer in self.layers.items() if layer["type"] == "ROUTING"]
        return sorted(names, key=lambda name: self.layers[name]["order"])


def read_library(paths):
    library = Library()
    for path in paths:
        library.read(path)
    if not library.layers:
        fail("no technology layers were read from " + " ".join(paths))
    return library


# Placed and routed design
class Design:
    def __init__(self, path, library):
        self.path = path
        self.library = library
        self.units = None
        self.die = None
        self.tracks = []
        self.vias = {}
        self.components = {}
        self.pins = {}
        self.blockages = []
        self.rules = {}
        self._read_head()

    def _read_head(self):
        section = None
        for tokens in statements(self.path):
            head = tokens[0]
            if section is None:
                if head == "UNITS":
                    self.units = int(tokens[3])
                elif head == "DIEAREA":
                    points = [int(value) for value in tokens if re.fullmatch(r"-?\d+", value)]
                    xs, ys = points[0::2], points[1::2]
                    self.die = (min(xs), min(ys), max(xs), max(ys))
                elif head == "TRACKS":
                    self.tracks.append((tokens[1], int(tokens[2]), int(tokens[4]), int(tokens[6]), tokens[7:]))
                elif head in ("VIAS", "COMPONENTS", "PINS", "BLOCKAGES", "NONDEFAULTRULES"):
                    section = head
                elif head in ("SPECIALNETS", "NETS"):
                    break
                continue
            if head == "END" and tokens[1:2] == [section]:
                section = None
            elif head == "-":
                getattr(self, "_read_" + section.lower())(tokens)
        if self.units is None or self.die is None:
            fail(f"{self.path} has no UNITS or DIEAREA")

    def _read_vias(self, tokens):
        name = tokens[1]
        shapes = []
        words = tokens[2:]
        if "VIARULE" in words:
            value = {words[index]: words[index + 1:index + 7] for index in range(len(words))
                     if words[index] in ("CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE", "ROWCOL", "ORIGIN", "OFFSET")}
            cut_x, cut_y = (int(number) for number in value["CUTSIZE"][:2])
            bottom, cut, top = value["LAYERS"][:3]
            space_x, space_y = (int(number) for number in value["CUTSPACING"][:2])
            enclosure = [int(number) for number in value["ENCLOSURE"][:4]]
            rows, columns = (int(number) for number in value.get("ROWCOL", ["1", "1"])[:2])
            origin = [int(number) for number in value.get("ORIGIN", ["0", "0"])[:2]]
            offset = [int(number) for number in value.get("OFFSET", ["0", "0", "0", "0"])[:4]]
            half_x = (columns * cut_x + (columns - 1) * space_x) / 2
            half_y = (rows * cut_y + (rows - 1) * space_y) / 2
            ox, oy = origin
            shapes.append((cut, ox - half_x, oy - half_y, ox + half_x, oy + half_y))
            for layer, (ex, ey), (dx, dy) in ((bottom, enclosure[0:2], offset[0:2]), (top, enclosure[2:4], offset[2:4])):
                shapes.append((layer, ox + dx - half_x - ex, oy + dy - half_y - ey,
                               ox + dx + half_x + ex, oy + dy + half_y + ey))
        else:
            index = 0
            while index < len(words):
                if words[index] == "RECT":
                    layer = words[index + 1]
                    numbers = [int(value) for value in words[index + 2:index + 10] if re.fullmatch(r"-?\d+", value)]
                    x1, y1, x2, y2 = numbers[:4]
                    shapes.append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
                    index += 8
                else:
                    index += 1
        self.vias[name] = {"shapes": shapes}

    def _read_components(self, tokens):
        name, master = tokens[1], tokens[2]
        place = None
        for index, token in enumerate(tokens):
            if token in ("PLACED", "FIXED", "COVER") and tokens[index + 1] == "(":
                place = (int(tokens[index + 2]), int(tokens[index + 3]), tokens[index + 5])
        self.components[name] = {"master": master, "place": place}

    def _read_pins(self, tokens):
        name = tokens[1]
        layers = [tokens[index + 1] for index, token in enumerate(tokens) if token == "LAYER"]
        net = tokens[tokens.index("NET") + 1] if "NET" in tokens else name
        direction = tokens[tokens.index("DIRECTION") + 1] if "DIRECTION" in tokens else None
        self.pins[name] = {"net": net, "layers": layers, "direction": direction, "tokens": tokens}

    def _read_blockages(self, tokens):
        if tokens[1] != "LAYER":
            return
        layer = tokens[2]
        numbers = [int(value) for value in tokens if re.fullmatch(r"-?\d+", value)]
        for index in range(0, len(numbers) - 3, 4):
            x1, y1, x2, y2 = numbers[index:index + 4]
            self.blockages.append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))

    def _read_nondefaultrules(self, tokens):
        widths = {}
        for index, token in enumerate(tokens):
            if token == "LAYER" and index + 3 < len(tokens) and tokens[index + 2] == "WIDTH":
                widths[tokens[index + 1]] = int(tokens[index + 3])
        self.rules[tokens[1]] = widths

    def instance_box(self, name):
        component = self.components[name]
        if component["place"] is None:
            fail(f"{name} is not placed")
        x, y, orientation = component["place"]
        width, height = (round(value * self.units) for value in self.library.macros[component["master"]]["size"])
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (x, y, x + width, y + height)

    def pin_shapes(self, name):
        """Yield (layer, rectangle) of each placed shape of one port."""
        turn = {"N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "W": (0, -1, 1, 0), "E": (0, 1, -1, 0),
                "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1), "FW": (0, 1, 1, 0), "FE": (0, -1, -1, 0)}
        tokens = self.pins[name]["tokens"]
        shapes = []
        for index, token in enumerate(tokens):
            if token == "LAYER":
                numbers = [int(value) for value in tokens[index + 2:index + 12] if re.fullmatch(r"-?\d+", value)]
                shapes.append((tokens[index + 1], numbers[:4]))
            if token in ("PLACED", "FIXED", "COVER") and tokens[index + 1] == "(":
                x, y, orientation = int(tokens[index + 2]), int(tokens[index + 3]), tokens[index + 5]
                a, b, c, d = turn[orientation]
                for layer, (x1, y1, x2, y2) in shapes:
                    xs = [a * px + b * py for px, py in ((x1, y1), (x2, y2))]
                    ys = [c * px + d * py for px, py in ((x1, y1), (x2, y2))]
                    yield layer, (x + min(xs), y + min(ys), x + max(xs), y + max(ys))
                shapes = []

    def microns(self, value):
        return value / self.units

    def track_positions(self, axis, layer):
        positions = set()
        for track_axis, start, count, step, rest in self.tracks:
            if track_axis == axis and "LAYER" in rest and layer in rest[rest.index("LAYER") + 1:]:
                positions.update(start + index * step for index in range(count))
        return sorted(positions)

    def via_shapes(self, name):
        if name in self.vias:
            return self.vias[name]["shapes"]
        if name in self.library.vias:
            shapes = [(layer, round(x1 * self.units), round(y1 * self.units), round(x2 * self.units), round(y2 * self.units))
                      for layer, x1, y1, x2, y2 in self.library.vias[name]["shapes"]]
            self.vias[name] = {"shapes": shapes}
            return shapes
        fail(f"via {name} is defined in neither the DEF nor the LEF")

    def layer_width(self, layer, rule=None):
        if rule and rule in self.rules and layer in self.rules[rule]:
            return self.rules[rule][layer]
        width = self.library.layers.get(layer, {}).get("width")
        if width is None:
            fail(f"layer {layer} has no width in the LEF")
        return round(width * self.units)

    def nets(self, special=False):
        section = "SPECIALNETS" if special else "NETS"
        for tokens in statements(self.path, section + " ", "END " + section):
            if tokens[0] == "-":
                yield Net(tokens, special)


# One net statement, with its connections and its routing
class Net:
    keywords = {"ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW", "SHIELD"}

    def __init__(self, tokens, special):
        self.tokens = tokens
        self.special = special
        self.name = tokens[1]
        self.connections = []
        index = 2
        while index + 3 < len(tokens) and tokens[index] == "(":
            self.connections.append((tokens[index + 1], tokens[index + 2]))
            index += 4
            while index < len(tokens) and tokens[index] not in ("(", "+"):
                index += 1
        self.use = tokens[tokens.index("USE") + 1] if "USE" in tokens else "SIGNAL"
        self.rule = None
        if "NONDEFAULTRULE" in tokens:
            self.rule = tokens[tokens.index("NONDEFAULTRULE") + 1]

    def routing(self):
        """Yield ('wire', layer, width, x1, y1, x2, y2, extension), ('via', name, x, y) and
        ('rect', layer, x1, y1, x2, y2) items in DEF units."""
        tokens = self.tokens
        index = 0
        count = len(tokens)
        while index < count:
            token = tokens[index]
            if not (token in self.keywords and index + 1 < count):
                if token == "RECT" and self.special and index > 0 and tokens[index - 1] == "+":
                    layer = tokens[index + 1]
                    numbers = [int(value) for value in tokens[index + 2:index + 10] if re.fullmatch(r"-?\d+", value)]
                    x1, y1, x2, y2 = numbers[:4]
                    yield ("rect", layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
                    index += 8
                    continue
                index += 1
                continue
            index += 1
            if token == "SHIELD":
                index += 1
            if index >= count or tokens[index] in ("+", "(") or tokens[index] == ";":
                continue
            layer = tokens[index]
            index += 1
            width = None
            if self.special and index < count and re.fullmatch(r"\d+", tokens[index]):
                width = int(tokens[index])
                index += 1
            previous = None
            while index < count:
                token = tokens[index]
                if token == "+" and index + 1 < count and tokens[index + 1] in ("SHAPE", "STYLE", "MASK"):
                    index += 3
                    continue
                if token in ("TAPER",):
                    index += 1
                    continue
                if token in ("TAPERRULE", "STYLE", "MASK"):
                    index += 2
                    continue
                if token == "(":
                    end = tokens.index(")", index)
                    values = tokens[index + 1:end]
                    x = previous[0] if values[0] == "*" else int(values[0])
                    y = previous[1] if values[1] == "*" else int(values[1])
                    extension = int(values[2]) if len(values) > 2 else None
                    if previous is not None:
                        yield ("wire", layer, width, previous[0], previous[1], x, y, extension)
                    previous = (x, y)
                    index = end + 1
                    continue
                if token == "RECT" and previous is not None:
                    end = tokens.index(")", index)
                    dx1, dy1, dx2, dy2 = (int(value) for value in tokens[index + 2:end])
                    yield ("rect", layer, previous[0] + min(dx1, dx2), previous[1] + min(dy1, dy2),
                           previous[0] + max(dx1, dx2), previous[1] + max(dy1, dy2))
                    index = end + 1
                    continue
                if token == "VIRTUAL":
                    end = tokens.index(")", index)
                    values = tokens[index + 2:end]
                    x = previous[0] if values[0] == "*" else int(values[0])
                    y = previous[1] if values[1] == "*" else int(values[1])
                    previous = (x, y)
                    index = end + 1
                    continue
                if token in self.keywords or token == "+" or token == ";":
                    break
                if previous is None:
                    index += 1
                    continue
                via = token
                index += 1
                if index < count and tokens[index] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                    index += 1
                if index + 5 < count and tokens[index] == "DO":
                    columns, rows = int(tokens[index + 1]), int(tokens[index + 3])
                    step_x, step_y = int(tokens[index + 5]), int(tokens[index + 6])
                    for column in range(columns):
                        for row in range(rows):
                            yield ("via", via, previous[0] + column * step_x, previous[1] + row * step_y)
                    index += 7
                else:
                    yield ("via", via, previous[0], previous[1])


def wire_rectangle(design, layer, width, x1, y1, x2, y2, extension, rule=None):
    if width is None:
        width = design.layer_width(layer, rule)
    half = width / 2
    if extension is None:
        extension = half
    if x1 == x2 and y1 == y2:
        return (x1 - half, y1 - half, x1 + half, y1 + half)
    if x1 == x2:
        return (x1 - half, min(y1, y2) - extension, x1 + half, max(y1, y2) + extension)
    if y1 == y2:
        return (min(x1, x2) - extension, y1 - half, max(x1, x2) + extension, y1 + half)
    return (min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half)


def run(main):
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"FAIL: {error}", flush=True)
        sys.exit(1)
    except (OSError, ValueError, IndexError, KeyError) as error:
        print(f"FAIL: could not run: {error!r}", flush=True)
        sys.exit(1)
