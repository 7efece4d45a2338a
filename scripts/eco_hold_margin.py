#!/usr/bin/env python3
"""Hold slack of each endpoint at the ECO's last estimate against the extraction of its routed result."""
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


def compare(label, estimate, extracted, margin):
    # Each file lists the endpoints under 0.3 ns. One missing from the estimate had at least 0.3 ns there, so its
    # optimism is a lower bound; one missing from the extraction was estimated pessimistically and is left out.
    for corner in ("fast", "typ", "slow"):
        optimism = []
        for key, slack in extracted.items():
            if key[0] != corner:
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
    options = parser.parse_args()
    if not len(options.estimate) == len(options.extracted) == len(options.label):
        sys.exit("eco_hold_margin: give an estimate, an extraction and a label for each round")
    for label, estimate, extracted in zip(options.label, options.estimate, options.extracted):
        compare(label, read(estimate), read(extracted), options.margin)


if __name__ == "__main__":
    main()
