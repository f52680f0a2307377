"""Pins by edge and routing channel tracks."""

import argparse
import math
import os
import sys
from dataclasses import dataclass, field

NAME = "channel_tracks"
EDGES = ("north", "south", "west", "east")
ALONG = {"north": "x", "south": "x", "west": "y", "east": "y"}
SUPPLY_USES = {"POWER", "GROUND"}

# Coordinates in a LEF abstract are written to 0.001 um, so half of that
# decides whether a shape meets a die edge.
TOLERANCE_UM = 0.0005

# Blocks that each scope may open, and how each one ends: a named block ends
# with END and its name, the others with END and the word given here.
OPENERS = {
    "LIBRARY": {"LAYER": None, "VIA": None, "VIARULE": None, "SITE": None, "MACRO": None,
                "NONDEFAULTRULE": None, "UNITS": "UNITS", "PROPERTYDEFINITIONS": "PROPERTYDEFINITIONS",
                "SPACING": "SPACING"},
    "MACRO": {"PIN": None, "OBS": "", "DENSITY": ""},
    "PIN": {"PORT": ""},
    "NONDEFAULTRULE": {"LAYER": None, "VIA": None, "SPACING": "SPACING"},
}

# Statements allowed outside any block, and inside the abstract's macro, pins
# and ports; any other word there fails the read rather than being passed over.
LIBRARY_WORDS = {"VERSION", "NAMESCASESENSITIVE", "BUSBITCHARS", "DIVIDERCHAR", "MANUFACTURINGGRID",
                 "USEMINSPACING", "CLEARANCEMEASURE", "NOWIREEXTENSIONATPIN", "FIXEDMASK", "MAXVIASTACK",
                 "PROPERTY"}
MACRO_WORDS = {"CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE", "SOURCE", "EEQ", "FIXEDMASK",
               "PROPERTY"}
PIN_WORDS = {"DIRECTION", "USE", "SHAPE", "TAPERRULE", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY",
             "MUSTJOIN", "PROPERTY"}
PORT_WORDS = {"CLASS", "LAYER", "WIDTH", "RECT", "POLYGON"}


class LefError(Exception):
    pass


@dataclass
class Statement:
    line: int
    words: list


@dataclass
class Block:
    kind: str
    name: str
    line: int
    items: list = field(default_factory=list)


@dataclass
class Pin:
    name: str
    use: str
    line: int
    shapes: list = field(default_factory=list)


@dataclass
class Abstract:
    name: str
    die: tuple
    pins: list


@dataclass
class RoutingLayer:
    name: str
    direction: str
    pitch: float
    width: float
    spacing: float


# LEF reading

