#!/usr/bin/env python3
import argparse
import re
import sys
import time
import traceback

# geometry is held in half database units, so that half a wire width stays an integer
SCALE = 2
ORIENTATIONS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")


class LayoutError(Exception):
    pass


# lef

def lef_tokens(path):
    with open(path) as source:
        text = source.read()
    for match in re.finditer(r'"[^"]*"|#[^\n]*|;|[^\s;"]+', text):
        token = match.group(0)
        if not token.startswith("#"):
            yield token


class Tokens:
    def __init__(self, tokens, where):
        self.tokens = list(tokens)
        self.position = 0
        self.where = where

    def more(self):
        return self.position < len(self.tokens)

    def peek(self):
        return self.tokens[self.position] if self.more() else None

    def next(self):
        if not self.more():
            raise LayoutError("%s: ends early" % self.where)
        self.position += 1
        return self.tokens[self.position - 1]

    def expect(self, token):
        found = self.next()
        if found != token:
            raise LayoutError("%s: %s where %s belongs" % (self.where, found, token))

    def statement(self):
        words = []
        while True:
            token = self.next()
            if token == ";":
                return words
            words.append(token)

    def skip_to_end(self, name):
        while True:
            if self.next() == "END" and self.peek() == name:
                self.next()
                return


def lef_number(text, where):
    try:
        return float(text)
    except ValueError:
        raise LayoutError("%s: %s is not a number" % (where, text))


def lef_rect(words, where):
    if words and words[0] == "MASK":
        words = words[2:]
    if len(words) != 4:
        raise LayoutError("%s: RECT %s not understood" % (where, " ".join(words)))
    x0, y0, x1, y1 = (lef_number(word, where) for word in words)
    return (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))


def read_lef(path, library):
    tokens = Tokens(lef_tokens(path), path)
    while tokens.more():
        keyword = tokens.next()
        if keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "CLEARANCEMEASURE", "USEMINSPACING",
                       "MANUFACTURINGGRID", "NAMESCASESENSITIVE", "FIXEDMASK"):
            tokens.statement()
        elif keyword in ("UNITS", "PROPERTYDEFINITIONS"):
            tokens.skip_to_end(keyword)
        elif keyword == "LAYER":
            read_lef_layer(tokens, library)
        elif keyword == "VIA":
            read_lef_via(tokens, library)
        elif keyword in ("VIARULE", "SITE"):
            tokens.skip_to_end(tokens.next())
        elif keyword == "MACRO":
            read_lef_macro(tokens, library)
        elif keyword == "END" and tokens.peek() == "LIBRARY":
            break
        else:
            raise LayoutError("%s: statement %s not understood" % (path, keyword))


def read_lef_layer(tokens, library):
    name = tokens.next()
    layer = {"type": None, "width": None}
    while True:
        if tokens.peek() == "END":
            tokens.next()
            tokens.expect(name)
            break
        words = tokens.statement()
        if words[0] == "TYPE":
            layer["type"] = words[1]
        elif words[0] == "WIDTH" and len(words) == 2:
            layer["width"] = lef_number(words[1], "%s: layer %s" % (tokens.where, name))
    if layer["type"] in ("ROUTING", "CUT"):
        library["layers"][name] = layer
        library["layer_order"].append(name)
    if layer["type"] == "ROUTING" and layer["width"] is None:
        raise LayoutError("%s: routing layer %s has no width" % (tokens.where, name))


def read_lef_via(tokens, library):
    name = tokens.next()
    where = "%s: via %s" % (tokens.where, name)
    if (tokens.peek() or "").upper() == "DEFAULT":
        tokens.next()
    shapes = []
    layer = None
    while True:
        if tokens.peek() == "END":
            tokens.next()
            tokens.expect(name)
            break
        words = tokens.statement()
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT" and layer:
            shapes.append((layer, lef_rect(words[1:], where)))
        elif words[0] != "RESISTANCE":
            raise LayoutError("%s: %s not understood" % (where, " ".join(words)))
    library["lef_vias"][name] = shapes


