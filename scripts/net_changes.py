#!/usr/bin/env python3
# ============================================================================
# net_changes.py
# Net and component differences between two DEFs
# ============================================================================

import argparse
import gc
import sys
from collections import Counter

ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
STATUSES = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
NET_ATTRIBUTES = {"USE", "SOURCE", "WEIGHT", "PATTERN", "ESTCAP", "NONDEFAULTRULE", "ORIGINAL", "XTALK",
                  "FREQUENCY", "SHIELDNET", "VOLTAGE"}
SECTIONS = {"COMPONENTS", "NETS", "SPECIALNETS"}


class DefError(Exception):
    pass


# ============================================================================
# Statements
# ============================================================================

class Tokens:
    def __init__(self, words):
        self.words = words
        self.index = 0

    def peek(self, ahead=0):
        position = self.index + ahead
        return self.words[position] if position < len(self.words) else ";"

    def take(self):
        word = self.peek()
        self.index += 1
        return word

    def expect(self, word):
        found = self.take()
        if found != word:
            raise DefError(f"expected '{word}' and found '{found}'")

    def number(self):
        return to_number(self.take())


def to_number(word):
    try:
        return int(word)
    except ValueError:
        try:
            return float(word)
        except ValueError:
            raise DefError(f"expected a number and found '{word}'") from None


def read_statements(lines, start, end):
    """Statements between a section's header and its END line, as word lists with their line numbers."""
    words = []
    first = 0
    for number in range(start + 1, end):
        line = lines[number].split()
        if not line:
            continue
        if not words:
            if line[0] != "-":
                raise DefError(f"line {number + 1}: expected '-' and found '{line[0]}'")
            first = number + 1
        while ";" in line:
            cut = line.index(";")
            words.extend(line[:cut + 1])
            yield first, words
            words = []
            line = line[cut + 1:]
            first = number + 1
            if line and line[0] != "-":
                raise DefError(f"line {number + 1}: expected '-' and found '{line[0]}'")
        words.extend(line)
    if words:
        raise DefError(f"line {first}: statement without ';' before line {end + 1}")


# ============================================================================
# Components
# ============================================================================

def parse_component(tokens):
    tokens.expect("-")
    name = tokens.take()
    master = tokens.take()
    place = ("UNPLACED",)
    attributes = []
    while True:
        word = tokens.take()
        if word == ";":
            break
        if word != "+":
            raise DefError(f"component {name}: expected '+' and found '{word}'")
        keyword = tokens.take()
        if keyword in ("PLACED", "FIXED", "COVER"):
            tokens.expect("(")
            x = tokens.number()
            y = tokens.number()
            tokens.expect(")")
            orient = tokens.take()
            if orient not in ORIENTS:
                raise DefError(f"component {name}: unknown orientation '{orient}'")
            place = (keyword, x, y, orient)
        elif keyword == "UNPLACED":
            place = ("UNPLACED",)
        elif keyword in ("SOURCE", "EEQMASTER", "WEIGHT", "REGION", "MASKSHIFT"):
            attributes.append((keyword, tokens.take()))
        elif keyword in ("HALO", "ROUTEHALO", "PROPERTY", "GENERATE"):
            values = []
            while tokens.peek() not in ("+", ";"):
                values.append(tokens.take())
            attributes.append((keyword, tuple(values)))
        else:
            raise DefError(f"component {name}: unknown keyword '+ {keyword}'")
    return name, (master, place, tuple(sorted(attributes)))


# ============================================================================
# Nets
# ============================================================================

def parse_point(words, index, previous):
    if words[index] != "(":
        raise DefError(f"expected '(' and found '{words[index]}'")
    x = words[index + 1]
    y = words[index + 2]
    extension = None
    if words[index + 3] == ")":
        index += 4
    elif words[index + 4] == ")":
        extension = to_number(words[index + 3])
        index += 5
    else:
        raise DefError(f"point ( {x} {y} ... not closed")
    if previous is None and "*" in (x, y):
        raise DefError("'*' in the first point of a path")
    x = previous[0] if x == "*" else to_number(x)
    y = previous[1] if y == "*" else to_number(y)
    return (x, y, extension), index


