#!/usr/bin/env python3
"""Idle standard-cell power over full-load standard-cell power, from two power runs."""
import argparse
import json
import sys


def cell_power(path):
    with open(path) as handle:
        report = json.load(handle)
    figures = report.get("figures", {})
    power_check = report.get("checks", {}).get("power")
    if power_check is None or power_check.get("status") != "pass":
        raise ValueError(f"{path}: the power check did not pass")
    for key in ("power_mw", "macro_power_mw", "workload_ns"):
        if key not in figures:
            raise ValueError(f"{path}: figure {key} missing")
    return figures["power_mw"] - figures["macro_power_mw"], figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--load", required=True)
    parser.add_argument("--idle", required=True)
    parser.add_argument("--limit", type=float, default=0.15)
    args = parser.parse_args()

    try:
        load, _ = cell_power(args.load)
        idle, _ = cell_power(args.idle)
    except (OSError, ValueError, json.JSONDecodeError) as error:
        print(f"idle-power: FAIL: {error}")
        return 1
    if load <= 0.0:
        print(f"idle-power: FAIL: full-load cell power {load:.3f} mW is not positive")
        return 1

    ratio = idle / load
    verdict = "PASS" if ratio <= args.limit else "FAIL"
    print(f"idle-power: cell power {idle:.3f} mW idle, {load:.3f} mW at full load, "
          f"ratio {100 * ratio:.1f}% (limit {100 * args.limit:.0f}%): {verdict}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