def read_lef_macro(tokens, library):
    name = tokens.next()
    where = "%s: macro %s" % (tokens.where, name)
    macro = {"size": None, "origin": (0.0, 0.0), "pins": {}}
    while True:
        keyword = tokens.peek()
        if keyword == "END":
            tokens.next()
            tokens.expect(name)
            break
        if keyword == "PIN":
            tokens.next()
            pin = tokens.next()
            macro["pins"][pin] = read_lef_pin(tokens, pin, "%s pin %s" % (where, pin))
        elif keyword == "OBS":
            tokens.next()
            while tokens.peek() != "END":
                tokens.statement()
            tokens.next()
        else:
            words = tokens.statement()
            if words[0] == "SIZE":
                macro["size"] = (lef_number(words[1], where), lef_number(words[3], where))
            elif words[0] == "ORIGIN":
                macro["origin"] = (lef_number(words[1], where), lef_number(words[2], where))
    if macro["size"] is None:
        raise LayoutError("%s: no size" % where)
    library["macros"][name] = macro


def read_lef_pin(tokens, name, where):
    shapes = []
    while True:
        keyword = tokens.peek()
        if keyword == "END":
            tokens.next()
            tokens.expect(name)
            return shapes
        if keyword != "PORT":
            tokens.statement()
            continue
        tokens.next()
        layer = None
        while tokens.peek() != "END":
            words = tokens.statement()
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and layer:
                shapes.append((layer, lef_rect(words[1:], where)))
            elif words[0] != "CLASS":
                raise LayoutError("%s: %s in a port not understood" % (where, " ".join(words)))
        tokens.next()


# geometry

def turn(x, y, orient):
    if orient == "N":
        return x, y
    if orient == "S":
        return -x, -y
    if orient == "W":
        return -y, x
    if orient == "E":
        return y, -x
    if orient == "FN":
        return -x, y
    if orient == "FS":
        return x, -y
    if orient == "FW":
        return y, x
    return -y, -x


def turn_rect(rect, orient):
    x0, y0 = turn(rect[0], rect[1], orient)
    x1, y1 = turn(rect[2], rect[3], orient)
    return (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))


def place_rect(rect, orient, x, y, width, height):
    # the placed point is the lower left corner of the turned cell
    x0, y0, x1, y1 = turn_rect(rect, orient)
    if orient in ("S", "FN"):
        x0, x1 = x0 + width, x1 + width
    if orient in ("S", "FS"):
        y0, y1 = y0 + height, y1 + height
    if orient in ("W", "FE"):
        x0, x1 = x0 + height, x1 + height
    if orient in ("E", "FE"):
        y0, y1 = y0 + width, y1 + width
    return (x0 + x, y0 + y, x1 + x, y1 + y)


# def

def def_statements(lines, where):
    words = []
    for line in lines:
        words.extend(line.split())
        if words and words[-1] == ";":
            yield words
            words = []
        elif words and words[0] == "END":
            if len(words) != 2:
                raise LayoutError("%s: %s not understood" % (where, " ".join(words)))
            return
    raise LayoutError("%s: the file ends inside a section" % where)


def def_int(word, where):
    try:
        return int(word)
    except ValueError:
        raise LayoutError("%s: %s is not an integer" % (where, word))


