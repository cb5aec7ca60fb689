#!/usr/bin/env python3
"""Build and run one Murphi model with rumur, optionally with changed constants."""

import argparse
import pathlib
import re
import subprocess
import sys
import time

THREADS = 4


def set_constant(text, name, value):
    pattern = re.compile(rf"^(\s*{name}:\s*)[^;]+;", re.MULTILINE)
    text, count = pattern.subn(rf"\g<1>{value};", text)
    if count != 1:
        sys.exit(f"constant {name} not found exactly once")
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("model")
    parser.add_argument("name")
    parser.add_argument("--out", default="build/model")
    parser.add_argument("--set", action="append", default=[], metavar="CONST=VALUE")
    parser.add_argument("--deadlock", default="off", choices=["off", "stuck", "stuttering"])
    parser.add_argument("--expect", action="append", default=[], metavar="TEXT",
                        help="the run must fail with an error whose description contains TEXT"
                             " (any of them when given more than once)")
    args = parser.parse_args()

    folder = pathlib.Path(args.out) / args.name
    folder.mkdir(parents=True, exist_ok=True)
    text = pathlib.Path(args.model).read_text()
    for setting in args.set:
        name, value = setting.split("=", 1)
        text = set_constant(text, name, value)
    source = folder / f"{args.name}.m"
    source.write_text(text)

    checker_c = folder / f"{args.name}.c"
    checker = folder / args.name
    subprocess.run(["rumur", "--quiet", "--threads", str(THREADS),
                    "--deadlock-detection", args.deadlock,
                    "--output", str(checker_c), str(source)], check=True)
    subprocess.run(["cc", "-std=c11", "-O2", "-mcx16", "-o", str(checker),
                    str(checker_c), "-lpthread"], check=True)

    log_path = folder / f"{args.name}.log"
    start = time.monotonic()
    with open(log_path, "w") as log:
        result = subprocess.run([str(checker.resolve())], stdout=log, stderr=subprocess.STDOUT)
    seconds = time.monotonic() - start
    log_text = log_path.read_text()

    explored = re.search(r"(\d+) states, (\d+) rules fired", log_text)
    states, rules = (explored.group(1), explored.group(2)) if explored else ("?", "?")
    failure = (re.search(r"error trace for the error:\s*\n\s*(.+)", log_text)
               or re.search(r"^\s*(liveness property .+ violated)", log_text, re.MULTILINE))
    if failure:
        reason = failure.group(1).strip()
    elif "not hit" in log_text:
        reason = "; ".join(re.findall(r'cover "[^"]+" not hit', log_text))
    else:
        reason = ""

    if args.expect:
        passed = result.returncode != 0 and any(text in reason for text in args.expect)
    else:
        passed = result.returncode == 0 and "No error found" in log_text
    verdict = "PASS" if passed else "FAIL"
    print(f"{args.name}: {verdict}, {states} states, {rules} rules fired, {seconds:.0f} s"
          + (f", {reason}" if reason else ""))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