def parse_wiring(words, index, status, special, elements):
    """Wire segments, vias and patches of one routing statement, each as a tuple
    that does not depend on the order or direction in which it was written."""
    while True:
        layer = words[index]
        index += 1
        width = None
        if special:
            width = to_number(words[index])
            index += 1
        options = []
        while True:
            word = words[index]
            if word == "TAPER":
                options.append(word)
                index += 1
            elif word in ("TAPERRULE", "STYLE"):
                options.append((word, words[index + 1]))
                index += 2
            elif special and word == "+" and words[index + 1] in ("SHAPE", "STYLE"):
                options.append((words[index + 1], words[index + 2]))
                index += 3
            else:
                break
        wire = (status, layer, width, tuple(options))
        previous = None
        used = True
        mask = None
        while True:
            word = words[index]
            if word == "(":
                point, index = parse_point(words, index, previous)
                if previous is not None:
                    ends = (previous, point) if previous[:2] <= point[:2] else (point, previous)
                    elements.append(("wire",) + wire + (mask,) + ends)
                    used = True
                else:
                    used = False
                previous = point
                mask = None
            elif word in (";", "+", "NEW"):
                break
            elif word == "MASK":
                mask = words[index + 1]
                index += 2
            elif word == "RECT":
                if previous is None:
                    raise DefError("RECT before any point")
                if words[index + 1] != "(" or words[index + 6] != ")":
                    raise DefError("RECT without four offsets")
                left, bottom, right, top = (to_number(value) for value in words[index + 2:index + 6])
                index += 7
                x, y = previous[0], previous[1]
                elements.append(("rect",) + wire + (mask, x + left, y + bottom, x + right, y + top))
                used = True
                mask = None
            elif word == "VIRTUAL":
                point, index = parse_point(words, index + 1, previous)
                elements.append(("virtual",) + wire + (point,))
                previous = point
                used = True
            else:
                if previous is None:
                    raise DefError(f"via '{word}' before any point")
                index += 1
                orient = "N"
                if words[index] in ORIENTS:
                    orient = words[index]
                    index += 1
                array = ()
                if words[index] == "DO":
                    if words[index + 2] != "BY" or words[index + 4] != "STEP":
                        raise DefError(f"via array of '{word}' without BY or STEP")
                    array = tuple(to_number(words[index + offset]) for offset in (1, 3, 5, 6))
                    index += 7
                elements.append(("via", status, word, orient, mask, previous[0], previous[1], array))
                used = True
                mask = None
        if not used:
            elements.append(("point",) + wire + (previous,))
        if words[index] != "NEW":
            return index
        index += 1


def parse_net(words, special):
    if words[0] != "-":
        raise DefError(f"expected '-' and found '{words[0]}'")
    name = words[1]
    index = 2
    pins = []
    while words[index] == "(":
        instance = words[index + 1]
        pin = words[index + 2]
        index += 3
        if words[index] == "+" and words[index + 1] == "SYNTHESIZED":
            pin = pin + " SYNTHESIZED"
            index += 2
        if words[index] != ")":
            raise DefError(f"net {name}: connection ( {instance} {pin} ... not closed")
        index += 1
        pins.append((instance, pin))
    attributes = []
    elements = []
    while True:
        word = words[index]
        if word == ";":
            break
        if word != "+":
            raise DefError(f"net {name}: expected '+' and found '{word}'")
        keyword = words[index + 1]
        index += 2
        if keyword in STATUSES:
            index = parse_wiring(words, index, keyword, special, elements)
        elif special and keyword == "SHIELD":
            index = parse_wiring(words, index + 1, ("SHIELD", words[index]), special, elements)
        elif special and keyword in ("RECT", "POLYGON"):
            layer = words[index]
            index += 1
            mask = None
            if words[index] == "+" and words[index + 1] == "MASK":
                mask = words[index + 2]
                index += 3
            points = []
            while words[index] == "(":
                point, index = parse_point(words, index, points[-1] if points else None)
                points.append(point)
            elements.append((keyword.lower(), layer, mask, tuple(points)))
        elif special and keyword == "VIA":
            via = words[index]
            index += 1
            orient = "N"
            if words[index] in ORIENTS:
                orient = words[index]
                index += 1
            points = []
            while words[index] == "(":
                point, index = parse_point(words, index, points[-1] if points else None)
                points.append(point)
            elements.extend(("via", "VIA", via, orient, None, point[0], point[1], ()) for point in points)
        elif keyword in NET_ATTRIBUTES:
            attributes.append((keyword, words[index]))
            index += 1
        elif keyword == "PROPERTY":
            values = []
            while words[index] not in ("+", ";"):
                values.append(words[index])
                index += 1
            attributes.append((keyword, tuple(values)))
        else:
            raise DefError(f"net {name}: unknown keyword '+ {keyword}'")
    if index != len(words) - 1:
        raise DefError(f"net {name}: words after ';'")
    return name, (frozenset(Counter(pins).items()), frozenset(Counter(elements).items()), tuple(sorted(attributes)))