class Design:
    def __init__(self, library):
        self.library = library
        self.units = None
        self.vias = {}
        self.rules = {}
        self.components = {}
        self.ports = {}
        self.special_nets = []
        self.net_count = 0

    # units and kit tables in half database units
    def set_units(self, units):
        self.units = units
        scale = units * SCALE

        def size(value):
            return int(round(value * scale))

        self.widths = {name: size(layer["width"]) for name, layer in self.library["layers"].items()
                       if layer["type"] == "ROUTING"}
        self.routing = set(self.widths)
        self.cuts = {name for name, layer in self.library["layers"].items() if layer["type"] == "CUT"}
        for name, shapes in self.library["lef_vias"].items():
            self.add_via(name, [(layer, tuple(size(value) for value in rect)) for layer, rect in shapes], "LEF")
        self.macros = {}
        for name, macro in self.library["macros"].items():
            origin_x, origin_y = (size(value) for value in macro["origin"])
            pins = {}
            for pin, shapes in macro["pins"].items():
                pins[pin] = [(layer, (size(rect[0]) + origin_x, size(rect[1]) + origin_y,
                                      size(rect[2]) + origin_x, size(rect[3]) + origin_y)) for layer, rect in shapes]
            self.macros[name] = (size(macro["size"][0]), size(macro["size"][1]), pins)

    def add_via(self, name, shapes, where):
        layers = {layer for layer, _ in shapes}
        unknown = layers - self.routing - self.cuts
        metals = sorted(layers & self.routing, key=self.library["layer_order"].index)
        if unknown or len(metals) != 2 or not layers & self.cuts:
            raise LayoutError("%s: via %s on layers %s, not two routing layers and a cut" % (where, name, sorted(layers)))
        self.vias[name] = {"bottom": metals[0], "top": metals[1], "shapes": shapes, "turned": {}}

    def via_shapes(self, name, orient):
        via = self.vias[name]
        if orient == "N":
            return via["shapes"]
        if orient not in via["turned"]:
            via["turned"][orient] = [(layer, turn_rect(rect, orient)) for layer, rect in via["shapes"]]
        return via["turned"][orient]


def read_def(path, library, check_net):
    design = Design(library)
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            keyword = words[0]
            where = "%s: %s" % (path, keyword)
            if keyword == "UNITS":
                design.set_units(def_int(words[3], where))
            elif keyword in ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "DIEAREA", "ROW", "TRACKS",
                             "GCELLGRID", "TECHNOLOGY", "HISTORY"):
                if words[-1] != ";":
                    raise LayoutError("%s: %s runs over a line" % (path, keyword))
            elif keyword in ("PROPERTYDEFINITIONS", "BLOCKAGES", "REGIONS", "GROUPS", "FILLS", "SCANCHAINS"):
                for _ in def_statements(source, where):
                    pass
            elif keyword == "END" and words[1:] == ["DESIGN"]:
                return design
            elif design.units is None:
                raise LayoutError("%s: %s ahead of UNITS" % (path, keyword))
            elif keyword == "VIAS":
                for statement in def_statements(source, where):
                    read_def_via(design, statement, where)
            elif keyword == "NONDEFAULTRULES":
                for statement in def_statements(source, where):
                    read_def_rule(design, statement, where)
            elif keyword == "COMPONENTS":
                for statement in def_statements(source, where):
                    read_component(design, statement, where)
            elif keyword == "PINS":
                for statement in def_statements(source, where):
                    read_port(design, statement, where)
            elif keyword == "SPECIALNETS":
                for statement in def_statements(source, where):
                    design.special_nets.append(statement[1])
            elif keyword == "NETS":
                for statement in def_statements(source, where):
                    design.net_count += 1
                    check_net(design, read_net(design, statement, where))
            else:
                raise LayoutError("%s: section %s not understood" % (path, keyword))
    raise LayoutError("%s: no END DESIGN" % path)


def options(statement, where, first=2):
    if statement[0] != "-" or statement[-1] != ";":
        raise LayoutError("%s: %s not understood" % (where, " ".join(statement[:6])))
    groups = []
    for word in statement[first:-1]:
        if word == "+":
            groups.append([])
        elif groups:
            groups[-1].append(word)
        else:
            raise LayoutError("%s: %s: %s not understood" % (where, statement[1], word))
    return groups


def points(words, count, where):
    numbers = [word for word in words if word not in ("(", ")")]
    if len(numbers) != count or not words or words[0] != "(" or words[-1] != ")":
        raise LayoutError("%s: points %s not understood" % (where, " ".join(words)))
    return [def_int(word, where) * SCALE for word in numbers]


