# LEF and DEF readers

import os
import re


class NotUnderstood(Exception):
    pass


class CheckFailed(Exception):
    pass


def need(path):
    """The path of an input that must exist."""
    if not os.path.isfile(path):
        raise CheckFailed(f"missing input {path}")
    return path


def via_other_layer(via, layer, design_vias, technology):
    """The routing layer of a via that is not the given one, from the DEF's vias or the LEF's."""
    if via in design_vias:
        names = list(design_vias[via]["shapes"])
    else:
        names = technology.vias[via]["layers"]
    routing = [other for other in names if technology.layers.get(other, {}).get("type") == "ROUTING"]
    if len(routing) != 2 or layer not in routing:
        raise NotUnderstood(f"via {via} does not join {layer} to one other routing layer")
    return routing[1] if routing[0] == layer else routing[0]


def statements(text):
    text = re.sub(r"#[^\n]*", "", text)
    text = text.replace("(", " ( ").replace(")", " ) ").replace(";", " ; ")
    current = []
    for token in text.split():
        if token == ";":
            yield current
            current = []
        else:
            current.append(token)
    if current:
        yield current


def lef_blocks(text, kinds):
    """(kind, name, statements) of each LAYER, VIA or MACRO block, which LEF ends with 'END name' and no semicolon."""
    kind = name = None
    body = []
    for line in re.sub(r"#[^\n]*", "", text).splitlines():
        words = line.split()
        if kind is None:
            if len(words) >= 2 and words[0].upper() in kinds and ";" not in line:
                kind, name = words[0].upper(), words[1]
                body = [" ".join(words[2:])]
            continue
        if words == ["END", name]:
            yield kind, name, [statement for statement in statements("\n".join(body)) if statement]
            kind = name = None
            continue
        body.append(line)


class Technology:
    """Layers in stack order with minimum width and DC current limit, and the LEF's own vias."""

    def __init__(self, path):
        self.layers = {}
        self.order = []
        self.vias = {}
        for kind, name, body in lef_blocks(open(path).read(), ("LAYER", "VIA")):
            if kind == "LAYER":
                self.layers[name] = {"type": None, "width": None, "limit_ma": None}
                self.order.append(name)
                for words in body:
                    self._layer_statement(name, words)
            else:
                self.vias[name] = {"cuts": {}, "layer": None, "layers": []}
                for words in body:
                    self._via_statement(name, words)

    def _layer_statement(self, name, words):
        layer = self.layers[name]
        if words[0] == "TYPE":
            layer["type"] = words[1]
        elif words[0] == "WIDTH" and len(words) == 2:
            layer["width"] = float(words[1])
        elif words[0] == "DCCURRENTDENSITY":
            if len(words) != 3 or words[1] != "AVERAGE":
                raise NotUnderstood(f"layer {name}: DCCURRENTDENSITY {' '.join(words[1:])}")
            layer["limit_ma"] = float(words[2])

    def _via_statement(self, name, words):
        via = self.vias[name]
        if words[0] == "LAYER":
            via["layer"] = words[1]
            via["layers"].append(words[1])
        elif words[0] == "RECT" and via["layer"] in self.layers and self.layers[via["layer"]]["type"] == "CUT":
            via["cuts"][via["layer"]] = via["cuts"].get(via["layer"], 0) + 1

    def routing(self):
        return [name for name in self.order if self.layers[name]["type"] == "ROUTING"]

    def cuts_between(self, lower, upper):
        """The cut layers between two routing layers; empty if they are not in stack order."""
        first = self.order.index(lower)
        last = self.order.index(upper)
        if first > last:
            first, last = last, first
        return [name for name in self.order[first:last] if self.layers[name]["type"] == "CUT"]

    def limit_amperes(self, layer, size):
        """DC limit of a wire of this width in um, or of a via of this many cuts."""
        value = self.layers[layer]["limit_ma"]
        if value is None:
            raise NotUnderstood(f"layer {layer} has no DCCURRENTDENSITY")
        return value * size * 1e-3


