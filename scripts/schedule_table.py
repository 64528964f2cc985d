#!/usr/bin/env python3
# usage: [SCHEDULE_PATHS=X.tsv] [ACHIEVED_TABLE=X.tsv] [CTS_SCHEDULE=X.tsv] [SCHEDULE_TABLE=X.rst] scripts/schedule_table.py
# SCHEDULE_PATHS is written by scripts/schedule_paths.tcl (default
# build/flow/halmstad_xc/reports/6_final_schedule_paths.tsv) and ACHIEVED_TABLE
# by scripts/check_clock.tcl (default runs/skew_schedule_achieved.tsv), both
# from the same database. The table goes to SCHEDULE_TABLE (default
# doc/skew_schedule_table.rst).

import os
import re
import sys

MACRO_CLOCK_PINS = os.environ.get("CTS_MACRO_CLOCK_PINS", "rclk wclk").split()


def fail(message):
    print(f"schedule_table: {message}", file=sys.stderr)
    sys.exit(1)


def setting(name, default):
    return os.environ.get(name) or default


def read_table(path, columns, numbers):
    if not os.path.isfile(path):
        fail(f"no file at {path}")
    header = None
    names = None
    rows = []
    with open(path, encoding="utf-8") as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line.strip():
                continue
            if line.startswith("#"):
                if header is None:
                    header = line[1:].strip()
                continue
            fields = line.split("\t")
            if names is None:
                names = fields
                absent = [column for column in columns if column not in names]
                if absent:
                    fail(f"{path} has no column {', '.join(absent)}")
                continue
            if len(fields) != len(names):
                fail(f"{path} line {number} has {len(fields)} fields, not {len(names)}: {line}")
            row = dict(zip(names, fields))
            for column in numbers:
                try:
                    row[column] = float(row[column])
                except ValueError:
                    fail(f"{path} line {number}: {column} is not a number: {row[column]!r}")
            row["line"] = number
            rows.append(row)
    if not rows:
        fail(f"no row in {path}")
    return header, rows


# a pattern names pins as get_pins does, with brackets taken literally
def pattern_expression(pattern):
    return re.compile(re.escape(pattern).replace(r"\*", ".*").replace(r"\?", "."), re.ASCII)


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def rst_text(value):
    value = re.sub(r"([\\*`|])", r"\\\1", value)
    return re.sub(r"_(?=\W|$)", r"\\_", value)


def figure(values):
    low = min(values)
    high = max(values)
    if round(low, 1) == round(high, 1):
        return f"{low:.1f}"
    return f"{low:.1f} to {high:.1f}"


def same(first, second):
    return abs(first - second) < 0.05


schedule_file = setting("CTS_SCHEDULE", "flow/skew_schedule.tsv")
paths_file = setting("SCHEDULE_PATHS", "build/flow/halmstad_xc/reports/6_final_schedule_paths.tsv")
achieved_file = setting("ACHIEVED_TABLE", "runs/skew_schedule_achieved.tsv")
output_file = setting("SCHEDULE_TABLE", "doc/skew_schedule_table.rst")

_, schedule = read_table(schedule_file, ["pattern", "clock", "offset_ps", "reason"], ["offset_ps"])
paths_header, paths = read_table(
    paths_file,
    ["pin", "clock", "offset_ps", "setup_ss_ps", "setup_path", "hold_ff_ps", "hold_path"],
    ["offset_ps"],
)
achieved_header, achieved = read_table(
    achieved_file,
    ["pin", "clock", "offset_ps", "intended_ps", "achieved_ps"],
    ["offset_ps", "intended_ps", "achieved_ps"],
)

# both tables from one database
database = re.search(r"from (\S+) with (\S+) and ", paths_header or "")
if not database:
    fail(f"{paths_file} does not name its database in its first line")
latency_source = re.search(r"from (\S+) and ", achieved_header or "")
if not latency_source:
    fail(f"{achieved_file} does not name its database in its first line")
if os.path.basename(database.group(1)) != os.path.basename(latency_source.group(1)):
    fail(f"{paths_file} comes from {database.group(1)} but {achieved_file} from {latency_source.group(1)}")

# slack figures by pin
slack = {}
for row in paths:
    if row["pin"] in slack:
        fail(f"{paths_file} line {row['line']}: {row['pin']} is listed twice")
    for column in ("setup_ss_ps", "hold_ff_ps"):
        try:
            row[column] = float(row[column])
        except ValueError:
            fail(f"{paths_file} line {row['line']}: {row['pin']} has no {column} figure ({row[column]!r})")
    slack[row["pin"]] = row

