import argparse
import re
import sys

# Overflow of each global route that detailed routing follows, as laypnr's
# global router reports it in a stage's log. Anything short of a full reading
# fails: a missing log, a stage that did not finish, an unknown router line or
# a route without its outcome.
parser = argparse.ArgumentParser()
parser.add_argument("--log", nargs=3, action="append", required=True, metavar=("LAYOUT", "STAGE", "PATH"),
                    help="STAGE is detail_route, eco or rate")
args = parser.parse_args()

# ROUTER MESSAGES
ROUTER = re.compile(r"^\[(INFO|WARNING|ERROR) GRT-(\d{4})\] ?(.*)$")
FIRST_ROUTES = re.compile(r"Overflow of the first routes: (\d+) tracks on (\d+) gcell edges, (\d+) edges short of tracks\.$")
ROUND = re.compile(r"Overflow: (\d+) tracks on (\d+) gcell edges, (\d+) edges short of tracks\.$")
OVER = re.compile(r"(\d+) gcell edges exceed the adjusted capacity by (\d+) tracks; .+$")
HELD = re.compile(r"The global routes already in memory overflow their gcell edges by (\d+) tracks\. ")
LEFT = re.compile(r"Incremental routing of (\d+) nets left an overflow of (\d+)\. Rerouting them .* in up to (\d+) passes\.$")
CARRIED = re.compile(r'This global route stored no congestion markers\. The (\d+) markers in category "Global route" '
                     r"are from an earlier global route\.$")
TABLE_TOTAL = re.compile(r"^Total\s+(\d+)\s+(\d+)\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$")
DETAILED_START = re.compile(r"^\[INFO DRT-0194\] Start detail routing\.$")
PROJECT_LINE = re.compile(r"^[A-Z]{3,} \S")

# Messages of the global router that say nothing of overflow
QUIET_CODES = {"0001", "0002", "0003", "0004", "0012", "0015", "0018", "0019", "0020", "0021", "0022", "0023",
               "0041", "0088", "0101", "0102", "0111", "0243", "0302", "0303", "1278", "1347", "9011"}

# STAGES
# The line that shows the stage finished, and for the functional ECO the
# restart line, which must name a step up to the route step: a later restart
# leaves the route step's report in an earlier log.
FINISHED = {
    "detail_route": re.compile(r"^wrote \S*/9_detail_route\.def "),
    "eco": re.compile(r"^wrote \S*/final\.def "),
    "rate": re.compile(r"^wrote \S*/final\.def "),
}
RATE_RESTART = re.compile(r"^RATE restart at step (\S+) ")
RATE_STEPS_WITH_ROUTE = {"transfer", "place", "route"}


class Unreadable(Exception):
    pass


def new_route(kind, line, after):
    return {"kind": kind, "line": line, "after": after, "edges": 0, "tracks": 0, "carried": None,
            "held": 0, "left": None, "table": None, "report": None}


