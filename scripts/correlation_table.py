#!/usr/bin/env python3
import argparse
import json
import re
import sys

import numpy as np

VIEWS = {
    "signoff_spef": ("sign-off's parasitics", True),
    "extracted": ("flow extraction", True),
    "extracted_main_engine": ("flow extraction, main engine", False),
    "placement_platform": ("placement, platform RC", False),
    "placement_fitted": ("placement, fitted RC", False),
    "global_routing_platform": ("global routes, platform RC", False),
    "global_routing_fitted": ("global routes, fitted RC", False),
}
NEAR = 0.2
LINE = re.compile(r"correlation (\S+) period (\S+): setup (\S+) ns slow, hold (\S+) ns fast$")


def fail(message):
    sys.exit(f"correlation: {message}")


def read_signoff_hold(path):
    """Sign-off's hold slack by endpoint from its facts file: slack, min, hold or output hold, clock, ns, pin."""
    ends = {}
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "slack" and fields[1] == "min":
            if len(fields) < 6 or fields[2] not in ("hold", "output hold"):
                fail(f"{path}: hold line not understood: {line.strip()}")
            ends[fields[5]] = min(float(fields[4]), ends.get(fields[5], float("inf")))
    if not ends:
        fail(f"{path} holds no hold slack")
    return ends


def read_flow_hold(path):
    ends = {}
    for line in open(path):
        name, slack = line.split("\t")
        ends[name] = float(slack)
    if not ends:
        fail(f"{path} holds no endpoint")
    return ends


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", action="append", required=True, metavar="PERIOD=FOLDER")
    parser.add_argument("--flow", required=True, help="folder of the flow's logs and hold by endpoint")
    parser.add_argument("--setup-limit", type=float, default=0.05)
    parser.add_argument("--hold-limit", type=float, default=0.02)
    parser.add_argument("--allowance", type=float, default=0.01)
    arguments = parser.parse_args()

    signoff = {}
    signoff_ends = {}
    for entry in arguments.signoff:
        period, folder = entry.split("=", 1)
        figures = json.load(open(f"{folder}/report.json"))["figures"]
        if abs(figures["period_core_clk_ns"] - float(period)) > 1e-6:
            fail(f"{folder} was run at {figures['period_core_clk_ns']} ns, not at {period}")
        signoff[period] = (figures["setup_slack_func_slow_1p08V_125C_ns"], figures["hold_slack_func_fast_1p32V_m40C_ns"])
        signoff_ends[period] = read_signoff_hold(f"{folder}/timing/func/fast_1p32V_m40C/sta.tsv")

    flow = {}
    flow_ends = {}
    for view in VIEWS:
        for period in signoff:
            lines = [line.strip() for line in open(f"{arguments.flow}/{view}_{period}.log") if line.startswith("correlation ")]
            match = LINE.match(lines[0]) if len(lines) == 1 else None
            if not match or (match[1], match[2]) != (view, period):
                fail(f"{arguments.flow}/{view}_{period}.log: no single line of timing for {view} at {period} ns")
            flow[view, period] = float(match[3]), float(match[4])
            flow_ends[view, period] = read_flow_hold(f"{arguments.flow}/{view}_{period}.hold")

    # TABLE
    print(f"{'view':28} {'period':>6} {'setup':>8} {'off':>7} {'hold':>8} {'off':>7}")
    missed = []
    ends = []
    for period, (setup, hold) in signoff.items():
        print(f"{'sign-off':28} {period:>6} {setup:8.3f} {'':>7} {hold:8.3f}")
        for view, (label, routed) in VIEWS.items():
            flow_setup, flow_hold = flow[view, period]
            print(f"{label:28} {period:>6} {flow_setup:8.3f} {flow_setup - setup:+7.3f} {flow_hold:8.3f} {flow_hold - hold:+7.3f}")
            if routed and (abs(flow_setup - setup) > arguments.setup_limit or abs(flow_hold - hold) > arguments.hold_limit):
                missed.append(f"{label} at {period} ns")
            if not view.endswith("_platform"):
                ends.append((view, period))

    # HOLD MARGIN
    # Repair on a view must pad hold by as much as that view reads any endpoint better than sign-off, at the
    # worst slack and at each endpoint within the near limit of a miss at sign-off. An endpoint that the flow
    # leaves out of its file reads at least half a nanosecond there, and counts at that.
    print(f"\nhold, flow less sign-off, at the endpoints under {NEAR} ns at sign-off")
    print(f"{'view':28} {'period':>6} {'ends':>6} {'median':>7} {'99%':>7} {'most':>7} {'margin':>7}  endpoint")
    margins = {}
    for view, period in ends:
        near = {name: slack for name, slack in signoff_ends[period].items() if slack < NEAR}
        offsets = sorted((flow_ends[view, period].get(name, 0.5) - slack, name) for name, slack in near.items())
        values = np.array([offset for offset, _ in offsets])
        margin = max(values[-1], flow[view, period][1] - signoff[period][1], 0.0) + arguments.allowance
        margins[view] = max(margin, margins.get(view, 0.0))
        print(f"{VIEWS[view][0]:28} {period:>6} {len(values):6d} {np.median(values):+7.3f} "
              f"{np.percentile(values, 99):+7.3f} {values[-1]:+7.3f} {margin:7.3f}  {offsets[-1][1]}")
    print("\nhold margin for repair, with " + f"{arguments.allowance:.3f} ns allowed: "
          + ", ".join(f"{margin:.3f} ns on {VIEWS[view][0]}" for view, margin in margins.items()))

    if missed:
        fail(f"routed slack off sign-off's by more than {arguments.setup_limit} ns setup or {arguments.hold_limit} ns "
             f"hold: {', '.join(missed)}")
    print("correlation PASS: routed slack within the limits at every period")


if __name__ == "__main__":
    main()
