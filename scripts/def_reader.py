import collections
import gzip

# Sections closed by END and their entries, singular and plural
SECTIONS = {
    "PROPERTYDEFINITIONS": ("property", "properties"),
    "VIAS": ("via", "vias"),
    "STYLES": ("style", "styles"),
    "NONDEFAULTRULES": ("rule", "rules"),
    "REGIONS": ("region", "regions"),
    "COMPONENTS": ("component", "components"),
    "PINS": ("pin", "pins"),
    "PINPROPERTIES": ("pin property", "pin properties"),
    "BLOCKAGES": ("blockage", "blockages"),
    "SLOTS": ("slot", "slots"),
    "FILLS": ("fill", "fills"),
    "SPECIALNETS": ("special net", "special nets"),
    "NETS": ("net", "nets"),
    "SCANCHAINS": ("scan chain", "scan chains"),
    "GROUPS": ("group", "groups"),
}
PLACEMENTS = ("PLACED", "FIXED", "COVER")
WIRING = ("ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD")
WIRING_STARTS = tuple(f"+ {keyword}" for keyword in WIRING)
ORIENTATIONS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
NO_EXTENSION = -1
REQUIRED = object()

Component = collections.namedtuple("Component", "name master status x y orientation")
Row = collections.namedtuple("Row", "name site x y orientation columns rows step text")
Region = collections.namedtuple("Region", "name boxes type")
Group = collections.namedtuple("Group", "name members region")
Pin = collections.namedtuple("Pin", "name net direction use text")
PinShape = collections.namedtuple("PinShape", "layer box status x y orientation")
Net = collections.namedtuple("Net", "name connections attributes paths shapes")
Path = collections.namedtuple("Path", "layer style steps")


class DefError(Exception):
    def __init__(self, message, detail=None):
        super().__init__(message)
        self.detail = detail or message


def open_text(path):
    if str(path).endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def plain(name):
    return name.replace("\\", "")


# STATEMENTS
class Statement:
    """One statement ending in ';', by the lines it spans"""
    __slots__ = ("lines", "first", "last", "joined")

    def __init__(self, lines, first, last, joined=None):
        self.lines = lines
        self.first = first
        self.last = last
        self.joined = joined

    # Stripped lines joined by single spaces, comment lines left out
    @property
    def text(self):
        if self.joined is None:
            texts = (line.strip() for line in self.lines[self.first:self.last + 1])
            self.joined = " ".join(text for text in texts if text and text[0] != "#")
        return self.joined


def closes(text, section):
    return section is not None and text[:4] == "END " and text.split()[:2] == ["END", section.name]


class Section:
    def __init__(self, path, name, header, count):
        self.path = path
        self.name = name
        self.header = header                 # line index of the header
        self.end = None                      # line index of END
        self.count = count                   # as written in the header
        self.statements = []

    def check_count(self):
        count = len(self.statements)
        if not self.count.isdigit() or int(self.count) != count:
            raise DefError(f"{self.path}: {self.name} declares {self.count} {SECTIONS[self.name][1]} "
                           f"and holds {count}")


