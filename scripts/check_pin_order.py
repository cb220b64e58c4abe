import re
import sys

USAGE = "usage: check_pin_order.py REFERENCE_PINS LEF WRITTEN_PINS"
EDGES = ("north", "south", "west", "east")
LAYER = re.compile(r"^M\d+$")
RANGE = re.compile(r"^(\w+)\[(\d+):(\d+)\]$")
NAME = re.compile(r"^\w+(\[\d+\])?$")
NUMBER = r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?"


class Unreadable(Exception):
    pass


def number(text, where):
    if not re.fullmatch(NUMBER, text):
        raise Unreadable(f"{where}: '{text}' is not a number")
    return float(text)


# REFERENCE
# Each line spreads its pins over one span, with the layers taken in turn from the line's first pin
# on (flow/pins.tcl). The lines of one edge follow each other in the order of their spans, which
# needs no floorplan figures as long as an edge uses one kind of span.


def expand(word, where):
    match = RANGE.match(word)
    if match:
        base, first, last = match.group(1), int(match.group(2)), int(match.group(3))
        step = 1 if last >= first else -1
        return [f"{base}[{bit}]" for bit in range(first, last + step, step)]
    if not NAME.match(word):
        raise Unreadable(f"{where}: '{word}' is not a pin name")
    return [word]


def read_reference(path):
    spans = {edge: [] for edge in EDGES}
    seen = set()
    with open(path) as handle:
        for count, line in enumerate(handle, 1):
            where = f"{path}:{count}"
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            edge = words[0]
            if edge not in EDGES:
                raise Unreadable(f"{where}: unknown edge '{edge}'")
            if len(words) > 2 and words[1] == "column":
                if not words[2].isdigit():
                    raise Unreadable(f"{where}: column '{words[2]}' is not a number")
                kind, key, rest = "column", (int(words[2]), int(words[2]) + 1), words[3:]
            elif len(words) > 1 and words[1] == "band":
                kind, key, rest = "band", (0, 1), words[2:]
            elif len(words) > 2:
                kind, key, rest = "fraction", (number(words[1], where), number(words[2], where)), words[3:]
                if not 0 <= key[0] < key[1] <= 1:
                    raise Unreadable(f"{where}: span {words[1]} {words[2]} is not a part of the edge")
            else:
                raise Unreadable(f"{where}: no span")
            if len(rest) < 3 or not LAYER.match(rest[0]) or not LAYER.match(rest[1]):
                raise Unreadable(f"{where}: two layers and at least one pin expected after the span")

            layers = rest[:2]
            pins = []
            for word in rest[2:]:
                for pin in expand(word, where):
                    if pin in seen:
                        raise Unreadable(f"{where}: {pin} is named twice")
                    seen.add(pin)
                    pins.append((pin, layers[len(pins) % 2]))
            spans[edge].append((kind, key, where, pins))

    expected = {}
    for edge in EDGES:
        kinds = {kind for kind, _, _, _ in spans[edge]}
        if len(kinds) > 1:
            raise Unreadable(f"{path}: the {edge} edge mixes spans of kind {' and '.join(sorted(kinds))}")
        lines = sorted(spans[edge], key=lambda span: span[1])
        for before, after in zip(lines, lines[1:]):
            if after[1][0] < before[1][1]:
                raise Unreadable(f"{after[2]}: its span overlaps that of {before[2]}")
        expected[edge] = [pin for line in lines for pin in line[3]]
    if not seen:
        raise Unreadable(f"{path}: no pins")
    return expected


# LEF ABSTRACT
# A line scan of the one macro. Each signal pin's edge is the side of the SIZE box that its port
# touches, and the pins of an edge are ordered by the centre of their ports.


