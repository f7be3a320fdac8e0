"""IR reports: each level's static drop per rail from its sign-off run, their sum at 1.25 times full load, and maps."""
import csv
import json
import re
import struct
import sys
import zlib
from pathlib import Path

folder = Path(sys.argv[1])
label = sys.argv[2] if len(sys.argv) > 2 else "unnamed runs"
levels = {"qsa_slice": 0.4, "qsa_top": 2.0}
rails = ["VDD", "VSS"]
limit_pct = 3.0
load_scale = 1.25
problems = []
misses = []
lines = []
drops = {}


def png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)

    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                     + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


# Blue at no drop through green and yellow to red at the level's own limit; darker red above it
def colour(fraction):
    if fraction > 1.0:
        return (120, 0, 0)
    stops = [(0.0, (40, 60, 200)), (0.33, (40, 170, 90)), (0.66, (240, 210, 40)), (1.0, (220, 30, 30))]
    for (low, low_colour), (high, high_colour) in zip(stops, stops[1:]):
        if fraction <= high:
            share = (fraction - low) / (high - low)
            return tuple(round(a + (b - a) * share) for a, b in zip(low_colour, high_colour))
    return stops[-1][1]


# Each supply terminal is drawn as a small square; where squares meet, the larger drop shows.
def draw_map(level, rail, supply, limit, out):
    points = []
    with open(folder / "signoff" / level / "ir" / f"{rail}.voltage.csv", newline="") as file:
        for row in csv.DictReader(file):
            voltage = float(row["Voltage"])
            drop = supply - voltage if rail == "VDD" else voltage
            points.append((float(row["X location"]), float(row["Y location"]), drop / supply * 100))
    if not points:
        raise ValueError("no terminals")
    span_x = max(point[0] for point in points) or 1.0
    span_y = max(point[1] for point in points) or 1.0
    scale = 400.0 / max(span_x, span_y)
    width, bar = int(span_x * scale) + 4, 12
    height = int(span_y * scale) + 4
    best = {}
    for x, y, pct in points:
        column, row = int(x * scale), height - 1 - int(y * scale)
        for dx in range(-2, 3):
            for dy in range(-2, 3):
                key = (column + dx, row + dy)
                if 0 <= key[0] < width and 0 <= key[1] < height and pct > best.get(key, -1.0):
                    best[key] = pct
    pixels = bytearray([255]) * (width * (height + bar) * 3)
    for (column, row), pct in best.items():
        pixels[(row * width + column) * 3:(row * width + column) * 3 + 3] = bytes(colour(max(pct, 0.0) / limit))
    for column in range(width):
        shade = bytes(colour(column / (width - 1)))
        for row in range(height + 4, height + bar):
            pixels[(row * width + column) * 3:(row * width + column) * 3 + 3] = shade
    png(out, width, height + bar, pixels)
    return len(points), max(point[2] for point in points)


# Sign-off runs
reports = {}
for level in levels:
    base = folder / "signoff" / level
    status = (Path(f"{base}.status").read_text().strip() if Path(f"{base}.status").exists() else "missing")
    if status not in ("0", "1"):
        problems.append(f"sign-off run of {level} ended with status {status} (see {base}.log)")
    try:
        reports[level] = json.loads((base / "report.json").read_text())
    except (OSError, ValueError):
        problems.append(f"no readable report.json for {level}")

lines.append(f"Static IR drop at the full-load workload, from the sign-off command's ir check. Written by make "
             f"ir-reports (tests/reports/ir_summary.py) from {label}.")
