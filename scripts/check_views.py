import re
import sys

USAGE = "usage: check_views.py SLOW_LIB FAST_LIB"
DELAY_TYPES = {"rising_edge", "falling_edge", "combinational", "min_clock_tree_path", "max_clock_tree_path"}


# PARSING
# write_timing_model puts one pin group after another, each timing group with its related pin and
# type ahead of its tables, so a line scan is enough. The first value of cell_rise and cell_fall
# (the smallest load) stands for the arc.


def arcs(path):
    found = {}
    pin = related = kind = None
    table = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            match = re.match(r'pin\("?([^")]+)"?\)\s*\{', text)
            if match:
                pin, related, kind = match.group(1), None, None
                continue
            if text.startswith("timing()") or text.startswith("timing ()"):
                related = kind = None
                continue
            match = re.match(r'related_pin\s*:\s*"?([^";]+)"?\s*;', text)
            if match:
                related = match.group(1)
                continue
            match = re.match(r"timing_type\s*:\s*(\w+)\s*;", text)
            if match:
                kind = match.group(1)
                continue
            match = re.match(r"(cell_rise|cell_fall)\s*\(", text)
            if match:
                table = match.group(1)
                continue
            if table and text.startswith("values("):
                numbers = re.findall(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?", text[len("values("):])
                if not numbers:
                    raise SystemExit(f"check_views: {path}:{number}: unparsed values line")
                if kind in DELAY_TYPES:
                    if kind.endswith("clock_tree_path"):
                        related = related or "tree"
                    if pin is None or related is None:
                        raise SystemExit(f"check_views: {path}:{number}: a table outside a pin's timing group")
                    found[(pin, related, kind, table)] = float(numbers[0])
                table = None
    return found


# COMPARISON
# Every delay of the fast view must be shorter than the same arc of the slow one. A fast view that
# was written with the slow corner loaded as well carries the slow delays, which would hide hold
# misses at the top.


def main():
    if len(sys.argv) != 3:
        raise SystemExit(USAGE)
    slow = arcs(sys.argv[1])
    fast = arcs(sys.argv[2])
    if not slow or not fast:
        print("FAIL views: no delay arcs read")
        sys.exit(1)
    if set(slow) != set(fast):
        missing = sorted(set(slow) ^ set(fast))[:5]
        print(f"FAIL views: the two views have different arcs, for example {missing}")
        sys.exit(1)

    failures = [key for key in slow if fast[key] >= slow[key]]
    ratios = sorted(fast[key] / slow[key] for key in slow if slow[key] > 0)
    print(f"check_views: {len(slow)} delay arcs, fast over slow from {ratios[0]:.3f} to {ratios[-1]:.3f}")
    for pin, related, kind, table in sorted(failures)[:10]:
        key = (pin, related, kind, table)
        print(f"  {pin} from {related} ({kind}, {table}): fast {fast[key]:.1f} ps, slow {slow[key]:.1f} ps")
    if failures:
        print(f"FAIL views: {len(failures)} arcs of the fast view are not shorter than the slow view's")
        sys.exit(1)
    print("check_views: pass")


if __name__ == "__main__":
    main()