class DefFile:
    """Statements of a DEF, inside its sections and outside them, with the lines each spans"""

    def __init__(self, lines, path="DEF"):
        self.lines = lines
        self.path = path
        self.top = []
        self.sections = {}
        section = None
        first = None
        for index, line in enumerate(lines):
            text = line.strip()
            if not text or text[0] == "#":
                continue

            # Start of a statement or a section
            if first is None:
                if section is None:
                    word = text.split(None, 1)[0]
                    if word in SECTIONS:
                        if word in self.sections:
                            raise DefError(f"{path}:{index + 1}: a second {word} section")
                        section = Section(path, word, index, " ".join(text.split()[1:2]))
                        self.sections[word] = section
                        continue
                    if text == "END DESIGN":
                        break
                elif closes(text, section):
                    section.end = index
                    section = None
                    continue
                elif text[0] != "-" and text.split(None, 1)[0] in (*SECTIONS, "END"):
                    raise DefError(f"{path}: section {section.name} has no end")
                if text[-1] == ";":
                    statement = Statement(lines, index, index, text)
                    (self.top if section is None else section.statements).append(statement)
                else:
                    first = index
                continue

            # Further lines of a statement
            if closes(text, section) or section is None and text.split(None, 1)[0] in SECTIONS:
                raise self.unclosed(first, section)
            if text[-1] == ";":
                (self.top if section is None else section.statements).append(Statement(lines, first, index))
                first = None
        if first is not None:
            raise self.unclosed(first, section)
        if section is not None:
            raise DefError(f"{path}: section {section.name} has no end")

    def unclosed(self, first, section):
        words = self.lines[first].split()
        where = f"{self.path}:{first + 1}"
        if section is not None and words[:1] == ["-"] and len(words) > 1:
            return DefError(f"{where}: {SECTIONS[section.name][0]} {words[1]} has no closing ';'")
        return DefError(f"{where}: statement {' '.join(words[:2])} has no closing ';'")

    def section(self, name):
        if name not in self.sections:
            raise DefError(f"{self.path}: no {name} section")
        return self.sections[name]

    def statements(self, name):
        section = self.sections.get(name)
        return section.statements if section else []

    def entries(self, name):
        """Statements of a section by the name after their '-'"""
        noun = SECTIONS[name][0]
        entries = {}
        for statement in self.section(name).statements:
            words = self.lines[statement.first].split(None, 2)
            where = f"{self.path}:{statement.first + 1}"
            if len(words) < 2 or words[0] != "-":
                raise DefError(f"{where}: expected a {noun} entry, found {self.lines[statement.first].strip()!r}")
            if words[1] in entries:
                raise DefError(f"{where}: {noun} {words[1]} is given twice")
            entries[words[1]] = statement
        return entries

    def wiring_line(self, statement):
        """Index of the line that opens the wiring of a statement, or None"""
        for index in range(statement.first, statement.last + 1):
            line = self.lines[index]
            if line.lstrip().startswith(WIRING_STARTS):
                return index
            if any(start in line for start in WIRING_STARTS):
                raise DefError(f"wiring does not begin a line: {line.strip()!r}")
        return None

    # OUTSIDE THE SECTIONS
    def top_statement(self, keywords):
        return next((statement.text for statement in self.top if statement.text.split()[:len(keywords)] == keywords),
                    None)

    def units(self, default=REQUIRED):
        """Database units per micron"""
        text = self.top_statement(["UNITS", "DISTANCE", "MICRONS"])
        if text is None:
            if default is REQUIRED:
                raise DefError(f"{self.path}: no UNITS DISTANCE MICRONS line")
            return default
        words = text.split()
        if len(words) != 5 or not words[3].isdigit() or words[4] != ";":
            raise DefError(f"cannot read {text}")
        return int(words[3])

    def die_area(self, default=REQUIRED):
        """Corners of the die outline"""
        text = self.top_statement(["DIEAREA"])
        if text is None:
            if default is REQUIRED:
                raise DefError(f"{self.path}: no DIEAREA")
            return default
        points = read_points(text.split()[1:-1])
        if points is None or len(points) < 2 or text.split()[-1] != ";":
            raise DefError(f"cannot read {text}")
        return points

    def rows(self):
        return [read_row(statement.text) for statement in self.top if statement.text.startswith("ROW ")]

    # SECTIONS
    def components(self):
        components = {}
        for statement in self.statements("COMPONENTS"):
            component = read_component(statement.text)
            components[component.name] = component
        return components

    def regions(self):
        regions = {}
        for statement in self.statements("REGIONS"):
            region = read_region(statement.text)
            regions[region.name] = region
        return regions

    def groups(self):
        return [read_group(statement.text) for statement in self.statements("GROUPS")]

    def pins(self):
        pins = {}
        for statement in self.statements("PINS"):
            pin = read_pin(statement.text)
            pins[pin.name] = pin
        return pins