def tokenize(path):
    """Split a LEF file into (line, word) pairs, with quoted strings kept whole."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise LefError(f"cannot open: {error.strerror}")
    words = []
    line = 1
    index = 0
    while index < len(text):
        char = text[index]
        if char == "\n":
            line += 1
            index += 1
        elif char.isspace():
            index += 1
        elif char == "#":
            end = text.find("\n", index)
            index = len(text) if end < 0 else end
        elif char == '"':
            end = text.find('"', index + 1)
            if end < 0:
                raise LefError(f"line {line}: a quoted string is not closed")
            words.append((line, text[index:end + 1]))
            line += text.count("\n", index, end)
            index = end + 1
        else:
            start = index
            while index < len(text) and not text[index].isspace() and text[index] not in '#"':
                index += 1
            word = text[start:index]
            # Take a semicolon written against its word as a word of its own
            if word.endswith(";") and len(word) > 1:
                words.append((line, word[:-1]))
                word = ";"
            words.append((line, word))
    return words


class Reader:
    def __init__(self, words):
        self.words = words
        self.index = 0

    def line_words(self):
        """Return the words from the current one to the end of its line."""
        line = self.words[self.index][0]
        end = self.index
        while end < len(self.words) and self.words[end][0] == line:
            end += 1
        return [word for _, word in self.words[self.index:end]]

    def statement(self):
        """Read words up to a semicolon, which may lie on a later line."""
        line = self.words[self.index][0]
        collected = []
        while self.index < len(self.words):
            word_line, word = self.words[self.index]
            if word == ";":
                self.index += 1
                if not collected:
                    raise LefError(f"line {line}: a ';' without a statement")
                return Statement(line, collected)
            if word == "END" and collected and word_line != line and self.words[self.index - 1][0] != word_line:
                raise LefError(f"line {line}: statement {' '.join(collected[:4])} has no ';' before END "
                               f"at line {word_line}")
            collected.append(word)
            self.index += 1
        raise LefError(f"line {line}: statement {' '.join(collected[:4])} has no ';' (file truncated)")

    def block(self, kind, name, line, end_word):
        """Read the items of a block up to its END line."""
        block = Block(kind, name, line)
        openers = OPENERS.get(kind, {})
        while self.index < len(self.words):
            item_line, word = self.words[self.index]
            header = self.line_words()
            if word == "END":
                self.index += len(header)
                expected = ["END"] + ([end_word] if end_word else [])
                if header != expected:
                    raise LefError(f"line {item_line}: '{' '.join(header)}' where '{' '.join(expected)}' "
                                   f"should end {kind} {name} of line {line}")
                return block
            if word in openers and ";" not in header:
                if kind == "LIBRARY" and word == "SPACING" and len(header) > 1:
                    raise LefError(f"line {item_line}: cannot read '{' '.join(header)}'")
                self.index += len(header)
                child_end = openers[word]
                if child_end is None:
                    if len(header) < 2:
                        raise LefError(f"line {item_line}: {word} without a name")
                    child_name = header[1]
                    child_end = child_name
                else:
                    child_name = word
                block.items.append(self.block(word, child_name, item_line, child_end))
            else:
                block.items.append(self.statement())
        if kind == "LIBRARY":
            raise LefError("no END LIBRARY (file truncated)")
        raise LefError(f"{kind} {name} of line {line} has no END (file truncated)")


def parse_lef(path):
    """Read a whole LEF file into nested blocks, failing on any malformed part."""
    words = tokenize(path)
    if not words:
        raise LefError("the file is empty")
    library = Reader(words).block("LIBRARY", "LIBRARY", 1, "LIBRARY")
    for item in library.items:
        if isinstance(item, Statement) and item.words[0] not in LIBRARY_WORDS:
            raise LefError(f"line {item.line}: cannot read '{describe(item)}'")
    return library


def number(statement, position):
    try:
        return float(statement.words[position])
    except (IndexError, ValueError):
        raise LefError(f"line {statement.line}: cannot read a number in '{' '.join(statement.words)}'")


def numbers(statement, start, count=None):
    values = statement.words[start:]
    if count is not None and len(values) != count:
        raise LefError(f"line {statement.line}: expected {count} numbers in '{' '.join(statement.words)}'")
    return [number(statement, start + offset) for offset in range(len(values))]


# Block abstract

def read_pin(block):
    pin = Pin(block.name, "SIGNAL", block.line)
    for item in block.items:
        if isinstance(item, Block):
            if item.kind != "PORT":
                raise LefError(f"line {item.line}: {item.kind} inside pin {block.name}")
            layer = None
            for statement in item.items:
                if isinstance(statement, Block) or statement.words[0] not in PORT_WORDS:
                    raise LefError(f"line {statement.line}: cannot read '{describe(statement)}' "
                                   f"in a port of pin {block.name}")
                keyword = statement.words[0]
                if keyword == "LAYER":
                    if len(statement.words) < 2:
                        raise LefError(f"line {statement.line}: LAYER without a name")
                    layer = statement.words[1]
                elif keyword in ("RECT", "POLYGON"):
                    if layer is None:
                        raise LefError(f"line {statement.line}: {keyword} before any LAYER in pin {block.name}")
                    start = 3 if len(statement.words) > 1 and statement.words[1] == "MASK" else 1
                    if keyword == "RECT":
                        x1, y1, x2, y2 = numbers(statement, start, 4)
                    else:
                        values = numbers(statement, start)
                        if len(values) < 6 or len(values) % 2:
                            raise LefError(f"line {statement.line}: a POLYGON needs three points or more")
                        xs, ys = values[0::2], values[1::2]
                        x1, y1, x2, y2 = min(xs), min(ys), max(xs), max(ys)
                    pin.shapes.append((layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)),
                                       statement.line))
        elif item.words[0] == "USE":
            if len(item.words) != 2:
                raise LefError(f"line {item.line}: cannot read '{describe(item)}'")
            pin.use = item.words[1]
        elif item.words[0] not in PIN_WORDS and not item.words[0].startswith("ANTENNA"):
            raise LefError(f"line {item.line}: cannot read '{describe(item)}' in pin {block.name}")
    return pin


def describe(item):
    if isinstance(item, Block):
        return f"{item.kind} {item.name}"
    return " ".join(item.words)


def read_abstract(path, macro_name=None):
    library = parse_lef(path)
    macros = [item for item in library.items if isinstance(item, Block) and item.kind == "MACRO"]
    if macro_name:
        macros = [macro for macro in macros if macro.name == macro_name]
    if not macros:
        raise LefError(f"no MACRO{' ' + macro_name if macro_name else ''}")
    if len(macros) > 1:
        raise LefError(f"{len(macros)} macros ({', '.join(macro.name for macro in macros)}), name one with --macro")
    macro = macros[0]

    # Read size, origin and pins
    size = None
    origin = (0.0, 0.0)
    pins = []
    for item in macro.items:
        if isinstance(item, Block):
            if item.kind == "PIN":
                pins.append(read_pin(item))
            continue
        keyword = item.words[0]
        if keyword == "SIZE":
            if len(item.words) != 4 or item.words[2] != "BY":
                raise LefError(f"line {item.line}: cannot read '{describe(item)}'")
            size = (number(item, 1), number(item, 3))
        elif keyword == "ORIGIN":
            origin = tuple(numbers(item, 1, 2))
        elif keyword not in MACRO_WORDS:
            raise LefError(f"line {item.line}: cannot read '{describe(item)}' in macro {macro.name}")
    if size is None:
        raise LefError(f"macro {macro.name} has no SIZE")
    if not pins:
        raise LefError(f"macro {macro.name} has no PIN")

    # The origin shifts the geometry so that the outline starts at the placement point
    die = (-origin[0], -origin[1], size[0] - origin[0], size[1] - origin[1])
    return Abstract(macro.name, die, pins)


def pin_edges(pin, die, problems):
    """Return the die edge of a pin and its centre along that edge, or None."""
    left, bottom, right, top = die
    touched = {}
    for layer, (x1, y1, x2, y2), line in pin.shapes:
        if (x1 < left - TOLERANCE_UM or y1 < bottom - TOLERANCE_UM
                or x2 > right + TOLERANCE_UM or y2 > top + TOLERANCE_UM):
            problems.append(("outside", f"pin {pin.name} (line {line}) has a {layer} shape "
                                        f"({x1:g} {y1:g} {x2:g} {y2:g}) outside the die"))
            return None
        for edge, meets, centre in (("north", abs(y2 - top), (x1 + x2) / 2),
                                    ("south", abs(y1 - bottom), (x1 + x2) / 2),
                                    ("west", abs(x1 - left), (y1 + y2) / 2),
                                    ("east", abs(x2 - right), (y1 + y2) / 2)):
            if meets <= TOLERANCE_UM:
                touched.setdefault(edge, []).append((layer, centre))
    if not pin.shapes:
        problems.append(("no edge", f"pin {pin.name} (line {pin.line}) has no shape"))
        return None
    if not touched:
        layer, (x1, y1, x2, y2), line = pin.shapes[0]
        problems.append(("no edge", f"pin {pin.name} (line {line}) lies on no edge: {layer} shape at "
                                    f"({(x1 + x2) / 2:.3f}, {(y1 + y2) / 2:.3f}) um"))
        return None
    if len(touched) > 1:
        problems.append(("corner", f"pin {pin.name} (line {pin.line}) meets the {' and '.join(sorted(touched))} "
                                   f"edges"))
        return None
    edge, shapes = next(iter(touched.items()))
    centres = [centre for _, centre in shapes]
    return edge, (min(centres) + max(centres)) / 2, {layer for layer, _ in shapes}


def edge_summary(abstract, problems):
    summary = {edge: {"centres": [], "layers": set()} for edge in EDGES}
    supplies = []
    for pin in abstract.pins:
        if pin.use in SUPPLY_USES:
            supplies.append(pin)
            continue
        placed = pin_edges(pin, abstract.die, problems)
        if placed is None:
            continue
        edge, centre, layers = placed
        summary[edge]["centres"].append(centre)
        summary[edge]["layers"] |= layers
    for entry in summary.values():
        entry["centres"].sort()
        gaps = [second - first for first, second in zip(entry["centres"], entry["centres"][1:])]
        entry["pitch"] = min(gaps) if gaps else None
    return summary, supplies


# Technology

def read_technology(path, bottom, top):
    library = parse_lef(path)
    routing = []
    for item in library.items:
        if not isinstance(item, Block) or item.kind != "LAYER":
            continue
        statements = [statement for statement in item.items if isinstance(statement, Statement)]
        kinds = [statement.words[1] for statement in statements
                 if statement.words[0] == "TYPE" and len(statement.words) == 2]
        if "ROUTING" in kinds:
            routing.append((item, statements))
    names = [item.name for item, _ in routing]
    for name in (bottom, top):
        if name not in names:
            raise LefError(f"no routing LAYER {name}")
    first, last = names.index(bottom), names.index(top)
    if first > last:
        raise LefError(f"routing layer {bottom} lies above {top}")

    # Read direction, pitch, width and the plain minimum spacing of each layer
    layers = []
    for item, statements in routing[first:last + 1]:
        values = {}
        spacings = []
        for statement in statements:
            keyword = statement.words[0]
            if keyword == "DIRECTION" and len(statement.words) == 2:
                values["direction"] = statement.words[1]
            elif keyword == "PITCH":
                values["pitch"] = numbers(statement, 1)
                if len(values["pitch"]) not in (1, 2):
                    raise LefError(f"line {statement.line}: cannot read '{describe(statement)}'")
            elif keyword == "WIDTH" and len(statement.words) == 2:
                values["width"] = number(statement, 1)
            elif keyword == "SPACING" and len(statement.words) == 2:
                spacings.append(number(statement, 1))
        if spacings:
            values["spacing"] = min(spacings)
        for key in ("direction", "pitch", "width", "spacing"):
            if key not in values:
                raise LefError(f"routing LAYER {item.name} (line {item.line}) has no {key.upper()}")
        direction = values["direction"]
        if direction not in ("HORIZONTAL", "VERTICAL"):
            raise LefError(f"routing LAYER {item.name} has DIRECTION {direction}")

        # A PITCH of two values gives x then y, and horizontal tracks step in y
        pitch = values["pitch"]
        step = pitch[-1] if direction == "HORIZONTAL" else pitch[0]
        layers.append(RoutingLayer(item.name, direction.lower(), step, values["width"], values["spacing"]))
    return layers


def tracks_offered(layer, channel_um):
    """Tracks of one layer that fit the channel wherever its track grid falls.

    A wire keeps one spacing from the block outline on each side, so its
    centre line may lie anywhere in a window of the channel width less two
    spacings and one wire width. The track grid of the chip top is not tied
    to the row pitch, and a window of length L holds floor(L / pitch) tracks
    at the least.
    """
    window = channel_um - 2 * layer.spacing - layer.width
    if window < 0:
        return 0
    return math.floor(window / layer.pitch + 1e-9)


# Report

def parse_expect(text):
    expected = {}
    for part in text.split(","):
        edge, equals, count = part.strip().partition("=")
        if not equals or edge not in EDGES or edge in expected or not count.isdigit():
            raise ValueError(f"cannot read '{part.strip()}' of --expect {text} "
                             f"(give north=N,south=N,west=N,east=N)")
        expected[edge] = int(count)
    missing = [edge for edge in EDGES if edge not in expected]
    if missing:
        raise ValueError(f"--expect {text} has no count for {', '.join(missing)}")
    return expected


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    lines = []
    for row in [header] + rows:
        cells = [str(cell).rjust(width) if isinstance(cell, (int, float)) or str(cell)[:1].isdigit()
                 else str(cell).ljust(width) for cell, width in zip(row, widths)]
        lines.append("  ".join(cells).rstrip())
    rule = "  ".join("-" * width for width in widths)
    return [rule, lines[0], rule] + lines[1:] + [rule]


class Report:
    def __init__(self, out):
        self.out = out
        self.lines = []

    def say(self, text):
        print(text, flush=True)
        self.lines.append(text)

    def close(self):
        if self.out:
            os.makedirs(os.path.dirname(os.path.abspath(self.out)), exist_ok=True)
            with open(self.out, "w") as handle:
                handle.write("\n".join(self.lines) + "\n")


class Parser(argparse.ArgumentParser):
    def error(self, message):
        print(f"{NAME}: FAIL {message}", flush=True)
        sys.exit(1)


def main(argv=None):
    parser = Parser(description="Count a block's pins by die edge from its LEF abstract, and compare the "
                                "north and south pins of two stacked rows with the horizontal tracks of the "
                                "routing channel between them.")
    parser.add_argument("--lef", required=True, help="LEF abstract of the block")
    parser.add_argument("--tech-lef", required=True, help="technology LEF with the routing layers")
    parser.add_argument("--expect", required=True, help="pins by edge, north=N,south=N,west=N,east=N")
    parser.add_argument("--channel-um", type=float, default=10.0, help="channel width between rows (um)")
    parser.add_argument("--bottom-layer", default="M2", help="lowest routing layer of the channel")
    parser.add_argument("--top-layer", default="M7", help="highest routing layer of the channel")
    parser.add_argument("--macro", help="macro to read when the LEF holds more than one")
    parser.add_argument("--out", help="file that receives the report as well")
    args = parser.parse_args(argv)
    report = Report(args.out)

    try:
        expected = parse_expect(args.expect)
    except ValueError as error:
        report.say(f"{NAME}: FAIL {error}")
        report.close()
        return 1
    if not args.channel_um > 0:
        report.say(f"{NAME}: FAIL --channel-um {args.channel_um:g} is not a width")
        report.close()
        return 1

    # Read both LEF files
    report.say(f"{NAME}: reading {args.lef}")
    try:
        abstract = read_abstract(args.lef, args.macro)
    except LefError as error:
        report.say(f"{NAME}: FAIL cannot read {args.lef}: {error}")
        report.close()
        return 1
    report.say(f"{NAME}: reading {args.tech_lef}")
    try:
        layers = read_technology(args.tech_lef, args.bottom_layer, args.top_layer)
    except LefError as error:
        report.say(f"{NAME}: FAIL cannot read {args.tech_lef}: {error}")
        report.close()
        return 1

    # Count pins by edge
    problems = []
    summary, supplies = edge_summary(abstract, problems)
    left, bottom, right, top = abstract.die
    signals = len(abstract.pins) - len(supplies)
    report.say(f"{NAME}: macro {abstract.name}, die {right - left:.3f} x {top - bottom:.3f} um, "
               f"{signals} signal pins")
    if supplies:
        report.say(f"{NAME}: supply pins left out of the edge counts: "
                   f"{', '.join(f'{pin.name} ({pin.use.lower()})' for pin in supplies)}")
    rows = []
    for edge in EDGES:
        entry = summary[edge]
        count = len(entry["centres"])
        if entry["centres"]:
            span = f"{ALONG[edge]} {entry['centres'][0]:.3f} to {entry['centres'][-1]:.3f}"
        else:
            span = "-"
        pitch = f"{entry['pitch']:.3f}" if entry["pitch"] is not None else "-"
        rows.append([edge, count, expected[edge], ", ".join(sorted(entry["layers"])) or "-", span, pitch])
        if count != expected[edge]:
            problems.append(("count", f"{edge} edge has {count} pins, {expected[edge]} expected"))
    report.say("")
    for line in table(["Edge", "Pins", "Expected", "Layers", "Span of pin centres (um)", "Min pitch (um)"], rows):
        report.say(line)

    # Count tracks in the channel
    horizontal = [layer for layer in layers if layer.direction == "horizontal"]
    if not horizontal:
        problems.append(("tracks", f"no horizontal routing layer from {args.bottom_layer} to {args.top_layer}"))
    rows = []
    offered = 0
    for layer in horizontal:
        count = tracks_offered(layer, args.channel_um)
        offered += count
        rows.append([layer.name, f"{layer.pitch:.3f}", f"{layer.width:.3f}", f"{layer.spacing:.3f}",
                     f"{args.channel_um - 2 * layer.spacing - layer.width:.3f}", count])
    rows.append(["all", "", "", "", "", offered])
    report.say("")
    for line in table(["Layer", "Pitch (um)", "Width (um)", "Spacing (um)", "Centre window (um)", "Tracks"], rows):
        report.say(line)
    needed = len(summary["north"]["centres"]) + len(summary["south"]["centres"])
    report.say("")
    report.say(f"{NAME}: channel of {args.channel_um:g} um on {', '.join(layer.name for layer in horizontal)}: "
               f"{offered} tracks offered, {needed} needed (north {len(summary['north']['centres'])} "
               f"+ south {len(summary['south']['centres'])}, one track a wire)")
    if horizontal and needed > offered:
        problems.append(("tracks", f"{needed} tracks needed in a {args.channel_um:g} um channel, "
                                   f"{offered} offered"))

    # Give the verdict
    for kind, message in problems:
        report.say(f"{NAME}: {kind}: {message}")
    if problems:
        kinds = sorted({kind for kind, _ in problems})
        report.say(f"{NAME}: FAIL {len(problems)} problem{'s' if len(problems) > 1 else ''} "
                   f"({', '.join(kinds)}) in {args.lef}")
        report.close()
        return 1
    counts = ", ".join(f"{edge} {len(summary[edge]['centres'])}" for edge in EDGES)
    report.say(f"{NAME}: PASS {abstract.name} pins {counts} as expected, {needed} of {offered} tracks "
               f"needed in a {args.channel_um:g} um channel")
    report.close()
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"{NAME}: FAIL stopped by {type(error).__name__}: {error}", flush=True)
        raise