def read_routes(path, stage):
    with open(path, errors="replace") as file:
        lines = file.read().splitlines()
    routes = []
    full = None
    update = None
    after = ""
    finished = False
    restart = None
    in_table = False
    for number, text in enumerate(lines, 1):
        if FINISHED[stage].match(text):
            finished = True
        match = RATE_RESTART.match(text)
        if match:
            restart = match.group(1)
        if PROJECT_LINE.match(text):
            after = text[:70]

        # CONGESTION TABLE OF A FULL ROUTE
        if in_table:
            match = TABLE_TOTAL.match(text)
            if match:
                full["table"] = int(match.group(5))
                in_table = False
            elif text.startswith("["):
                raise Unreadable(f"line {number}: the congestion report of line {full['table_line']} has no Total row")
            continue

        if DETAILED_START.match(text):
            if full is not None:
                raise Unreadable(f"line {number}: detailed routing starts inside the full route of line {full['line']}")
            if update is not None:
                raise Unreadable(f"line {number}: the update begun at line {update['line']} has no report of its outcome")
            continue

        match = ROUTER.match(text)
        if not match:
            continue
        severity, code, message = match.groups()
        if severity == "ERROR":
            raise Unreadable(f"line {number}: router error: {text}")
        if code in QUIET_CODES:
            continue

        # FULL ROUTE
        if code == "0053" or (code == "9038" and FIRST_ROUTES.match(message)):
            if full is None:
                if update is not None:
                    raise Unreadable(f"line {number}: full route begins before the update of line {update['line']} reported")
                full = new_route("full", number, after)
            continue
        if code == "9038":
            if full is None or not ROUND.match(message):
                raise Unreadable(f"line {number}: unread router line: {text}")
            continue
        if code == "0096":
            if full is None:
                raise Unreadable(f"line {number}: congestion report outside a full route")
            in_table = True
            full["table_line"] = number
            continue
        if code == "0014":
            if full is None:
                raise Unreadable(f"line {number}: end of a full route that never began")
            if full["table"] is None:
                raise Unreadable(f"line {number}: the full route of line {full['line']} has no congestion report")
            if (full["table"] > 0) != (full["tracks"] > 0):
                raise Unreadable(f"line {number}: the full route of line {full['line']} reports {full['edges']} edges "
                                 f"{full['tracks']} tracks over, its congestion report {full['table']}")
            full["report"] = full["report"] or number
            routes.append(full)
            full = None
            continue

        # INCREMENTAL UPDATES
        if code == "1276":
            match = HELD.search(message)
            if not match or full is not None:
                raise Unreadable(f"line {number}: unread router line: {text}")
            if update is not None:
                raise Unreadable(f"line {number}: a session begins before the update of line {update['line']} reported")
            update = new_route("update", number, after)
            update["held"] = int(match.group(1))
            continue
        if code == "0752":
            match = LEFT.match(message)
            if not match or full is not None:
                raise Unreadable(f"line {number}: unread router line: {text}")
            if update is None:
                update = new_route("update", number, after)
            update["left"] = int(match.group(2))
            continue
        if code == "9010":
            match = OVER.match(message)
            if not match:
                raise Unreadable(f"line {number}: unread router line: {text}")
            route = full if full is not None else update or new_route("update", number, after)
            route["edges"] = int(match.group(1))
            route["tracks"] = int(match.group(2))
            route["report"] = number
            if full is None:
                routes.append(route)
                update = None
            continue
        if code == "1279":
            match = CARRIED.match(message)
            if not match:
                raise Unreadable(f"line {number}: unread router line: {text}")
            if full is not None:
                # A full route that ends within capacity stores no markers and
                # says so where an earlier route left some.
                if full["tracks"] > 0:
                    raise Unreadable(f"line {number}: the full route of line {full['line']} reports {full['edges']} "
                                     f"edges {full['tracks']} tracks over and stored no congestion markers")
                full["carried"] = int(match.group(1))
                continue
            route = update or new_route("update", number, after)
            route["carried"] = int(match.group(1))
            route["report"] = number
            routes.append(route)
            update = None
            continue
        raise Unreadable(f"line {number}: unread router line: {text}")

    # WHOLE LOG
    if in_table:
        raise Unreadable(f"the congestion report of line {full['table_line']} has no Total row")
    if full is not None:
        raise Unreadable(f"the full route of line {full['line']} has no end")
    if update is not None:
        raise Unreadable(f"the update begun at line {update['line']} has no report of its outcome")
    if not finished:
        raise Unreadable("the log ends before the stage wrote its layout")
    if stage == "rate" and restart not in RATE_STEPS_WITH_ROUTE:
        raise Unreadable(f"the run restarted at step {restart}, after the route step, whose report is in an earlier log")
    if stage == "detail_route" and (not routes or routes[0]["kind"] != "full"
                                    or sum(route["kind"] == "full" for route in routes) != 1):
        raise Unreadable("the detail route stage must begin with exactly one full route")
    if not routes:
        raise Unreadable("no route report")
    return routes


# LAYOUTS
failed = False
for layout, stage, path in args.log:
    if stage not in FINISHED:
        print(f"ROUTE_OVERFLOW layout={layout} verdict=FAIL unknown stage {stage}")
        failed = True
        continue
    try:
        routes = read_routes(path, stage)
    except FileNotFoundError:
        print(f"ROUTE_OVERFLOW layout={layout} verdict=FAIL missing log {path}")
        failed = True
        continue
    except Unreadable as error:
        print(f"ROUTE_OVERFLOW layout={layout} verdict=FAIL cannot read {path}: {error}")
        failed = True
        continue

    over = []
    for index, route in enumerate(routes, 1):
        carried = "-" if route["carried"] is None else route["carried"]
        left = "-" if route["left"] is None else route["left"]
        print(f"ROUTE_OVERFLOW layout={layout} stage={stage} route={index} kind={route['kind']} line={route['report']} "
              f"edges={route['edges']} tracks={route['tracks']} held={route['held']} left={left} carried={carried} "
              f"after=\"{route['after']}\"")
        if route["tracks"] > 0 or route["held"] > 0:
            over.append(index)
    verdict = "FAIL" if over else "PASS"
    failed = failed or bool(over)
    listed = ",".join(str(index) for index in over) or "none"
    print(f"ROUTE_OVERFLOW layout={layout} verdict={verdict} routes={len(routes)} over_capacity={len(over)} "
          f"routes_over={listed} log={path}")

sys.exit(1 if failed else 0)
