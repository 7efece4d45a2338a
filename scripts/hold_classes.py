#!/usr/bin/env python3
"""Hold endpoints under a margin, sorted by class, from a hold slack dump.

A dump has one line per corner and endpoint: "CORNER ENDPOINT SLACK" (flow/eco_loads.tcl, write_hold_slacks).
With --estimate, a second dump of the same endpoints from an earlier stage's estimate is compared with the first
(the extraction): its optimism is the estimate's slack less the extraction's, for endpoints in both.
Every line must parse and the dump must not be empty; otherwise the script stops with exit 2.
"""
import argparse
import re
import sys

# class, test on the endpoint pin's name, in order; the first that matches wins
CLASSES = [
    ("scan-shift hop", lambda e: e.endswith("/SCD") or e.endswith("/SCE")),
    ("SRAM pin", lambda e: re.search(r"u_sram[^/]*/[AB]_", e) is not None or re.search(r"/[AB]_(DIN|ADDR|BM|MEN|WEN|REN)", e) is not None),
    ("converter FIFO", lambda e: e.startswith("u_core.u_fifo.")),
    ("SRAM read data", lambda e: re.search(r"\.rdata\[", e) is not None),
    ("band to estimator", lambda e: e.startswith("u_core.u_phase.")),
    ("converter capture", lambda e: e.startswith("u_core.u_capture.")),
    ("reset", lambda e: e.endswith("/RESET_B")),
    ("other", lambda e: True),
]


def read(path):
    slacks = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip():
                continue
            fields = line.split()
            if len(fields) != 3 or not re.fullmatch(r"-?\d+(\.\d+)?", fields[2]):
                sys.exit(f"{path}:{number}: unparsed line: {line.rstrip()}")
            slacks[(fields[0], fields[1])] = float(fields[2])
    if not slacks:
        sys.exit(f"{path}: no endpoints")
    return slacks


def classify(endpoint):
    for name, test in CLASSES:
        if test(endpoint):
            return name
    return "other"


def percentile(values, share):
    values = sorted(values)
    return values[min(len(values) - 1, int(round(share * (len(values) - 1))))]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("dump", help="hold slacks from the extraction")
    parser.add_argument("--margin", type=float, required=True)
    parser.add_argument("--corner", default="fast")
    parser.add_argument("--estimate", help="hold slacks of the same endpoints from a stage's estimate")
    parser.add_argument("--estimate-bound", type=float, required="--estimate" in sys.argv,
                        help="the bound under which the estimate was dumped; an endpoint missing there counts at it")
    args = parser.parse_args()
    try:
        slacks = read(args.dump)
    except OSError as error:
        print(f"FAIL {error}")
        return 2
    under = {e: s for (c, e), s in slacks.items() if c == args.corner and s < args.margin}
    counts = {}
    for endpoint, slack in under.items():
        name = classify(endpoint)
        count, worst = counts.get(name, (0, None))
        counts[name] = (count + 1, slack if worst is None else min(worst, slack))
    print(f"{len(under)} endpoints under {args.margin:.3f} ns at the {args.corner} corner")
    print(f"{'class':<20} {'count':>6} {'worst':>8}")
    for name, _ in CLASSES:
        if name in counts:
            print(f"{name:<20} {counts[name][0]:>6} {counts[name][1]:>8.3f}")
    if args.estimate:
        try:
            estimate = read(args.estimate)
        except OSError as error:
            print(f"FAIL {error}")
            return 2
        # an endpoint that the estimate put at its bound or more is counted at the bound, a lower bound on its optimism
        pairs = [(estimate.get(key, args.estimate_bound) - slack, key) for key, slack in slacks.items()
                 if key[0] == args.corner]
        missing = sum(1 for key in slacks if key[0] == args.corner and key not in estimate)
        if not pairs:
            print("FAIL no endpoint in both dumps")
            return 2
        optimism = [p for p, _ in pairs]
        worst, key = max(pairs)
        print(f"estimate optimism over {len(pairs)} endpoints at the {args.corner} corner: worst {worst:.3f} ns "
              f"({key[1]}), 99th percentile {percentile(optimism, 0.99):.3f}, 95th {percentile(optimism, 0.95):.3f}, "
              f"median {percentile(optimism, 0.5):.3f}, over 0.05 ns: {sum(p > 0.05 for p in optimism)}, "
              f"at the estimate's bound: {missing}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