def read_lines(path):
    with open_text(path) as stream:
        return stream.readlines()


def read(path):
    return DefFile(read_lines(path), path)


# FIELDS
def read_points(tokens):
    """Points written as ( x y ), or None"""
    if len(tokens) % 4:
        return None
    points = []
    for index in range(0, len(tokens), 4):
        opening, x, y, closing = tokens[index:index + 4]
        if opening != "(" or closing != ")" or not x.lstrip("-").isdigit() or not y.lstrip("-").isdigit():
            return None
        points.append((int(x), int(y)))
    return points


def clause(tokens, keyword):
    """The word after the first '+ KEYWORD', or None"""
    for index in range(1, len(tokens) - 1):
        if tokens[index] == keyword and tokens[index - 1] == "+":
            return tokens[index + 1]
    return None


def read_row(text):
    words = text.split()
    try:
        name, site, x, y, orientation = words[1], words[2], int(words[3]), int(words[4]), words[5]
        columns = rows = 1
        step = None
        rest = words[6:]
        if rest[:1] == ["DO"]:
            if rest[2] != "BY":
                raise ValueError
            columns, rows = int(rest[1]), int(rest[3])
            rest = rest[4:]
            if rest[:1] == ["STEP"]:
                step = (int(rest[1]), int(rest[2]))
                rest = rest[3:]
        if rest[-1:] != [";"] or rest[:1] not in (["+"], [";"]):
            raise ValueError
    except (IndexError, ValueError):
        raise DefError(f"cannot read {text}")
    return Row(name, site, x, y, orientation, columns, rows, step, text)


def read_component(text):
    tokens = text.split()
    if len(tokens) < 4 or tokens[0] != "-" or tokens[-1] != ";":
        raise DefError(f"cannot read component {text[:100]}")
    status, x, y, orientation = "UNPLACED", None, None, None
    index = 0
    while "+" in tokens[index + 1:]:
        index = tokens.index("+", index + 1)
        word = tokens[index + 1]
        if word in PLACEMENTS:
            try:
                if tokens[index + 2] != "(" or tokens[index + 5] != ")":
                    raise ValueError
                status, x, y, orientation = word, int(tokens[index + 3]), int(tokens[index + 4]), tokens[index + 6]
            except (IndexError, ValueError):
                raise DefError(f"cannot read the place of component {plain(tokens[1])}")
    return Component(tokens[1], tokens[2], status, x, y, orientation)


def read_region(text):
    tokens = text.split()
    head = tokens[2:tokens.index("+")] if "+" in tokens else tokens[2:-1]
    points = read_points(head)
    if len(tokens) < 2 or tokens[0] != "-" or tokens[-1] != ";" or not points or len(points) % 2:
        raise DefError(f"cannot read region {text[:100]}")
    boxes = [(*points[index], *points[index + 1]) for index in range(0, len(points), 2)]
    return Region(tokens[1], boxes, clause(tokens, "TYPE"))


# Members are names or patterns up to the first '+'
def read_group(text):
    words = text.split("+")[0].replace(";", " ").split()
    if len(words) < 2 or words[0] != "-":
        raise DefError(f"cannot read group {text[:100]}")
    return Group(words[1], words[2:], clause(text.split(), "REGION"))


def read_pin(text):
    tokens = text.split()
    if len(tokens) < 3 or tokens[0] != "-" or tokens[-1] != ";":
        raise DefError(f"cannot read pin {text[:100]}")
    return Pin(tokens[1], clause(tokens, "NET"), clause(tokens, "DIRECTION"), clause(tokens, "USE"), text)


