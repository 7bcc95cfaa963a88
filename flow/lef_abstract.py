"""The abstract of a LEF macro that a drop-in must keep, and the differences between two such abstracts."""
import argparse
import sys
from collections import Counter
from decimal import Decimal, InvalidOperation

OBS_LAYERS = ("M8", "M9")

# statements of a pin that the abstract leaves out
PIN_IGNORED = ("SHAPE", "TAPERRULE", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "MUSTJOIN", "PROPERTY")


def fail(message):
    print(f"FAIL lef_abstract: {message}")
    sys.exit(1)


def numbers(words, where):
    try:
        return tuple(Decimal(word) for word in words)
    except InvalidOperation:
        fail(f"{where}: '{' '.join(words)}' is not a list of numbers")


class Shape:
    """A RECT, POLYGON or VIA on a layer, its coordinates kept as written and compared by value."""

    def __init__(self, layer, kind, words, where):
        self.layer = layer
        self.kind = kind
        self.words = tuple(words)
        if kind == "via":
            self.values = numbers(words[:2], where) + (words[2],)
        else:
            self.values = numbers(words, where)

    def key(self):
        return (self.layer, self.kind, self.values)

    def size(self):
        # the shape moved to the origin on any layer, so that a moved pin is told from a resized one
        if self.kind == "via":
            return (self.kind, self.values[2])
        left, bottom = min(self.values[0::2]), min(self.values[1::2])
        offsets = tuple(value - (left, bottom)[index % 2] for index, value in enumerate(self.values))
        return (self.kind, offsets)

    def text(self):
        return f"{self.layer} {self.kind} {' '.join(self.words)}"


class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = "-"
        self.use = "-"
        self.ports = []

    def sorted_ports(self):
        return sorted((sorted(port, key=Shape.key) for port in self.ports), key=lambda port: [s.key() for s in port])

    def geometry(self):
        return tuple(tuple(shape.key() for shape in port) for port in self.sorted_ports())

    def shapes(self):
        return sorted(shape.key() for port in self.ports for shape in port)

    def sizes(self):
        return sorted(shape.size() for port in self.ports for shape in port)


class Abstract:
    def __init__(self, macro):
        self.macro = macro
        self.size = None
        self.origin = ("0", "0")
        self.pins = {}
        self.obstructions = []

    def outline(self):
        return numbers(self.size, "size") + numbers(self.origin, "origin")

    def obstruction_keys(self, layer):
        return sorted(shape.key() for shape in self.obstructions if shape.layer == layer)

    def lines(self):
        yield f"macro {self.macro}"
        yield f"size {' '.join(self.size)}"
        yield f"origin {' '.join(self.origin)}"
        for name in sorted(self.pins):
            pin = self.pins[name]
            yield f"pin {name} {pin.direction} {pin.use}"
            for number, port in enumerate(pin.sorted_ports(), 1):
                for shape in port:
                    yield f"port {name} {number} {shape.text()}"
        for shape in sorted(self.obstructions, key=Shape.key):
            yield f"obs {shape.text()}"


def statement(line):
    """The words of a one-line statement without its closing semicolon, or None if it has none."""
    words = line.replace(";", " ; ").split()
    if len(words) < 2 or words[-1] != ";" or ";" in words[:-1]:
        return None
    return words[:-1]


def make_shape(layer, kind, words, where):
    if layer is None:
        fail(f"{where}: {kind.upper()} before any LAYER")
    if kind == "rect" and len(words) == 4 or kind == "via" and len(words) == 3 \
            or kind == "polygon" and len(words) >= 6 and len(words) % 2 == 0:
        return Shape(layer, kind, words, where)
    fail(f"{where}: cannot read {kind.upper()} '{' '.join(words)}'")


def shape_statement(words, layer, where):
    """RECT, POLYGON or VIA of a PORT or OBS section, with its MASK dropped."""
    rest = words[2:] if words[1:2] == ["MASK"] else words[1:]
    return make_shape(layer, words[0].lower(), rest, where)


