#!/usr/bin/env python3
import json
import re
import sys
import tomllib
from pathlib import Path


def read_configuration(path, seen=()):
    if path in seen:
        raise ValueError(f"{path} includes itself")
    with open(path, "rb") as handle:
        table = tomllib.load(handle)
    merged = {}
    included = table.pop("include", [])
    for name in [included] if isinstance(included, str) else included:
        merge(merged, read_configuration(name, seen + (path,)))
    merge(merged, table)
    return merged


def merge(into, table):
    for key, value in table.items():
        if isinstance(value, dict) and isinstance(into.get(key), dict):
            merge(into[key], value)
        else:
            into[key] = value


# the workload is the run that [power] names, else the first run named *workload*
def workload_run(configuration, bench):
    named = configuration.get("power", {}).get("workload")
    runs = bench.get("plusargs", [])
    for run in runs:
        if named and named in run or not named and "workload" in run:
            return run
    return None


def check(path):
    configuration = read_configuration(path)
    design = json.loads(Path(configuration["design"]).read_text())
    bench = design["bench"]
    power = configuration.get("power", {})
    problems = []

    if workload_run(configuration, bench) is None:
        problems.append("no workload run in the bench's plusargs")

    sources = "\n".join(Path(name).read_text() for name in bench["files"])
    printed = set(re.findall(r'"FIGURE (\w+) ', sources))
    bounds = []
    for key in ("from_ns", "to_ns"):
        if key not in power:
            problems.append(f"power.{key} is not set, so power and IR average the whole run")
            continue
        value = power[key]
        if isinstance(value, str) and value not in printed:
            problems.append(f"power.{key} names {value}, which the bench does not print")
        bounds.append(value)

    if len(bounds) == 2 and all(isinstance(value, (int, float)) for value in bounds) and bounds[0] >= bounds[1]:
        problems.append(f"the window {bounds[0]} to {bounds[1]} ns is empty")

    window = " to ".join(str(value) for value in bounds)
    return problems, window


def main(paths):
    failed = False
    figures = []
    for path in paths:
        try:
            problems, window = check(path)
        except (OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
            problems, window = [f"cannot read: {error}"], "-"
        for problem in problems:
            print(f"  {path}: {problem}")
        failed |= bool(problems)
        figures.append(f"{path} {window or '-'}")
    verdict = "FAIL" if failed else "PASS"
    print(f"{verdict} power_window {', '.join(figures)}")
    return 1 if failed else 0


if __name__ == "__main__":
    if len(sys.argv) < 2:
        print("FAIL power_window - no configuration given")
        sys.exit(1)
    sys.exit(main(sys.argv[1:]))
