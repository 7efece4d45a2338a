#!/usr/bin/env python3
import argparse
import os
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

# case and whether the balance's spread check stops the clock tree stage with FLW 712
BALANCE = [
    ("balance_spread_ok", False),
    ("balance_spread_wide", True),
    ("balance_sram_apart", False),
]


def check_balance(case, stops, script):
    command = ["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit",
               str(ROOT / "tests/scripts/clock_balance_spread.tcl")]
    environment = {**os.environ, "BALANCE_SCRIPT": str(script), "BALANCE_CASE": str(CASES / case / "latency.csv")}
    result = subprocess.run(command, capture_output=True, text=True, timeout=60, env=environment)
    lines = (result.stdout + result.stderr).splitlines()
    errors = [line for line in lines if line.startswith("[ERROR FLW-0712]")]
    passed = "spread check passed" in lines
    if stops:
        good = bool(errors) and not passed and result.returncode != 0
        seen = errors[0] if errors else "no FLW-0712"
    else:
        good = not errors and passed and result.returncode == 0
        seen = "passed" if passed else "no pass"
    expected = "FLW-0712" if stops else "a pass"
    if good:
        print(f"{case}: {seen}, exit {result.returncode}, as expected")
    else:
        print(f"{case}: expected {expected}, got {seen} and exit {result.returncode}")
        print("\n".join(lines[-15:]))
    return good


# case of flow/open_nets.tcl and the net that it must name, or None where the case is joined
OPEN_NETS = [
    ("joined", None),
    ("cross", None),
    ("offset", None),
    ("cut", "n1"),
    ("detached", "n1"),
]


def check_open_nets(case, net):
    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/ihp-sg13g2/lef"
    environment = {**os.environ, "DEF": str(ROOT / "tests/cases/open_nets" / f"{case}.def"),
                   "TECH_LEF": str(platform / "sg13g2_tech.lef"), "CELL_LEF": str(platform / "sg13g2_stdcell.lef")}
    command = ["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", str(ROOT / "flow/open_nets_check.tcl")]
    result = subprocess.run(command, capture_output=True, text=True, timeout=60, env=environment)
    lines = (result.stdout + result.stderr).splitlines()
    counts = [line for line in lines if line.startswith("open nets: ")]
    named = [line for line in lines if line.startswith("open net ")]
    if net is None:
        good = result.returncode == 0 and counts and counts[-1].startswith("open nets: 0 ") and not named
    else:
        good = result.returncode != 0 and any(line.startswith(f"open net {net}:") for line in named)
    if good:
        print(f"open_nets {case}: {counts[-1] if counts else 'no count'}, exit {result.returncode}, as expected")
    else:
        print(f"open_nets {case}: expected {'no open net' if net is None else 'open net ' + net}, "
              f"got exit {result.returncode}")
        print("\n".join(lines[-15:]))
    return good


def main():
    parser = argparse.ArgumentParser(description="verdicts of the clock latency and delay cell scripts on crafted logs, "
                                                 "of the clock balance's spread stop on crafted latencies, "
                                                 "and of the routed-net check on a joined and a cut net")
    parser.add_argument("--work", default=str(ROOT / "build/scripts/clock_scripts_test"))
    parser.add_argument("--balance-script", default=str(ROOT / "flow/clock_balance.tcl"))
    arguments = parser.parse_args()
    work = Path(arguments.work)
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
    for case, stops in BALANCE:
        if not check_balance(case, stops, arguments.balance_script):
            failures += 1
    for case, net in OPEN_NETS:
        if not check_open_nets(case, net):
            failures += 1
    total = len(EXPECTED) + len(BALANCE) + len(OPEN_NETS)
    print(f"{total - failures} of {total} cases as expected")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
