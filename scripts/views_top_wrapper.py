import re
import sys

USAGE = "usage: views_top_wrapper.py NETLIST MODULE TOP OUTPUT"


# PORTS
# The header ends at the first declaration that is not a port, so the 12 MB of cells below it are
# never read.


def ports(path, module):
    names = None
    widths = {}
    header = ""
    with open(path) as handle:
        for line in handle:
            text = line.split("//")[0].strip()
            if names is None:
                if not re.match(rf"module\s+{re.escape(module)}\b", text) and not header:
                    continue
                header += " " + text
                if ";" in text:
                    inside = re.search(r"\((.*)\)\s*;", header)
                    if not inside:
                        raise SystemExit(f"views_top_wrapper: unparsed header of {module} in {path}")
                    names = [name.strip() for name in inside.group(1).split(",") if name.strip()]
                continue
            match = re.match(r"(input|output|inout)\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.+);$", text)
            if match:
                for name in match.group(5).split(","):
                    widths[name.strip()] = (match.group(1), match.group(2) or "")
                continue
            if text and not text.startswith("endmodule"):
                break
    if names is None:
        raise SystemExit(f"views_top_wrapper: module {module} not found in {path}")
    missing = [name for name in names if name not in widths]
    if missing or not names:
        raise SystemExit(f"views_top_wrapper: ports without a declaration in {path}: {missing[:5]}")
    return [(name, *widths[name]) for name in names]


# WRAPPER


def main():
    if len(sys.argv) != 5:
        raise SystemExit(USAGE)
    netlist, module, top, output = sys.argv[1:]
    found = ports(netlist, module)
    lines = [f"module {top} ({', '.join(name for name, _, _ in found)});"]
    for name, direction, bits in found:
        lines.append(f"  {direction} {bits + ' ' if bits else ''}{name};")
    lines.append("")
    lines.append(f"  {module} block (")
    connections = [f"    .{name}({name})" for name, _, _ in found]
    lines.append(",\n".join(connections))
    lines.append("  );")
    lines.append("endmodule")
    with open(output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    bits = 0
    for _, _, width in found:
        ends = [int(end) for end in re.findall(r"\d+", width)] or [0, 0]
        bits += abs(ends[0] - ends[1]) + 1
    print(f"views_top_wrapper: {top} with {len(found)} ports ({bits} bits) written to {output}")


if __name__ == "__main__":
    main()
