#!/usr/bin/env python3
"""Timing record of release 4.0: group the failing endpoints of each mode by class of path and split the
worst path of each class into its parts.

Reads the folders that flow/v4_0/timing_record.tcl writes, one for each layout: per mode a summary, the
failing endpoints' paths and the worst path of each class. Prints reStructuredText tables. Stops with an
error on a missing file, a summary without its figures, or a path block that it cannot read.

    python3 flow/timing_record.py --period 6.25 "LABEL=FOLDER" ...
"""

import argparse
import re
import sys
from pathlib import Path

MODES = ["func", "shift", "capture", "mbist"]

# Classes in the order of the record; a failing path takes the first class that matches
CLASSES = [
    ("macro_read", "SRAM DOUT into its wrapper's read register"),
    ("falling_launch", "half cycle into a falling-edge launch register"),
    ("gate_enable", "clock gate enable"),
    ("transforms", "transforms' butterflies"),
    ("weight_update", "weight unit's update"),
    ("bus_side", "bus side"),
    ("sram_inputs", "launch words into SRAM inputs"),
    ("crossings", "crossings into core_clk"),
    ("crossings_out", "crossings out of core_clk"),
    ("stream_inputs", "stream inputs"),
    ("stream_outputs", "stream outputs"),
    ("other", "other"),
]
LABELS = dict(CLASSES)


class RecordError(Exception):
    pass


def unit(pin):
    """Unit of a pin or port name: the first part of a flat name."""
    return pin.split(".")[0].split("/")[0]


def classify(path):
    start, end = path["startpoint"], path["endpoint"]
    if path["start_is_macro"]:
        return "macro_read"
    if path["end_is_gate"]:
        return "gate_enable"
    if path["capture_edge"] == "fall":
        return "falling_launch"
    if path["end_is_macro"]:
        return "sram_inputs"
    if path["crossing"] == "in":
        return "crossings"
    if path["crossing"] == "out":
        return "crossings_out"
    end_unit = unit(end)
    if end_unit in ("u_forward", "u_inverse"):
        return "transforms"
    if end_unit == "u_weight":
        return "weight_update"
    if end_unit in ("u_ahb", "u_regs") or "fabric_clk" in path["clocks"]:
        return "bus_side"
    if re.match(r"^(in_|out_ready)", start):
        return "stream_inputs"
    if re.match(r"^(out_|in_ready)", end):
        return "stream_outputs"
    return "other"


NUMBER = r"-?\d+\.\d+"
LINE = re.compile(rf"^\s*(?:(\d+)\s+({NUMBER})\s+)?(?:({NUMBER})\s+)?({NUMBER})\s+({NUMBER})\s+([\^v])\s+(\S+)\s+\((\S+)\)\s*$")
EDGE = re.compile(rf"^\s*(?:{NUMBER}\s+)?({NUMBER})\s+({NUMBER})\s+clock (\S+) \((rise|fall) edge\)")
ADJUST = re.compile(rf"^\s*({NUMBER})\s+({NUMBER})\s+(clock uncertainty|clock reconvergence pessimism|library setup time|"
                    rf"library recovery time|output external delay|max_delay|clock gating setup time|data check setup time)\s*$")


def parse_blocks(text, source):
    """Split a report into path blocks and read each one."""
    blocks = re.split(r"(?m)^(?=Startpoint: )", text)
    paths = []
    for block in blocks:
        if not block.startswith("Startpoint:"):
            continue
        paths.append(parse_path(block, source))
    return paths


