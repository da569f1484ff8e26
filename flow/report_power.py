"""Power of a signed-off layout by unit and by class, from the sign-off's power and activity reports.

Run from the project's root:

    python3 flow/report_power.py SIGNOFF_DIR DEF [REPORT]

SIGNOFF_DIR is a sign-off run's folder (report.json, power/instances.tsv, activity/activity.tcl) and DEF
the final DEF that it judged. The report goes to REPORT, or to standard output. The script stops with an
error on a missing file, a missing figure or a line that it can't read.

What it reads and how it counts:
- The sign-off's figures (report.json): total, internal, switching, leakage, and the clock, sequential,
  combinational and macro groups.
- The sign-off's power of each instance (power/instances.tsv), summed by class and by unit.
- Classes: macros (SRAM), clock gates, registers (flip-flops and lockup latches), clock tree (any other cell
  that drives a clock net of the DEF), spares (spare_*), ties, physical cells (fill, decap, antenna, tap) and
  logic (the rest, repair buffers among them).
- Register clock pins: the part of each register's power that its clock alone draws. For the commonest
  register cell, a least-squares fit of each register's power to the toggle rates of its clock and output
  pins (activity/activity.tcl) gives the energy of a clock transition, and each other cell of the same
  family takes it scaled by its clock pin's capacitance. The clock-pin power of a register is that
  energy times its clock's toggle rate. It is an estimate and is named so.
- Units: registers, macros and the cells that the flow names after a unit carry the unit's name. Any other
  cell takes the unit of the cells that it feeds, nearest first, then of any cell that it is joined to; clock,
  reset, scan and gate pins take no part. Clock tree cells, spares and ties stay in their classes.
- Load share: for each unit, the share of workload cycles in which a register's value changes (output
  transitions over core clock cycles), mean and largest over its registers. A register that loads the value
  it holds shows no change, so this is a lower bound on the share of cycles in which it loads.
"""

import collections
import json
import os
import re
import sys

import numpy


def fail(message):
    sys.exit(f"error: {message}")


if len(sys.argv) not in (3, 4):
    fail("usage: report_power.py SIGNOFF_DIR DEF [REPORT]")
signoff_dir, def_file = sys.argv[1:3]
report_file = sys.argv[3] if len(sys.argv) == 4 else None
for path in (f"{signoff_dir}/report.json", f"{signoff_dir}/power/instances.tsv",
             f"{signoff_dir}/activity/activity.tcl", def_file):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"missing or empty report {path}")

# Sign-off figures
with open(f"{signoff_dir}/report.json") as handle:
    figures = json.load(handle).get("figures", {})
FIGURES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
           "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "workload_ns"]
for key in FIGURES:
    if key not in figures:
        fail(f"report.json has no figure {key}")

# Activity: transitions per second and duty of each pin and port
activity = {}
line_pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
with open(f"{signoff_dir}/activity/activity.tcl") as handle:
    for line in handle:
        if not line.startswith('set "::so::activity('):
            continue
        match = line_pattern.match(line.rstrip("\n"))
        if not match:
            fail(f"unread activity line: {line.strip()[:120]}")
        activity[match.group(1).replace("\\", "")] = float(match.group(2))
if "core_clk" not in activity:
    fail("the activity has no core_clk")
core_cycles_per_s = activity["core_clk"] / 2

# Power of each instance
instances = {}
with open(f"{signoff_dir}/power/instances.tsv") as handle:
    header = handle.readline().rstrip("\n").split("\t")
    if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        fail(f"unexpected header in instances.tsv: {header}")
    for number, line in enumerate(handle, 2):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 6:
            fail(f"instances.tsv line {number} has {len(fields)} fields")
        name, cell = fields[:2]
        try:
            instances[name] = (cell, *(float(value) for value in fields[2:]))
        except ValueError:
            fail(f"instances.tsv line {number}: {line.strip()[:120]}")

# DEF: cells, nets, clock nets
connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
cells = {}
nets = []
section = None
statement = []
with open(def_file) as handle:
    for line in handle:
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] in ("COMPONENTS", "NETS"):
                section = words[0]
            continue
        if words[0] == "END":
            section = None
            continue
        if words[0] == "-":
            statement = []
        statement.append(line.strip())
        if not words[-1].endswith(";"):
            continue
        text = " ".join(statement)
        if section == "COMPONENTS":
            parts = text.split()
            cells[parts[1].replace("\\", "")] = parts[2]
        else:
            header_text = text.split(" + ")[0]
            pins = [(instance.replace("\\", ""), pin) for instance, pin in connection.findall(header_text)
                    if instance != "PIN"]
            nets.append((bool(re.search(r"\+\s*USE\s+CLOCK", text)), pins))
