"""Skew of the core clock at the registers, from the SS clock report, against the 45 ps limit.

python3 scripts/check_clock_skew.py REPORT --database ODB [--damage late|missing]

REPORT is reports/clock_STAGE_ss.txt from make clock-report. --damage plants a fault in memory
(the latest register 1 ps past the limit, or the register line gone), so that the check can be
seen to fail.
"""
import argparse
import os
import sys

LIMIT_PS = 45.0
CLOCK = "core_clk"
CORNER = "ss"

parser = argparse.ArgumentParser()
parser.add_argument("report")
parser.add_argument("--database", required=True, help="the database that the report was made from")
parser.add_argument("--damage", choices=["late", "missing"])
args = parser.parse_args()


def fail(text):
    print(f"FAIL {text}")
    print("CLOCK SKEW FAIL")
    sys.exit(1)


# A report older than its database belongs to an earlier run of the stage.
for path in (args.report, args.database):
    if not os.path.isfile(path):
        fail(f"{path} not found")
if os.path.getmtime(args.report) < os.path.getmtime(args.database):
    fail(f"{args.report} is older than {args.database}: run make clock-report again")

rows = []
with open(args.report) as report:
    for line in report:
        words = line.split()
        if len(words) > 3 and words[:3] == [CLOCK, CORNER, "registers"]:
            rows.append(dict(zip(words[3::2], words[4::2])))

if args.damage == "missing":
    rows = []
    print(f"damage: the {CLOCK} register line at {CORNER} left out")
elif args.damage == "late" and rows:
    earliest = float(rows[0]["insertion_max_ps"]) - float(rows[0]["skew_ps"])
    rows[0]["skew_ps"] = f"{LIMIT_PS + 1.0:.1f}"
    rows[0]["insertion_max_ps"] = f"{earliest + LIMIT_PS + 1.0:.1f}"
    print(f"damage: the latest {CLOCK} register moved to {rows[0]['insertion_max_ps']} ps")

if len(rows) != 1:
    fail(f"{len(rows)} lines for the {CLOCK} registers at {CORNER} in {args.report}, expected one")
try:
    skew = float(rows[0]["skew_ps"])
    sinks = int(rows[0]["sinks"])
except (KeyError, ValueError) as error:
    fail(f"the {CLOCK} register line cannot be read: {error}")

print(f"{CLOCK} at {CORNER}: {sinks} registers, insertion {rows[0]['insertion_min_ps']} to "
      f"{rows[0]['insertion_max_ps']} ps, skew {skew:.1f} ps (limit {LIMIT_PS:.0f} ps)")
if skew > LIMIT_PS:
    fail(f"skew {skew:.1f} ps over {LIMIT_PS:.0f} ps")
print("CLOCK SKEW PASS")