# ============================================================================
# DEF files
# ============================================================================

def read_def(path, known=None):
    """Design name, units, components and nets of a DEF. A net statement whose
    text is in known takes the parse stored there."""
    try:
        with open(path) as handle:
            lines = handle.read().split("\n")
    except (OSError, UnicodeDecodeError) as error:
        raise DefError(f"cannot read: {error}") from None

    header = {}
    sections = {}
    open_section = None
    for number, line in enumerate(lines):
        words = line.split(None, 3)
        if not words:
            continue
        if open_section:
            if words[0] == "END" and len(words) > 1 and words[1] == open_section[0]:
                sections[open_section[0]] = (open_section[1], number, open_section[2])
                open_section = None
        elif words[0] in SECTIONS:
            if len(words) < 3 or words[2] != ";":
                raise DefError(f"line {number + 1}: unreadable section header")
            open_section = (words[0], number, int(words[1]))
        elif words[0] in ("DESIGN", "UNITS"):
            header[words[0]] = " ".join(line.split()[1:-1])
    if open_section:
        raise DefError(f"no END {open_section[0]}")
    for required in ("DESIGN", "UNITS"):
        if required not in header:
            raise DefError(f"no {required} statement")
    if "COMPONENTS" not in sections or "NETS" not in sections:
        raise DefError("no COMPONENTS or NETS section")

    known = known if known is not None else {}
    parsed = {"COMPONENTS": {}, "NETS": {}, "SPECIALNETS": {}}
    for section, (start, end, count) in sections.items():
        table = parsed[section]
        for first, words in read_statements(lines, start, end):
            try:
                if section == "COMPONENTS":
                    name, entry = parse_component(Tokens(words))
                else:
                    text = " ".join(words)
                    if (section, text) in known:
                        name, entry = known[(section, text)]
                    else:
                        name, entry = parse_net(words, section == "SPECIALNETS")
                        known[(section, text)] = (name, entry)
            except DefError as error:
                raise DefError(f"line {first}: {error}") from None
            except IndexError:
                raise DefError(f"line {first}: statement ends early") from None
            if name in table:
                raise DefError(f"line {first}: {name} appears twice in {section}")
            table[name] = entry
        if len(table) != count:
            raise DefError(f"{section} declares {count} entries and holds {len(table)}")
    return header, parsed, known


# ============================================================================
# Comparison
# ============================================================================

def compare_nets(base, other, kind):
    changes = {"rerouted": [], "reconnected": [], "added": [], "removed": [], "attributes": []}
    label = (lambda name: f"{name} (special)") if kind == "SPECIALNETS" else (lambda name: name)
    for name, entry in base.items():
        if name not in other:
            changes["removed"].append((name, label(name)))
        elif other[name] != entry:
            pins, wiring, attributes = entry
            if other[name][0] != pins:
                changes["reconnected"].append((name, label(name)))
            elif other[name][1] != wiring:
                changes["rerouted"].append((name, label(name)))
            else:
                changes["attributes"].append((name, label(name)))
    changes["added"] = [(name, label(name)) for name in other if name not in base]
    return changes