if not cells or not nets:
    fail("the DEF has no components or nets")
missing = sorted(set(cells) - set(instances))
if missing:
    fail(f"{len(missing)} cells of the DEF have no power, first {missing[0]}")

OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "A_DOUT", "B_DOUT"}


def is_output(instance, pin):
    return pin in OUTPUTS or re.fullmatch(r"[AB]_DOUT\[\d+\]", pin) is not None


def cell_class(name, cell):
    if name.startswith("spare_"):
        return "spares"
    if cell.startswith("RM_IHPSG13"):
        return "macros"
    if "lgcp" in cell:
        return "clock gates"
    if re.match(r"sg13g2_(s?dfr|dfrbp|sdf|dllrq|dlh|dll)", cell):
        return "registers"
    if re.match(r"sg13g2_(fill|decap|antenna|tap)", cell):
        return "physical"
    if cell.startswith("sg13g2_tie"):
        return "ties"
    return None


clock_drivers = set()
for is_clock, pins in nets:
    if is_clock:
        clock_drivers.update(instance for instance, pin in pins if is_output(instance, pin))
classes = {}
for name, cell in cells.items():
    known = cell_class(name, cell)
    if known is None:
        known = "clock tree" if name in clock_drivers else "logic"
    classes[name] = known

# Units by name, then spread over the unnamed logic by connection
UNIT_PATTERNS = [
    ("input stage", r"u_input\b"), ("forward transform", r"u_forward\b"), ("weight unit", r"u_weight\b"),
    ("inverse transform", r"u_inverse\b"), ("output stage", r"u_output\b"), ("scheduler", r"u_sched\b"),
    ("register file", r"u_regs\b"), ("bus interface", r"u_ahb\b"), ("TAP", r"u_tap\b"),
    ("MBIST controller", r"u_mbist\b"), ("forward banks", r"u_fwd_bank_\d+\b"),
    ("inverse banks", r"u_inv_bank_\d+\b"), ("weight banks", r"u_wgt_bank_\d+\b"),
    ("overlap banks", r"u_ovl_\d+\b"), ("clock gates", r"u_\w*clock_gate\b"),
    ("resets and crossings", r"u_\w*(reset|sync)\w*\b"),
]
compiled = [(unit, re.compile(pattern)) for unit, pattern in UNIT_PATTERNS]


def named_unit(name):
    for unit, pattern in compiled:
        if pattern.match(name):
            return unit
    return None


unit = {name: named_unit(name) for name in cells}
drivers_of = collections.defaultdict(list)
neighbours = collections.defaultdict(list)
for is_clock, pins in nets:
    if is_clock:
        continue
    pins = [(instance, pin) for instance, pin in pins if instance in cells
            and pin not in ("CLK", "RESET_B", "SET_B", "SCD", "SCE", "GATE", "GATE_N")
            and classes[instance] not in ("spares", "physical", "clock tree")]
    drivers = [instance for instance, pin in pins if is_output(instance, pin)]
    for instance, _ in pins:
        neighbours[instance].extend(other for other, _ in pins if other != instance)
        drivers_of[instance].extend(driver for driver in drivers if driver != instance)


def spread(label, links):
    frontier = list(label)
    while frontier:
        reached = collections.defaultdict(collections.Counter)
        for name in frontier:
            for other in links[name]:
                if other not in label:
                    reached[other][label[name]] += 1
        frontier = []
        for name, votes in reached.items():
            label[name] = min(votes.items(), key=lambda vote: (-vote[1], vote[0]))[0]
            frontier.append(name)


label = {name: value for name, value in unit.items() if value is not None and classes[name] == "registers"
         or value is not None and classes[name] in ("macros", "clock gates", "logic")}
spread(label, drivers_of)
spread(label, neighbours)
for name in cells:
    if classes[name] in ("clock tree", "spares", "ties", "physical"):
        unit[name] = f"({classes[name]})"
    else:
        unit[name] = label.get(name, "top level")

# Register clock-pin power: a fit for each register cell type
registers = [name for name in cells if classes[name] == "registers"]
clock_pin_w = {}
fits = {}
by_type = collections.defaultdict(list)
for name in registers:
    by_type[cells[name]].append(name)
# Clock pin capacitance of each register cell in the typical Liberty (pF)
CLOCK_PIN_PF = {"sg13g2_sdfrbpq_1": 0.00293778, "sg13g2_sdfrbpq_2": 0.00293785, "sg13g2_dfrbpq_1": 0.00276968,
                "sg13g2_dfrbpq_2": 0.00277906, "sg13g2_dllrq_1": 0.00217115}


