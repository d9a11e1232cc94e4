# ---------------------------------------------------------------------------
# handoff_budgets.py
# Boundary budgets toward the flit layer and ring stop
# ---------------------------------------------------------------------------

import argparse
import re
import sys
import tomllib

NEIGHBOURS = {"flit_": "flit layer", "fc_": "flit layer", "fab_": "ring stop"}
MODES = ["func", "shift", "capture"]

parser = argparse.ArgumentParser()
parser.add_argument("--limits", nargs="+", required=True)
parser.add_argument("--sdc", nargs="+", required=True, help="MODE=FILE")
parser.add_argument("--clock", nargs="+", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()
failures = []

# ---- budgets of the specification -----------------------------------------
# Each [[timing.port]] entry of the limits and of the sign-off configuration
# gives a port pattern, its modes and an input or output window in ns.
budgets = []
for path in args.limits:
    with open(path, "rb") as stream:
        ports = tomllib.load(stream).get("timing", {}).get("port", [])
    for entry in ports:
        for pattern in entry.get("name", []):
            prefix = next((prefix for prefix in NEIGHBOURS if pattern.startswith(prefix)), None)
            if prefix is None:
                continue
            for direction in ("input", "output"):
                window = entry.get(f"{direction}_ns")
                if window:
                    budgets.append((prefix, direction, entry.get("modes", MODES), window, path))

# ---- the same budgets in the mode constraints -----------------------------
# Every budget must stand in the constraints of each of its modes, and the
# clock that it counts from is read there.
constraints = {}
for pair in args.sdc:
    mode, path = pair.split("=", 1)
    with open(path) as stream:
        constraints[mode] = (path, stream.read())


def clock_of(text, variable):
    match = re.search(rf"^\s*set {variable}\s+\[at_mean_arrival (\S+)\]", text, re.M)
    return match.group(1).replace("$k", "<k>") if match else None


rows = {}
for prefix, direction, modes, window, source in budgets:
    earliest, latest = (round(1000 * value) for value in window)
    for mode in modes:
        path, text = constraints[mode]
        found = None
        for line in text.splitlines():
            match = re.match(rf"\s*set_{direction}_delay\s+\{{\*\}}\$(\w+)\s+-max\s+(\d+)\s+\[get_ports .*\b{prefix}", line)
            if match and int(match.group(2)) == latest:
                found = clock_of(text, match.group(1))
        if found is None:
            failures.append(f"{prefix} {direction} of {latest} ps ({source}) stands in no set_{direction}_delay of {path}")
            continue
        rows.setdefault((prefix, direction, earliest, latest, found), []).append(mode)

# ---- clock arrival from the final database --------------------------------
clocks = []
for path in args.clock:
    with open(path) as stream:
        clocks += [line.strip() for line in stream if line.startswith("clock arrival")]
if not any("registers" in line for line in clocks):
    failures.append("no clock arrival at the top's registers was measured")

if failures:
    for failure in failures:
        print(f"FAIL budget: {failure}")
    sys.exit(1)

# ---- text -----------------------------------------------------------------
lines = [
    "# Budgets of ozieri_tl toward the flit layer and the ring stop, in ps from the",
    "# mean clock arrival at the registers of the clock named. An input must change",
    "# no sooner than the earliest time after the edge and be stable by the latest.",
    "# An output leaves the latest time for the neighbour's wire and setup before",
    "# the next edge, and the neighbour's hold must be met at the earliest time.",
    f"{'port':<10} {'neighbour':<11} {'direction':<10} {'earliest':>8} {'latest':>7}  {'clock':<10} modes",
]
for (prefix, direction, earliest, latest, clock), modes in rows.items():
    lines.append(f"{prefix + '*':<10} {NEIGHBOURS[prefix]:<11} {direction:<10} {earliest:>8} {latest:>7}  {clock:<10} {', '.join(modes)}")
lines += [f"clock {line[len('clock '):]}" for line in clocks]

with open(args.out, "w") as stream:
    stream.write("\n".join(lines) + "\n")
print("\n".join(lines))
