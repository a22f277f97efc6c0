#!/usr/bin/env python3
import re
import sys

summary_path, pending_path = sys.argv[1], sys.argv[2]

pending = []
with open(pending_path) as pending_file:
    for line in pending_file:
        if line.strip() and not line.startswith("#"):
            pending.append(line.split()[0])

line_format = re.compile(r"^(\S+)\s+setup WNS\s+(-?[\d.]+) ps\s+TNS\s+(-?[\d.]+) ps\s+hold WNS\s+(-?[\d.]+) ps(?:\s+TNS\s+-?[\d.]+ ps)?$")
failures = 0
scenes = 0
with open(summary_path) as summary:
    for line in summary:
        if not line.strip():
            continue
        match = line_format.match(line.strip())
        if not match:
            print(f"FAIL: unreadable line in {summary_path}: {line.strip()}")
            failures += 1
            continue
        scenes += 1
        scene, setup, _, hold = match.group(1), float(match.group(2)), match.group(3), float(match.group(4))
        for check, slack in (("setup", setup), ("hold", hold)):
            if slack >= 0:
                print(f"pass: {scene} {check} {slack} ps")
                continue
            listed = any(key.startswith(f"xbs:slack:{check}/") for key in pending)
            print(f"{'listed' if listed else 'FAIL'}: {scene} {check} {slack} ps")
            failures += 0 if listed else 1

if scenes == 0:
    print(f"FAIL: no scene in {summary_path}")
    failures += 1
print(f"slack gate: {failures} failed")
sys.exit(1 if failures else 0)