def read_pin_shapes(text):
    """LAYER rectangles of a PINS statement, each with the place of its port. The
    shapes of a pin without '+ PORT' form one port."""
    tokens = text.split()
    ports = []
    for index in range(1, len(tokens) - 1):
        word = tokens[index]
        if tokens[index - 1] != "+" or word not in ("PORT", "LAYER", *PLACEMENTS):
            continue
        if word == "PORT" or not ports:
            ports.append([[], ("UNPLACED", None, None, None)])
        if word == "LAYER":
            start = next((position for position in range(index, len(tokens)) if tokens[position] == "("), index)
            points = read_points(tokens[start:start + 8])
            if points is None or len(points) != 2:
                raise DefError(f"cannot read the shape of pin {plain(tokens[1])} on {tokens[index + 1]}")
            ports[-1][0].append((tokens[index + 1], (*points[0], *points[1])))
        elif word in PLACEMENTS:
            points = read_points(tokens[index + 1:index + 5])
            orientation = " ".join(tokens[index + 5:index + 6])
            if points is None or orientation not in ORIENTATIONS:
                raise DefError(f"cannot read the place of pin {plain(tokens[1])}")
            ports[-1][1] = (word, *points[0], orientation)
    return [PinShape(layer, box, *place) for shapes, place in ports for layer, box in shapes]


def read_via(text):
    """Name and layers of a VIAS statement, from its LAYERS and its shapes"""
    tokens = text.split()
    if len(tokens) < 3 or tokens[0] != "-":
        raise DefError(f"cannot read via {text[:100]}")
    names = []
    for index, word in enumerate(tokens):
        if word == "LAYERS":
            names += tokens[index + 1:index + 4]
        elif word in ("RECT", "POLYGON") and tokens[index - 1] == "+":
            names.append(tokens[index + 1])
    return tokens[1], list(dict.fromkeys(names))


# NETS
def net_head(text):
    """Name and connections of a NETS or SPECIALNETS statement, its wiring left unread"""
    tokens = net_tokens(text)
    return tokens[1], read_connections(tokens, len(tokens) - 1)[0]


def net_tokens(text):
    tokens = text.split()
    if len(tokens) < 3 or tokens[0] != "-" or tokens[-1] != ";":
        raise DefError(f"cannot read net {text[:100]}", None if tokens[-1:] == [";"] else "no closing semicolon")
    return tokens


def read_connections(tokens, end):
    connections = []
    position = 2
    while position < end and tokens[position] == "(":
        try:
            close = tokens.index(")", position)
        except ValueError:
            raise routing_error(tokens, position, None)
        connections.append(tuple(tokens[position + 1:close]))
        position = close + 1
    return connections, position


def routing_error(tokens, position, error):
    where = " ".join(tokens[max(position - 4, 0):position + 8])
    return DefError(f"cannot read the routing of net {plain(tokens[1])} near '{where}'",
                    error.detail if isinstance(error, DefError) else None)


def read_net(text, special=False, layers=None, vias=None):
    """Name, connections, other attributes, wiring paths and special shapes of a NETS or SPECIALNETS statement.
    Layers and vias, when given, are the routing layers and the via names that the wiring may use."""
    tokens = net_tokens(text)
    end = len(tokens) - 1
    attributes = []
    paths = []
    shapes = []
    connections, position = read_connections(tokens, end)
    try:
        while position < end:
            if tokens[position] != "+":
                raise DefError(f"unexpected {tokens[position]}")
            keyword = tokens[position + 1]
            if keyword in WIRING:
                start = position + 2 + (keyword == "SHIELD")
                position = read_wiring(tokens, start, end, special, layers, vias, paths)
            elif special and keyword in ("RECT", "POLYGON"):
                layer = tokens[position + 2]
                if layers is not None and layer not in layers:
                    raise DefError(f"unknown routing layer {layer}")
                stop = next((index for index in range(position + 3, end) if tokens[index] == "+"), end)
                shapes.append((keyword.lower(), layer, tuple(token for token in tokens[position + 3:stop]
                                                             if token not in "()")))
                position = stop
            elif special and keyword == "VIA":
                name = tokens[position + 2]
                if vias is not None and name not in vias:
                    raise DefError(f"unexpected {name}")
                position += 3
                orientation = "N"
                if tokens[position] in ORIENTATIONS:
                    orientation = tokens[position]
                    position += 1
                while position < end and tokens[position] == "(":
                    here, position = read_point(tokens, position, None)
                    shapes.append(("via", name, here[0], here[1], orientation))
            else:
                stop = next((index for index in range(position + 2, end) if tokens[index] == "+"), end)
                attributes.append(" ".join(tokens[position + 1:stop]))
                position = stop
    except (DefError, ValueError, IndexError, TypeError) as error:
        raise routing_error(tokens, position, error)
    return Net(tokens[1], connections, attributes, paths, shapes)


