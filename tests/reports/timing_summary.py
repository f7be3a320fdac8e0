"""Timing reports of both levels and the flat design: summary table and worst paths of every mode and corner."""
import json
import re
import sys
from pathlib import Path

folder = Path(sys.argv[1])
label = sys.argv[2] if len(sys.argv) > 2 else "unnamed runs"
header = f"Written by make timing-reports (tests/reports/timing_summary.py) from {label}."
levels = ["qsa_slice", "qsa_top"]
modes = ["func", "shift", "bist"]
corners = [("SS", "slow"), ("TT", "typical"), ("FF", "fast")]
problems = []
misses = []
lines = []


def read(path):
    try:
        return Path(path).read_text()
    except OSError:
        problems.append(f"missing {path}")
        return ""


def status_of(path):
    text = read(path).strip()
    return int(text) if text.lstrip("-").isdigit() else None


def seconds(path):
    words = read(path).split()
    return float(words[-1]) if words and re.match(r"^[\d.]+$", words[-1]) else None


# Paths of an OpenSTA report, each with its slack in ns
def paths(text):
    found = []
    for block in re.split(r"\n(?=Startpoint: )", text.strip()):
        if not block.startswith("Startpoint: "):
            continue
        match = re.search(r"^\s*(-?[\d.]+)\s+slack \((?:MET|VIOLATED)\)", block, re.M)
        if not match:
            problems.append(f"unparsed path starting '{block.splitlines()[0]}'")
            continue
        found.append((float(match.group(1)), block.rstrip()))
    return found


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    for row in [header] + rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append("")


# Sign-off runs
# Items are named CHECK/MODE/CORNER; a miss gives "N of M endpoints miss, by X ns in all".
reports = {}
for level in levels:
    base = folder / "signoff" / level
    status = status_of(f"{base}.status")
    if status not in (0, 1):
        problems.append(f"sign-off run of {level} ended with status {status} (see {base}.log)")
    try:
        report = json.loads((base / "report.json").read_text())
    except (OSError, ValueError):
        problems.append(f"no readable report.json for {level}")
        continue
    items = {}
    for check in ("slack", "clocks", "electrical", "sdc"):
        if check not in report["checks"] or not report["checks"][check].get("items"):
            problems.append(f"{level}: the sign-off run has no {check} items")
            continue
        for item in report["checks"][check]["items"]:
            items[f"{check}:{item['name']}"] = item
    reports[level] = (report, items, seconds(f"{base}.time"))

lines.append(f"Timing reports of the routed levels. {header}")
lines.append("")
for level, (report, items, took) in reports.items():
    took = f"{took / 60:.0f} min" if took else "time not recorded"
    lines.append(f"{level}: sign-off command {report['version']}, --only slack,clocks,electrical,sdc, verdict "
                 f"{report['verdict']} ({took})")
lines.append("")


def endpoint_figures(level, items, name):
    item = items.get(name)
    if item is None:
        problems.append(f"no item {name}")
        return None
    match = re.match(r"^(-?[\d.]+) ns", item["text"])
    if not match:
        problems.append(f"unparsed item {name}: {item['text']}")
        return None
    slack = float(match.group(1))
    missed = re.search(r"(\d+) of (\d+) endpoints miss, by ([\d.]+) ns in all", item["text"])
    count, total = (int(missed.group(1)), -float(missed.group(3))) if missed else (0, 0.0)
    if item["status"] != "pass":
        misses.append(f"{level} {name.split(':')[1]}: {item['text']}")
    return slack, total, count, item["text"].split("), ", 1)[-1].split(";")[0]


# Setup and hold
path_files = {}
for level, (report, items, took) in reports.items():
    rows = []
    excerpt = []
    seen = {}
    for mode in modes:
        for corner, _ in corners:
            row = [mode, corner]
            for side in ("setup", "hold"):
                figures = [endpoint_figures(level, items, f"slack:{kind}/{mode}/{corner}") for kind in (side, f"output_{side}")]
                if None in figures:
                    row += ["?"] * 4
                    continue
                worst = min(figures, key=lambda figure: figure[0])
                row += [f"{worst[0] * 1000:.1f}", f"{sum(figure[1] for figure in figures) * 1000:.1f}",
                        sum(figure[2] for figure in figures), worst[3]]

                # Worst path, from the command's own report
                rpt = folder / "signoff" / level / "timing" / mode / corner / f"{side}.rpt"
                found = paths(read(rpt))
                if not found:
                    problems.append(f"no path in {rpt}")
                    continue
                slack, text = min(found, key=lambda path: path[0])
                if abs(slack - worst[0]) > 1e-4:
                    problems.append(f"{rpt}: worst path {slack} ns against the item's {worst[0]} ns")
                heading = f"{level} {mode} {corner} {side}: {slack * 1000:.1f} ps"
                if text in seen:
                    excerpt += [f"=== {heading}, the same path as {seen[text]}", ""]
                else:
                    seen[text] = f"{mode} {corner}"
                    excerpt += [f"=== {heading}", "", text, ""]
            rows.append(row)
    lines.append(f"{level}: setup and hold, each level alone (ps; the top reads each slice by its Liberty view)")
    table(["mode", "corner", "setup WNS", "TNS", "misses", "worst setup path", "hold WNS", "TNS", "misses",
           "worst hold path"], rows)
    path_files[level] = excerpt

