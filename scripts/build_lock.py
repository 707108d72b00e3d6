#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# build_lock.py  One make at a time in a build folder
# ---------------------------------------------------------------------------

import argparse
import fcntl
import json
import os
import shlex
import sys
import time


def start_time(pid):
    try:
        with open(f"/proc/{pid}/stat") as stat:
            fields = stat.read().rsplit(")", 1)[1].split()
    except OSError:
        return None
    return fields[19]


def arguments(pid):
    try:
        with open(f"/proc/{pid}/cmdline", "rb") as cmdline:
            words = cmdline.read().split(b"\0")
    except OSError:
        return []
    return [word.decode(errors="replace") for word in words if word]


def parent_of(pid):
    try:
        with open(f"/proc/{pid}/stat") as stat:
            return int(stat.read().rsplit(")", 1)[1].split()[1])
    except OSError:
        return 0


def ancestors():
    chain = []
    pid = os.getppid()
    while pid > 1:
        chain.append(pid)
        pid = parent_of(pid)
    return chain


def is_make(pid):
    words = arguments(pid)
    return bool(words) and os.path.basename(words[0]) in ("make", "gmake")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    args = parser.parse_args()

    folder = os.path.realpath(args.folder)
    os.makedirs(folder, exist_ok=True)
    chain = ancestors()
    makes = [pid for pid in chain if is_make(pid)]
    if not makes:
        print(f"no make among the callers of {sys.argv[0]}")
        return

    # The lock file is only read and written under flock, so two makes that
    # start together cannot both take it
    path = os.path.join(folder, "make.lock")
    with open(path, "a+") as lock:
        fcntl.flock(lock, fcntl.LOCK_EX)
        lock.seek(0)
        text = lock.read()
        holder = json.loads(text) if text.strip() else None

        # A holder that has ended, whose pid was reused, or whose lock was
        # copied here with a folder is stale
        if holder and holder.get("folder") == folder \
                and start_time(holder["pid"]) == holder["start"] and holder["pid"] not in chain:
            print(f"another make (pid {holder['pid']}, started {holder['started']}, "
                  f"in {holder['cwd']}: {holder['command']}) is running in {folder}, so this one stops")
            return
        if not (holder and holder.get("folder") == folder and holder["pid"] in chain
                and start_time(holder["pid"]) == holder["start"]):
            owner = makes[0]
            record = {
                "folder":  folder,
                "pid":     owner,
                "start":   start_time(owner),
                "started": time.strftime("%Y-%m-%d %H:%M:%S UTC", time.gmtime()),
                "cwd":     os.path.realpath(f"/proc/{owner}/cwd"),
                "command": " ".join(shlex.quote(word) for word in arguments(owner)),
            }
            lock.seek(0)
            lock.truncate()
            lock.write(json.dumps(record) + "\n")
            lock.flush()
    print("ok")


if __name__ == "__main__":
    main()