def clock_rate(name):
    pin = "GATE_N" if cells[name].startswith("sg13g2_dll") else "CLK"
    return activity.get(f"{name}.{pin}", 0.0)


common = max(by_type, key=lambda cell: len(by_type[cell]))
names = by_type[common]
matrix = numpy.array([[1.0, clock_rate(name), activity.get(f"{name}.Q", 0.0)] for name in names])
power = numpy.array([instances[name][4] for name in names])
if len(names) < 100:
    fail(f"too few registers of {common} to fit their clock energy")
coefficients, *_ = numpy.linalg.lstsq(matrix, power, rcond=None)
for cell, names in sorted(by_type.items()):
    if cell not in CLOCK_PIN_PF:
        fail(f"no clock pin capacitance for {cell}")
    scale = CLOCK_PIN_PF[cell] / CLOCK_PIN_PF[common]
    fits[cell] = (len(names), coefficients * scale)
    for name in names:
        clock_pin_w[name] = max(0.0, coefficients[1] * scale * clock_rate(name))

# Sums
class_order = ["macros", "registers", "clock tree", "clock gates", "logic", "spares", "ties", "physical"]
by_class = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
by_unit = collections.defaultdict(lambda: collections.defaultdict(float))
load = collections.defaultdict(list)
for name, cell in cells.items():
    _, internal, switching, leakage, total = instances[name]
    entry = by_class[classes[name]]
    entry[0] += 1
    entry[1] += internal
    entry[2] += switching
    entry[3] += leakage
    entry[4] += total
    by_unit[unit[name]][classes[name]] += total
    by_unit[unit[name]]["total"] += total
    if classes[name] == "registers":
        by_unit[unit[name]]["count"] += 1
        by_unit[unit[name]]["clock pins"] += clock_pin_w[name]
        load[unit[name]].append(activity.get(f"{name}.Q", activity.get(f"{name}.Q_N", 0.0)) / 2 / core_cycles_per_s)

out = open(report_file, "w") if report_file else sys.stdout
mw = 1e3
print(f"Generated by flow/report_power.py: power of {def_file}, from the sign-off run in {signoff_dir}", file=out)
print(f"Workload {figures['workload_ns'] / 1e3:.1f} us at {core_cycles_per_s / 1e6:.1f} MHz core clock", file=out)
print("", file=out)
print("Sign-off figures (mW)", file=out)
for key in FIGURES[:-1]:
    print(f"  {key:26s} {figures[key]:9.3f}", file=out)
print("", file=out)
print("By class (mW)", file=out)
print(f"  {'class':14s} {'cells':>7s} {'internal':>9s} {'switching':>9s} {'leakage':>9s} {'total':>9s}", file=out)
total_sum = 0.0
for name in class_order:
    count, internal, switching, leakage, total = by_class[name]
    total_sum += total
    print(f"  {name:14s} {count:7d} {internal * mw:9.3f} {switching * mw:9.3f} {leakage * mw:9.3f} {total * mw:9.3f}",
          file=out)
print(f"  {'sum':14s} {sum(by_class[c][0] for c in class_order):7d} {'':9s} {'':9s} {'':9s} {total_sum * mw:9.3f}",
      file=out)
clock_pins = sum(clock_pin_w.values())
print(f"  register clock pins (estimate, part of registers): {clock_pins * mw:.3f} mW", file=out)
print("", file=out)
print(f"Register clock energy: a fit over the {len(by_type[common])} {common} registers, energy of one transition (fJ)",
      file=out)
for cell, (count, coefficients) in fits.items():
    print(f"  {cell:20s} {count:5d}  clock {coefficients[1] * 1e15:6.2f}  output {coefficients[2] * 1e15:6.2f}", file=out)
print("", file=out)
print("By unit (mW); load share: cycles in which a register's value changes, mean and largest", file=out)
columns = ["registers", "clock pins", "logic", "macros", "clock gates"]
print(f"  {'unit':22s} {'regs':>5s} {'total':>8s} {'regs':>8s} {'clk pins':>8s} {'logic':>8s} {'macros':>8s} "
      f"{'gates':>8s} {'mean':>7s} {'max':>7s}", file=out)
for name, sums in sorted(by_unit.items(), key=lambda item: -item[1]["total"]):
    shares = load.get(name, [])
    mean = f"{sum(shares) / len(shares):7.4f}" if shares else f"{'-':>7s}"
    largest = f"{max(shares):7.4f}" if shares else f"{'-':>7s}"
    print(f"  {name:22s} {int(sums['count']):5d} {sums['total'] * mw:8.3f} "
          + " ".join(f"{sums[column] * mw:8.3f}" for column in columns) + f" {mean} {largest}", file=out)
if report_file:
    out.close()
