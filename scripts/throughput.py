#!/usr/bin/env python3
# Workload throughput against its goal

import argparse
import json
import sys
import tomllib

FIGURE = "bench_throughput_pct"


def main():
    parser = argparse.ArgumentParser(description="throughput figure of a sign-off report against the goal")
    parser.add_argument("report", help="report.json of a sign-off run")
    parser.add_argument("limits", help="limits file that holds the goal")
    args = parser.parse_args()

    # Read the goal
    try:
        with open(args.limits, "rb") as text:
            limits = tomllib.load(text)
    except (OSError, tomllib.TOMLDecodeError) as error:
        print(f"throughput: FAIL {error}")
        return 1
    goals = [goal for goal in limits.get("goal", []) if goal.get("figure") == FIGURE and "min" in goal]
    if len(goals) != 1:
        print(f"throughput: FAIL {args.limits} has no single minimum for {FIGURE}")
        return 1
    minimum = float(goals[0]["min"])

    # Read the measured figure
    print(f"throughput: reading {args.report}")
    try:
        with open(args.report) as text:
            report = json.load(text)
    except (OSError, ValueError) as error:
        print(f"throughput: FAIL {error}")
        return 1
    value = report.get("figures", {}).get(FIGURE)
    if value is None:
        print(f"throughput: FAIL the report has no {FIGURE}; the workload run did not print it")
        return 1

    # Compare
    print(f"FIGURE {FIGURE} {float(value):.2f}")
    if float(value) < minimum:
        print(f"throughput: FAIL {float(value):.2f}% is below the goal of {minimum:g}%")
        return 1
    print(f"throughput: PASS {float(value):.2f}% reaches the goal of {minimum:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
