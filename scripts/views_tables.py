import re
import sys

USAGE = "usage: views_tables.py MODEL_LIB ARRIVALS INPUTS MAX_LIB MIN_LIB"

# A measured arrival may lie this far below the model's own figure at the same total load, for the
# rounding of the two files. Further below, the two do not describe the same arc.
ROUNDING_PS = 1.0

CHECKS = {"setup_rising": "setup", "setup_falling": "setup", "hold_rising": "hold", "hold_falling": "hold"}
TEMPLATE = "hondo_input_transition"
TABLES = {"cell_rise": ("arrival", "rise"), "cell_fall": ("arrival", "fall"),
          "rise_transition": ("transition", "rise"), "fall_transition": ("transition", "fall")}


def fail(message):
    print(f"FAIL views_tables: {message}")
    sys.exit(1)


# ARRIVALS
# One line a port and load (fF), every port at the same loads: the late and early arrival of the
# rising edge, the same of the falling edge, then the late and early transition of each edge, in
# ps, or 'none' where no path reaches the port; a last line 'end COUNT' with the number of lines.


def number(path, line_number, field):
    if field == "none":
        return None
    if re.fullmatch(r"-?\d+(\.\d+)?", field):
        return float(field)
    fail(f"{path}:{line_number}: unparsed figure '{field}'")


def arrivals(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fail(f"{path} cannot be read ({error.strerror})")
    found = {}
    ended = None
    listed = 0
    for line_number, line in enumerate(lines, 1):
        if line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) == 2 and fields[0] == "end" and fields[1].isdigit() and ended is None:
            ended = int(fields[1])
            continue
        if ended is not None or len(fields) != 10:
            fail(f"{path}:{line_number}: unparsed line '{line}'")
        load = number(path, line_number, fields[1])
        if load is None:
            fail(f"{path}:{line_number}: no load")
        values = [number(path, line_number, field) for field in fields[2:]]
        entry = found.setdefault(fields[0], {})
        if load in entry:
            fail(f"{path}:{line_number}: {fields[0]} at {load} fF is listed twice")
        entry[load] = {("arrival", "rise"): values[0:2], ("arrival", "fall"): values[2:4],
                       ("transition", "rise"): values[4:6], ("transition", "fall"): values[6:8]}
        listed += 1
    if ended is None:
        fail(f"{path} has no end line, so its session did not finish")
    if ended != listed or not found:
        fail(f"{path} ends with {ended} lines but lists {listed}")
    loads = {tuple(sorted(entry)) for entry in found.values()}
    if len(loads) != 1:
        fail(f"{path} measures the ports at different loads")
    return found


# INPUTS
# One line an input and input transition (ps), every input at the same transitions, 0 among them:
# the setup slack of the rising and of the falling edge at the pin, then the hold slack of each, in
# ps, or 'none' where no path starts there; a last line 'end COUNT'.


def inputs(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fail(f"{path} cannot be read ({error.strerror})")
    found = {}
    ended = None
    listed = 0
    for line_number, line in enumerate(lines, 1):
        if line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) == 2 and fields[0] == "end" and fields[1].isdigit() and ended is None:
            ended = int(fields[1])
            continue
        if ended is not None or len(fields) != 6:
            fail(f"{path}:{line_number}: unparsed line '{line}'")
        slew = number(path, line_number, fields[1])
        if slew is None:
            fail(f"{path}:{line_number}: no input transition")
        values = [number(path, line_number, field) for field in fields[2:]]
        entry = found.setdefault(fields[0], {})
        if slew in entry:
            fail(f"{path}:{line_number}: {fields[0]} at {slew} ps is listed twice")
        entry[slew] = {("setup", "rise"): values[0], ("setup", "fall"): values[1],
                       ("hold", "rise"): values[2], ("hold", "fall"): values[3]}
        listed += 1
    if ended is None:
        fail(f"{path} has no end line, so its session did not finish")
    if ended != listed or not found:
        fail(f"{path} ends with {ended} lines but lists {listed}")
    slews = {tuple(sorted(entry)) for entry in found.values()}
    if len(slews) != 1:
        fail(f"{path} measures the inputs at different transitions")
    if 0.0 not in next(iter(slews)):
        fail(f"{path} has no figures at an ideal edge (0 ps), from which the model's checks were taken")
    return found


# VIEWS
# write_timing_model's clock-to-output tables are indexed by the total capacitance on the output's
# net, which a top counts as its own load plus the output pin's capacitance (the wire inside the
# block, up to 27 fF at scan_out), and they follow only the load curve of the cell that drives the
# output: the resistance of the wire from that cell to the pin adds nothing under the top's load.
# Both views take each clocked output arc's four tables (cell_rise, cell_fall and the two
# transitions) from the figures measured at the pin on the layout under each external load, indexed
# at that load plus the pin's capacitance, the late (max) view from the late figures and the early
# (min) view from the early ones. The early transition is the least that reaches the pin, which at
# a large load may exceed the late one by a fraction of a ps. A combinational arc to an output
# would need the same and stops the script.
#
# Each input's setup and hold check is one figure in the model, taken with an ideal edge at the pin
# and from its own bound. Both views turn it into a table over the transition at the pin
# (constrained_pin_transition): the model's figure, plus how much the slack of that check and edge
# at the pin falls from the ideal edge to each transition measured on the layout. The clock tree
# paths stay as the model wrote them.


