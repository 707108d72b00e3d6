#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_build_lock.py  A second make in one build folder stops
# ---------------------------------------------------------------------------

import argparse
import json
import subprocess
import sys
import tempfile
import time
from pathlib import Path


def make(build, variant, *goals, lock_script=None):
    command = ["make", "--no-print-directory", f"BUILD={build}", f"VARIANT={variant}", *goals]
    if lock_script:
        command.append(f"BUILD_LOCK_SCRIPT={lock_script}")
    return command


def run(command, timeout):
    started = time.monotonic()
    result = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
    return result, time.monotonic() - started


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lock-script", help="a stand-in for the lock script")
    parser.add_argument("--hold", type=float, default=6.0)
    args = parser.parse_args()

    failures = []
    with tempfile.TemporaryDirectory(prefix="build-lock-") as scratch:
        build = Path(scratch)

        # First make, which runs a make of its own and then holds the folder
        first = subprocess.Popen(make(build, "first", "build-lock-hold", f"HOLD={args.hold}",
                                      lock_script=args.lock_script),
                                 stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        lock_file = build / "first" / "make.lock"
        deadline = time.monotonic() + 30
        while not lock_file.exists() or not lock_file.read_text().strip():
            if time.monotonic() > deadline or first.poll() is not None:
                break
            time.sleep(0.1)
        holder = json.loads(lock_file.read_text()) if lock_file.exists() and lock_file.read_text().strip() else {}

        # Second make in the same folder
        second, seconds = run(make(build, "first", "help", lock_script=args.lock_script), 60)
        text = second.stdout + second.stderr
        named = holder.get("pid") is not None and f"another make (pid {holder['pid']}," in text
        if second.returncode == 0 or not named or "build-lock-hold" not in text:
            failures.append(f"second make in the same folder: exit {second.returncode} after "
                            f"{seconds:.1f} s, holder {holder.get('pid')}, output {text.strip()[:300]!r}")
        elif seconds > 5:
            failures.append(f"second make stopped only after {seconds:.1f} s")
        else:
            print(f"build lock: second make stopped after {seconds:.1f} s: {text.strip().splitlines()[-1]}")

        # A make in another folder runs beside it
        other, _ = run(make(build, "other", "help", lock_script=args.lock_script), 60)
        if other.returncode != 0:
            failures.append(f"make in another folder: exit {other.returncode}: {other.stderr.strip()[:300]}")

        output, _ = first.communicate(timeout=args.hold + 60)
        if first.returncode != 0 or "nested make ran" not in output:
            failures.append(f"first make: exit {first.returncode}, nested make not seen: {output.strip()[:300]!r}")

        # After the first has ended its lock is stale
        after, _ = run(make(build, "first", "help", lock_script=args.lock_script), 60)
        if after.returncode != 0:
            failures.append(f"make after the first ended: exit {after.returncode}: {after.stderr.strip()[:300]}")

    for failure in failures:
        print(f"build lock: FAIL {failure}")
    if failures:
        sys.exit(1)
    print("build lock: PASS")


if __name__ == "__main__":
    main()
