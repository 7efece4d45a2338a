#!/usr/bin/env python3
"""Hold slack of each endpoint at the ECO's last estimate against the extraction of its routed result.

Endpoints that a round left out of its hold repair, since the extraction had measured them at its guard or more
(--measured, one endpoint a line), are judged apart: their slack at the round's start (--start) against the
extraction of its routed result, which is the change that the reroute made to an untouched endpoint.
"""
import argparse
import sys
from pathlib import Path

LIMIT = 0.3


def read(path):
    slacks = {}
    text = Path(path).read_text()
    for number, line in enumerate(text.splitlines(), 1):
        fields = line.split()
        if len(fields) != 3:
            sys.exit(f"eco_hold_margin: {path}:{number}: cannot read '{line}'")
        corner, endpoint, slack = fields
        slacks[(corner, endpoint)] = float(slack)
    if not slacks:
        sys.exit(f"eco_hold_margin: {path} holds no endpoint")
    return slacks


def percentile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(share * len(ordered)))]


def read_names(path):
    text = Path(path).read_text()
    return {line.strip() for line in text.splitlines() if line.strip()}


def compare_measured(label, start, extracted, measured, guard):
    for corner in ("fast", "typ", "slow"):
        changes = []
        for key, slack in extracted.items():
            if key[0] == corner and key[1] in measured:
                # one missing from the start's dump had at least LIMIT there, so its loss is a lower bound
                changes.append((start.get(key, LIMIT) - slack, key[1]))
        if not changes:
            print(f"{label} {corner}: no measured endpoint under {LIMIT} ns in the extraction")
            continue
        worst, name = max(changes)
        verdict = "within" if worst <= guard else "OVER"
        print(f"{label} {corner}: {len(changes)} measured endpoints, worst loss {worst:.3f} ns ({name}) {verdict} the "
              f"guard of {guard} ns, 99th percentile {percentile([c for c, _ in changes], 0.99):.3f} ns")


def compare(label, estimate, extracted, margin, measured=frozenset()):
    # Each file lists the endpoints under 0.3 ns. One missing from the estimate had at least 0.3 ns there, so its
    # optimism is a lower bound; one missing from the extraction was estimated pessimistically and is left out.
    for corner in ("fast", "typ", "slow"):
        optimism = []
        for key, slack in extracted.items():
            if key[0] != corner or key[1] in measured:
                continue
            optimism.append(estimate.get(key, LIMIT) - slack)
        if not optimism:
            print(f"{label} {corner}: no endpoint under {LIMIT} ns in the extraction")
            continue
        misses = sum(1 for key, slack in extracted.items() if key[0] == corner and slack < 0)
        worst = max(optimism)
        verdict = "within" if worst <= margin else "OVER"
        print(f"{label} {corner}: worst optimism {worst:.3f} ns {verdict} the hold margin of {margin} ns")
        print(f"{label} {corner}: {len(optimism)} endpoints under {LIMIT} ns extracted, optimism worst {worst:.3f} ns, "
              f"99th percentile {percentile(optimism, 0.99):.3f} ns, over 0.02 ns {sum(1 for v in optimism if v > 0.02)}, "
              f"hold misses extracted {misses}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--estimate", action="append", required=True, help="hold slacks at the ECO's last estimate")
    parser.add_argument("--extracted", action="append", required=True, help="hold slacks of the routed result")
    parser.add_argument("--label", action="append", required=True)
    parser.add_argument("--margin", type=float, required=True, help="the ECO's hold margin, ns")
    parser.add_argument("--measured", action="append", default=[], help="endpoints that a round left to the extraction")
    parser.add_argument("--start", action="append", default=[], help="hold slacks at a round's start")
    parser.add_argument("--guard", type=float, default=0.02, help="the ECO's guard for measured endpoints, ns")
    options = parser.parse_args()
    if not len(options.estimate) == len(options.extracted) == len(options.label):
        sys.exit("eco_hold_margin: give an estimate, an extraction and a label for each round")
    if options.measured and not len(options.measured) == len(options.start) == len(options.label):
        sys.exit("eco_hold_margin: give a measured list and a start for each round, or neither")
    for index, (label, estimate, extracted) in enumerate(zip(options.label, options.estimate, options.extracted)):
        measured = read_names(options.measured[index]) if options.measured else frozenset()
        compare(label, read(estimate), read(extracted), options.margin, measured)
        if options.measured:
            compare_measured(label, read(options.start[index]), read(extracted), measured, options.guard)


if __name__ == "__main__":
    main()