def parse_path(block, source):
    head = re.search(r"Startpoint: (\S+)", block)
    tail = re.search(r"Endpoint: (\S+)", block)
    slack = re.search(rf"({NUMBER})\s+slack \((MET|VIOLATED)\)", block)
    if not (head and tail and slack):
        raise RecordError(f"{source}: a path block without start, end or slack")
    start_text = block[:block.index("Path Type")]
    lines = block.splitlines()
    arrival_end = next((i for i, line in enumerate(lines) if line.strip().endswith("data arrival time")), None)
    required_end = next((i for i, line in enumerate(lines) if line.strip().endswith("data required time")), None)
    if arrival_end is None or required_end is None or required_end < arrival_end:
        raise RecordError(f"{source}: path to {tail.group(1)} has no arrival or required time")

    # Launch side: clock network up to the startpoint's clock pin, then cells and wires
    start = head.group(1)
    start_instance = start
    launch_insertion = 0.0
    launch_edge = 0.0
    cell = wire = 0.0
    in_data = False
    last_data = ("", "")
    previous_time = None
    clocks = set()
    macro = "RM_IHPSG13" in start_text or bool(re.search(r"u_sram", start))
    for line in lines[:arrival_end]:
        edge = EDGE.match(line)
        if edge:
            launch_edge = float(edge.group(2))
            clocks.add(edge.group(3))
            previous_time = launch_edge
            continue
        match = LINE.match(line)
        if not match:
            continue
        fanout, _cap, _slew, delay, time, _dir, pin, cell_type = match.groups()
        delay, time = float(delay), float(time)
        if not in_data:
            instance = pin.rsplit("/", 1)[0] if "/" in pin else pin
            if instance == start_instance or pin == start:
                in_data = True
                if pin == start and "/" not in pin:
                    # a port: its input delay and driver are data
                    launch_insertion = 0.0
                    cell += time - launch_edge
                else:
                    launch_insertion = time - launch_edge
                previous_time = time
                continue
            previous_time = time
            continue
        if fanout is not None:
            cell += delay
        else:
            wire += delay
        previous_time = time
        last_data = (pin, cell_type)

    # Capture side: the clock network to the endpoint, then the adjustments
    capture_edge_time = None
    capture_edge = None
    capture_insertion = None
    adjustments = {}
    end_is_gate = "lgcp" in last_data[1]
    last_time = None
    for line in lines[arrival_end + 1:required_end + 1]:
        edge = EDGE.match(line)
        if edge:
            capture_edge_time = float(edge.group(2))
            inverted = edge.group(3).endswith("'")
            capture_edge = {"rise": "fall", "fall": "rise"}[edge.group(4)] if inverted else edge.group(4)
            clocks.add(edge.group(3))
            continue
        match = LINE.match(line)
        if match:
            last_time = float(match.group(5))
            continue
        adjust = ADJUST.match(line)
        if adjust:
            adjustments[adjust.group(3)] = float(adjust.group(1))
            if capture_insertion is None and capture_edge_time is not None:
                capture_insertion = (last_time - capture_edge_time) if last_time is not None else 0.0
    if capture_edge_time is None:
        # a path of set_max_delay -ignore_clock_latency: the bound stands in for the edge
        if "max_delay" not in adjustments:
            raise RecordError(f"{source}: path to {tail.group(1)} has no capture edge and no max_delay")
        capture_edge_time = adjustments["max_delay"]
        capture_edge = "max_delay"
        capture_insertion = 0.0
        launch_edge = 0.0
    if capture_insertion is None:
        capture_insertion = (last_time - capture_edge_time) if last_time is not None else 0.0
    end = tail.group(1)
    launch_clock = re.search(r"Startpoint: .*?clocked by (\S+?)'?\)", block, re.S)
    capture_clock = re.search(r"Endpoint: .*?clocked by (\S+?)'?\)", block, re.S)
    launch_clock = launch_clock.group(1) if launch_clock else ""
    capture_clock = capture_clock.group(1) if capture_clock else ""
    crossing = ""
    if launch_clock and capture_clock and launch_clock != capture_clock:
        crossing = "in" if capture_clock == "core_clk" else "out" if launch_clock == "core_clk" else "other"
    end_is_macro = "RM_IHPSG13" in last_data[1]
    return {
        "crossing": crossing, "end_is_macro": end_is_macro,
        "startpoint": start, "endpoint": end, "slack": float(slack.group(1)),
        "start_is_macro": macro, "capture_edge": capture_edge, "end_is_gate": end_is_gate,
        "clocks": clocks, "launch_insertion": launch_insertion, "capture_insertion": capture_insertion,
        "cell": cell, "wire": wire, "edge": capture_edge_time - launch_edge,
        "setup": adjustments.get("library setup time", adjustments.get("clock gating setup time",
                 adjustments.get("library recovery time", adjustments.get("output external delay", 0.0)))),
        "uncertainty": adjustments.get("clock uncertainty", 0.0),
        "pessimism": adjustments.get("clock reconvergence pessimism", 0.0),
    }


def read_summary(path):
    if not path.is_file():
        raise RecordError(f"missing summary {path}")
    values = {}
    for line in path.read_text().splitlines():
        key, _, value = line.partition(" ")
        values[key] = value
    for key in ("wns", "tns", "failing", "stage", "parasitics", "clocks"):
        if key not in values:
            raise RecordError(f"{path}: no '{key}' line")
    return values


def read_layout(folder):
    folder = Path(folder)
    layout = {}
    for mode in MODES:
        summary = read_summary(folder / f"{mode}_summary.txt")
        failing_file = folder / f"{mode}_failing.rpt"
        if not failing_file.is_file():
            raise RecordError(f"missing report {failing_file}")
        failing = parse_blocks(failing_file.read_text(), failing_file)
        if len(failing) != int(summary["failing"]):
            raise RecordError(f"{failing_file}: {len(failing)} paths, the summary counts {summary['failing']}")
        worst = {}
        for name, _label in CLASSES[:-1]:
            report = folder / f"{mode}_class_{name}.rpt"
            if not report.is_file():
                raise RecordError(f"missing report {report}")
            # one path for each path group: the worst of them
            paths = parse_blocks(report.read_text(), report)
            worst[name] = min(paths, key=lambda path: path["slack"]) if paths else None
        layout[mode] = {"summary": summary, "failing": failing, "worst": worst}
    return layout