def macro_sizes(paths):
    sizes = {}
    for path in paths:
        for _, name, body in lef_blocks(open(path).read(), ("MACRO",)):
            for words in body:
                if words[0] == "SIZE" and len(words) == 4:
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def _point(tokens, index, previous):
    """A DEF point ( x y [extension] ) at tokens[index], with '*' for the previous value."""
    if tokens[index] != "(":
        raise NotUnderstood(f"expected a point at '{' '.join(tokens[index:index + 4])}'")
    end = tokens.index(")", index)
    values = tokens[index + 1:end]
    if len(values) not in (2, 3):
        raise NotUnderstood(f"point ( {' '.join(values)} )")
    x = previous[0] if values[0] == "*" else int(values[0])
    y = previous[1] if values[1] == "*" else int(values[1])
    return (x, y), end + 1


def net_wiring(name, tokens, design_vias, technology):
    """Attributes and routed paths of one DEF net statement. Each path is (layer, tapered, steps), and a step
    is ("point", (x, y), extension or None), ("rect", (x1, y1, x2, y2)) relative to the last point, or
    ("via", via, layer after it)."""
    attributes = {}
    paths = []
    index = tokens.index("+") if "+" in tokens else len(tokens)
    while index < len(tokens):
        if tokens[index] != "+":
            raise NotUnderstood(f"net {name}: '{' '.join(tokens[index:index + 5])}'")
        key = tokens[index + 1]
        if key in ("USE", "SOURCE", "WEIGHT", "PATTERN", "ORIGINAL", "ESTCAP", "NONDEFAULTRULE"):
            attributes[key] = tokens[index + 2]
            index += 3
            continue
        if key == "PROPERTY":
            index += 4
            continue
        if key not in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            raise NotUnderstood(f"net {name}: '+ {key}'")
        index += 2
        while True:
            layer = tokens[index]
            index += 1
            tapered = tokens[index] in ("TAPER", "TAPERRULE")
            if tapered:
                index += 1 if tokens[index] == "TAPER" else 2
            if tokens[index] == "STYLE":
                index += 2
            steps = []
            previous = None
            current = layer
            while index < len(tokens) and tokens[index] not in ("NEW", "+"):
                word = tokens[index]
                if word == "(":
                    values = tokens[index + 1:tokens.index(")", index)]
                    previous, index = _point(tokens, index, previous or (0, 0))
                    steps.append(("point", previous, int(values[2]) if len(values) == 3 else None))
                elif word == "RECT":
                    offsets = tokens[index + 2:index + 6]
                    if tokens[index + 1] != "(" or len(offsets) != 4 or previous is None:
                        raise NotUnderstood(f"net {name}: patch '{' '.join(tokens[index:index + 7])}'")
                    steps.append(("rect", tuple(int(value) for value in offsets)))
                    index = tokens.index(")", index) + 1
                elif word == "MASK":
                    index += 2
                elif word == "VIRTUAL":
                    previous, index = _point(tokens, index + 1, previous or (0, 0))
                elif word in design_vias or word in technology.vias:
                    # a path goes on from a via on the via's other routing layer
                    current = via_other_layer(word, current, design_vias, technology)
                    steps.append(("via", word, current))
                    index += 1
                else:
                    raise NotUnderstood(f"net {name}: '{' '.join(tokens[index:index + 5])}' on {current}")
            paths.append((layer, tapered, steps))
            if index < len(tokens) and tokens[index] == "NEW":
                index += 1
                continue
            break
    return attributes, paths