def values_line(line, path, line_number):
    inner = re.fullmatch(r'(\s*)values\("([^"]*)"\);?', line)
    if not inner:
        fail(f"{path}:{line_number}: unparsed table '{line.strip()}'")
    try:
        return inner.group(1), [float(value) for value in inner.group(2).split(",")]
    except ValueError:
        fail(f"{path}:{line_number}: unparsed values '{line.strip()}'")


def interpolate(index, values, point):
    """The model's figure at a total load, linear between its two nearest loads."""
    if len(index) == 1:
        return values[0]
    for number in range(len(index) - 1):
        if point <= index[number + 1] or number == len(index) - 2:
            low, high = index[number], index[number + 1]
            return values[number] + (values[number + 1] - values[number]) * (point - low) / (high - low)


def figures(text):
    return ",".join(f"{value:.5f}" for value in text)


def main():
    if len(sys.argv) != 6:
        raise SystemExit(USAGE)
    model_path, arrivals_path, inputs_path, max_path, min_path = sys.argv[1:]
    ports = arrivals(arrivals_path)
    loads = sorted(next(iter(ports.values())))
    checked = inputs(inputs_path)
    slews = sorted(next(iter(checked.values())))
    try:
        with open(model_path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fail(f"{model_path} cannot be read ({error.strerror})")

    written = {"max": [], "min": []}
    renamed = False
    pin = direction = kind = table = index = capacitance = None
    arcs = {}
    replaced = 0
    growth = []
    spread = []
    templated = False
    checks = 0
    changes = {"setup": [], "hold": []}
    for line_number, line in enumerate(lines, 1):
        text = line.strip()
        out = {"max": line, "min": line}
        match = re.match(r"library\s*\((\w+)_max\)\s*\{", text)
        if match and not renamed:
            out["min"] = line.replace(f"{match.group(1)}_max", f"{match.group(1)}_min", 1)
            renamed = True
        if re.match(r"cell\s*\(", text) and not templated:
            indent = line[:len(line) - len(line.lstrip())]
            template = [f"{indent}lu_table_template({TEMPLATE}) {{", f"{indent}  variable_1 : constrained_pin_transition;",
                        f'{indent}  index_1("{figures(slews)}");', f"{indent}}}"]
            for bound in out:
                out[bound] = "\n".join(template + [line])
            templated = True
        match = re.match(r'pin\("?([^")]+)"?\)\s*\{', text)
        if match:
            pin, direction, kind, table, capacitance = match.group(1), None, None, None, None
        match = re.match(r"direction\s*:\s*(\w+)\s*;", text)
        if match and pin:
            direction = match.group(1)
        match = re.match(r"capacitance\s*:\s*(-?\d+(?:\.\d+)?)\s*;", text)
        if match and pin and kind is None:
            capacitance = float(match.group(1))
        if text.startswith("timing()") or text.startswith("timing ()"):
            kind = table = None
        match = re.match(r"timing_type\s*:\s*(\w+)\s*;", text)
        if match:
            kind = match.group(1)
            if direction == "output":
                if kind == "combinational":
                    fail(f"{model_path}:{line_number}: combinational arc to {pin} has no measured figures")
                if kind in ("rising_edge", "falling_edge"):
                    arcs[pin] = arcs.get(pin, 0) + 1
                    if arcs[pin] > 1:
                        fail(f"{model_path}:{line_number}: {pin} has more than one clocked arc")
                    if capacitance is None:
                        fail(f"{model_path}:{line_number}: {pin} has no capacitance ahead of its clocked arc")
                    if pin not in ports:
                        fail(f"{model_path}:{line_number}: no arrivals for {pin}")
        match = re.match(r"(\w+)\s*\(", text)
        if match and match.group(1) in (*TABLES, "rise_constraint", "fall_constraint"):
            table, index = match.group(1), None
        check = direction == "input" and kind in CHECKS and table in ("rise_constraint", "fall_constraint")
        if check and re.match(r"\w+\s*\(", text) and not text.startswith("values("):
            if not re.fullmatch(r"\w+\s*\(\s*scalar\s*\)\s*\{", text):
                fail(f"{model_path}:{line_number}: {pin} {kind} {table} is not one figure")
            for bound in out:
                out[bound] = line.replace("scalar", TEMPLATE, 1)
        if check and text.startswith("values("):
            indent, model = values_line(line, model_path, line_number)
            if len(model) != 1:
                fail(f"{model_path}:{line_number}: {pin} {kind} {table} has {len(model)} values for one")
            if pin not in checked:
                fail(f"{model_path}:{line_number}: no input slack for {pin}")
            key = (CHECKS[kind], "rise" if table == "rise_constraint" else "fall")
            ideal = checked[pin][0.0][key]
            if ideal is None:
                fail(f"{model_path}:{line_number}: {pin} has a {kind} check but no {key[1]} {key[0]} slack")
            table_values = []
            for slew in slews:
                slack = checked[pin][slew][key]
                if slack is None:
                    fail(f"{model_path}:{line_number}: {pin} has no {key[1]} {key[0]} slack at {slew:g} ps")
                table_values.append(model[0] + ideal - slack)
                changes[key[0]].append((ideal - slack, pin, key[1], slew))
            for bound in out:
                out[bound] = (indent + 'index_1("' + figures(slews) + '");\n' + indent + 'values("'
                              + figures(table_values) + '");')
            checks += 1
            table = None
        clocked = direction == "output" and kind in ("rising_edge", "falling_edge") and table in TABLES
        if clocked and text.startswith("index_1("):
            found = re.fullmatch(r'(\s*)index_1\("([^"]*)"\);?', line)
            try:
                index = [float(value) for value in found.group(2).split(",")]
            except (AttributeError, ValueError):
                fail(f"{model_path}:{line_number}: unparsed index '{text}'")
            if index != sorted(index) or len(set(index)) != len(index):
                fail(f"{model_path}:{line_number}: {pin} {table} index is not rising")
            for bound in out:
                out[bound] = found.group(1) + 'index_1("' + figures(load + capacitance for load in loads) + '");'
        if clocked and text.startswith("values("):
            if index is None:
                fail(f"{model_path}:{line_number}: {pin} {table} has values but no index")
            indent, model = values_line(line, model_path, line_number)
            if len(model) != len(index):
                fail(f"{model_path}:{line_number}: {pin} {table} has {len(model)} values for {len(index)} loads")
            quantity, edge = TABLES[table]
            late, early = [], []
            for load in loads:
                pair = ports[pin][load][(quantity, edge)]
                if None in pair:
                    fail(f"{model_path}:{line_number}: {pin} has a clocked arc but no {edge} {quantity} at {load} fF")
                if quantity == "arrival":
                    if pair[1] > pair[0]:
                        fail(f"{model_path}:{line_number}: {pin} {edge} arrives at {load} fF later early"
                             f" ({pair[1]}) than late ({pair[0]})")
                    total = load + capacitance
                    if index[0] <= total <= index[-1]:
                        figure = interpolate(index, model, total)
                        if pair[0] < figure - ROUNDING_PS:
                            fail(f"{model_path}:{line_number}: {pin} {edge} arrives at {load} fF at {pair[0]} ps,"
                                 f" below the model's {figure:.3f} ps at {total:g} fF by more than {ROUNDING_PS} ps")
                        growth.append((pair[0] - figure, pin, edge, load))
                    spread.append((pair[0] - pair[1], pin, edge, load))
                late.append(pair[0])
                early.append(pair[1])
            out["max"] = indent + 'values("' + figures(late) + '");'
            out["min"] = indent + 'values("' + figures(early) + '");'
            replaced += 1
            table = index = None
        for bound in written:
            written[bound].append(out[bound])

    if not renamed:
        fail(f"{model_path} has no library group named *_max")
    if not arcs:
        fail(f"{model_path} has no clocked output arc")
    if replaced != 4 * len(arcs):
        fail(f"replaced {replaced} tables for {len(arcs)} clocked output arcs, not four each")
    if not growth:
        fail("no measured load falls inside the model's tables")
    if not templated or not checks:
        fail(f"{model_path} has no input check to turn into a table")
    for bound, path in (("max", max_path), ("min", min_path)):
        with open(path, "w") as handle:
            handle.write("\n".join(written[bound]) + "\n")
    growth.sort()
    spread.sort()
    print(f"views_tables: {max_path} and {min_path} written, {len(arcs)} clocked outputs measured at {len(loads)}"
          f" loads from {loads[0]:g} to {loads[-1]:g} fF")
    print(f"views_tables: {checks} input checks at {len(slews)} transitions from {slews[0]:g} to {slews[-1]:g} ps")
    for name, found in (("late arrival above the model's own at the same total load", growth),
                        ("early arrival below the late one", spread),
                        ("setup check above the ideal edge's", sorted(changes["setup"])),
                        ("hold check above the ideal edge's", sorted(changes["hold"]))):
        if not found:
            fail(f"no figures for the {name.split()[0]} summary")
        worst = found[-1]
        unit = "ps" if "check" in name else "fF"
        print(f"views_tables: {name}: {found[0][0]:.1f} to {worst[0]:.1f} ps (most {worst[1]} {worst[2]}"
              f" at {worst[3]:g} {unit})")


if __name__ == "__main__":
    main()
