#!/usr/bin/env python3
import argparse
import hashlib
import operator
import re
import sys

COMPARISONS = {"<=": operator.le, ">=": operator.ge, "==": operator.eq}
FIGURE_LINE = re.compile(r"FIGURE ([a-z_]+) (-?[0-9]+(?:\.[0-9]+)?)")
BENCH_LINE = re.compile(r"BENCH (PASS|FAIL(?::.*)?)")


def read_log(path):
    figures = {}
    verdicts = []
    faults = []
    try:
        with open(path, errors="replace") as file:
            lines = file.read().splitlines()
    except OSError as error:
        return figures, verdicts, [f"cannot read {path}: {error.strerror}"]

    for number, line in enumerate(lines, start=1):
        text = line.strip()
        if text.startswith("FIGURE"):
            match = FIGURE_LINE.fullmatch(text)
            if match is None:
                faults.append(f"{path}:{number}: unparsed figure line '{text}'")
                continue
            name, value = match.group(1), float(match.group(2))
            if name in figures:
                faults.append(f"{path}:{number}: {name} printed twice")
                continue
            figures[name] = value
        elif text.startswith("BENCH"):
            match = BENCH_LINE.fullmatch(text)
            if match is None:
                faults.append(f"{path}:{number}: unparsed bench line '{text}'")
                continue
            verdicts.append(text)
    return figures, verdicts, faults


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def value_text(value):
    return f"{value:g}" if value is not None else "missing"


def main():
    parser = argparse.ArgumentParser(description="latency figures of the top-level testbench on a netlist")
    parser.add_argument("--run", nargs=3, action="append", required=True, metavar=("NAME", "LOG", "FIGURES"),
                        help="a run, its log and the comma-separated figures that it must print")
    parser.add_argument("--limit", nargs=3, action="append", required=True, metavar=("FIGURE", "OPERATOR", "VALUE"),
                        help="a limit, with the operator <=, >= or ==")
    parser.add_argument("--netlist", action="append", default=[], help="netlist that the runs simulated")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    limits = {}
    for name, comparison, value in arguments.limit:
        if comparison not in COMPARISONS:
            parser.error(f"unknown operator {comparison} for {name}")
        limits[name] = (comparison, float(value))

    runs = []
    for run, log, required in arguments.run:
        required = [name for name in required.split(",") if name]
        for name in required:
            if name not in limits:
                parser.error(f"run {run} asks for {name}, which has no limit")
        runs.append((run, log, required))

    lines = [f"{'run':<10} {'figure':<22} {'value':>8}   {'limit':<8} result"]
    failures = []
    for run, log, required in runs:
        figures, verdicts, faults = read_log(log)
        failures.extend(faults)

        names = required + sorted(name for name in figures if name not in required)
        for name in names:
            value = figures.get(name)
            if name not in limits:
                lines.append(f"{run:<10} {name:<22} {value_text(value):>8}   {'':<8} not judged")
                continue
            comparison, bound = limits[name]
            limit = f"{comparison} {bound:g}"
            if value is None:
                result = "FAIL, not printed"
                failures.append(f"{run}: {name} not printed in {log}")
            elif COMPARISONS[comparison](value, bound):
                result = "pass"
            else:
                result = "FAIL"
                failures.append(f"{run}: {name} {value:g}, limit {limit}")
            lines.append(f"{run:<10} {name:<22} {value_text(value):>8}   {limit:<8} {result}")

        verdict = verdicts[-1] if verdicts else "no bench line"
        if verdict != "BENCH PASS":
            failures.append(f"{run}: last bench line is '{verdict}'")
        lines.append(f"{run:<10} {'bench':<22} {verdict}")

    lines.append("")
    for run, log, required in runs:
        lines.append(f"log {run}: {log}")
    for path in arguments.netlist:
        try:
            lines.append(f"netlist {path} sha256 {sha256(path)}")
        except OSError as error:
            failures.append(f"cannot read netlist {path}: {error.strerror}")
    lines.append("")
    if failures:
        lines.extend(f"FAIL {failure}" for failure in failures)
        lines.append("result FAIL")
    else:
        lines.append("result PASS")

    with open(arguments.report, "w") as file:
        file.write("Latency figures of the top-level testbench\n\n" + "\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