def lines_of(path):
    try:
        return open(path, errors="replace").read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def read_lef(path, macro):
    text = lines_of(path)
    start = next((index for index, line in enumerate(text) if line.split()[:2] == ["MACRO", macro]), None)
    if start is None:
        fail(f"{path} has no MACRO {macro}")
    abstract = Abstract(macro)
    section = None
    pin = port = layer = None
    for index in range(start + 1, len(text)):
        where = f"{path} line {index + 1}"
        words = text[index].split()
        if not words or words[0].startswith("#"):
            continue
        if section is None:
            if words == ["END", macro]:
                break
            if words[0] == "PIN" and len(words) == 2:
                pin = Pin(words[1])
                if pin.name in abstract.pins:
                    fail(f"{where}: PIN {pin.name} given twice")
                abstract.pins[pin.name] = pin
                section = "pin"
            elif words == ["OBS"]:
                section = "obs"
                layer = None
            elif words[0] == "SIZE":
                body = statement(text[index])
                if body is None or len(body) != 4 or body[2] != "BY":
                    fail(f"{where}: cannot read '{text[index].strip()}'")
                numbers([body[1], body[3]], where)
                abstract.size = (body[1], body[3])
            elif words[0] == "ORIGIN":
                body = statement(text[index])
                if body is None or len(body) != 3:
                    fail(f"{where}: cannot read '{text[index].strip()}'")
                numbers(body[1:], where)
                abstract.origin = tuple(body[1:])
            continue
        if section == "port":
            if words == ["END"]:
                pin.ports.append(port)
                section = "pin"
                continue
            body = statement(text[index])
            if body is None:
                fail(f"{where}: cannot read '{text[index].strip()}' in PORT of {pin.name}")
            if body[0] == "LAYER" and len(body) >= 2:
                layer = body[1]
            elif body[0] in ("RECT", "POLYGON", "VIA"):
                port.append(shape_statement(body, layer, where))
            elif body[0] not in ("CLASS", "WIDTH"):
                fail(f"{where}: cannot read '{text[index].strip()}' in PORT of {pin.name}")
            continue
        if section == "pin":
            if words == ["END", pin.name]:
                section = None
                continue
            if words == ["PORT"]:
                section = "port"
                port = []
                layer = None
                continue
            body = statement(text[index])
            if body is None:
                fail(f"{where}: cannot read '{text[index].strip()}' in PIN {pin.name}")
            if body[0] == "DIRECTION" and len(body) in (2, 3):
                pin.direction = "_".join(body[1:])
            elif body[0] == "USE" and len(body) == 2:
                pin.use = body[1]
            elif not (body[0] in PIN_IGNORED or body[0].startswith("ANTENNA")):
                fail(f"{where}: cannot read '{text[index].strip()}' in PIN {pin.name}")
            continue
        if words == ["END"]:
            section = None
            continue
        body = statement(text[index])
        if body is None:
            fail(f"{where}: cannot read '{text[index].strip()}' in OBS")
        if body[0] == "LAYER" and len(body) >= 2:
            layer = body[1]
        elif body[0] in ("RECT", "POLYGON", "VIA"):
            obstruction = shape_statement(body, layer, where)
            if layer in OBS_LAYERS:
                abstract.obstructions.append(obstruction)
        elif body[0] != "WIDTH":
            fail(f"{where}: cannot read '{text[index].strip()}' in OBS")
    else:
        fail(f"{path}: MACRO {macro} has no END {macro}")
    if section is not None:
        fail(f"{path}: MACRO {macro} ends inside a {section.upper()} section")
    if abstract.size is None:
        fail(f"{path}: MACRO {macro} has no SIZE")
    return abstract


def read_summary(path, macro):
    text = lines_of(path)
    abstract = None
    ports = {}
    for index, line in enumerate(text):
        where = f"{path} line {index + 1}"
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if abstract is None:
            if words != ["macro", macro]:
                fail(f"{where}: the summary is not of macro {macro}")
            abstract = Abstract(macro)
        elif words[0] == "size" and len(words) == 3:
            abstract.size = tuple(words[1:])
        elif words[0] == "origin" and len(words) == 3:
            abstract.origin = tuple(words[1:])
        elif words[0] == "pin" and len(words) == 4:
            pin = Pin(words[1])
            pin.direction, pin.use = words[2:]
            abstract.pins[pin.name] = pin
        elif words[0] == "port" and len(words) >= 6 and words[1] in abstract.pins:
            ports.setdefault((words[1], words[2]), []).append(make_shape(words[3], words[4], words[5:], where))
        elif words[0] == "obs" and len(words) >= 4:
            abstract.obstructions.append(make_shape(words[1], words[2], words[3:], where))
        else:
            fail(f"{where}: cannot read '{line.strip()}'")
    if abstract is None or abstract.size is None:
        fail(f"{path} holds no summary of macro {macro}")
    abstract.outline()
    for (name, _), port in ports.items():
        abstract.pins[name].ports.append(port)
    return abstract


