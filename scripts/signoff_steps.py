#!/usr/bin/env python3
"""Run the sign-off steps one after another, all of them, and judge them together."""
import argparse
import re
import subprocess
import sys
import time
from pathlib import Path

VERDICT = re.compile(r"^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)\b")


def pending_keys(path):
    if not path.is_file():
        return set()
    keys = set()
    for line in path.read_text().splitlines():
        words = line.split()
        if words and not words[0].startswith("#") and ":" not in words[0]:
            keys.add(words[0])
    return keys


def signoff_verdict(log):
    verdicts = [match.group(1) for line in log.read_text(errors="replace").splitlines()
                if (match := VERDICT.match(line.strip()))]
    return verdicts[-1] if verdicts else None


def run_step(name, command, logs):
    log = logs / f"{name}.log"
    print(f"signoff_steps: {name}: {command}", flush=True)
    start = time.monotonic()
    with log.open("w") as stream:
        process = subprocess.Popen(["bash", "-o", "pipefail", "-c", command], stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, text=True, errors="replace")
        for line in process.stdout:
            sys.stdout.write(line)
            stream.write(line)
        code = process.wait()
    return code, log, time.monotonic() - start


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--logs", type=Path, required=True)
    parser.add_argument("--pending", type=Path, required=True)
    parser.add_argument("steps", nargs="+", help="NAME=COMMAND, run in this order")
    args = parser.parse_args()

    steps = []
    for step in args.steps:
        name, separator, command = step.partition("=")
        if not separator or not re.fullmatch(r"\w+", name) or not command.strip():
            print(f"signoff_steps: FAIL unparsed step '{step}'")
            return 2
        steps.append((name, command))
    args.logs.mkdir(parents=True, exist_ok=True)
    open_keys = pending_keys(args.pending)

    results = []
    for name, command in steps:
        code, log, seconds = run_step(name, command, args.logs)
        if name == "signoff":
            verdict = signoff_verdict(log)
            if verdict is None:
                result = "FAIL (no verdict line)"
            elif verdict == "PASS" and code == 0:
                result = "PASS"
            elif verdict == "OPEN" and code == 0:
                result = "OPEN (SIGNOFF OPEN)"
            else:
                result = f"FAIL (SIGNOFF {verdict}, exit {code})"
        elif code == 0:
            result = "PASS"
        elif name in open_keys:
            result = f"OPEN (exit {code}, listed in {args.pending})"
        else:
            result = f"FAIL (exit {code})"
        results.append((name, result, seconds, log))

    # SUMMARY
    print("\nsignoff_steps: summary")
    print(f"{'step':<16} {'minutes':>8}  result")
    for name, result, seconds, log in results:
        print(f"{name:<16} {seconds / 60:>8.1f}  {result}")
    failed = [name for name, result, _seconds, _log in results if result.startswith("FAIL")]
    opened = [name for name, result, _seconds, _log in results if result.startswith("OPEN")]
    if failed:
        print(f"signoff_steps: FAIL {', '.join(failed)} (logs in {args.logs})")
        return 1
    if opened:
        print(f"signoff_steps: OPEN {', '.join(opened)}; nothing else failed")
        return 0
    print("signoff_steps: PASS every step")
    return 0


if __name__ == "__main__":
    sys.exit(main())
