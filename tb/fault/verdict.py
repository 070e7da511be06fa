#!/usr/bin/env python3
"""Verdict of a fault campaign from its log against the known misses of its list: a listed copy must
fail exactly its listed checks, and any other failure fails the campaign."""
import argparse
import re
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("log")
parser.add_argument("list", help="list name in the known misses (ci, full, ..)")
parser.add_argument("known")
parser.add_argument("--partial", action="store_true",
                    help="the list aims at some places only, so places it did not inject are not judged")
args = parser.parse_args()

try:
    text = open(args.log).read().splitlines()
except OSError as err:
    sys.exit(f"FAIL fault {args.list}: cannot read {args.log}: {err}")

# CAMPAIGN RESULT
summary = [l for l in text if re.match(r"^\d+ injections in \d+ copies, ", l)]
if not summary or "MISSES" not in text:
    print(f"FAIL fault {args.list}: the campaign left no result (crash, time-out or an unreadable list)")
    sys.exit(1)

failed = {}
for line in text[text.index("MISSES") + 1:]:
    m = re.match(r"^(copy (\d+)|campaign): (.*)$", line)
    if not m:
        continue
    key = m.group(2) if m.group(2) is not None else "campaign"
    checks = {c.strip() for c in m.group(3).split(";") if c.strip()}
    if args.partial:
        checks = {c for c in checks if not (c.startswith("coverage ") and c.endswith(": not injected"))}
    if checks:
        failed[key] = checks

# KNOWN MISSES
listed, reasons = {}, {}
for number, line in enumerate(open(args.known), 1):
    line = line.split("#")[0].strip()
    if not line:
        continue
    words = line.split(None, 3)
    if len(words) < 4 or words[2] not in ("checks", "reason"):
        sys.exit(f"FAIL {args.known}:{number}: LIST COPY checks|reason TEXT")
    if words[0] != args.list:
        continue
    if words[2] == "checks":
        listed[words[1]] = {c.strip() for c in words[3].split(";") if c.strip()}
    else:
        reasons[words[1]] = words[3]

bad = []
for key in sorted(set(listed) | set(reasons)):
    if key not in listed or key not in reasons:
        bad.append(f"{args.known}: copy {key} of {args.list} needs both its checks and its reason")
for key, checks in sorted(failed.items()):
    if key not in listed:
        bad.append(f"copy {key} fails and is not a known miss: {'; '.join(sorted(checks))}")
    elif checks != listed[key]:
        bad.append(f"copy {key} fails {'; '.join(sorted(checks))}, listed as {'; '.join(sorted(listed[key]))}")
for key in sorted(listed):
    if key not in failed:
        bad.append(f"copy {key} passes but is listed as a known miss")

print(summary[-1])
for key in sorted(listed, key=lambda k: (k == "campaign", int(k) if k.isdigit() else 0)):
    if key in failed and failed[key] == listed[key]:
        print(f"KNOWN MISS fault {args.list} copy {key} ({'; '.join(sorted(listed[key]))}): {reasons.get(key, '')}")
for line in bad:
    print(f"FAIL fault {args.list}: {line}")
if bad:
    sys.exit(1)
print(f"PASS fault {args.list}: every failure is a listed known miss")