def read(path, macro):
    lines = [line.split() for line in lines_of(path)]
    first = next((words for words in lines if words and not words[0].startswith("#")), [])
    return read_summary(path, macro) if first[:1] == ["macro"] else read_lef(path, macro)


def compare(reference, candidate):
    details = []
    counts = dict.fromkeys(["pins moved", "pins resized", "pins renamed", "pins added", "pins removed",
                            "pins retyped", "pins regrouped", "outline changed"]
                           + [f"obstructions {layer} changed" for layer in OBS_LAYERS], 0)

    for name in sorted(set(reference.pins) & set(candidate.pins)):
        old, new = reference.pins[name], candidate.pins[name]
        if (old.direction, old.use) != (new.direction, new.use):
            counts["pins retyped"] += 1
            details.append(f"retyped {name}: {new.direction} {new.use}, was {old.direction} {old.use}")
        if old.shapes() == new.shapes():
            if old.geometry() != new.geometry():
                counts["pins regrouped"] += 1
                details.append(f"regrouped {name}: {len(new.ports)} ports, was {len(old.ports)}")
            continue
        kind = "moved" if old.sizes() == new.sizes() else "resized"
        counts[f"pins {kind}"] += 1
        details.append(f"{kind} {name}")
        texts = {shape.key(): shape.text() for port in old.ports + new.ports for shape in port}
        gone, extra = Counter(old.shapes()) - Counter(new.shapes()), Counter(new.shapes()) - Counter(old.shapes())
        details.extend(f"  was {texts[key]}" for key in sorted(gone.elements()))
        details.extend(f"  now {texts[key]}" for key in sorted(extra.elements()))

    # a removed pin whose ports an added pin has exactly is taken as renamed
    removed = sorted(set(reference.pins) - set(candidate.pins))
    added = sorted(set(candidate.pins) - set(reference.pins))
    for old_name in list(removed):
        geometry = reference.pins[old_name].geometry()
        match = next((name for name in added if candidate.pins[name].geometry() == geometry), None)
        if match is not None:
            counts["pins renamed"] += 1
            details.append(f"renamed {old_name} as {match}")
            removed.remove(old_name)
            added.remove(match)
    counts["pins added"] = len(added)
    counts["pins removed"] = len(removed)
    details.extend(f"added {name}" for name in added)
    details.extend(f"removed {name}" for name in removed)

    if reference.outline() != candidate.outline():
        counts["outline changed"] = 1
        details.append(f"outline size {' '.join(candidate.size)} origin {' '.join(candidate.origin)}, "
                       f"was size {' '.join(reference.size)} origin {' '.join(reference.origin)}")

    shapes = {obstruction.key(): obstruction for obstruction in reference.obstructions + candidate.obstructions}
    for layer in OBS_LAYERS:
        old = Counter(reference.obstruction_keys(layer))
        new = Counter(candidate.obstruction_keys(layer))
        gone, extra = old - new, new - old
        counts[f"obstructions {layer} changed"] = sum(gone.values()) + sum(extra.values())
        details.extend(f"obstruction removed {shapes[key].text()}" for key in sorted(gone.elements()))
        details.extend(f"obstruction added {shapes[key].text()}" for key in sorted(extra.elements()))
    return counts, details


parser = argparse.ArgumentParser()
modes = parser.add_subparsers(dest="mode", required=True)
summary = modes.add_parser("summary")
summary.add_argument("lef")
summary.add_argument("--macro", required=True)
summary.add_argument("--source")
check = modes.add_parser("compare")
check.add_argument("reference")
check.add_argument("candidate")
check.add_argument("--macro", required=True)
arguments = parser.parse_args()

if arguments.mode == "summary":
    abstract = read_lef(arguments.lef, arguments.macro)
    if arguments.source:
        print(f"# written by flow/lef_abstract.py from {arguments.source}")
    for line in abstract.lines():
        print(line)
    sys.exit(0)

reference = read(arguments.reference, arguments.macro)
candidate = read(arguments.candidate, arguments.macro)
if not reference.pins or not candidate.pins:
    fail(f"macro {arguments.macro} has no pins in {arguments.reference if not reference.pins else arguments.candidate}")
counts, details = compare(reference, candidate)
for line in details:
    print(line)
for name, count in counts.items():
    print(f"{name}: {count}")
differences = sum(counts.values())
if differences:
    fail(f"{arguments.candidate} differs from {arguments.reference}, {differences} in all")
print(f"lef_abstract: {arguments.candidate} keeps the {len(reference.pins)} pins, outline and "
      f"{'/'.join(OBS_LAYERS)} obstructions of {arguments.reference}")