def compare_components(base, other):
    changes = {"added": [], "removed": [], "moved": [], "resized": [], "attributes": []}
    for name, (master, place, attributes) in base.items():
        if name not in other:
            changes["removed"].append(name)
            continue
        other_master, other_place, other_attributes = other[name]
        if other_place != place:
            changes["moved"].append(name)
        if other_master != master:
            changes["resized"].append(name)
        if other_attributes != attributes:
            changes["attributes"].append(name)
    changes["added"] = [name for name in other if name not in base]
    return changes


def count_line(label, names):
    return f"{label:<24}{len(names):>7}" + (": " + " ".join(names) if names else "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--other", required=True)
    listed = parser.add_mutually_exclusive_group()
    listed.add_argument("--changed", nargs="*", metavar="NET")
    listed.add_argument("--changed-file")
    parser.add_argument("--report")
    args = parser.parse_args()

    allowed = args.changed
    if args.changed_file:
        try:
            with open(args.changed_file) as handle:
                allowed = [word for line in handle if not line.lstrip().startswith("#") for word in line.split()]
        except OSError as error:
            print(f"net_changes: cannot read {args.changed_file}: {error}", file=sys.stderr)
            return 2

    # Garbage collection stays off while the DEFs are read, because the
    # millions of small tuples of a routed DEF made it take half the run time.
    gc.disable()
    designs = []
    known = None
    for path in (args.base, args.other):
        try:
            header, parsed, known = read_def(path, known)
        except DefError as error:
            print(f"net_changes: {path}: {error}", file=sys.stderr)
            return 2
        designs.append((header, parsed))
    (base_header, base), (other_header, other) = designs
    for key in ("DESIGN", "UNITS"):
        if base_header[key] != other_header[key]:
            print(f"net_changes: {key} differs: {base_header[key]} and {other_header[key]}", file=sys.stderr)
            return 2

    # Counts and lists
    nets = {kind: compare_nets(base[section], other[section], section)
            for kind, section in (("nets", "NETS"), ("special", "SPECIALNETS"))}
    components = compare_components(base["COMPONENTS"], other["COMPONENTS"])

    report = [f"design {base_header['DESIGN']}: base {args.base}, other {args.other}",
              f"nets {len(base['NETS'])} and {len(other['NETS'])}, "
              f"special nets {len(base['SPECIALNETS'])} and {len(other['SPECIALNETS'])}, "
              f"components {len(base['COMPONENTS'])} and {len(other['COMPONENTS'])}"]
    for change in ("rerouted", "reconnected", "added", "removed", "attributes"):
        report.append(count_line(f"nets_{change}", [label for kind in ("nets", "special")
                                                      for _, label in nets[kind][change]]))
    for change in ("added", "removed", "moved", "resized", "attributes"):
        report.append(count_line(f"components_{change}", components[change]))

    # Changes outside the list
    status = 0
    if allowed is not None:
        allowed = set(allowed)
        outside = sorted({label for kind in nets.values() for change in kind.values()
                          for name, label in change if name not in allowed})
        cells = sorted({name for change in components.values() for name in change})
        absent = sorted(name for name in allowed if not any(name in side[section] for side in (base, other)
                                                             for section in ("NETS", "SPECIALNETS")))
        report.append(count_line("nets_outside_list", outside))
        report.append(count_line("components_changed", cells))
        if absent:
            report.append(count_line("listed_nets_in_neither", absent))
        status = 1 if outside or cells else 0
        report.append(f"net changes {'FAIL' if status else 'PASS'} with {len(allowed)} nets allowed to change")

    text = "\n".join(report) + "\n"
    sys.stdout.write(text)
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(text)
    return status


if __name__ == "__main__":
    sys.exit(main())