# Slew, capacitance and fanout
for level, (report, items, took) in reports.items():
    rows = []
    for mode in modes:
        for corner, _ in corners:
            row = [mode, corner]
            for kind in ("slew", "capacitance"):
                item = items.get(f"electrical:{kind}/{mode}/{corner}")
                if item is None:
                    problems.append(f"{level}: no item electrical:{kind}/{mode}/{corner}")
                    row.append("?")
                    continue
                if item["status"] != "pass":
                    misses.append(f"{level} {kind}/{mode}/{corner}: {item['text']}")
                row.append(item["text"].split(", ")[0])
            rows.append(row)
    lines.append(f"{level}: slew and capacitance against Liberty's and the SDC's limits")
    table(["mode", "corner", "slew", "capacitance"], rows)
    for note in report["checks"]["electrical"].get("notes", []):
        lines.append(f"  note: {note}")
    lines.append("")

# Clocks at the port registers
for level, (report, items, took) in reports.items():
    rows = []
    for name, item in items.items():
        check, _, rest = name.partition(":")
        if check != "clocks":
            continue
        if item["status"] != "pass":
            misses.append(f"{level} {rest}: {item['text']}")
        rows.append([rest, item["status"], item["text"]])
    lines.append(f"{level}: clock tree, clock slew and port registers against their mean arrival")
    table(["item", "status", "measured"], rows)
    figures = report.get("figures", {})
    lines.append(f"  clock_latency_ns {figures.get('clock_latency_ns', '?')}, clock_skew_ns {figures.get('clock_skew_ns', '?')}, "
                 f"port_skew_ns {figures.get('port_skew_ns', '?')} (the level's own registers)")
    lines.append("")

# Port paths at their budgets
# Each port's budget is the -max delay that the constraints give it outside. The command lists each endpoint once,
# with its worst path, so an output port's figure is exact, while an input's is the worst endpoint whose worst path
# starts there, and a dash means that no endpoint's worst path does. Ports are grouped by name.
def port_group(name):
    return re.sub(r"\d+(?=_)", "*", re.sub(r"\[\d+\]$", "", name))


for level in reports:
    for mode in modes:
        groups = {}
        for corner, _ in corners:
            tsv = read(folder / "signoff" / level / "timing" / mode / corner / "sta.tsv")
            budgets = {}
            for line in tsv.splitlines():
                fields = line.split("\t")
                if fields[:2] in (["sdc", "set_input_delay"], ["sdc", "set_output_delay"]) and "-max" in fields:
                    kind = "in" if fields[1] == "set_input_delay" else "out"
                    budgets[(kind, fields[-1].removeprefix("ports:"))] = float(fields[2])
            if not budgets:
                problems.append(f"{level} {mode} {corner}: no port delays in sta.tsv")
                continue
            for line in tsv.splitlines():
                fields = line.split("\t")
                if fields[0] != "slack" or len(fields) != 7:
                    continue
                side, role, slack, end, start = fields[1], fields[2], float(fields[4]), fields[5], fields[6]
                if role.startswith("output") and ("out", end) in budgets:
                    key = ("out", port_group(end), budgets[("out", end)])
                elif ("in", start) in budgets:
                    key = ("in", port_group(start), budgets[("in", start)])
                else:
                    continue
                slot = groups.setdefault(key, {})
                column = f"{'setup' if side == 'max' else 'hold'} {corner}"
                slot[column] = min(slot.get(column, slack), slack)
        columns = [f"{side} {corner}" for side in ("setup", "hold") for corner, _ in corners]
        rows = [[kind, group, f"{budget * 1000:.0f}"] + [f"{slot[column] * 1000:.1f}" if column in slot else "-"
                                                       for column in columns]
                for (kind, group, budget), slot in sorted(groups.items())]
        lines.append(f"{level} {mode}: port groups, their budget outside and the worst slack inside (ps; an input's "
                     f"figure is the worst endpoint whose worst path starts there, a dash where none does)")
        table(["dir", "ports", "budget"] + columns, rows)

