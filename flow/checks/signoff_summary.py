import argparse
import json
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--status", required=True, help="folder with NAME.exit and NAME.log of each step")
parser.add_argument("--report", required=True, help="report.json of the sign-off command")
parser.add_argument("--pending", required=True)
parser.add_argument("--name", required=True)
parser.add_argument("checks", nargs="+", help="make targets of the project's own checks")
args = parser.parse_args()


def step(name):
    exit_file = os.path.join(args.status, name + ".exit")
    log_file = os.path.join(args.status, name + ".log")
    if not os.path.exists(exit_file):
        return None, []
    with open(exit_file) as handle:
        code = handle.read().strip()
    lines = []
    if os.path.exists(log_file):
        with open(log_file, errors="replace") as handle:
            lines = [line.rstrip() for line in handle]
    return (int(code) if code.lstrip("-").isdigit() else None), lines


# PENDING LIST
# The command's rows have a colon in the key and the command judges them. Rows without one belong to the own checks.
pending = {}
if os.path.exists(args.pending):
    with open(args.pending) as handle:
        for line in handle:
            fields = line.split(None, 1)
            if fields and not fields[0].startswith("#") and ":" not in fields[0]:
                pending[fields[0]] = fields[1].strip() if len(fields) > 1 else ""

rows = []
failures = 0

# FLOW
code, lines = step("flow")
flow_passed = code == 0
rows.append(("flow to GDS", "pass" if flow_passed else "FAIL",
             "" if flow_passed else (lines[-1] if lines else "did not run")))
failures += not flow_passed

# SIGN-OFF COMMAND
code, lines = step("signoff")
verdict = next((line for line in reversed(lines) if line.startswith("SIGNOFF ")), None)
details = []
if code is None:
    rows.append(("sign-off command", "FAIL", "did not run"))
    failures += 1
elif not os.path.exists(args.report) or verdict is None:
    rows.append(("sign-off command", "FAIL", f"exit {code}, no verdict or report.json"))
    failures += 1
else:
    with open(args.report) as handle:
        report = json.load(handle)
    passed = verdict.split()[1] == "PASS" and report.get("verdict") == "PASS" and code == 0
    rows.append(("sign-off command", "pass" if passed else "FAIL", verdict))
    failures += not passed
    for check, result in report.get("checks", {}).items():
        if result.get("status") in ("pass", "n/a"):
            continue
        for item in result.get("items", []):
            if item.get("status") not in ("pass", "n/a"):
                details.append(f"{args.name}:{check}:{item.get('name')} {item.get('status')}: {item.get('text', '')[:160]}")
        if not result.get("items"):
            details.append(f"{args.name}:{check} {result.get('status')}")

# OWN CHECKS
# Each passes only with exit 0 and its own PASS line, so a check that did not run or stopped early fails.
pass_line = re.compile(r"^(SCAN SHIFT|RESET X|CLOCK|HOLD|VT|UTILIZATION|VIEW CHECK) PASS")
verdict_line = re.compile(r"^(SCAN \d+ scan flops|SCAN SHIFT|SCAN FAIL|RESET X (PASS|FAIL|in |after )|CLOCK |HOLD |VT |UTILIZATION |VIEW CHECK )")
for target in args.checks:
    key = target.replace("-", "_")
    code, lines = step(target)
    figures = [line for line in lines if verdict_line.match(line)]
    figure = "; ".join(figures[-2:]) if figures else (lines[-1] if lines else "did not run")
    passed = code == 0 and any(pass_line.match(line) for line in lines) and not any(" FAIL" in line for line in figures)
    if passed:
        status = "pass"
        if key in pending:
            status = "FAIL"
            figure += f"; the pending row {key} must be removed"
            failures += 1
    else:
        status = "FAIL"
        failures += 1
        if code == 0:
            figure += "; exit 0 but no PASS line"
        figure += f"; pending: {pending[key]}" if key in pending else "; not in the pending list"
    rows.append((key, status, figure))
for key in sorted(set(pending) - {target.replace("-", "_") for target in args.checks}):
    rows.append((key, "FAIL", "a pending row that names no own check"))
    failures += 1

# SUMMARY
print("SIGNOFF SUMMARY")
width = max(len(row[0]) for row in rows)
for name, status, figure in rows:
    print(f"  {name:<{width}}  {status:<4}  {figure}")
for line in details:
    print(f"  {line}")
if failures:
    print(f"MAKE SIGNOFF FAIL {failures} of {len(rows)} steps did not pass")
    sys.exit(1)
print(f"MAKE SIGNOFF PASS {len(rows)} steps")
