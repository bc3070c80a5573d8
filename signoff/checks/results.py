import csv
import datetime
import fcntl
import os
import subprocess
import sys
import traceback

COLUMNS = ["check", "figure", "value", "limit", "verdict", "date", "commit"]


class Unreadable(Exception):
    pass


def figure(name, value):
    print(f"FIGURE {name} {value}")


# A run that writes into tracked files makes its own checkout dirty, so make takes the commit
# once before it starts and passes it on in CHECKS_COMMIT.
def commit():
    if os.environ.get("CHECKS_COMMIT"):
        return os.environ["CHECKS_COMMIT"]
    try:
        result = subprocess.run(["git", "describe", "--always", "--dirty", "--abbrev=7"],
                                capture_output=True, text=True, timeout=30)
    except (OSError, subprocess.TimeoutExpired):
        return "unknown"
    return result.stdout.strip() if result.returncode == 0 else "unknown"


# The table keeps the latest row of each check and figure, so that it reads as the current state.
# Checks run side by side in CI, so each update holds a lock and replaces the file whole.
def record(path, check, figure_name, value, limit, verdict):
    with open(path + ".lock", "w") as lock:
        fcntl.flock(lock, fcntl.LOCK_EX)
        rows = []
        if os.path.exists(path):
            with open(path, newline="") as file:
                rows = [row for row in csv.DictReader(file)
                        if (row["check"], row["figure"]) != (check, figure_name)]
        rows.append({"check": check, "figure": figure_name, "value": value, "limit": limit,
                     "verdict": verdict, "date": datetime.date.today().isoformat(),
                     "commit": commit()})
        rows.sort(key=lambda row: (row["check"], row["figure"]))
        with open(path + ".new", "w", newline="") as file:
            writer = csv.DictWriter(file, fieldnames=COLUMNS, lineterminator="\n")
            writer.writeheader()
            writer.writerows(rows)
        os.replace(path + ".new", path)


class Check:
    def __init__(self, name, table=None):
        self.name = name
        self.table = table
        self.failures = []
        self.rows = []

    def judge(self, figure_name, value, limit, good, detail=""):
        figure(figure_name, value)
        verdict = "PASS" if good else "FAIL"
        print(f"{verdict} {figure_name}: {detail}" if detail else f"{verdict} {figure_name}")
        if not good:
            self.failures.append(figure_name)
        self.rows.append((figure_name, value, limit, verdict))

    def fail(self, reason):
        print(f"FAIL {self.name}: {reason}")
        self.failures.append(reason)
        self.rows.append(("run", "", "", "FAIL"))

    def finish(self):
        if self.table:
            for row in self.rows:
                record(self.table, self.name, *row)
        verdict = "FAIL" if self.failures or not self.rows else "PASS"
        print(f"CHECK {self.name} {verdict}")
        return 1 if verdict == "FAIL" else 0


# A check that can't read its inputs, or stops on any error, fails with the reason.
def run(name, table, body):
    check = Check(name, table)
    try:
        body(check)
    except (OSError, Unreadable, subprocess.SubprocessError, ValueError, KeyError) as error:
        check.fail(f"cannot run: {error}")
    except Exception:
        traceback.print_exc()
        check.fail("crashed")
    sys.exit(check.finish())
