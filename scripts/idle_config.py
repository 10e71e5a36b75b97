#!/usr/bin/env python3
"""Idle-power copies of a sign-off configuration, and the comparison of their power figures."""
import argparse
import json
import re
import sys
import tomllib


def fail(message):
    print(f"IDLE POWER FAIL: {message}")
    sys.exit(1)


def write_copy(config, window, out):
    try:
        text = open(config).read()
        limits = tomllib.load(open(window, "rb"))
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(str(error))
    for key in ("from_ns", "to_ns", "period_ns"):
        if not isinstance(limits.get(key), (int, float)):
            fail(f"{window} has no number {key}")
    workload = re.compile(r'^workload = .*$', re.MULTILINE)
    if len(workload.findall(text)) != 1:
        fail(f"{config} has no single workload line")
    line = (f'workload = "+test=idle +period_ns={limits["period_ns"]}"\n'
            f'from_ns = {limits["from_ns"]}\n'
            f'to_ns = {limits["to_ns"]}')
    text = workload.sub(line, text)
    with open(out, "w") as handle:
        handle.write(text)
    print(f"{out}: idle run at {limits['period_ns']} ns, window {limits['from_ns']} to {limits['to_ns']} ns")


def power_of(report):
    try:
        data = json.load(open(report))
    except (OSError, json.JSONDecodeError) as error:
        fail(str(error))
    check = data.get("checks", {}).get("power", {})
    if check.get("status") != "pass":
        fail(f"{report}: the power check did not pass")
    figures = {key: entry.get("value") for key, entry in check.get("figures", {}).items()}
    if not isinstance(figures.get("power_mw"), (int, float)):
        fail(f"{report} has no power_mw")
    return figures["power_mw"], figures


def compare(reference, derived, max_ratio):
    reference_mw, reference_figures = power_of(reference)
    derived_mw, derived_figures = power_of(derived)
    print(f"{'figure':28s} {'reference':>10s} {'derived':>10s}")
    for key in sorted(reference_figures):
        if key.endswith("power_mw") and isinstance(reference_figures[key], (int, float)):
            derived_value = derived_figures.get(key)
            derived_value = float("nan") if derived_value is None else derived_value
            print(f"{key:28s} {reference_figures[key]:10.3f} {derived_value:10.3f}")
    ratio = derived_mw / reference_mw
    verdict = "PASS" if ratio <= max_ratio else "FAIL"
    print(f"IDLE POWER {verdict}: {derived_mw:.2f} mW against {reference_mw:.2f} mW, ratio {ratio:.3f} "
          f"(at most {max_ratio})")
    if verdict == "FAIL":
        sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config")
    parser.add_argument("--window")
    parser.add_argument("--out")
    parser.add_argument("--compare", nargs=2, metavar=("REFERENCE", "DERIVED"))
    parser.add_argument("--max-ratio", type=float, default=0.5)
    args = parser.parse_args()
    if args.compare:
        compare(*args.compare, args.max_ratio)
    elif args.config and args.window and args.out:
        write_copy(args.config, args.window, args.out)
    else:
        parser.error("give --config, --window and --out, or --compare")


if __name__ == "__main__":
    main()