def read_def_via(design, statement, where):
    name = statement[1]
    where = "%s via %s" % (where, name)
    shapes = []
    generated = {}
    for group in options(statement, where):
        if group[0] == "RECT":
            x0, y0, x1, y1 = points(group[2:], 4, where)
            shapes.append((group[1], (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
        elif group[0] == "ROWCOL":
            generated["ROWCOL"] = [def_int(word, where) for word in group[1:]]
        elif group[0] in ("CUTSIZE", "CUTSPACING", "ENCLOSURE", "ORIGIN", "OFFSET"):
            generated[group[0]] = [def_int(word, where) * SCALE for word in group[1:]]
        elif group[0] == "LAYERS":
            generated["LAYERS"] = group[1:]
        elif group[0] != "VIARULE":
            raise LayoutError("%s: + %s not understood" % (where, " ".join(group)))
    if generated:
        if shapes or any(key not in generated for key in ("CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE")):
            raise LayoutError("%s: via rule parameters incomplete" % where)
        cut_width, cut_height = generated["CUTSIZE"]
        space_x, space_y = generated["CUTSPACING"]
        rows, columns = generated.get("ROWCOL", [1, 1])
        bottom_x, bottom_y, top_x, top_y = generated["ENCLOSURE"]
        origin_x, origin_y = generated.get("ORIGIN", [0, 0])
        offsets = generated.get("OFFSET", [0, 0, 0, 0])
        half_width = (columns * cut_width + (columns - 1) * space_x) // 2
        half_height = (rows * cut_height + (rows - 1) * space_y) // 2
        bottom, cut, top = generated["LAYERS"]
        shapes.append((bottom, (origin_x + offsets[0] - half_width - bottom_x, origin_y + offsets[1] - half_height - bottom_y,
                                origin_x + offsets[0] + half_width + bottom_x, origin_y + offsets[1] + half_height + bottom_y)))
        shapes.append((top, (origin_x + offsets[2] - half_width - top_x, origin_y + offsets[3] - half_height - top_y,
                             origin_x + offsets[2] + half_width + top_x, origin_y + offsets[3] + half_height + top_y)))
        for row in range(rows):
            for column in range(columns):
                x = origin_x - half_width + column * (cut_width + space_x)
                y = origin_y - half_height + row * (cut_height + space_y)
                shapes.append((cut, (x, y, x + cut_width, y + cut_height)))
    design.add_via(name, shapes, where)


def read_def_rule(design, statement, where):
    name = statement[1]
    rule = {}
    for group in options(statement, "%s rule %s" % (where, name)):
        if group[0] == "LAYER":
            entry = rule.setdefault(group[1], {})
            words = group[2:]
            while words:
                if words[0] == "WIDTH":
                    entry["width"] = def_int(words[1], where) * SCALE
                elif words[0] == "WIREEXT":
                    entry["extension"] = def_int(words[1], where) * SCALE
                elif words[0] not in ("SPACING", "DIAGWIDTH"):
                    raise LayoutError("%s rule %s: %s not understood" % (where, name, words[0]))
                words = words[2:]
        elif group[0] not in ("HARDSPACING", "VIA", "VIARULE", "MINCUTS", "PROPERTY"):
            raise LayoutError("%s rule %s: + %s not understood" % (where, name, group[0]))
    design.rules[name] = rule


def read_component(design, statement, where):
    name, cell = statement[1], statement[2]
    place = None
    for group in options(statement, where, 3):
        if group[0] in ("PLACED", "FIXED", "COVER"):
            x, y = points(group[1:5], 2, where)
            if len(group) != 6 or group[5] not in ORIENTATIONS:
                raise LayoutError("%s: %s placed as %s" % (where, name, " ".join(group)))
            place = (x, y, group[5])
        elif group[0] not in ("UNPLACED", "SOURCE", "WEIGHT", "REGION", "HALO", "ROUTEHALO", "EEQMASTER",
                              "MASKSHIFT", "PROPERTY", "GENERATE", "FOREIGN"):
            raise LayoutError("%s: %s: + %s not understood" % (where, name, group[0]))
    if cell not in design.macros:
        raise LayoutError("%s: %s is a %s, which no LEF holds" % (where, name, cell))
    design.components[name] = (cell, place)


def read_port(design, statement, where):
    name = statement[1]
    where = "%s pin %s" % (where, name)
    ports = [[]]
    for group in options(statement, where):
        if group[0] == "PORT":
            ports.append([])
        elif group[0] == "LAYER":
            words = group[2:]
            while words[0] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                words = words[2:]
            x0, y0, x1, y1 = points(words, 4, where)
            ports[-1].append(("shape", group[1], (x0, y0, x1, y1)))
        elif group[0] in ("PLACED", "FIXED", "COVER"):
            x, y = points(group[1:5], 2, where)
            if group[5] not in ORIENTATIONS:
                raise LayoutError("%s: orientation %s" % (where, group[5]))
            ports[-1].append(("place", x, y, group[5]))
        elif group[0] not in ("NET", "SPECIAL", "DIRECTION", "USE", "NETEXPR", "SUPPLYSENSITIVITY",
                              "GROUNDSENSITIVITY") and not group[0].startswith("ANTENNA"):
            raise LayoutError("%s: + %s not read" % (where, group[0]))
    shapes = []
    for port in ports:
        place = [item for item in port if item[0] == "place"]
        for item in port:
            if item[0] != "shape":
                continue
            if not place:
                raise LayoutError("%s: a shape with no place" % where)
            _, x, y, orient = place[0]
            x0, y0, x1, y1 = turn_rect(item[2], orient)
            shapes.append((item[1], (x0 + x, y0 + y, x1 + x, y1 + y)))
    design.ports[name] = shapes


def read_net(design, statement, where):
    name = statement[1]
    where = "%s net %s" % (where, name)
    net = {"name": name, "where": where, "pins": [], "use": "SIGNAL", "paths": []}
    position = 2
    while statement[position] == "(":
        close = statement.index(")", position)
        words = statement[position + 1:close]
        if len(words) == 4 and words[2:] == ["+", "SYNTHESIZED"]:
            words = words[:2]
        if len(words) != 2:
            raise LayoutError("%s: connection %s not understood" % (where, " ".join(words)))
        net["pins"].append(tuple(words))
        position = close + 1
    rule = None
    end = len(statement) - 1
    while position < end:
        if statement[position] != "+":
            raise LayoutError("%s: %s not understood" % (where, statement[position]))
        keyword = statement[position + 1]
        following = position + 2
        while following < end and statement[following] != "+":
            following += 1
        words = statement[position + 2:following]
        if keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            net["paths"].append(words)
        elif keyword == "USE":
            net["use"] = words[0]
        elif keyword == "NONDEFAULTRULE":
            rule = words[0]
        elif keyword not in ("SOURCE", "WEIGHT", "ORIGINAL", "PATTERN", "ESTCAP", "XTALK", "FREQUENCY",
                             "FIXEDBUMP", "PROPERTY"):
            raise LayoutError("%s: + %s not understood" % (where, keyword))
        position = following
    if rule is not None and rule not in design.rules:
        raise LayoutError("%s: rule %s is not defined" % (where, rule))
    net["rule"] = rule
    return net


# net shapes

def wire_shapes(design, net, where):
    shapes = []
    rule = design.rules.get(net["rule"], {}) if net["rule"] else {}
    for words in net["paths"]:
        position = 0
        layer = None
        taper = None
        last = None
        count = len(words)
        while position < count:
            word = words[position]
            if word == "NEW" or layer is None:
                if word == "NEW":
                    position += 1
                layer = words[position]
                if layer not in design.routing:
                    raise LayoutError("%s: wire on layer %s, which is not a routing layer" % (where, layer))
                position += 1
                taper = None
                last = None
                if position < count and words[position] == "TAPER":
                    taper = {}
                    position += 1
                elif position < count and words[position] == "TAPERRULE":
                    if words[position + 1] not in design.rules:
                        raise LayoutError("%s: taper rule %s is not defined" % (where, words[position + 1]))
                    taper = design.rules[words[position + 1]]
                    position += 2
                if position < count and words[position] == "STYLE":
                    raise LayoutError("%s: wire styles are not read" % where)
                continue
            if word == "MASK":
                position += 2
                continue
            if word == "(" or word == "VIRTUAL":
                virtual = word == "VIRTUAL"
                if virtual:
                    position += 1
                close = words.index(")", position)
                values = words[position + 1:close]
                if len(values) not in (2, 3) or (last is None and "*" in values[:2]):
                    raise LayoutError("%s: point ( %s ) not understood" % (where, " ".join(values)))
                x = last[0] if values[0] == "*" else def_int(values[0], where) * SCALE
                y = last[1] if values[1] == "*" else def_int(values[1], where) * SCALE
                extension = def_int(values[2], where) * SCALE if len(values) == 3 else None
                point = (x, y, extension)
                if last is not None and not virtual:
                    shapes.append((layer, segment(design, layer, rule if taper is None else taper, last, point, where)))
                last = point
                position = close + 1
                continue
            if last is None:
                raise LayoutError("%s: %s ahead of any point" % (where, word))
            if word == "RECT":
                close = words.index(")", position)
                dx0, dy0, dx1, dy1 = points(words[position + 1:close + 1], 4, where)
                shapes.append((layer, (last[0] + min(dx0, dx1), last[1] + min(dy0, dy1),
                                       last[0] + max(dx0, dx1), last[1] + max(dy0, dy1))))
                position = close + 1
                continue
            if word not in design.vias:
                raise LayoutError("%s: via %s is not defined" % (where, word))
            orient = "N"
            if position + 1 < count and words[position + 1] in ORIENTATIONS:
                orient = words[position + 1]
                position += 1
            via = design.vias[word]
            if layer == via["bottom"]:
                layer = via["top"]
            elif layer == via["top"]:
                layer = via["bottom"]
            else:
                raise LayoutError("%s: via %s placed on %s" % (where, word, layer))
            x, y = last[0], last[1]
            shapes.append([(via_layer, (rect[0] + x, rect[1] + y, rect[2] + x, rect[3] + y))
                           for via_layer, rect in design.via_shapes(word, orient)])
            last = (x, y, None)
            position += 1
    return shapes


def segment(design, layer, rule, start, end, where):
    entry = rule.get(layer, {})
    half = entry.get("width", design.widths[layer]) // 2
    default = entry.get("extension", half)
    (x0, y0, extension0), (x1, y1, extension1) = start, end
    extension0 = default if extension0 is None else extension0
    extension1 = default if extension1 is None else extension1
    if y0 == y1:
        if x0 > x1:
            (x0, extension0), (x1, extension1) = (x1, extension1), (x0, extension0)
        return (x0 - extension0, y0 - half, x1 + extension1, y1 + half)
    if x0 == x1:
        if y0 > y1:
            (y0, extension0), (y1, extension1) = (y1, extension1), (y0, extension0)
        return (x0 - half, y0 - extension0, x1 + half, y1 + extension1)
    raise LayoutError("%s: diagonal wire on %s" % (where, layer))


def pin_shapes(design, pin, where):
    instance, name = pin
    if instance == "PIN":
        if name not in design.ports:
            raise LayoutError("%s: port %s is not in PINS" % (where, name))
        shapes = design.ports[name]
    else:
        if instance not in design.components:
            raise LayoutError("%s: instance %s is not in COMPONENTS" % (where, instance))
        cell, place = design.components[instance]
        width, height, pins = design.macros[cell]
        if name not in pins:
            raise LayoutError("%s: %s has no pin %s" % (where, cell, name))
        if place is None:
            raise LayoutError("%s: instance %s is not placed" % (where, instance))
        x, y, orient = place
        shapes = [(layer, place_rect(rect, orient, x, y, width, height)) for layer, rect in pins[name]]
    if not shapes:
        raise LayoutError("%s: pin %s %s has no shape" % (where, instance, name))
    return shapes


# connectivity

def pieces(nodes, node_count):
    parent = list(range(node_count))

    def root(node):
        while parent[node] != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node

    by_layer = {}
    for node, layer, rect in nodes:
        by_layer.setdefault(layer, []).append((rect[0], rect[1], rect[2], rect[3], node))
    for shapes in by_layer.values():
        shapes.sort()
        active = []
        for shape in shapes:
            x0, y0, _, y1, node = shape
            kept = []
            for other in active:
                if other[2] >= x0:
                    kept.append(other)
                    if other[1] <= y1 and y0 <= other[3]:
                        first, second = root(node), root(other[4])
                        if first != second:
                            parent[first] = second
            kept.append(shape)
            active = kept
    return [root(node) for node in range(node_count)]


def pin_text(pin):
    return "PIN %s" % pin[1] if pin[0] == "PIN" else "%s/%s" % pin


class Check:
    def __init__(self):
        self.checked = 0
        self.pins = 0
        self.skipped = []
        self.supply = []
        self.open = []
        self.unrouted = []

    def __call__(self, design, net):
        where = net["where"]
        if net["use"] in ("POWER", "GROUND"):
            self.supply.append(net["name"])
            return
        if len(net["pins"]) < 2:
            self.skipped.append("skipped net %s: %d pin%s%s" % (
                net["name"], len(net["pins"]), "" if len(net["pins"]) == 1 else "s",
                "".join(" " + pin_text(pin) for pin in net["pins"])))
            return
        self.checked += 1
        self.pins += len(net["pins"])
        nodes = []
        for number, pin in enumerate(net["pins"]):
            for layer, rect in pin_shapes(design, pin, where):
                nodes.append((number, layer, rect))
        count = len(net["pins"])
        wires = wire_shapes(design, net, where)
        for item in wires:
            if isinstance(item, list):
                nodes.extend((count, layer, rect) for layer, rect in item)
            else:
                nodes.append((count, item[0], item[1]))
            count += 1
        if not wires:
            self.unrouted.append("unrouted net %s: %d pins, no wire or via: %s" % (
                net["name"], len(net["pins"]), ", ".join(pin_text(pin) for pin in net["pins"])))
            return
        roots = pieces(nodes, count)
        groups = {}
        for number in range(len(net["pins"])):
            groups.setdefault(roots[number], []).append(number)
        if len(groups) == 1:
            return

        # every pin outside the piece with the most pins
        wired = set(roots[len(net["pins"]):])
        main = max(groups.values(), key=lambda numbers: (len(numbers), -numbers[0]))
        loose = []
        for numbers in sorted(groups.values()):
            if numbers is main:
                continue
            for number in numbers:
                pin = net["pins"][number]
                if roots[number] not in wired:
                    loose.append("%s (no wire)" % pin_text(pin))
                else:
                    loose.append("%s (piece of %d pin%s)" % (pin_text(pin), len(numbers), "" if len(numbers) == 1 else "s"))
        self.open.append("open net %s: %d pins in %d pieces, not joined to the largest: %s" % (
            net["name"], len(net["pins"]), len(groups), ", ".join(loose)))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then the cell and macro LEFs")
    parser.add_argument("def_file")
    arguments = parser.parse_args()

    start = time.time()
    library = {"layers": {}, "layer_order": [], "lef_vias": {}, "macros": {}}
    for path in arguments.lef:
        read_lef(path, library)
    if not library["layer_order"] or not library["macros"]:
        raise LayoutError("no layers or no macros in %s" % ", ".join(arguments.lef))
    check = Check()
    design = read_def(arguments.def_file, library, check)
    if design.net_count == 0:
        raise LayoutError("%s: no signal nets" % arguments.def_file)

    for line in check.skipped:
        print(line)
    for line in check.unrouted + check.open:
        print(line)
    print("open nets: supply nets are not checked (%s in SPECIALNETS%s)" % (
        ", ".join(design.special_nets) or "none",
        ", %s in NETS" % ", ".join(check.supply) if check.supply else ""))
    print("open nets: %s read in %.0f s" % (arguments.def_file, time.time() - start))
    print("open nets: %d nets checked, %d pins checked, %d nets skipped, %d open nets, %d unrouted nets" % (
        check.checked, check.pins, len(check.skipped), len(check.open), len(check.unrouted)))
    return 1 if check.open or check.unrouted else 0


if __name__ == "__main__":
    # exit 1 is kept for open or unrouted nets, so a file that cannot be read exits 2
    try:
        sys.exit(main())
    except LayoutError as error:
        print("open nets: error: %s" % error, file=sys.stderr)
        sys.exit(2)
    except Exception:
        traceback.print_exc()
        print("open nets: error: the check stopped", file=sys.stderr)
        sys.exit(2)
