"""Read-back report of the hand-off views from the logs and figures of each reading session."""

import argparse
import re
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--dir", required=True, type=Path)
parser.add_argument("--stem", required=True)
parser.add_argument("--models", nargs=2, required=True, metavar=("SS", "FF"))
parser.add_argument("--tolerance", type=float, default=10.0)
args = parser.parse_args()

corners = ("ss", "ff")
sessions = {
    "lef": "LEF abstract in OpenROAD, read-back top placed and globally routed",
    "gds": "GDS in KLayout",
}
for corner in corners:
    sessions[f"model_{corner}"] = f"{corner.upper()} model in OpenSTA, read-back top timed"
    sessions[f"block_{corner}"] = f"{corner.upper()} routed database with the SPEF view in OpenROAD"
for mode in ("func", "shift"):
    for corner in corners:
        sessions[f"netlist_{mode}_{corner}"] = f"netlist and {mode} {corner.upper()} SDC in OpenSTA"

failures = []
lines = []


def say(text=""):
    lines.append(text)


# Sessions
# A session counts only when its log ends with its own done line, so a crash or a time-out fails.
say("Sessions")
for name, title in sessions.items():
    log = args.dir / f"{name}.log"
    text = log.read_text(errors="replace") if log.is_file() else ""
    done = re.search(r"^readback: \S+( \S+)? done, (\d+) failures$", text, re.M)
    fails = re.findall(r"^FAIL .*$", text, re.M)
    if name.startswith("netlist"):
        # OpenSTA reports unknown commands, missing objects and link gaps as warnings or errors.
        fails += [f"FAIL {name}: {line.strip()}" for line in re.findall(r"^.*\b(?:Warning|Error)\b.*$", text, re.M)
                  if not line.startswith("FAIL")]
    if not text:
        fails.append(f"FAIL {name}: no log")
    elif done is None:
        fails.append(f"FAIL {name}: the session did not finish")
    state = "pass" if not fails else "FAIL"
    say(f"  {state:4}  {title}")
    failures += fails

# Ports of each view
pin_pattern = re.compile(r"^\s*PIN\s+(\S+)\s*\n\s*DIRECTION\s+\S+\s*;\s*\n\s*USE\s+SIGNAL", re.M)
port_sets = {}
lef = Path(f"{args.stem}.lef")
if lef.is_file():
    port_sets["LEF"] = set(pin_pattern.findall(lef.read_text()))
for corner, model in zip(corners, args.models):
    if Path(model).is_file():
        port_sets[f"{corner.upper()} model"] = set(re.findall(r'^\s*pin\("([^"]+)"\)', Path(model).read_text(), re.M)) \
            - {"VDD", "VSS"}
ports_file = args.dir / "netlist_ports.txt"
if ports_file.is_file():
    port_sets["netlist"] = {line.split()[0] for line in ports_file.read_text().splitlines() if line.strip()}
say()
say("Ports: " + ", ".join(f"{name} {len(ports)}" for name, ports in port_sets.items()))
if len(port_sets) != 4:
    failures.append("FAIL ports: a view's port list could not be read")
elif port_sets:
    reference = port_sets.get("netlist", set())
    for name, ports in port_sets.items():
        if ports != reference:
            missing = sorted(reference - ports)[:3]
            extra = sorted(ports - reference)[:3]
            failures.append(f"FAIL ports: {name} differs from the netlist, missing {missing}, extra {extra}")


# Timing agreement
def figures(path):
    values = {}
    if path.is_file():
        for line in path.read_text().splitlines():
            fields = line.split()
            if len(fields) == 4 and not line.startswith("#"):
                values[tuple(fields[:3])] = float(fields[3])
    return values


judged = {"setup": "setup", "hold": "hold", "output_max": "clock to output, max"}
say()
say(f"Model against block, ps (difference = model - block, tolerance {args.tolerance:g} ps)")
for corner in corners:
    model = figures(args.dir / f"model_{corner}.txt")
    block = figures(args.dir / f"block_{corner}.txt")
    if not model or not block:
        failures.append(f"FAIL timing {corner.upper()}: no figures")
        continue
    say(f"  {corner.upper()}")
    say(f"  {'port':14} {'measure':22} {'edge':5} {'model':>9} {'block':>9} {'diff':>7}")
    for key, value in model.items():
        port, measure, edge = key
        if measure not in judged and measure != "output_min":
            continue
        if key not in block:
            failures.append(f"FAIL timing {corner.upper()}: block has no {measure} at {port} ({edge})")
            continue
        difference = value - block[key]
        flag = ""
        if measure in judged and abs(difference) > args.tolerance:
            flag = "  over"
            failures.append(f"FAIL timing {corner.upper()}: {judged[measure]} at {port} ({edge}) "
                            f"model {value:.2f} ps, block {block[key]:.2f} ps")
        elif measure not in judged:
            flag = "  not judged"
        title = judged.get(measure, "clock to output, min")
        say(f"  {port:14} {title:22} {edge:5} {value:9.2f} {block[key]:9.2f} {difference:7.2f}{flag}")
    top = {measure_edge[2]: value for measure_edge, value in model.items() if measure_edge[0] == "top"}
    if top:
        say(f"  read-back top worst slack: setup {top.get('max', float('nan')):.2f} ps, "
            f"hold {top.get('min', float('nan')):.2f} ps (not judged)")

say()
say("Not checked here: the rule-compliance report (checked when make views writes it), and timing of")
say("the netlist with the SDC views beyond reading them.")
say()
if failures:
    say("Failures")
    for failure in failures:
        say(f"  {failure}")
    say()
say(f"Result: {'pass' if not failures else f'{len(failures)} failures'}")

report = args.dir / "report.txt"
report.write_text("\n".join(lines) + "\n")
print("\n".join(lines))
raise SystemExit(1 if failures else 0)
