"""Fails a routed layout on router DRC markers, antenna faults or negative slack that signoff/pending does not list,
and on more gcells over the derated capacity than its global_route row gives, reading the router's own log lines."""
import argparse
import re
import sys
import tempfile
from pathlib import Path

DRC = re.compile(r"Number of violations = (\d+)\.")
ANTENNA = re.compile(r"Found (\d+) (net|pin) violations\.")
OVERFLOW = re.compile(r"^gcells over capacity(?: after repair)?: (\d+)$", re.M)
LISTED_OVERFLOW = re.compile(r"^(\d+) gcells?(?: edges?)?\b")
SLACK = re.compile(r"^(\w+): setup WNS (-?[\d.]+) TNS (-?[\d.]+), hold WNS (-?[\d.]+) TNS (-?[\d.]+)$")


def pending_rows(path):
    rows = {}
    if path.exists():
        for line in path.read_text().splitlines():
            if line.strip() and not line.startswith("#"):
                key, _, text = line.strip().partition(" ")
                rows[key] = text.strip()
    return rows


def check(route_log, eco_log, finish_log, pending, design):
    faults = []
    for log in (route_log, eco_log):
        counts = DRC.findall(log.read_text())
        if not counts:
            faults.append(f"no router DRC count in {log}")
        elif int(counts[-1]) and f"{design}:routing" not in pending:
            faults.append(f"{counts[-1]} router DRC violations at the end of {log.name}")

    # the listed figure bounds both counts; a row without a readable figure fails whatever the counts
    edges = OVERFLOW.findall(route_log.read_text())
    listed = pending.get(f"{design}/global_route")
    allowed = 0
    if listed is not None:
        figure = LISTED_OVERFLOW.match(listed)
        if figure:
            allowed = int(figure.group(1))
        else:
            faults.append(f"the {design}/global_route row of the pending list gives no count of gcells: {listed[:60]}")
    if len(edges) != 2:
        faults.append(f"no count of gcells over capacity, after the global route and after repair, in {route_log}")
    elif max(int(count) for count in edges) > allowed:
        faults.append(f"gcells over the derated capacity: {edges[0]} after the global route, {edges[1]} after repair, "
                      f"{allowed} listed")

    finish_text = finish_log.read_text()
    antenna = ANTENNA.findall(finish_text)
    if len(antenna) < 2:
        faults.append(f"no antenna counts in {finish_log}")
    elif any(int(n) for n, _ in antenna) and f"{design}:antenna" not in pending:
        faults.append("antenna violations: " + ", ".join(f"{n} {kind}" for n, kind in antenna))

    corners = [SLACK.match(line) for line in finish_text.splitlines()]
    corners = [m for m in corners if m]
    if {m.group(1) for m in corners} != {"slow", "fast"}:
        faults.append(f"slack lines for slow and fast missing in {finish_log}")
    for m in corners:
        corner, setup, _, hold, _ = m.groups()
        if float(setup) < 0 and f"{design}:slack" not in pending:
            faults.append(f"{corner}: setup WNS {setup} ns")
        if float(hold) < 0 and f"{design}:slack" not in pending:
            faults.append(f"{corner}: hold WNS {hold} ns")
    return faults


def selftest():
    good_route = ("gcells over capacity: 0\ngcells over capacity after repair: 0\n"
                  "Number of violations = 3.\nNumber of violations = 0.\n")
    good_eco = "Number of violations = 124.\nNumber of violations = 0.\n"
    good_finish = ("Found 0 net violations.\nFound 0 pin violations.\n"
                   "slow: setup WNS 0.404 TNS 0.000, hold WNS 0.234 TNS 0.000\n"
                   "fast: setup WNS 2.841 TNS 0.000, hold WNS 0.098 TNS 0.000\n")
    congested_route = good_route.replace("capacity: 0", "capacity: 7").replace("after repair: 0", "after repair: 7")
    listed = {"sagato_rcp/global_route": "7 gcell edges over the derated capacity by 1 or 2 tracks each"}
    cases = [
        ("clean", good_route, good_eco, good_finish, {}, 0),
        ("drc", good_route + "Number of violations = 5.\n", good_eco, good_finish, {}, 1),
        ("eco drc", good_route, good_eco + "Number of violations = 2.\n", good_finish, {}, 1),
        ("hold", good_route, good_eco, good_finish.replace("hold WNS 0.098", "hold WNS -0.012"), {}, 1),
        ("missing corner", good_route, good_eco, good_finish.splitlines()[2] + "\n", {}, 1),
        ("no count", "", good_eco, good_finish, {}, 1),
        ("overflow", good_route.replace("after repair: 0", "after repair: 2"), good_eco, good_finish, {}, 1),
        ("overflow as listed", congested_route, good_eco, good_finish, listed, 0),
        ("overflow over the listed 7", congested_route.replace("after repair: 7", "after repair: 8"), good_eco,
         good_finish, listed, 1),
        ("one edge listed", good_route.replace("capacity: 0", "capacity: 1"), good_eco, good_finish,
         {"sagato_rcp/global_route": "1 gcell edge over the derated capacity by one track"}, 0),
        ("two edges over one listed", good_route.replace("capacity: 0", "capacity: 2"), good_eco, good_finish,
         {"sagato_rcp/global_route": "1 gcell edge over the derated capacity by one track"}, 1),
        ("overflow listed without a figure", good_route, good_eco, good_finish,
         {"sagato_rcp/global_route": "gcell edges over the derated capacity"}, 1),
        ("no overflow count", good_route.replace("gcells over capacity: 0\n", ""), good_eco, good_finish, {}, 1),
        ("no eco count", good_route, "", good_finish, {}, 1),
    ]
    ok = True
    with tempfile.TemporaryDirectory() as folder:
        for name, route, eco, finish, pending, expected in cases:
            route_log = Path(folder, "route.log")
            eco_log = Path(folder, "eco.log")
            finish_log = Path(folder, "finish.log")
            route_log.write_text(route)
            eco_log.write_text(eco)
            finish_log.write_text(finish)
            faults = check(route_log, eco_log, finish_log, pending, "sagato_rcp")
            caught = len(faults)
            if bool(caught) != bool(expected):
                ok = False
            print(f"selftest {name}: {'caught' if caught else 'clean'} {faults}")
    return 0 if ok else 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--logs", default="build/flow/logs")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--design", default="sagato_rcp")
    parser.add_argument("--route", default="route.log", help="log of the routing stage, in --logs")
    parser.add_argument("--eco", default="eco.log", help="log of the ECO stage, in --logs")
    parser.add_argument("--selftest", action="store_true")
    args = parser.parse_args()
    if args.selftest:
        return selftest()
    logs = Path(args.logs)
    for name in (args.route, args.eco, "finish.log"):
        if not (logs / name).exists():
            print(f"route check: FAIL, {logs / name} is missing")
            return 1
    faults = check(logs / args.route, logs / args.eco, logs / "finish.log", pending_rows(Path(args.pending)), args.design)
    for fault in faults:
        print(f"route check: {fault}")
    print(f"route check: {'FAIL' if faults else 'PASS'}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
