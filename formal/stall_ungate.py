import re
import sys

GATE = "\\ICGx1_ASAP7_75t_L"


# The gate is a latch and an AND, so a flop behind it loads exactly when the enable was high before
# the rising edge. Moving every such flop to an enable flop on the gate's own clock leaves one clock
# in the harness, which halves the steps of a proof. Any other load on a gated clock stops the run.
def main(source, target):
    lines = open(source).read().split("\n")

    # GATE CELLS
    gates = {}
    removed = set()
    index = 0
    while index < len(lines):
        line = lines[index]
        match = re.match(r"^(\s*)cell (\S+) (\S+)$", line)
        if match and match.group(2) == GATE:
            end = index
            ports = {}
            while lines[end].strip() != "end":
                port = re.match(r"^\s*connect \\(\w+) (.+)$", lines[end])
                if port:
                    ports[port.group(1)] = port.group(2)
                end += 1
            if ports.get("SE") != "1'0":
                sys.exit("clock gate %s has a live test enable" % match.group(3))
            gates[ports["GCLK"]] = (ports["CLK"], ports["ENA"])
            start = index
            while start > 0 and lines[start - 1].strip().startswith("attribute"):
                start -= 1
            removed.update(range(start, end + 1))
            index = end
        index += 1

    if not gates:
        sys.exit("no clock gate cells found")

    # Names that the wrappers give the same gated clock
    aliases = set()
    changed = True
    while changed:
        changed = False
        for number, line in enumerate(lines):
            alias = re.match(r"^  connect (\\\S+) (\\\S+)$", line)
            if alias and alias.group(2) in gates and alias.group(1) not in gates:
                gates[alias.group(1)] = gates[alias.group(2)]
                aliases.add(number)
                changed = True

    # FLOPS BEHIND THE GATES
    output = []
    converted = 0
    index = 0
    while index < len(lines):
        if index in removed or index in aliases:
            index += 1
            continue
        line = lines[index]
        match = re.match(r"^(\s*)cell \$dff (\S+)$", line)
        if match:
            end = index
            while lines[end].strip() != "end":
                end += 1
            body = lines[index:end + 1]
            clock = [re.match(r"^\s*connect \\CLK (.+)$", entry) for entry in body]
            clock = [found.group(1) for found in clock if found]
            if clock and clock[0] in gates:
                source_clock, enable = gates[clock[0]]
                indent = match.group(1)
                output.append("%scell $dffe %s" % (indent, match.group(2)))
                output.append("%s  parameter \\EN_POLARITY 1" % indent)
                for entry in body[1:-1]:
                    if re.match(r"^\s*connect \\CLK ", entry):
                        output.append("%s  connect \\CLK %s" % (indent, source_clock))
                        output.append("%s  connect \\EN %s" % (indent, enable))
                    else:
                        output.append(entry)
                output.append(body[-1])
                converted += 1
                index = end + 1
                continue
        output.append(line)
        index += 1

    # NO OTHER USE OF A GATED CLOCK
    text = "\n".join(output)
    for gated in gates:
        pattern = re.escape(gated) + r"(?![\w\[\].$\\])"
        users = [entry for entry in text.split("\n") if re.search(pattern, entry)
                 and not entry.strip().startswith("wire")]
        if users:
            sys.exit("gated clock %s has other loads: %s" % (gated, users[0].strip()))

    open(target, "w").write(text)
    print("stall_ungate: %d gates, %d flops moved to enables" % (len(gates), converted))


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
