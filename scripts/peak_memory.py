#!/usr/bin/env python3
"""Runs a command in a session of its own and writes the peak memory of the
whole session, the sum of every process's proportional set size, sampled
every 5 s after the first second.

usage: peak_memory.py PEAK_FILE COMMAND [ARGUMENT ...]

The command's exit status is returned. PEAK_FILE gets one line, the peak in
GB with one decimal, or 'unmeasured' with the reason when no sample could
be read, so that a missing figure is never written as zero. PEAK_FILE.tsv
gets every sample as it is taken, the seconds since the start and the GB,
so that runs can be scheduled side by side by their memory over time.
"""
import os
import signal
import subprocess
import sys
import time

INTERVAL_S = 5


def session_pss_kb(session):
    total = 0
    seen = 0
    for entry in os.listdir("/proc"):
        if not entry.isdigit():
            continue
        try:
            with open(f"/proc/{entry}/stat") as stat:
                fields = stat.read().rsplit(")", 1)[1].split()
            # fields after the name: state, ppid, pgrp, session
            if int(fields[3]) != session:
                continue
            with open(f"/proc/{entry}/smaps_rollup") as rollup:
                for line in rollup:
                    if line.startswith("Pss:"):
                        total += int(line.split()[1])
                        seen += 1
                        break
        except (FileNotFoundError, ProcessLookupError, PermissionError, IndexError):
            continue
    return total, seen


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__.strip())
    peak_file = sys.argv[1]
    command = sys.argv[2:]
    child = subprocess.Popen(command, start_new_session=True)

    def forward(signum, _frame):
        os.killpg(child.pid, signum)

    signal.signal(signal.SIGTERM, forward)
    signal.signal(signal.SIGINT, forward)

    peak_kb = 0
    samples = 0
    wait_s = 1
    start = time.monotonic()
    series = open(peak_file + ".tsv", "w")
    series.write("seconds\tGB\n")
    while True:
        try:
            status = child.wait(timeout=wait_s)
            break
        except subprocess.TimeoutExpired:
            wait_s = INTERVAL_S
        total, seen = session_pss_kb(child.pid)
        if seen:
            samples += 1
            peak_kb = max(peak_kb, total)
            series.write(f"{time.monotonic() - start:.0f}\t{total / 1024 / 1024:.1f}\n")
            series.flush()

    series.close()
    with open(peak_file, "w") as out:
        if samples:
            out.write(f"{peak_kb / 1024 / 1024:.1f} GB\n")
        else:
            out.write("unmeasured: the command ended before the first sample at 1 s\n")
    return status


if __name__ == "__main__":
    sys.exit(main())
