#!/usr/bin/env python3
import argparse
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
CASES = ROOT / "tests/cases/clock_latency"

# case, script, options, verdict, figure
LATENCY = ["--corners", "slow", "--modes", "func"]
EXPECTED = [
    ("spread_ok", "clock_latency", LATENCY, "PASS", "0.280ns"),
    ("spread_wide", "clock_latency", LATENCY, "FAIL", "0.900ns"),
    ("stopped_early", "clock_latency", LATENCY, "FAIL", "none"),
    ("unparsed_line", "clock_latency", LATENCY, "FAIL", "none"),
    ("ring_without_sinks", "clock_latency", LATENCY, "FAIL", "none"),
    ("missing_log", "clock_latency", LATENCY, "FAIL", "none"),
    ("cells_ok", "delay_cells", ["--limit", "4"], "PASS", "3"),
    ("cells_over", "delay_cells", ["--limit", "4"], "FAIL", "5"),
    ("cells_stopped_early", "delay_cells", ["--limit", "4"], "FAIL", "none"),
]


def main():
    parser = argparse.ArgumentParser(description="verdicts of the clock latency and delay cell scripts on crafted logs")
    parser.add_argument("--work", default=str(ROOT / "build/scripts/clock_scripts_test"))
    work = Path(parser.parse_args().work)
    failures = 0
    for case, script, options, verdict, figure in EXPECTED:
        command = [sys.executable, str(ROOT / f"scripts/signoff/{script}.py"), "--replay", str(CASES / case),
                   *options]
        if script == "clock_latency":
            command += ["--work", str(work / case)]
        result = subprocess.run(command, capture_output=True, text=True, timeout=60)
        checks = [line for line in result.stdout.splitlines() if line.startswith("CHECK ")]
        fields = checks[-1].split() if checks else []
        # a pass exits 0, a failure 1, and a check that cannot run 2
        code = 0 if verdict == "PASS" else (2 if figure == "none" else 1)
        if fields[1:4] == [script, verdict, figure] and result.returncode == code:
            print(f"{case}: {checks[-1]}, exit {result.returncode}, as expected")
        else:
            failures += 1
            print(f"{case}: expected CHECK {script} {verdict} {figure} and exit {code}, got "
                  f"{checks[-1] if checks else 'no verdict'} and exit {result.returncode}")
            print("\n".join((result.stdout + result.stderr).splitlines()[-15:]))
    print(f"{len(EXPECTED) - failures} of {len(EXPECTED)} cases as expected")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
