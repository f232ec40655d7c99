"""Completeness of the rule-compliance view: every section present and the result adding up."""

import re
import sys
from pathlib import Path

report_path, log_path = map(Path, sys.argv[1:3])
problems = []
text = report_path.read_text() if report_path.is_file() else ""
log = log_path.read_text(errors="replace") if log_path.is_file() else ""
if not text:
    problems.append(f"{report_path} is missing or empty")

# Sections
for heading in ("Rule-compliance report", "Database:", "Clock trunk wire length by layer",
                "Reserved tracks:", "South band:", "Padding:"):
    if text and not re.search(rf"^{re.escape(heading)}", text, re.M):
        problems.append(f"no section '{heading}'")
for layer in ("M5", "M6", "M7"):
    if text and not re.search(rf"^  {layer}\s+\d+\.\d", text, re.M):
        problems.append(f"no trunk length for {layer}")
if text and not re.search(r"^  \d+ trunk nets and \d+ leaf nets, .* in via stacks at pins, .* outside them$", text, re.M):
    problems.append("no trunk length below the trunk layers")

counts = {}
for title in ("Trunk shapes outside", "Shapes on reserved", "shapes in the south band",
              "Padded cells without an empty site"):
    match = re.search(rf"^(?=\S).*{re.escape(title)}.*\s(\d+)$", text, re.M)
    if match is None:
        problems.append(f"no count of '{title}'")
    else:
        counts[title] = int(match.group(1))

# Result against the counts and the session's own last line
result = re.search(r"^Result: (full compliance|(\d+) violations)$", text, re.M)
total = sum(counts.values())
if result is None:
    problems.append("no result line")
elif len(counts) == 4:
    stated = 0 if result.group(2) is None else int(result.group(2))
    if stated != total:
        problems.append(f"result gives {stated} violations, the sections {total}")
session = re.search(r"^(PASS|FAIL) rules: (\d+) violations, report in", log, re.M)
if session is None:
    problems.append(f"{log_path} does not show the report's session ending")
elif int(session.group(2)) != total:
    problems.append(f"the session counted {session.group(2)} violations, the report {total}")

if problems:
    for problem in problems:
        print(f"FAIL rules view: {problem}")
    sys.exit(1)
print(f"rules view: complete, {total} violations listed")