# Port budgets and the rest of the constraints against the specification
for level, (report, items, took) in reports.items():
    checked = [item for name, item in items.items() if name.startswith("sdc:")]
    failed = [item for item in checked if item["status"] != "pass"]
    for item in failed:
        misses.append(f"{level} sdc {item['name']}: {item['text']}")
    lines.append(f"{level}: constraints against the specification (periods, uncertainty, derates, port budgets, drivers, "
                 f"loads): {len(checked) - len(failed)} of {len(checked)} items pass")
lines.append("")

# Clock insertion and skew at the top
lines.append("qsa_top: clock insertion and skew across the hierarchy (tests/design_checks/clock_tree.tcl, SS targets)")
for corner, name in corners:
    log = folder / f"clock_{name}.log"
    status = status_of(folder / f"clock_{name}.status")
    text = read(log)
    kept = [line for line in text.splitlines() if not line.startswith("[") and re.match(
        r"^(corner|slice view|core_clk|reg_clk|  u_slice|PASS|FAIL|no clock targets|CLOCK CHECK)", line)]
    if not any(line.startswith("CLOCK CHECK") for line in kept):
        problems.append(f"{log} has no verdict")
    for line in kept:
        if line.startswith("FAIL") and not line.startswith("FAIL inputs"):
            misses.append(f"clock tree {name}: {line[5:]}")
        elif line.startswith("FAIL inputs"):
            problems.append(f"clock tree {name}: {line[5:]}")
    if status not in (0, 1):
        problems.append(f"clock tree check at {name} ended with status {status}")
    lines.append(f"--- {corner}")
    lines += [f"  {line}" for line in kept]
lines.append("")

# Flat timing
flat = folder / "flat"
flat_status = status_of(folder / "flat.status")
flat_log = read(folder / "flat.log")
if not re.search(r"^FLAT TIMING (PASS|FAIL)$", flat_log, re.M):
    problems.append("flat timing gave no verdict")
for line in flat_log.splitlines():
    if line.startswith("FAIL "):
        (problems if re.search(r"missing|did not|no table|unparsed|sta exit|no problems file", line) else misses).append(
            f"flat {line[5:]}")
rows = []
for corner, name in corners:
    for row in read(flat / f"{name}.tsv").splitlines()[1:]:
        fields = row.split("\t")
        if len(fields) != 6:
            problems.append(f"unparsed flat row '{row}'")
            continue
        rows.append([fields[0], corner] + fields[2:])
lines.append(f"Flat timing, both levels with their own parasitics (tests/flat_timing, exit status {flat_status})")
table(["mode", "corner", "check", "WNS ps", "TNS ps", "violations"], rows)

flat_excerpt = []
flat_seen = {}
for mode in modes:
    for corner, name in corners:
        text = read(flat / f"{name}_{mode}.rpt")
        for side in ("setup", "hold"):
            section = re.search(rf"^=== {mode} {name}: {side}, worst paths of each path group\n(.*?)(?=^=== |\Z)", text,
                                re.M | re.S)
            found = paths(section.group(1)) if section else []
            if not found:
                problems.append(f"no flat {side} path for {mode} {name}")
                continue
            slack, path = found[0]
            heading = f"flat {mode} {corner} {side}: {slack:.1f} ps"
            if path in flat_seen:
                flat_excerpt += [f"=== {heading}, the same path as {flat_seen[path]}", ""]
            else:
                flat_seen[path] = f"{mode} {corner}"
                flat_excerpt += [f"=== {heading}", "", path, ""]

# Outputs
for level, excerpt in path_files.items():
    (folder / f"paths_{level}.rpt").write_text("\n".join([header, ""] + excerpt) + "\n")
(folder / "paths_flat.rpt").write_text("\n".join([header, ""] + flat_excerpt) + "\n")

lines.append(f"Misses ({len(misses)})")
lines += [f"  {miss}" for miss in misses]
lines.append("")
lines.append(f"Reports that could not be read ({len(problems)})")
lines += [f"  {problem}" for problem in problems]
lines.append("")
verdict = "TIMING REPORTS FAIL" if misses or problems else "TIMING REPORTS PASS"
lines.append(f"{verdict}: {len(misses)} misses, {len(problems)} unreadable or missing reports")
(folder / "summary.txt").write_text("\n".join(lines) + "\n")
print("\n".join(lines))
print(f"paths: {', '.join(str(folder / f'paths_{name}.rpt') for name in levels + ['flat'])}")
sys.exit(1 if misses or problems else 0)
