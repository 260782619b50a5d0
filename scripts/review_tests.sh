#!/usr/bin/env bash
# =============================================================================
# review_tests.sh : review findings against their covering runs
# =============================================================================
#
# Usage: scripts/review_tests.sh [BENCH_FOLDER] [REVIEW_DOCUMENT]
#        (defaults build/bench and doc/design_review.rst)

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

bench=${1:-build/bench}
review=${2:-doc/design_review.rst}

python3 - "$bench" "$review" <<'PYTHON'
import glob
import os
import re
import shutil
import sys

bench, review = sys.argv[1], sys.argv[2]


def stop(text):
    print("ERROR " + text)
    sys.exit(2)


# -----------------------------------------------------------------------------
# Bench runs and their verdicts
# -----------------------------------------------------------------------------

runner = open("tests/run_bench.sh").read()
order = re.search(r"^order=\(([^)]*)\)", runner, re.M)
if not order:
    stop("no run order in tests/run_bench.sh")
runs = order.group(1).split()
declared = set(re.findall(r"^\s*\[(\w+)\]=", runner, re.M))
if not runs or set(runs) != declared:
    stop("run order and plusargs of tests/run_bench.sh differ")

binary = os.path.join(bench, "obj", "taa_top_tb")
built = os.path.getmtime(binary) if os.path.exists(binary) else None
sources = glob.glob("rtl/*/*.sv") + glob.glob("tb/*.sv") + glob.glob("tb/models/*.sv")
if built is None:
    print("note: no bench build in %s, so no run counts as run" % bench)
elif max(os.path.getmtime(name) for name in sources) > built:
    print("note: sources changed after the bench build in %s" % bench)


# Same verdict rule as tests/run_bench.sh. A log older than the bench build
# belongs to an earlier build and counts as not run.
def run_verdict(name):
    log = os.path.join(bench, "run.%s.log" % name)
    if built is None or not os.path.exists(log) or os.path.getmtime(log) < built:
        return "NOT RUN"
    lines = open(log, errors="replace").read().splitlines()
    kept = [line for line in lines
            if not line.startswith("FIGURE ") and not line.startswith("- ") and line.strip()]
    if kept and kept[-1] == "BENCH PASS" and not any("BENCH FAIL" in line for line in lines):
        return "PASS"
    return "FAIL"


def unit_verdict(name):
    logs = glob.glob("build/unit_*/%s.log" % name)
    if not logs:
        return "NOT RUN"
    text = open(max(logs, key=os.path.getmtime), errors="replace").read()
    return "PASS" if re.search(r"^PASS %s\b" % re.escape(name), text, re.M) else "FAIL"


# -----------------------------------------------------------------------------
# Covers that are not runs
# -----------------------------------------------------------------------------

# Phrase, kind, where the check lives and what that file must hold for the
# check to count as present. "signoff" stands for the installed sign-off tool.
checks = [
    (r"cycle model", "model", "model/cycle_model.py", None),
    (r"floorplan check", "flow", "scripts/check_floorplan.tcl", r"item \S+ macro_orient\b"),
    (r"utilization script", "flow", "scripts/check_floorplan.tcl", r"item \S+ utilization\b"),
    (r"channel-width script", "flow", "scripts/check_floorplan.tcl", r"item \S+ channels\b"),
    (r"early grid analysis", "flow", None, None),
    (r"timing in every mode", "sign-off", "signoff/taa_top.toml", r'name = "shift"'),
    (r"signoff --early", "sign-off", "signoff", None),
    (r"ir", "sign-off", "signoff/taa_top.limits.toml", r"^ir_drop_pct\b"),
]

qualifiers = [r"\([^)]*\)", r"\bat \d+% or more\b", r"\bat \d+ cycles of read latency\b",
              r"\bat every level\b", r"\bat the top\b", r"\band\b", r"[,;]"]


def classify(name):
    if name in runs:
        return "run", "PRESENT", run_verdict(name)
    if os.path.exists("tests/unit/%s.sv" % name):
        return "unit", "PRESENT", unit_verdict(name)
    for phrase, kind, path, pattern in checks:
        if re.fullmatch(phrase, name, re.I):
            if path == "signoff":
                present = shutil.which("signoff") is not None
            else:
                present = path is not None and os.path.exists(path)
            if present and pattern is not None:
                present = re.search(pattern, open(path).read(), re.M) is not None
            where = path if path else "no script in the repository"
            return kind, "PRESENT" if present else "MISSING", where
    return "run", "MISSING", "NOT RUN"


# -----------------------------------------------------------------------------
# Review table
# -----------------------------------------------------------------------------

rows = []
current = None
for line in open(review).read().splitlines():
    start = re.match(r"^\s*\* - (.*)$", line)
    field = re.match(r"^\s*- (.*)$", line)
    if start:
        current = [start.group(1).strip()]
        rows.append(current)
    elif field and current:
        current.append(field.group(1).strip())
    elif line.startswith("   ") and line.strip() and current:
        current[-1] += " " + line.strip()
    elif line.strip():
        current = None

findings = [row for row in rows if re.fullmatch(r"[RS]\d+", row[0])]
if not findings:
    stop("no finding rows in %s" % review)

print("%-4s  %-8s  %-8s  %s" % ("row", "presence", "result", "covers"))
print("-" * 78)

broken = []
unrun = []
for row in findings:
    if len(row) != 5:
        stop("row %s of %s has %d fields, 5 expected" % (row[0], review, len(row)))
    cover = row[4]
    names = re.findall(r"``([^`]+)``", cover)
    rest = re.sub(r"``[^`]+``", " ", cover)
    for pattern in qualifiers:
        rest = re.sub(pattern, " ", rest, flags=re.I)
    for phrase, kind, path, pattern in checks:
        match = re.search(r"\b%s\b" % phrase, rest, re.I)
        if match:
            names.append(match.group(0))
            rest = rest[:match.start()] + " " + rest[match.end():]
    if rest.strip():
        names.append(rest.strip())

    parts = []
    presence = "PRESENT"
    verdicts = []
    for name in names:
        kind, present, result = classify(name)
        if present == "MISSING":
            presence = "MISSING"
        if kind in ("run", "unit"):
            verdicts.append(result if present == "PRESENT" else "NOT RUN")
            parts.append("%s %s" % (name, result if present == "PRESENT" else "MISSING"))
        else:
            parts.append("%s [%s check, %s%s]" % (name, kind, result,
                                                  "" if present == "PRESENT" else ", MISSING"))

    if "FAIL" in verdicts:
        result = "FAIL"
    elif "NOT RUN" in verdicts:
        result = "NOT RUN"
    elif verdicts:
        result = "PASS" if len(verdicts) == len(names) else "PASS+"
    else:
        result = "NO RUN"
    if presence == "MISSING" or result in ("FAIL", "NOT RUN"):
        broken.append(row[0])
    if len(verdicts) < len(names):
        unrun.append(row[0])
    print("%-4s  %-8s  %-8s  %s" % (row[0], presence, result, "; ".join(parts)))

print()
print("PASS: every named run passed. PASS+: the runs passed, and the row also rests")
print("on the flow, sign-off or model checks shown, which this script does not judge.")
print("NO RUN: no run covers the row at all.")
print()
if unrun:
    print("rows resting in part or whole on checks other than runs: " + " ".join(unrun))
if broken:
    print("FAIL rows with a missing, failed or unrun cover: " + " ".join(broken))
    sys.exit(1)
print("PASS %d rows, every named run present and passed in %s" % (len(findings), bench))
PYTHON