def read_lef(path):
    size = None
    pins = {}
    state = "top"
    pin = None
    layer = None
    macros = 0
    ended = False
    with open(path) as handle:
        for count, line in enumerate(handle, 1):
            where = f"{path}:{count}"
            words = line.replace(";", " ; ").split()
            if not words or words[0] == "#":
                continue
            if ended:
                raise Unreadable(f"{where}: text after END LIBRARY")
            head = words[0]
            statement = words[-1] == ";"

            if state == "top":
                if head in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR") and statement:
                    continue
                if head == "UNITS" and len(words) == 1:
                    state = "units"
                    continue
                if head == "MACRO" and len(words) == 2:
                    state = "macro"
                    macros += 1
                    continue
                if words == ["END", "LIBRARY"]:
                    ended = True
                    continue
            elif state == "units":
                if head == "DATABASE" and statement:
                    continue
                if words == ["END", "UNITS"]:
                    state = "top"
                    continue
            elif state == "macro":
                if head in ("FOREIGN", "CLASS", "SYMMETRY", "SITE") and statement:
                    continue
                if head == "ORIGIN" and len(words) == 4:
                    if number(words[1], where) != 0 or number(words[2], where) != 0:
                        raise Unreadable(f"{where}: an ORIGIN other than 0 0")
                    continue
                if head == "SIZE" and len(words) == 5 and words[2] == "BY":
                    size = (number(words[1], where), number(words[3], where))
                    continue
                if head == "PIN" and len(words) == 2:
                    pin = {"name": words[1], "use": "SIGNAL", "rects": [], "where": where}
                    if pin["name"] in pins:
                        raise Unreadable(f"{where}: pin {pin['name']} is defined twice")
                    state = "pin"
                    continue
                if words == ["OBS"]:
                    state = "obs"
                    continue
                if head == "END" and len(words) == 2:
                    state = "top"
                    continue
            elif state == "pin":
                if head in ("DIRECTION", "SHAPE") and statement:
                    continue
                if head == "USE" and len(words) == 3:
                    pin["use"] = words[1]
                    continue
                if words == ["PORT"]:
                    state = "port"
                    layer = None
                    continue
                if words == ["END", pin["name"]]:
                    pins[pin["name"]] = pin
                    state = "macro"
                    continue
            elif state in ("port", "obs"):
                if head == "LAYER" and len(words) == 3:
                    layer = words[1]
                    continue
                if head == "RECT" and len(words) == 6 and layer:
                    if state == "port":
                        corners = [number(word, where) for word in words[1:5]]
                        pin["rects"].append((layer, corners))
                    continue
                if words == ["END"]:
                    state = "pin" if state == "port" else "macro"
                    continue
            raise Unreadable(f"{where}: unparsed line in {state} section: {line.strip()}")

    if not ended:
        raise Unreadable(f"{path}: no END LIBRARY, the file is cut short")
    if macros != 1:
        raise Unreadable(f"{path}: {macros} macros, one expected")
    if size is None:
        raise Unreadable(f"{path}: no SIZE statement")

    width, height = size
    places = {edge: [] for edge in EDGES}
    supplies = 0
    for pin in pins.values():
        if pin["use"] in ("POWER", "GROUND"):
            supplies += 1
            continue
        if not pin["rects"]:
            raise Unreadable(f"{pin['where']}: pin {pin['name']} has no port")
        layers = {layer for layer, _ in pin["rects"]}
        if len(layers) != 1:
            raise Unreadable(f"{pin['where']}: pin {pin['name']} is on {len(layers)} layers")
        left = min(corners[0] for _, corners in pin["rects"])
        bottom = min(corners[1] for _, corners in pin["rects"])
        right = max(corners[2] for _, corners in pin["rects"])
        top = max(corners[3] for _, corners in pin["rects"])
        touched = [edge for edge, on in (("north", abs(top - height) < 5e-4), ("south", abs(bottom) < 5e-4),
                                         ("west", abs(left) < 5e-4), ("east", abs(right - width) < 5e-4)) if on]
        if len(touched) != 1:
            raise Unreadable(f"{pin['where']}: pin {pin['name']} touches {' and '.join(touched) or 'no edge'}")
        edge = touched[0]
        along = (left + right) / 2 if edge in ("north", "south") else (bottom + top) / 2
        places[edge].append((along, pin["name"], layers.pop()))

    found = {}
    for edge in EDGES:
        ordered = sorted(places[edge])
        for before, after in zip(ordered, ordered[1:]):
            if after[0] == before[0]:
                raise Unreadable(f"{path}: {before[1]} and {after[1]} share one place on the {edge} edge")
        found[edge] = [(name, layer) for _, name, layer in ordered]
    return found, f"supply pins left out ({supplies})"


# WRITTEN PIN ORDER
# The file's own line order is the order along each edge, and the centres must agree with it. The
# count line closes the file.


