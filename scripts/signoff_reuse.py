#!/usr/bin/env python3
"""Decides whether an earlier sign-off run of a level may stand for this
one, so that a whole `make signoff` stopped between its sign-off runs can
go on where it stopped, in the same clone.

usage: signoff_reuse.py CONFIG SINCE [--report REPORT]

CONFIG is the level's configuration (signoff/NAME.toml), SINCE the commit
that the earlier run was made at, REPORT its report (default
build/signoff/NAME/report.json). The run stands, and the exit status is 0,
only when all of these hold:

- the report is the sign-off of NAME, without --only, --early or
  --release: its verdict is PASS, no check was left out, and every check
  passed or had nothing to judge;
- it was made by the sign-off command of the version on PATH now;
- every file that the report lists as read, with its SHA-256, is there
  and has the same SHA-256 now (RTL, bench, constraints, design
  description, layouts, views, and the slice's report that a top reads);
- the configuration and every file that it includes, which the report
  does not list, are the same as at SINCE, committed and in the work tree.

Otherwise the exit status is 1 and the first reason is printed, and the
sign-off run must be made again. A report that cannot be read, or a
configuration whose includes cannot be followed, is a reason too.
"""
import argparse
import hashlib
import json
import os
import subprocess
import sys
import tomllib


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def config_files(config):
    """The configuration and every file that it includes, in order."""
    files, todo = [], [config]
    while todo:
        path = todo.pop(0)
        if path in files:
            continue
        files.append(path)
        with open(path, "rb") as handle:
            data = tomllib.load(handle)
        include = data.get("include", [])
        if isinstance(include, str):
            include = [include]
        todo.extend(include)
    return files


def tool_version():
    out = subprocess.run(["signoff", "--version"], capture_output=True, text=True, check=True)
    words = out.stdout.split()
    if len(words) != 2 or words[0] != "signoff":
        raise ValueError(f"unparsed version line {out.stdout.strip()!r}")
    return words[1]


def reason_to_rerun(config, since, report_path):
    name = os.path.splitext(os.path.basename(config))[0]
    report_path = report_path or f"build/signoff/{name}/report.json"
    try:
        with open(report_path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        return f"no readable report at {report_path}: {error}"

    if report.get("name") != name:
        return f"{report_path} is the run of {report.get('name')!r}, not of {name}"
    if report.get("verdict") != "PASS":
        return f"{report_path} has the verdict {report.get('verdict')!r}, not PASS"
    if report.get("release") is not False:
        return f"{report_path} is a release run"
    if report.get("not_run") != []:
        return f"{report_path} left checks out: {report.get('not_run')}"
    checks = report.get("checks")
    if not isinstance(checks, dict) or not checks:
        return f"{report_path} lists no checks"
    for check, result in checks.items():
        if result.get("status") not in ("pass", "n/a"):
            return f"{report_path}: check {check} is {result.get('status')!r}"

    try:
        version = tool_version()
    except (OSError, subprocess.CalledProcessError, ValueError) as error:
        return f"the sign-off command's version cannot be read: {error}"
    if report.get("version") != version:
        return f"{report_path} was made by version {report.get('version')!r}, and {version} is on PATH"

    inputs = report.get("inputs")
    if not isinstance(inputs, dict) or not inputs:
        return f"{report_path} lists no files that it read"
    for path, digest in sorted(inputs.items()):
        if not os.path.isfile(path):
            return f"{path}, read by the earlier run, is not there"
        if sha256(path) != digest:
            return f"{path} has changed since the earlier run"

    try:
        files = config_files(config)
    except (OSError, tomllib.TOMLDecodeError) as error:
        return f"the configuration {config} cannot be followed: {error}"
    for path in files:
        tracked = subprocess.run(["git", "ls-files", "--error-unmatch", path], capture_output=True)
        if tracked.returncode != 0:
            return f"{path} is not committed"
        same = subprocess.run(["git", "diff", "--quiet", since, "--", path])
        if same.returncode == 1:
            return f"{path} differs from its copy at {since}"
        if same.returncode != 0:
            return f"{path} cannot be compared with {since}"

    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("config")
    parser.add_argument("since")
    parser.add_argument("--report")
    args = parser.parse_args()
    reason = reason_to_rerun(args.config, args.since, args.report)
    if reason:
        print(f"run again: {reason}")
        return 1
    with open(args.report or f"build/signoff/{os.path.splitext(os.path.basename(args.config))[0]}/report.json") as handle:
        report = json.load(handle)
    print(f"stands: SIGNOFF PASS of {report['name']} by signoff {report['version']}, "
          f"{len(report['inputs'])} files read unchanged, configuration as at {args.since}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