def read_point(tokens, position, previous):
    """The point opening at tokens[position], with '*' taken from the previous point"""
    try:
        close = tokens.index(")", position)
    except ValueError:
        close = len(tokens)
    values = tokens[position + 1:close]
    try:
        if close == len(tokens) or len(values) not in (2, 3):
            raise ValueError
        x = previous[0] if values[0] == "*" else int(values[0])
        y = previous[1] if values[1] == "*" else int(values[1])
        extension = int(values[2]) if len(values) == 3 else NO_EXTENSION
    except (ValueError, TypeError):
        raise DefError(f"bad point ( {' '.join(values)} )")
    return (x, y, extension), close + 1


# Steps of a path: ("point", x, y, extension, mask), ("virtual", x, y,
# extension), ("rect", dx0, dy0, dx1, dy1, mask) from the last point and
# ("via", name, orientation, (columns, rows, step x, step y) or (), mask)
def read_wiring(tokens, position, end, special, layers, vias, paths):
    """Paths of one wiring clause from its first layer, and where the clause ends"""
    while True:
        layer = tokens[position]
        if layers is not None and layer not in layers:
            raise DefError(f"unknown routing layer {layer}")
        position += 1

        # Width of special wiring, then shape, style and taper
        style = []
        if special:
            style.append(tokens[position])
            position += 1
        while position < end:
            if tokens[position] == "+" and tokens[position + 1] in ("SHAPE", "STYLE", "MASK"):
                style += tokens[position + 1:position + 3]
                position += 3
            elif tokens[position] in ("TAPERRULE", "STYLE"):
                style += tokens[position:position + 2]
                position += 2
            elif tokens[position] == "TAPER":
                style.append("TAPER")
                position += 1
            else:
                break

        steps = []
        current = None
        mask = None
        while position < end and tokens[position] not in ("NEW", "+"):
            word = tokens[position]
            if word == "(":
                current, position = read_point(tokens, position, current)
                steps.append(("point", *current, mask))
                mask = None
            elif word == "MASK":
                mask = tokens[position + 1]
                position += 2
            elif word == "VIRTUAL":
                if current is None:
                    raise DefError("VIRTUAL before the first point")
                current, position = read_point(tokens, position + 1, current)
                steps.append(("virtual", *current))
            elif word == "RECT":
                values = tokens[position + 1:position + 7]
                try:
                    if current is None or len(values) < 6 or values[0] != "(" or values[5] != ")":
                        raise ValueError
                    steps.append(("rect", *(int(value) for value in values[1:5]), mask))
                except ValueError:
                    raise DefError("bad RECT")
                position += 7
                mask = None
            else:
                if current is None or vias is not None and word not in vias:
                    raise DefError(f"unexpected {word}")
                position += 1
                orientation = "N"
                if position < end and tokens[position] in ORIENTATIONS:
                    orientation = tokens[position]
                    position += 1
                array = ()
                if position < end and tokens[position] == "DO":
                    if tokens[position + 2] != "BY" or tokens[position + 4] != "STEP":
                        raise DefError(f"bad array of via {word}")
                    array = tuple(int(tokens[position + index]) for index in (1, 3, 5, 6))
                    position += 7
                steps.append(("via", word, orientation, array, mask))
                mask = None
        if current is None:
            raise DefError(f"no point on {layer}")
        if mask is not None:
            raise DefError(f"MASK {mask} ends a path")
        paths.append(Path(layer, tuple(style), tuple(steps)))
        if position < end and tokens[position] == "NEW":
            position += 1
            continue
        return position