def read_written(path):
    found = {edge: [] for edge in EDGES}
    total = None
    last = {}
    current = None
    with open(path) as handle:
        for count, line in enumerate(handle, 1):
            where = f"{path}:{count}"
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if total is not None:
                raise Unreadable(f"{where}: text after the count line")
            if words[0] == "pins" and len(words) == 2 and words[1].isdigit():
                total = int(words[1])
                continue
            if len(words) != 5 or words[0] not in EDGES or not LAYER.match(words[1]) or not NAME.match(words[4]):
                raise Unreadable(f"{where}: unparsed line: {line.strip()}")
            edge, layer, name = words[0], words[1], words[4]
            along = number(words[2] if edge in ("north", "south") else words[3], where)
            if edge in last and along <= last[edge]:
                raise Unreadable(f"{where}: {name} does not lie beyond the pin before it on the {edge} edge")
            if found[edge] and edge != current:
                raise Unreadable(f"{where}: the {edge} edge is split into two groups")
            last[edge] = along
            current = edge
            found[edge].append((name, layer))
    listed = sum(len(pins) for pins in found.values())
    if total is None:
        raise Unreadable(f"{path}: no count line, the file is cut short")
    if total != listed:
        raise Unreadable(f"{path}: {listed} pins listed, the count line says {total}")
    return found, "supply pins not listed"


# COMPARISON


def compare(label, found, expected):
    failures = []
    where_expected = {pin: (edge, layer) for edge in EDGES for pin, layer in expected[edge]}
    where_found = {pin: (edge, layer) for edge in EDGES for pin, layer in found[edge]}

    missing = [pin for pin in where_expected if pin not in where_found]
    extra = [pin for pin in where_found if pin not in where_expected]
    if missing:
        failures.append(f"{len(missing)} pins missing, first {', '.join(missing[:4])}")
    if extra:
        failures.append(f"{len(extra)} pins not in the reference, first {', '.join(extra[:4])}")

    for edge in EDGES:
        here = [pin for pin, _ in found[edge] if pin in where_expected]
        wrong_edge = [pin for pin in here if where_expected[pin][0] != edge]
        if wrong_edge:
            home = where_expected[wrong_edge[0]][0]
            failures.append(f"{edge} edge: {len(wrong_edge)} pins of other edges, first {wrong_edge[0]} ({home})")

        # Order over the pins that both lists hold on this edge, so a missing pin is not counted
        # again as a shift of every pin after it.
        shared = set(here) & {pin for pin, _ in expected[edge]}
        actual = [pin for pin in here if pin in shared]
        wanted = [pin for pin, _ in expected[edge] if pin in shared]
        misplaced = [(place, got, want) for place, (got, want) in enumerate(zip(actual, wanted), 1) if got != want]
        if misplaced:
            names = ", ".join(f"{got} at {place} where {want} belongs" for place, got, want in misplaced[:2])
            failures.append(f"{edge} edge: {len(misplaced)} pins out of place, first {names}")

        wrong_layer = [(pin, layer) for pin, layer in found[edge]
                       if pin in shared and where_expected[pin][1] != layer]
        if wrong_layer:
            pin, layer = wrong_layer[0]
            failures.append(f"{edge} edge: {len(wrong_layer)} pins on the wrong layer, first {pin} on {layer}, "
                            f"{where_expected[pin][1]} expected")

    for failure in failures:
        print(f"FAIL pin_order: {label}: {failure}")
    return not failures


def main():
    if len(sys.argv) != 4:
        raise SystemExit(USAGE)
    reference, lef, written = sys.argv[1:]

    try:
        expected = read_reference(reference)
    except (Unreadable, OSError) as error:
        print(f"FAIL pin_order: reference: {error}")
        sys.exit(1)

    passed = True
    for label, path, reader in (("LEF", lef, read_lef), ("written", written, read_written)):
        try:
            found, note = reader(path)
        except (Unreadable, OSError) as error:
            print(f"FAIL pin_order: {label}: {error}")
            passed = False
            continue
        if compare(f"{label} {path}", found, expected):
            counts = ", ".join(f"{edge} {len(found[edge])}" for edge in EDGES)
            total = sum(len(found[edge]) for edge in EDGES)
            print(f"check_pin_order: {label} {path}: {total} signal pins in the order of {reference} "
                  f"({counts}), {note}")
        else:
            passed = False
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
