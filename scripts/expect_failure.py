#!/usr/bin/env python3
"""Run a check on a bad input; succeed only if it exits non-zero and prints every expected line."""

import argparse
import subprocess
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--expect", required=True, help="file of expected messages, one a line")
    parser.add_argument("--log", required=True, help="where the check's output goes")
    parser.add_argument("command", nargs=argparse.REMAINDER, help="-- then the check's command line")
    arguments = parser.parse_args()
    command = arguments.command[1:] if arguments.command[:1] == ["--"] else arguments.command
    if not command:
        parser.error("no command given")

    expected = [line.strip() for line in Path(arguments.expect).read_text().splitlines()
                if line.strip() and not line.startswith("#")]
    if not expected:
        print(f"selftest FAIL: {arguments.expect} lists no message")
        return 1
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    Path(arguments.log).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.log).write_text(result.stdout)

    name = Path(arguments.expect).name
    if result.returncode == 0:
        print(f"selftest FAIL: {name}: the check passed its bad input (log {arguments.log})")
        return 1
    missing = [message for message in expected if message not in result.stdout]
    for message in missing:
        print(f"selftest FAIL: {name}: no '{message}' in {arguments.log}")
    if missing:
        return 1
    print(f"selftest PASS: {name}: the check failed with exit {result.returncode} and all {len(expected)} expected messages")
    return 0


if __name__ == "__main__":
    sys.exit(main())