lines.append("")
maps = folder / "maps"
maps.mkdir(exist_ok=True)
rows = []
for level, report in reports.items():
    check = report["checks"].get("ir", {})
    items = {item["name"]: item for item in check.get("items", [])}
    for rail in rails:
        item = items.get(f"drop/{rail}")
        match = re.match(r"^([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (.*)$", item["text"]) if item else None
        if not match:
            problems.append(f"{level}: no readable drop/{rail} item")
            continue
        pct, limit, millivolts, place = float(match.group(1)), float(match.group(2)), float(match.group(3)), match.group(4)
        if abs(limit - levels[level]) > 1e-9:
            problems.append(f"{level}: drop/{rail} is judged against {limit}% where the split gives {levels[level]}%")
        if item["status"] != "pass":
            misses.append(f"{level} drop/{rail}: {item['text']}")
        drops[(level, rail)] = pct
        figures = report.get("figures", {})
        supply = figures.get("ir_drop_mv", 0.0) / figures.get("ir_drop_pct", 1.0) / 10
        if not 0.6 < supply < 0.8:
            problems.append(f"{level}: no supply voltage from the figures ir_drop_mv and ir_drop_pct")
            continue
        try:
            count, worst = draw_map(level, rail, supply, limit, maps / f"{level}_{rail}.png")
            if abs(worst - pct) > 0.01:
                problems.append(f"{level} {rail}: the map's worst terminal {worst:.3f}% differs from the check's {pct}%")
            drawn = f"{count} terminals"
        except (OSError, ValueError, KeyError) as error:
            problems.append(f"{level} {rail}: no map ({error})")
            drawn = "no map"
        rows.append([level, rail, f"{pct:.3f}%", f"{millivolts:.2f} mV", f"{limit}%", item["status"], place,
                     f"{supply:.3f} V", drawn])
    for note in check.get("notes", []) + report["checks"].get("power", {}).get("notes", []):
        lines.append(f"{level}: note: {note}")
    power = report.get("figures", {}).get("power_mw")
    lines.append(f"{level}: power on the full-load workload {power:.2f} mW" if power else f"{level}: no power figure")
    if not power:
        problems.append(f"{level}: the run has no power figure")
lines.append("")

# The top must have counted every slice with the slice run's own power.
if len(reports) == 2:
    notes = " ".join(reports["qsa_top"]["checks"].get("power", {}).get("notes", []))
    match = re.search(r"each qsa_slice counts with the ([\d.]+) mW of its own run", notes)
    slice_power = reports["qsa_slice"].get("figures", {}).get("power_mw", 0.0)
    if not match or abs(float(match.group(1)) - slice_power) > 0.01:
        problems.append(f"the top's run did not count each slice at the slice run's {slice_power:.2f} mW")

widths = [9, 4, 8, 9, 5, 6, 46, 7, 16]
header = ["level", "rail", "drop", "drop", "limit", "status", "worst point", "supply", "map"]
for row in [header] + rows:
    lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
lines.append("")

# Sum of the levels
# A static drop grows with the load current, so the drop at 1.25 times full load is 1.25 times the measured one.
lines.append(f"Both levels added per rail, against the specification's {limit_pct}% at {load_scale} times full-load power")
for rail in rails:
    if (("qsa_top", rail) in drops) and (("qsa_slice", rail) in drops):
        total = drops[("qsa_top", rail)] + drops[("qsa_slice", rail)]
        scaled = total * load_scale
        verdict = "PASS" if scaled <= limit_pct else "FAIL"
        if verdict == "FAIL":
            misses.append(f"{rail}: {scaled:.2f}% at {load_scale} times full load")
        lines.append(f"  {verdict} {rail}: top {drops[('qsa_top', rail)]:.3f}% + slice {drops[('qsa_slice', rail)]:.3f}% = "
                     f"{total:.3f}% at full load, {scaled:.3f}% at {load_scale} times full load (at most {limit_pct}%)")
    else:
        problems.append(f"{rail}: a level's drop is missing, so no sum")
lines.append("  The SRAMs count the specification's 3.0 mW per enabled macro, so every figure here is an estimate.")
lines.append("")

lines.append(f"Misses ({len(misses)})")
lines += [f"  {miss}" for miss in misses]
lines.append(f"Reports that could not be read ({len(problems)})")
lines += [f"  {problem}" for problem in problems]
lines.append("")
verdict = "IR REPORTS FAIL" if misses or problems else "IR REPORTS PASS"
lines.append(f"{verdict}: {len(misses)} misses, {len(problems)} unreadable or missing reports; maps in {maps}")
(folder / "summary.txt").write_text("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(1 if misses or problems else 0)
