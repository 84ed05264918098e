import argparse
import json
import os
import re
import subprocess
import sys

# A read-back slack may differ from the sign-off's or the flow's own figure of the same corner by this much (ns).
SLACK_TOLERANCE = 0.05
TIME_LIMIT = 1800

parser = argparse.ArgumentParser()
parser.add_argument("--handoff", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--corners", required=True, help="full corner names, e.g. slow_1p08V_125C")
parser.add_argument("--constraints", required=True, nargs="+", help="the signed-off constraint files")
parser.add_argument("--timing-constraints", required=True, help="the file, among them, that the timing read-back reads")
parser.add_argument("--tech-lef", required=True)
parser.add_argument("--flow-final", required=True, help="the final stage's folder, for its timing reports")
parser.add_argument("--database", required=True, help="the final database, which the flow's reports must be newer than")
parser.add_argument("--signoff-report", required=True)
parser.add_argument("--openroad", required=True)
parser.add_argument("--klayout", required=True)
parser.add_argument("--sta", required=True)
parser.add_argument("--report", required=True)
arguments = parser.parse_args()

handoff = arguments.handoff
top = arguments.top
work = os.path.join(handoff, "work")
os.makedirs(work, exist_ok=True)
results = []


def run(item, command, environment, details=None):
    """Runs one read-back tool and returns the figures that it printed, whether it passed or not."""
    log = os.path.join(work, f"readback_{item.replace(' ', '_')}.log")
    env = dict(os.environ, **environment)
    try:
        completed = subprocess.run(command, shell=True, executable="/bin/bash", env=env, capture_output=True, text=True,
                                   timeout=TIME_LIMIT)
        output = completed.stdout + completed.stderr
        status = completed.returncode
    except subprocess.TimeoutExpired as error:
        output = f"{error.stdout or ''}{error.stderr or ''}\ntimed out after {TIME_LIMIT} s"
        status = -1
    with open(log, "w") as handle:
        handle.write(output)
    figures = [line[len("figure "):] for line in output.splitlines() if line.startswith("figure ")]
    failures = [line[len("FAIL "):] for line in output.splitlines() if line.startswith("FAIL ")]
    passed = status == 0 and not failures and "PASS" in output.splitlines()
    if not passed:
        reason = failures[0] if failures else f"exit status {status}, no PASS line (see {log})"
        results.append((item, "FAIL", [reason] + figures))
        return figures
    if details:
        figures = figures + details(figures)
        if any(line.endswith(("DIFFERS", "MISSING")) for line in figures):
            results.append((item, "FAIL", figures))
            return figures
    results.append((item, "PASS", figures))
    return figures


def figure(figures, name):
    for line in figures or []:
        if line.startswith(name + " "):
            return line[len(name) + 1:]
    return None


# LEF
lef = os.path.join(handoff, f"{top}.lef")
netlist = os.path.join(handoff, f"{top}.v")
lef_figures = run("lef", f"{arguments.openroad} flow/scripts/views_check_lef.tcl",
                  {"VIEWS_TECH_LEF": arguments.tech_lef, "VIEWS_LEF": lef, "VIEWS_NETLIST": netlist})

# GDS
# The die size is taken from the LEF, so that the two views are held to each other.
size = figure(lef_figures, "size_um")
if size is None:
    results.append(("gds", "FAIL", ["no die size, since the LEF could not be read"]))
else:
    width, height = size.split()
    gds = os.path.join(handoff, f"{top}.gds")
    run("gds", f"{arguments.klayout} -rd gds={gds} -rd width={width} -rd height={height} "
        "-r flow/scripts/views_check_gds.py", {})

# LIBERTY
corners = arguments.corners.split()
for corner in corners:
    run(f"liberty {corner}", f"{arguments.sta} flow/scripts/views_check_liberty.tcl",
        {"VIEWS_LIBERTY": os.path.join(handoff, f"{top}_{corner}.lib"), "VIEWS_SCRATCH": work})

# SDC
for original in arguments.constraints:
    copy = os.path.join(handoff, os.path.basename(original))
    item = f"sdc {os.path.basename(original)}"
    if not os.path.isfile(copy) or not os.path.isfile(original):
        results.append((item, "FAIL", [f"no file {copy if not os.path.isfile(copy) else original}"]))
    elif open(copy).read() != open(original).read():
        results.append((item, "FAIL", [f"differs from {original}"]))
    else:
        read = os.path.basename(original) == os.path.basename(arguments.timing_constraints)
        results.append((item, "PASS", [f"equal to {original}" + ("; read in every timing session" if read else "")]))

# SIGN-OFF AND FLOW FIGURES
signoff = {}
if os.path.isfile(arguments.signoff_report):
    try:
        with open(arguments.signoff_report) as handle:
            report = json.load(handle)
        signoff = report.get("figures", report)
    except (ValueError, AttributeError) as error:
        results.append(("sign-off", "FAIL", [f"cannot read {arguments.signoff_report}: {error}"]))
    if not isinstance(signoff, dict):
        signoff = {}


def flow_slack(short, kind):
    path = os.path.join(arguments.flow_final, f"timing_final_{short}.rpt")
    if not os.path.isfile(path) or not os.path.isfile(arguments.database):
        return None
    # A report older than the database belongs to an earlier one.
    if os.path.getmtime(path) <= os.path.getmtime(arguments.database):
        return None
    match = re.search(rf"^{short} {kind} worst slack (-?[\d.]+)$", open(path).read(), re.MULTILINE)
    return float(match.group(1)) if match else None


# TIMING
# The netlist with each corner's parasitics and the functional constraints, in OpenSTA, one corner a session.
def compare_slack(corner, figures):
    short = corner.split("_")[0]
    lines = []
    for kind in ("setup", "hold"):
        text = figure(figures, f"{kind}_slack_ns")
        if text is None:
            lines.append(f"{kind}: no slack figure, MISSING")
            continue
        value = float(text)
        references = []
        key = f"{kind}_slack_func_{corner}_ns"
        # The sign-off's overall figure covers every mode, so the functional one can only be as bad or better.
        if key in signoff:
            references.append(("sign-off", key, float(signoff[key]), "equal"))
        elif f"{kind}_slack_ns" in signoff:
            references.append(("sign-off", f"{kind}_slack_ns", float(signoff[f"{kind}_slack_ns"]), "at least"))
        flow = flow_slack(short, kind)
        if flow is not None:
            references.append(("flow", f"timing_final_{short}.rpt", flow, "equal"))
        if not references:
            lines.append(f"{kind} {value:.3f} ns: no sign-off or flow figure to compare")
        for source, name, reference, rule in references:
            if rule == "equal":
                agrees = abs(value - reference) <= SLACK_TOLERANCE
            else:
                agrees = value >= reference - SLACK_TOLERANCE
            lines.append(f"{kind} {value:.3f} ns against {source} {reference:.3f} ns ({name}, {rule}): "
                         + ("agrees" if agrees else "DIFFERS"))
    return lines


for corner in corners:
    run(f"timing {corner}", f"{arguments.sta} flow/scripts/views_check_timing.tcl", {
        "VIEWS_LIBRARIES": os.path.join(work, f"libraries_{corner.split('_')[0]}.txt"),
        "VIEWS_NETLIST": netlist,
        "VIEWS_SPEF": os.path.join(handoff, f"{top}_{corner}.spef"),
        "VIEWS_SDC": os.path.join(handoff, os.path.basename(arguments.timing_constraints)),
    }, lambda figures, corner=corner: compare_slack(corner, figures))
if not signoff and not any(item == "sign-off" for item, _, _ in results):
    results.append(("sign-off", "NOTE", [f"no sign-off figures at {arguments.signoff_report}: slack not compared with the sign-off"]))

# REPORT
lines = [f"Read-back of the hand-off views in {handoff}", ""]
for item, status, details in results:
    lines.append(f"{status:4} {item}")
    lines.extend(f"     {detail}" for detail in details)
failed = [item for item, status, _ in results if status == "FAIL"]
lines += ["", f"{len(failed)} of {sum(status != 'NOTE' for _, status, _ in results)} items failed" + (f": {', '.join(failed)}" if failed else "")]
with open(arguments.report, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(1 if failed else 0)
