#!/usr/bin/env python3

import argparse
import re
from pathlib import Path

VERDICT = re.compile(r"^(flat_timing|targets|check_floorplan) |^SCAN (PASS|FAIL)|^XPROP PASS|XPROP FAIL|^chain +\d+: +\d+ flops")


def context(path):
    """The mode and corner, or the level, that a log belongs to."""
    stem = path.name.split(".")[0]
    return path.parent.name if stem in ("sim", "trace", "xprop") else stem


def rows_of(check, path):
    key = f"{check}/{context(path)}"
    if not path.is_file():
        return [(key, f"could not run: no log {path}")]
    lines = path.read_text(errors="replace").splitlines()
    rows = []
    for line in lines:
        failed = re.match(r"^FAIL (\S+): (.*)$", line)
        chain = re.match(r"^chain (\d+): (\d+) flops, (\d+) bits checked, (\d+) wrong$", line)
        if failed and failed.group(2).startswith("could not run"):
            rows.append((key, failed.group(2)))
        elif failed:
            rows.append((f"{key}/{failed.group(1)}", failed.group(2)))
        elif chain and (chain.group(4) != "0" or chain.group(3) == "0"):
            rows.append((f"{key}/chain{chain.group(1)}",
                         f"{chain.group(4)} of {chain.group(3)} shifted bits wrong, {chain.group(2)} flops"))
        elif "XPROP FAIL" in line:
            rows.append((key, line.split("XPROP FAIL: ")[-1]))
        elif "could not run:" in line:
            rows.append((key, "could not run:" + line.split("could not run:", 1)[1]))
    if not rows and not any(VERDICT.search(line) for line in lines):
        rows.append((key, f"could not run: no verdict in {path}"))
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("logs", nargs="+", help="CHECK=LOG pairs")
    arguments = parser.parse_args()
    rows = []
    for pair in arguments.logs:
        check, log = pair.split("=", 1)
        for key, text in rows_of(check, Path(log)):
            # A check that could not run is one row, whichever of its logs tells it
            if text.startswith("could not run") and any(key == other for other, _ in rows):
                continue
            rows.append((key, text))
    width = max([len(key) for key, _ in rows] + [8]) + 2
    Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
    with open(arguments.out, "w") as out:
        for key, text in rows:
            out.write(f"{key:<{width}}{text}\n")


if __name__ == "__main__":
    main()