class Design:
    """Sections of a DEF that the checks need: units, vias, components, special nets, one net."""

    def __init__(self, path, special_nets=(), nets=()):
        self.units = None
        self.vias = {}
        self.components = {}
        self.wires = {name: [] for name in special_nets}
        self.via_places = {name: [] for name in special_nets}
        self.nets = {}
        self.rules = {}
        self.found_special = set()
        wanted = set(nets)
        section = None
        buffer = []
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    self.units = int(words[3])
                elif words[0] in ("VIAS", "COMPONENTS", "SPECIALNETS", "NETS", "NONDEFAULTRULES"):
                    section = words[0]
                continue
            if words[0] == "END" and words[1:2] == [section]:
                section = None
                continue
            if section == "NETS" and not buffer and words[0] == "-" and words[1] not in wanted:
                skipping = not line.rstrip().endswith(";")
                if skipping:
                    section = "SKIPNET"
                continue
            if section == "SKIPNET":
                if line.rstrip().endswith(";"):
                    section = "NETS"
                continue
            if section == "SPECIALNETS" and not buffer and words[0] == "-" and words[1] not in self.wires:
                if not line.rstrip().endswith(";"):
                    section = "SKIPSPECIAL"
                continue
            if section == "SKIPSPECIAL":
                if line.rstrip().endswith(";"):
                    section = "SPECIALNETS"
                continue
            buffer.append(line)
            if line.rstrip().endswith(";"):
                tokens = list(statements(" ".join(buffer)))
                buffer = []
                for statement in tokens:
                    if statement:
                        self._statement(section, statement)
        if self.units is None:
            raise NotUnderstood(f"{path}: no UNITS DISTANCE MICRONS line")

    def _statement(self, section, tokens):
        if tokens[0] != "-":
            raise NotUnderstood(f"{section}: '{' '.join(tokens[:6])}'")
        if section == "VIAS":
            self._via(tokens)
        elif section == "COMPONENTS":
            self._component(tokens)
        elif section == "SPECIALNETS":
            self._special(tokens)
        elif section == "NETS":
            self.nets[tokens[1]] = tokens
        elif section == "NONDEFAULTRULES":
            self._rule(tokens)

    def _via(self, tokens):
        name = tokens[1]
        fields = " ".join(tokens[2:]).split("+")
        via = {"layers": None, "shapes": {}}
        rects = {}
        size = spacing = enclosure = None
        rows = columns = 1
        origin = (0, 0)
        for field in fields:
            words = field.split()
            if not words:
                continue
            key = words[0]
            if key == "VIARULE":
                continue
            elif key == "CUTSIZE":
                size = (int(words[1]), int(words[2]))
            elif key == "LAYERS":
                via["layers"] = words[1:4]
            elif key == "CUTSPACING":
                spacing = (int(words[1]), int(words[2]))
            elif key == "ROWCOL":
                rows, columns = int(words[1]), int(words[2])
            elif key == "ORIGIN":
                origin = (int(words[1]), int(words[2]))
            elif key == "ENCLOSURE":
                enclosure = [int(value) for value in words[1:5]]
            elif key == "OFFSET":
                continue
            elif key in ("RECT", "POLYGON"):
                layer = words[1]
                numbers = [int(value) for value in words if re.fullmatch(r"-?\d+", value)]
                rects.setdefault(layer, []).append((min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2])))
            else:
                raise NotUnderstood(f"via {name}: '+ {field.strip()}'")
        if size:
            width = columns * size[0] + (columns - 1) * spacing[0]
            height = rows * size[1] + (rows - 1) * spacing[1]
            box = (origin[0] - width // 2, origin[1] - height // 2, origin[0] + width - width // 2, origin[1] + height - height // 2)
            grow = enclosure or [0, 0, 0, 0]
            via["shapes"][via["layers"][1]] = (rows * columns, box)
            for layer, x, y in ((via["layers"][0], grow[0], grow[1]), (via["layers"][2], grow[2], grow[3])):
                via["shapes"][layer] = (1, (box[0] - x, box[1] - y, box[2] + x, box[3] + y))
        elif rects:
            for layer, group in rects.items():
                via["shapes"][layer] = (len(group), (min(b[0] for b in group), min(b[1] for b in group), max(b[2] for b in group), max(b[3] for b in group)))
        else:
            raise NotUnderstood(f"via {name} has neither a cut array nor shapes")
        self.vias[name] = via

    def _component(self, tokens):
        name, master = tokens[1], tokens[2]
        if "PLACED" in tokens or "FIXED" in tokens:
            at = tokens.index("PLACED") if "PLACED" in tokens else tokens.index("FIXED")
            point, after = _point(tokens, at + 1, (0, 0))
            self.components[name] = (master, point, tokens[after])

    def _rule(self, tokens):
        name = tokens[1]
        layers = {}
        fields = " ".join(tokens[2:]).split("+")
        for field in fields:
            words = field.split()
            if words[:1] == ["LAYER"]:
                width = int(words[words.index("WIDTH") + 1])
                layers[words[1]] = width
        self.rules[name] = layers

    def _special(self, tokens):
        net = tokens[1]
        self.found_special.add(net)
        index = tokens.index("+") if "+" in tokens else len(tokens)
        while index < len(tokens):
            if tokens[index] != "+":
                raise NotUnderstood(f"special net {net}: '{' '.join(tokens[index:index + 5])}'")
            key = tokens[index + 1]
            if key in ("ROUTED", "FIXED", "COVER", "SHIELD"):
                index = self._wiring(net, tokens, index + 2 + (key == "SHIELD"))
            elif key in ("USE", "SOURCE", "WEIGHT", "VOLTAGE", "PATTERN", "ORIGINAL", "ESTCAP"):
                index += 3
            elif key == "PROPERTY":
                index += 4
            else:
                raise NotUnderstood(f"special net {net}: '+ {key}'")

    def _wiring(self, net, tokens, index):
        """Read one ROUTED part with its NEW parts; return the index of the next net-level '+'."""
        while True:
            layer, width = tokens[index], int(tokens[index + 1])
            index += 2
            while index < len(tokens) and tokens[index] == "+" and tokens[index + 1] in ("SHAPE", "STYLE", "MASK"):
                index += 3
            previous = None
            while index < len(tokens) and tokens[index] not in ("+", "NEW"):
                if tokens[index] == "(":
                    point, index = _point(tokens, index, previous or (0, 0))
                    if previous is not None:
                        self._segment(net, layer, width, previous, point)
                    previous = point
                elif tokens[index] in self.vias:
                    if previous is None:
                        raise NotUnderstood(f"special net {net}: via {tokens[index]} without a point")
                    via = self.vias[tokens[index]]
                    self.via_places[net].append((tokens[index], previous))
                    if via["layers"]:
                        layer = via["layers"][2] if layer == via["layers"][0] else via["layers"][0]
                    index += 1
                else:
                    raise NotUnderstood(f"special net {net}: '{' '.join(tokens[index:index + 5])}' on {layer}")
            if index < len(tokens) and tokens[index] == "NEW":
                index += 1
                continue
            return index

    def _segment(self, net, layer, width, start, end):
        if start[0] != end[0] and start[1] != end[1]:
            raise NotUnderstood(f"special net {net}: diagonal wire on {layer} from {start} to {end}")
        half = width // 2
        if start[1] == end[1]:
            box = (min(start[0], end[0]), start[1] - half, max(start[0], end[0]), start[1] + width - half)
        else:
            box = (start[0] - half, min(start[1], end[1]), start[0] + width - half, max(start[1], end[1]))
        self.wires[net].append((layer, box, width))


def inside(point, box, margin=0):
    return box[0] - margin <= point[0] <= box[2] + margin and box[1] - margin <= point[1] <= box[3] + margin


def oriented_size(size, orientation):
    if orientation in ("E", "W", "FE", "FW"):
        return (size[1], size[0])
    return size
