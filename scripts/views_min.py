import re
import sys

USAGE = "usage: views_min.py MAX_LIB ARRIVALS MIN_LIB"


def fail(message):
    print(f"FAIL views_min: {message}")
    sys.exit(1)


# ARRIVALS
# One line an output port: late and early arrival of the rising edge, then of the falling edge, in
# ps, or 'none' where no path reaches it, and a last line 'end COUNT'.


def arrivals(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fail(f"{path} cannot be read ({error.strerror})")
    found = {}
    ended = None
    for number, line in enumerate(lines, 1):
        if line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) == 2 and fields[0] == "end" and fields[1].isdigit() and ended is None:
            ended = int(fields[1])
            continue
        if ended is not None or len(fields) != 5:
            fail(f"{path}:{number}: unparsed line '{line}'")
        values = []
        for field in fields[1:]:
            if field == "none":
                values.append(None)
            elif re.fullmatch(r"-?\d+(\.\d+)?", field):
                values.append(float(field))
            else:
                fail(f"{path}:{number}: unparsed arrival '{field}'")
        found[fields[0]] = {"rise": values[0:2], "fall": values[2:4]}
    if ended is None:
        fail(f"{path} has no end line, so its session did not finish")
    if ended != len(found):
        fail(f"{path} ends with {ended} ports but lists {len(found)}")
    return found


# EARLY VIEW
# The late view's clock-to-output tables hold the late arrival at the port plus the driving cell's
# load curve. The early view holds the same curve from the early arrival, so each cell_rise and
# cell_fall table of a clocked output arc moves down by the late arrival less the early one. Checks
# and clock tree arcs stay as they are, since write_timing_model already takes each check from its
# own bound. A combinational arc would need its own early delay and stops the script.


def main():
    if len(sys.argv) != 4:
        raise SystemExit(USAGE)
    max_path, arrivals_path, min_path = sys.argv[1:]
    ports = arrivals(arrivals_path)
    try:
        with open(max_path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fail(f"{max_path} cannot be read ({error.strerror})")

    written = []
    renamed = False
    pin = direction = kind = table = None
    arcs = {}
    moved = 0
    shifts = []
    for number, line in enumerate(lines, 1):
        text = line.strip()
        match = re.match(r"library\s*\((\w+)_max\)\s*\{", text)
        if match and not renamed:
            line = line.replace(f"{match.group(1)}_max", f"{match.group(1)}_min", 1)
            renamed = True
        match = re.match(r'pin\("?([^")]+)"?\)\s*\{', text)
        if match:
            pin, direction, kind, table = match.group(1), None, None, None
        match = re.match(r"direction\s*:\s*(\w+)\s*;", text)
        if match and pin:
            direction = match.group(1)
        if text.startswith("timing()") or text.startswith("timing ()"):
            kind = table = None
        match = re.match(r"timing_type\s*:\s*(\w+)\s*;", text)
        if match:
            kind = match.group(1)
            if direction == "output":
                if kind == "combinational":
                    fail(f"{max_path}:{number}: combinational arc to {pin} has no early delay")
                if kind in ("rising_edge", "falling_edge"):
                    arcs[pin] = arcs.get(pin, 0) + 1
                    if arcs[pin] > 1:
                        fail(f"{max_path}:{number}: {pin} has more than one clocked arc")
        match = re.match(r"(cell_rise|cell_fall|rise_transition|fall_transition|rise_constraint|fall_constraint)\s*\(",
                         text)
        if match:
            table = match.group(1)
        if text.startswith("values(") and direction == "output" and kind in ("rising_edge", "falling_edge") \
                and table in ("cell_rise", "cell_fall"):
            edge = "rise" if table == "cell_rise" else "fall"
            if pin not in ports:
                fail(f"{max_path}:{number}: no arrivals for {pin}")
            late, early = ports[pin][edge]
            if late is None or early is None:
                fail(f"{max_path}:{number}: {pin} has a clocked arc but no {edge} arrival")
            shift = late - early
            if shift < 0:
                fail(f"{max_path}:{number}: {pin} {edge} arrives earlier late ({late}) than early ({early})")
            inner = re.fullmatch(r'(\s*)values\("([^"]*)"\);?', line)
            if not inner:
                fail(f"{max_path}:{number}: unparsed table '{text}'")
            try:
                values = [float(value) for value in inner.group(2).split(",")]
            except ValueError:
                fail(f"{max_path}:{number}: unparsed values '{text}'")
            line = inner.group(1) + 'values("' + ",".join(f"{value - shift:.5f}" for value in values) + '");'
            moved += 1
            shifts.append((shift, pin, edge))
        written.append(line)

    if not renamed:
        fail(f"{max_path} has no library group named *_max")
    if not arcs:
        fail(f"{max_path} has no clocked output arc")
    missing = [pin for pin in arcs if arcs[pin] and pin not in ports]
    if missing:
        fail(f"no arrivals for {len(missing)} outputs, first {missing[0]}")
    if moved != 2 * len(arcs):
        fail(f"moved {moved} tables for {len(arcs)} clocked output arcs, not two each")
    with open(min_path, "w") as handle:
        handle.write("\n".join(written) + "\n")
    shifts.sort()
    print(f"views_min: {min_path} written, {len(arcs)} clocked outputs, early tables {shifts[0][0]:.1f} to"
          f" {shifts[-1][0]:.1f} ps below the late ones (least {shifts[0][1]} {shifts[0][2]},"
          f" most {shifts[-1][1]} {shifts[-1][2]})")


if __name__ == "__main__":
    main()