def clock_to_dout(path, slew=0.0616, load=0.0100):
    """Clock-to-DOUT of an SRAM view at one clock slew (ns) and load (pF), each a point of its tables:
    rows of (port, rise, fall)."""
    path = Path(path)
    if not path.is_file():
        raise RecordError(f"missing Liberty view {path}")
    text = path.read_text()
    rows = []
    for port in ("A", "B"):
        start = text.find(f"bus({port}_DOUT)")
        if start < 0:
            continue
        section = text[start:]
        timing = re.search(rf'related_pin\s*:\s*"{port}_CLK";.*?cell_rise\([^)]*\)\s*\{{(.*?)\}}\s*cell_fall\([^)]*\)\s*\{{(.*?)\}}',
                           section, re.S)
        if not timing:
            raise RecordError(f"{path}: no clock-to-{port}_DOUT tables")
        values = []
        for body in timing.groups():
            index_1 = [float(v) for v in re.search(r'index_1\("([^"]*)"\)', body).group(1).split(",")]
            index_2 = [float(v) for v in re.search(r'index_2\("([^"]*)"\)', body).group(1).split(",")]
            table_rows = re.findall(r'"([^"]*)"', body[body.index("values"):])
            if slew not in index_1 or load not in index_2 or len(table_rows) != len(index_1):
                raise RecordError(f"{path}: {port}_DOUT tables lack the point ({slew} ns, {load} pF)")
            values.append(float(table_rows[index_1.index(slew)].split(",")[index_2.index(load)]))
        rows.append((port, *values))
    if not rows:
        raise RecordError(f"{path}: no DOUT bus")
    return rows


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    out = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        out.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    out.append(rule)
    return "\n".join(out)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--period", type=float, required=True)
    parser.add_argument("--macro-lib", action="append", default=[], help="an SRAM's slow Liberty view")
    parser.add_argument("layouts", nargs="+", help="LABEL=FOLDER")
    args = parser.parse_args()
    print(".. Generated by flow/timing_record.py from the reports of flow/v4_0/timing_record.tcl; do not edit.")
    print()
    if args.macro_lib:
        title = "SRAM clock to DOUT in the kit's slow views"
        print(title)
        print("-" * len(title))
        print()
        print("At a clock slew of 0.0616 ns and a load of 10 fF, a point of each view's tables, without and with")
        print("the constraints' 5% late derate on cells, in ns:")
        print()
        rows = []
        for lib in args.macro_lib:
            for port, rise, fall in clock_to_dout(lib):
                name = Path(lib).name.split("_slow")[0]
                rows.append([name, f"{port}_CLK to {port}_DOUT", f"{rise:.4f}", f"{fall:.4f}", f"{1.05 * max(rise, fall):.4f}"])
        print(table(["SRAM", "Arc", "Rise", "Fall", "Late, derated"], rows))
        print()
    for item in args.layouts:
        label, _, folder = item.partition("=")
        if not folder:
            raise RecordError(f"'{item}' is not LABEL=FOLDER")
        layout = read_layout(folder)
        title = f"{label} at {args.period} ns"
        print(title)
        print("-" * len(title))
        print()
        first = layout["func"]["summary"]
        print(f"Stage {first['stage']}, clocks {first['clocks']}, parasitics {first['parasitics']}, slow corner.")
        print()
        rows = []
        for mode in MODES:
            summary = layout[mode]["summary"]
            rows.append([mode, f"{float(summary['wns']):.3f}", f"{float(summary['tns']):.3f}", summary["failing"]])
        print(table(["Mode", "WNS (ns)", "TNS (ns)", "Failing endpoints"], rows))
        print()
        # Failing endpoints by class, every mode
        rows = []
        for name, text in CLASSES:
            row = [text]
            for mode in MODES:
                paths = [path for path in layout[mode]["failing"] if classify(path) == name]
                row.append(f"{len(paths)} / {sum(path['slack'] for path in paths):.3f}" if paths else "0")
            rows.append(row)
        print("Failing endpoints by class, count / total negative slack in ns:")
        print()
        print(table(["Class"] + MODES, rows))
        print()
        # Worst path of each class in func, split into its parts
        for mode in MODES:
            rows = []
            for name, text in CLASSES[:-1]:
                path = layout[mode]["worst"][name]
                if path is None:
                    rows.append([text, "none", "", "", "", "", "", "", ""])
                    continue
                rows.append([text, f"{path['slack']:.3f}", f"{path['launch_insertion']:.3f}",
                             f"{path['capture_insertion']:.3f}", f"{path['cell']:.3f}", f"{path['wire']:.3f}",
                             f"{-path['setup']:.3f}" if path['setup'] < 0 else f"{path['setup']:.3f}",
                             f"{path['edge']:.3f}", f"{path['startpoint']} to {path['endpoint']}"])
            print(f"Worst path of each class in {mode}: slack, launch and capture clock insertion, cell and wire "
                  f"delay, setup (or output budget) and the edges' distance, in ns:")
            print()
            print(table(["Class", "Slack", "Launch", "Capture", "Cells", "Wires", "Setup", "Edges", "Path"], rows))
            print()


if __name__ == "__main__":
    try:
        main()
    except RecordError as error:
        print(f"timing_record: {error}", file=sys.stderr)
        sys.exit(1)