latency = {}
for row in achieved:
    if row["pin"] in latency:
        fail(f"{achieved_file} line {row['line']}: {row['pin']} is listed twice")
    latency[row["pin"]] = row

# every scheduled pin under exactly one entry, with both figures
for entry in schedule:
    entry["expression"] = pattern_expression(entry["pattern"])
    entry["pins"] = []
for pin in sorted(set(slack) | set(latency), key=natural_key):
    entries = [entry for entry in schedule if entry["expression"].fullmatch(pin)]
    if not entries:
        fail(f"{pin} matches no entry of {schedule_file}")
    if len(entries) > 1:
        fail(f"{pin} matches {len(entries)} entries of {schedule_file}")
    entry = entries[0]
    if pin not in slack:
        fail(f"{pin} has no slack figure in {paths_file}")
    if pin not in latency:
        fail(f"{pin} has no achieved latency in {achieved_file}")
    for source, row in ((paths_file, slack[pin]), (achieved_file, latency[pin])):
        if row["clock"] != entry["clock"] or not same(row["offset_ps"], entry["offset_ps"]):
            fail(
                f"{source} line {row['line']}: {pin} is {row['clock']} {row['offset_ps']:g} ps, "
                f"but {schedule_file} line {entry['line']} says {entry['clock']} {entry['offset_ps']:g} ps"
            )
    entry["pins"].append(pin)
for entry in schedule:
    if not entry["pins"]:
        fail(f"{schedule_file} line {entry['line']}: {entry['pattern']} matches no pin of {paths_file}")

# one row per sram clock pin, and one per flop entry
rows = []
for entry in schedule:
    pins = entry["pins"]
    flops = [pin for pin in pins if pin.rsplit("/", 1)[-1] not in MACRO_CLOCK_PINS]
    if flops and len(flops) < len(pins):
        fail(f"{schedule_file} line {entry['line']}: {entry['pattern']} mixes SRAM clock pins and flops")
    if flops and len(flops) > 1:
        groups = [(f"``{entry['pattern']}`` (group of {len(flops)} flops)", flops)]
    else:
        groups = [(f"``{pin}``", [pin]) for pin in pins]
    for label, members in groups:
        rows.append([
            label,
            entry["clock"],
            f"{entry['offset_ps']:g}",
            rst_text(entry["reason"]),
            f"{min(slack[pin]['setup_ss_ps'] for pin in members):.1f}",
            f"{min(slack[pin]['hold_ff_ps'] for pin in members):.1f}",
            figure([latency[pin]["intended_ps"] for pin in members]),
            figure([latency[pin]["achieved_ps"] for pin in members]),
            figure([latency[pin]["achieved_ps"] - latency[pin]["intended_ps"] for pin in members]),
        ])

command = " ".join(
    [f"{name}={os.environ[name]}" for name in ("SCHEDULE_PATHS", "ACHIEVED_TABLE", "CTS_SCHEDULE", "SCHEDULE_TABLE")
     if os.environ.get(name)] + ["scripts/schedule_table.py"]
)
lines = [
    ".. Generated by scripts/schedule_table.py. Do not edit, run it again instead.",
    f"   Command: {command}",
    f"   Database: {database.group(1)} with {database.group(2)}",
    f"   Slack: {paths_file} ({paths_header})",
    f"   Latency: {achieved_file} ({achieved_header})",
    f"   Schedule: {schedule_file}",
    "",
    "Slack is the worst of the paths launched or captured at a pin, setup at SS",
    "and hold at FF in functional mode, with the parasitics extracted from the",
    "routed wires. A slack that includes a macro rests on the macro's",
    "typical-only view and is an estimate. Latency is measured at SS with the",
    "late derate. A group row stands for every flop of one entry and gives",
    "their worst slack and the range of their latency and error.",
    "",
    ".. list-table::",
    "   :header-rows: 1",
    "   :widths: 26 8 6 24 8 8 8 8 8",
    "",
]
header = ["Pin or group", "Clock", "Offset (ps)", "Reason", "Setup slack at SS (ps)", "Hold slack at FF (ps)",
          "Intended latency (ps)", "Achieved latency (ps)", "Error (ps)"]
for cells in [header] + rows:
    lines.append(f"   * - {cells[0]}")
    lines.extend(f"     - {cell}" for cell in cells[1:])

directory = os.path.dirname(output_file)
if directory:
    os.makedirs(directory, exist_ok=True)
with open(output_file, "w", encoding="utf-8") as handle:
    handle.write("\n".join(lines) + "\n")
print(f"schedule_table: {len(rows)} rows for {sum(len(entry['pins']) for entry in schedule)} pins written to {output_file}")
