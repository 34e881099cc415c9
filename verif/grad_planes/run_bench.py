"""Runs the design file's bench runs on one testbench binary, a few at a time."""

import argparse
import json
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

# Far above a run's wall time, so only a hung run reaches it
TIMEOUT_SECONDS = 600


def run_name(plusargs):
    return plusargs.lstrip("+").replace(" +", ",")


def log_name(plusargs):
    return run_name(plusargs).replace("=", "_").replace(",", "-") + ".log"


def judge(text, return_code):
    lines = [line for line in text.splitlines() if not line.startswith("- ")]
    if return_code != 0 or not lines or lines[-1] != "BENCH PASS":
        return False
    return not any("BENCH FAIL" in line or line.startswith("%Error") for line in lines)


def run(binary, plusargs, extra, period, log):
    command = [binary, *plusargs.split(), *extra, f"+period_ns={period}"]
    start = time.monotonic()
    with open(log, "w") as output:
        try:
            return_code = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT,
                                         stdin=subprocess.DEVNULL, timeout=TIMEOUT_SECONDS).returncode
        except subprocess.TimeoutExpired:
            return_code = None
    seconds = time.monotonic() - start

    text = log.read_text(errors="replace")
    figures = " ".join(line for line in text.splitlines() if line.startswith("FIGURE"))
    if return_code is None:
        figures = f"killed after {TIMEOUT_SECONDS} s"
    return judge(text, return_code), seconds, figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--binary", required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("plusargs", nargs="*", help="added to every run")
    options = parser.parse_args()

    design = json.loads(Path(options.design).read_text())
    runs = design["bench"]["plusargs"]
    period = design["clocks"][0]["period_ns"]
    if not runs:
        print(f"no bench runs in {options.design}")
        return 1
    if not Path(options.binary).is_file():
        print(f"missing {options.binary}")
        return 1

    def one(plusargs):
        return run(options.binary, plusargs, options.plusargs, period, options.out / log_name(plusargs))

    failed = 0
    with ThreadPoolExecutor(max_workers=options.jobs) as pool:
        for plusargs, (passed, seconds, figures) in zip(runs, pool.map(one, runs)):
            failed += not passed
            verdict = "pass" if passed else "FAIL"
            print(f"{run_name(plusargs):24s} {verdict:4s} {seconds:6.2f} s  {figures}", flush=True)

    print(f"{len(runs) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
