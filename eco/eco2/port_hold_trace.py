"""Compare the port hold traces of ECO 2 and its base (eco/eco2/port_hold_trace.tcl).

Reads each layout's arrival table and hold path report and prints: how far the clock
arrivals at the registers moved, the register that each layout's input budget counts from
(the last clock pin ahead of 'input external delay' in the path), that register's arrival in
both layouts, and the slack of each path. With --signoff, it reads the same from the hold
reports of the two sign-off runs (the first path of each) and gives the trace's arrivals of
their registers too. Fails on a missing or unparsed file, on tables with different
registers, and on a report without a port path.
"""
import argparse
import re
import sys


def fail(message):
    print(f"port-hold-trace: FAIL {message}")
    sys.exit(1)


def read_arrivals(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"{path}: {error}")
    if not lines or lines[0] != "pin\tearly_ps\tlate_ps":
        fail(f"{path}: no header")
    arrivals = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            arrivals[fields[0]] = (float(fields[1]), float(fields[2]))
        except (IndexError, ValueError):
            fail(f"{path}:{number}: unparsed line")
    if not arrivals:
        fail(f"{path}: no register")
    return arrivals


def read_path(path, scale=1.0):
    """Reference clock pin, its arrival (ps), and the slack (ps) of the first path in the report.

    The sign-off reports are in ns with a Cap and Slew column; the trace's are in ps."""
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"{path}: {error}")
    reference = None
    slack = None
    for line in text.splitlines():
        match = re.search(r"\s([-\d.]+)\s+\^ (\S+/CLK) \(", line)
        if match and slack is None and reference is None:
            last_clock_pin = (match.group(2), float(match.group(1)))
        if "input external delay" in line and reference is None:
            if "last_clock_pin" not in locals():
                fail(f"{path}: no clock pin ahead of the input delay")
            reference = last_clock_pin
        match = re.match(r"\s+([-\d.]+)\s+slack \((MET|VIOLATED)\)", line)
        if match and slack is None:
            slack = float(match.group(1))
    if reference is None or slack is None:
        fail(f"{path}: no port path with an input delay and a slack")
    return (reference[0], reference[1] * scale), slack * scale


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", nargs=2, metavar=("ARRIVALS", "PATHS"), required=True)
    parser.add_argument("--eco", nargs=2, metavar=("ARRIVALS", "PATHS"), required=True)
    parser.add_argument("--signoff", nargs=2, metavar=("BASE_HOLD_RPT", "ECO_HOLD_RPT"))
    args = parser.parse_args()
    base = read_arrivals(args.base[0])
    eco = read_arrivals(args.eco[0])
    if set(base) != set(eco):
        fail(f"the layouts have different registers ({len(set(base) ^ set(eco))} differ)")
    early = max(abs(eco[pin][0] - base[pin][0]) for pin in base)
    late = max(abs(eco[pin][1] - base[pin][1]) for pin in base)
    print(f"port-hold-trace: {len(base)} register clock pins; arrivals moved by at most "
          f"{early:.2f} ps early and {late:.2f} ps late")
    sources = [("trace", args.base[1], args.eco[1], 1.0)]
    if args.signoff:
        sources.append(("sign-off", *args.signoff, 1000.0))
    for source, base_report, eco_report, scale in sources:
        (base_pin, base_at), base_slack = read_path(base_report, scale)
        (eco_pin, eco_at), eco_slack = read_path(eco_report, scale)
        for name, pin, at, slack in (("base", base_pin, base_at, base_slack), ("eco", eco_pin, eco_at, eco_slack)):
            if pin not in base:
                fail(f"{source} {name} reference {pin} is not a core_clk register")
            print(f"port-hold-trace: {source} {name}: budget counts from {pin} ({at:.2f} ps in the report), "
                  f"trace arrival {base[pin][0]:.2f} ps in the base and {eco[pin][0]:.2f} ps in ECO 2; "
                  f"slack {slack:.2f} ps")
        print(f"port-hold-trace: {source}: slack moved by {eco_slack - base_slack:+.2f} ps; the register that "
              f"the budget counts from moved by {eco_at - base_at:+.2f} ps")


if __name__ == "__main__":
    main()
