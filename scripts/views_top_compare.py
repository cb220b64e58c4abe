import re
import statistics
import sys

USAGE = "usage: views_top_compare.py CORNER FLAT_SLACKS MODEL_SLACKS [INPUT_BOUND_PS]"

# BOUND
# An input's setup and hold checks in the view are the flat margins themselves, taken at the same
# ideal input edge, so they should agree to the rounding of the Liberty file. An output's
# clock-to-output tables, late and early, were measured at the pin on the layout under each load of
# the table, the wire to the pin included, so they differ from flat timing only by the
# interpolation between two loads of the table. The bound is the same on both sides.
#
# With a driving cell on the inputs, each input's check follows the transition at the pin, measured
# on the layout with an ideal ramp there. The top computes that transition and the driver's delay
# with the pin's whole capacitance as one lump, where flat timing sees the wire's resistance shield
# part of it, so an input may differ by more: the sessions with the driver give a bound of their
# own for the inputs.
BOUND_PS = 1.0

KINDS = ("setup", "hold", "late_hold", "wire")


def fail(message):
    print(f"FAIL views_top: {message}")
    sys.exit(1)


# PARSING
# One line a port: name, direction, then the worst setup slack, the worst hold slack, the hold
# slack of the late arrival and the growth of the output's wire under the top's load, in ps, or
# 'none' where there is no path. A session writes the last line, 'end COUNT', only once it has
# finished.


def slacks(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fail(f"{path} cannot be read ({error.strerror})")
    if not lines:
        fail(f"{path} is empty")
    found = {}
    ended = None
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if len(fields) == 2 and fields[0] == "end" and fields[1].isdigit() and ended is None:
            ended = int(fields[1])
            continue
        if ended is not None or len(fields) != 6 or fields[1] not in ("input", "output"):
            fail(f"{path}:{number}: unparsed line '{line}'")
        values = []
        for field in fields[2:]:
            if field == "none":
                values.append(None)
            elif re.fullmatch(r"-?\d+(\.\d+)?", field):
                values.append(float(field))
            else:
                fail(f"{path}:{number}: unparsed slack '{field}'")
        if fields[0] in found:
            fail(f"{path}:{number}: {fields[0]} is listed twice")
        found[fields[0]] = (fields[1], dict(zip(KINDS, values)))
    if ended is None:
        fail(f"{path} has no end line, so its session did not finish")
    if ended != len(found) or not found:
        fail(f"{path} ends with {ended} ports but lists {len(found)}")
    return found


# DISTRIBUTION
# The six engines' ports share a class.


def port_class(name, direction):
    bus = re.sub(r"\[\d+\]$", "", re.sub(r"^eng\d_", "eng*_", name))
    return f"{bus} {direction}"


def summary(values):
    if not values:
        return f"{'-':>8s} {'-':>8s} {'-':>8s}"
    ordered = sorted(values)
    return f"{ordered[0]:8.2f} {statistics.median(ordered):8.2f} {ordered[-1]:8.2f}"


def main():
    if len(sys.argv) not in (4, 5):
        raise SystemExit(USAGE)
    corner, flat_path, model_path = sys.argv[1:4]
    input_bound = BOUND_PS
    if len(sys.argv) == 5:
        try:
            input_bound = float(sys.argv[4])
        except ValueError:
            raise SystemExit(USAGE)
    flat = slacks(flat_path)
    model = slacks(model_path)

    # COMPARISON
    # Setup and hold are compared slack for slack, the hold through the early view. How much
    # earlier the early arrival comes at an output than the late one is printed as the spread,
    # which is the hold that a top would miss with the late view alone. The growth of each output's
    # wire under the top's load is printed too: a view whose tables follow only the driving cell's
    # load curve reads the output early by that much.
    failures = []
    for name in sorted(set(flat) ^ set(model)):
        side = flat if name in flat else model
        failures.append((port_class(name, side[name][0]),
                         f"listed in the {'flat' if name in flat else 'model'} slacks only", name))
    differences = {"setup": {}, "hold": {}}
    spreads = {}
    wires = {}
    for name in sorted(set(flat) & set(model)):
        direction, flat_slack = flat[name]
        if model[name][0] != direction:
            failures.append((port_class(name, direction), f"an {model[name][0]} in the model", name))
            continue
        model_slack = model[name][1]
        for kind, reference in (("setup", "setup"), ("hold", "hold")):
            if (flat_slack[kind] is None) != (model_slack[kind] is None):
                side = "flat timing" if flat_slack[kind] is not None else "the model"
                failures.append((port_class(name, direction), f"{kind} path in {side} only", name))
            elif flat_slack[kind] is not None:
                differences[kind][name] = model_slack[kind] - flat_slack[reference]
        if direction == "output" and flat_slack["hold"] is not None:
            spreads[name] = flat_slack["late_hold"] - flat_slack["hold"]
            wires[name] = max(flat_slack["wire"] or 0.0, 0.0)

    print(f"views_top {corner}: {len(flat)} ports; model minus flat slack, the spread and the wire"
          " in ps (min, median, max)")
    print(f"{'class':22s} {'ports':>5s}   {'setup':^26s}   {'hold':^26s}   {'spread':^26s}   {'wire':^26s}")
    classes = {}
    for name in flat:
        classes.setdefault(port_class(name, flat[name][0]), []).append(name)
    for group, names in [("all", sorted(flat))] + sorted(classes.items()):
        columns = [[table[name] for name in names if name in table]
                   for table in (differences["setup"], differences["hold"], spreads, wires)]
        print(f"{group:22s} {len(names):5d}   " + "   ".join(summary(column) for column in columns))
    untimed = [name for name in flat if flat[name][1]["setup"] is None and flat[name][1]["hold"] is None]
    print(f"ports with no timed path: {len(untimed)}")

    worst = sorted(((abs(difference), kind, name, difference) for kind in differences
                    for name, difference in differences[kind].items()), reverse=True)[:10]
    print("largest differences:")
    for _, kind, name, difference in worst:
        print(f"  {kind:5s} {name:22s} flat {flat[name][1][kind]:9.3f} model {model[name][1][kind]:9.3f}"
              f" difference {difference:8.3f}")

    for kind in differences:
        for name, difference in sorted(differences[kind].items()):
            bound = input_bound if flat[name][0] == "input" else BOUND_PS
            low, high = -bound, bound
            if not low <= difference <= high:
                failures.append((port_class(name, flat[name][0]), kind, name, difference, low, high))

    # One line for each class and check, with its worst port.
    groups = {}
    for failure in failures:
        groups.setdefault(failure[:2], []).append(failure)
    for (group, kind), members in sorted(groups.items()):
        if kind in differences:
            _, _, name, difference, low, high = max(members, key=lambda member: abs(member[3]))
            print(f"FAIL views_top: {corner} {group} {kind}: {len(members)} of {len(classes[group])} ports outside"
                  f" the bound, worst {name} by {difference:.3f} ps against {low:.1f} to {high:.1f} ps")
        else:
            print(f"FAIL views_top: {corner} {group} {kind}: {len(members)} of {len(classes.get(group, []))} ports,"
                  f" first {members[0][2]}")
    if failures:
        sys.exit(1)
    if input_bound == BOUND_PS:
        print(f"views_top {corner}: every port within {BOUND_PS} ps of flat timing")
    else:
        print(f"views_top {corner}: every output within {BOUND_PS} ps and every input within {input_bound} ps of"
              " flat timing")


if __name__ == "__main__":
    main()
