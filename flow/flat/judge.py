import argparse
import sys

# SESSION ROWS
# Each kind of row and its number of fields after the kind.
FIELDS = {
    "annotation": 6,
    "slack": 9,
    "enable": 5,
    "part": 6,
    "path": 7,
    "cross": 7,
    "mean": 8,
    "reference": 8,
    "skew": 13,
    "budget": 8,
    "handoff": 1,
}


class InputError(Exception):
    pass


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise InputError(f"{where}: '{text}' is not a number")


def read_session(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise InputError(f"missing file {path} ({error.strerror})")
    rows = {kind: [] for kind in FIELDS}
    for number_of_line, line in enumerate(lines, 1):
        fields = line.split("\t")
        kind = fields[0]
        if kind not in FIELDS or len(fields) - 1 != FIELDS[kind]:
            raise InputError(f"{path}:{number_of_line}: unparsed line '{line}'")
        rows[kind].append(fields[1:])
    return rows


# ROWS
class Row:
    def __init__(self, key, session, what, figure, limit, passed):
        self.key = key
        self.session = session
        self.what = what
        self.figure = figure
        self.limit = limit
        self.result = "PASS" if passed else "MISS"


def session_rows(name, rows):
    level = name.split("_")[0]
    where = f"session {name}"
    if len(rows["slack"]) != 1:
        raise InputError(f"{where}: {len(rows['slack'])} slack rows, not one")
    if len(rows["annotation"]) != 1:
        raise InputError(f"{where}: {len(rows['annotation'])} annotation rows, not one")
    if not rows["skew"]:
        raise InputError(f"{where}: no skew rows")
    if level == "flat" and not rows["budget"]:
        raise InputError(f"{where}: no budget rows")

    # Setup and hold, worst slack and failing endpoints
    slack = rows["slack"][0]
    for key, worst, tns, fails in (("flat_setup", slack[3], slack[4], slack[5]),
                                   ("flat_hold", slack[6], slack[7], slack[8])):
        value = number(worst, f"{where} {key}")
        total = number(tns, f"{where} {key} tns")
        count = number(fails, f"{where} {key} failing endpoints")
        passed = value >= 0 and total == 0 and count == 0
        yield Row(key, name, "worst slack", f"{value:+.1f} ps, tns {total:.1f}, {count:.0f} failing",
                  "0 or more", passed)

    # Paths from scan_en, constant in functional mode and timed in shift
    if len(rows["enable"]) != 1:
        raise InputError(f"{where}: {len(rows['enable'])} scan enable rows, not one")
    enable = rows["enable"][0]
    mode = enable[1]
    if mode == "func" and enable[3:5] != ["-", "-"]:
        raise InputError(f"{where}: scan_en starts paths in func mode ({enable[3]}, {enable[4]})")
    if mode == "shift":
        for check, slack in (("setup", enable[3]), ("hold", enable[4])):
            value = number(slack, f"{where} scan_en {check}")
            yield Row("scan_en", name, f"{check} from scan_en", f"{value:+.1f} ps", "0 or more", value >= 0)

    # Port registers against the mean of their scope
    for skew in rows["skew"]:
        scope, deviation, bar, result = skew[3], skew[10], skew[11], skew[12]
        deviation_ps = number(deviation, f"{where} skew {scope}")
        bar_ps = number(bar, f"{where} skew {scope} bar")
        if result not in ("within", "over") or (result == "within") != (deviation_ps <= bar_ps):
            raise InputError(f"{where}: skew row of {scope} reads '{result}' for {deviation} against {bar}")
        yield Row("port_skew", name, scope, f"{deviation_ps:.1f} ps", f"{bar_ps:.1f} ps", result == "within")

    # Delay used outside each slice instance against its budget
    for budget in rows["budget"]:
        instance, group, direction, used, limit, result = budget[2:8]
        label = f"{instance} {group} {direction}"
        if used == "-" and result == "no path":
            continue
        used_ps = number(used, f"{where} budget {label}")
        limit_ps = number(limit, f"{where} budget {label} limit")
        if result not in ("closed", "open") or (result == "closed") != (used_ps <= limit_ps):
            raise InputError(f"{where}: budget row of {label} reads '{result}' for {used} against {limit}")
        yield Row("slice_budgets", name, label, f"{used_ps:.1f} ps", f"{limit_ps:.0f} ps", result == "closed")


def read_pending(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise InputError(f"missing file {path} ({error.strerror})")
    keys = set()
    for line in lines:
        words = line.split()
        if words and not words[0].startswith("#") and ":" not in words[0]:
            keys.add(words[0])
    return keys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sessions", required=True, help="folder of the sessions' figures")
    parser.add_argument("--pending", required=True)
    parser.add_argument("names", nargs="+", help="the sessions, LEVEL_MODE_CORNER")
    options = parser.parse_args()

    failures = []
    rows = []
    for name in options.names:
        try:
            rows += list(session_rows(name, read_session(f"{options.sessions}/{name}.tsv")))
        except InputError as error:
            failures.append(str(error))
    try:
        pending = read_pending(options.pending)
    except InputError as error:
        pending = set()
        failures.append(str(error))

    # PENDING ROWS
    keys = sorted({row.key for row in rows})
    for key in keys:
        missed = [row for row in rows if row.key == key and row.result == "MISS"]
        for row in missed:
            if key in pending:
                row.result = "OPEN"
            else:
                failures.append(f"{key} misses its target in {row.session} ({row.what}: {row.figure} against "
                                f"{row.limit}) and has no row in {options.pending}")
        if key in pending and not missed:
            failures.append(f"{key} has nothing open but is listed in {options.pending}: remove the row")

    # REPORT
    # Every row that misses, and a count by key.
    for row in rows:
        if row.result != "PASS":
            print(f"{row.key:14} {row.session:18} {row.result:5} {row.what}: {row.figure} against {row.limit}")
    for key in keys:
        judged = [row for row in rows if row.key == key]
        passed = sum(row.result == "PASS" for row in judged)
        print(f"judge: {key} {passed} of {len(judged)} rows pass")
    for failure in failures:
        print(f"judge: {failure}")
    print(f"judge: {len(options.names)} sessions, {len(rows)} rows, {len(failures)} failed")
    return 1 if failures or not rows else 0


if __name__ == "__main__":
    sys.exit(main())
