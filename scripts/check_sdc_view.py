import re
import sys

USAGE = "usage: check_sdc_view.py SDC MODE CORE_PERIOD_PS"

# The scan enable's value in each mode.
SCAN_EN = {"func": "0", "shift": "1"}


def fail(message):
    print(f"FAIL sdc_view: {message}")
    sys.exit(1)


# CHECKS
# The hand-off SDC of one mode must stand alone and keep what the mode specifies: both clocks at
# their periods, propagated, the scan enable held, the ports' drivers and loads, and the derates.


def main():
    if len(sys.argv) != 4:
        raise SystemExit(USAGE)
    path, mode, period = sys.argv[1], sys.argv[2], float(sys.argv[3])
    if mode not in SCAN_EN:
        fail(f"unknown mode {mode}")
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"{path} cannot be read ({error.strerror})")
    lines = text.splitlines()

    sourced = [line for line in lines if re.match(r"\s*source\s", line) or "sdc.tcl" in line]
    if sourced:
        fail(f"{path} sources another file: '{sourced[0].strip()}'")

    clocks = {}
    for line in lines:
        match = re.match(r"create_clock -name (\w+) -period ([\d.]+) ", line)
        if match:
            clocks[match.group(1)] = float(match.group(2))
    expected = {"clk_core": period if mode == "func" else 10000.0, "clk_reg": 10000.0}
    for clock, want in expected.items():
        if clock not in clocks:
            fail(f"{path} creates no clock {clock}")
        if abs(clocks[clock] - want) > 0.01:
            fail(f"{path} gives {clock} a period of {clocks[clock]} ps, not {want}")
        if not re.search(rf"^set_propagated_clock \[get_clocks {{{clock}}}\]", text, re.M):
            fail(f"{path} does not propagate {clock}")

    case = re.search(r"^set_case_analysis (\S+) \[get_ports {scan_en}\]", text, re.M)
    if not case or case.group(1) != SCAN_EN[mode]:
        fail(f"{path} does not hold scan_en at {SCAN_EN[mode]} in {mode}")

    counts = {}
    for command in ("set_driving_cell", "set_load", "set_timing_derate", "set_input_delay", "set_output_delay"):
        counts[command] = len(re.findall(rf"^{command} ", text, re.M))
        if counts[command] == 0:
            fail(f"{path} has no {command}")
    print(f"sdc_view: {path} stands alone, {mode} at {clocks['clk_core']:g} ps, "
          + ", ".join(f"{count} {command}" for command, count in counts.items()))


if __name__ == "__main__":
    main()
