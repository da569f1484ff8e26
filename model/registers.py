#!/usr/bin/env python3
"""Register map checks and generation."""

import argparse
import difflib
import re
import sys
import textwrap
import tomllib
from dataclasses import dataclass, field
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
ACCESS_TYPES = ("RO", "RW", "RW1C", "WO")
TABLE_WIDTH = 78

# Keeps a bit range on the line of the word after it
GLUE = "\u00a0"


@dataclass
class Field:
    msb: int
    lsb: int
    access: str
    reset: int
    cleared: int
    name: str
    description: str

    @property
    def bits(self):
        return str(self.msb) if self.msb == self.lsb else f"{self.msb}:{self.lsb}"

    @property
    def mask(self):
        return ((1 << (self.msb - self.lsb + 1)) - 1) << self.lsb


@dataclass
class Register:
    name: str
    title: str
    offset: int
    count: int
    index: str
    description: str
    note: str
    fields: list = field(default_factory=list)

    def value(self, attribute):
        return sum(getattr(f, attribute) << f.lsb for f in self.fields)

    def mask(self, access):
        return sum(f.mask for f in self.fields if f.access == access)


class MapError(Exception):
    pass


def parse_bits(text, width):
    match = re.fullmatch(r"(\d+)(?::(\d+))?", text)
    if not match:
        raise MapError(f"bits '{text}' are not N or MSB:LSB")
    msb = int(match.group(1))
    lsb = int(match.group(2)) if match.group(2) is not None else msb
    if lsb > msb or msb >= width:
        raise MapError(f"bits '{text}' do not fit a {width}-bit word")
    return msb, lsb


def load(path):
    with open(path, "rb") as handle:
        data = tomllib.load(handle)
    unknown = set(data) - {"width", "register"}
    if unknown:
        raise MapError(f"unknown keys {sorted(unknown)}")
    width = data.get("width", 32)
    registers = []
    for entry in data.get("register", []):
        registers.append(load_register(entry, width))
    check_layout(registers, width)
    return width, registers


def load_register(entry, width):
    known = {"name", "title", "offset", "count", "index", "description", "note", "field"}
    name = entry.get("name", "")
    if set(entry) - known:
        raise MapError(f"{name}: unknown keys {sorted(set(entry) - known)}")
    if not re.fullmatch(r"[A-Z][A-Z0-9_]*", name):
        raise MapError(f"register name '{name}' is not an upper-case identifier")
    register = Register(name=name, title=entry.get("title", ""), offset=entry["offset"],
                        count=entry.get("count", 1), index=entry.get("index", ""),
                        description=entry.get("description", ""), note=entry.get("note", ""))
    if register.offset % (width // 8):
        raise MapError(f"{name}: offset 0x{register.offset:04X} is not word aligned")
    if not entry.get("field"):
        raise MapError(f"{name}: no fields")

    # Fields, each within the word and apart from the others
    used = 0
    for item in entry["field"]:
        known_field = {"bits", "name", "access", "reset", "cleared", "description"}
        if set(item) - known_field:
            raise MapError(f"{name}: unknown field keys {sorted(set(item) - known_field)}")
        msb, lsb = parse_bits(item["bits"], width)
        access = item["access"]
        if access not in ACCESS_TYPES:
            raise MapError(f"{name}[{item['bits']}]: access {access} is not one of {', '.join(ACCESS_TYPES)}")
        if access == "WO" and "reset" in item:
            raise MapError(f"{name}[{item['bits']}]: a write-only field has no reset value")
        reset = item.get("reset", 0)
        cleared = item.get("cleared", reset)
        limit = 1 << (msb - lsb + 1)
        if not (0 <= reset < limit and 0 <= cleared < limit):
            raise MapError(f"{name}[{item['bits']}]: reset value does not fit the field")
        new = Field(msb, lsb, access, reset, cleared, item.get("name", ""), item.get("description", ""))
        if used & new.mask:
            raise MapError(f"{name}[{item['bits']}]: overlaps another field")
        used |= new.mask
        register.fields.append(new)
    return register


def check_layout(registers, width):
    stride = width // 8
    names = set()
    spans = []
    for register in registers:
        if register.name in names:
            raise MapError(f"{register.name}: defined twice")
        names.add(register.name)
        end = register.offset + stride * register.count
        for other, other_start, other_end in spans:
            if register.offset < other_end and other_start < end:
                raise MapError(f"{register.name}: overlaps {other}")
        spans.append((register.name, register.offset, end))


# Interface table

def access_text(register):
    kinds = [f.access for f in register.fields]
    common = max(ACCESS_TYPES, key=kinds.count)
    others = [f"[{f.bits}] {f.access}" for f in register.fields if f.access != common]
    return ", ".join([common] + others)


def reset_text(register):
    if all(f.access == "WO" for f in register.fields):
        return ""
    value = register.value("reset")
    return "0" if value == 0 else f"0x{value:08X}"


def fields_text(register):
    if register.description:
        text = register.description
    else:
        parts = []
        for item in register.fields:
            label = f"[{item.bits}]"
            if item.name:
                label += f"{GLUE}``{item.name}``"
                if item.description.startswith("("):
                    label += f" {item.description}"
                elif item.description:
                    label += f": {item.description}"
            elif item.description:
                label += f"{GLUE}{item.description}"
            parts.append(label)
        text = "; ".join(parts)
    if register.note:
        text += f". {register.note}"
    return text


def offset_text(register, stride):
    if register.count == 1:
        return f"0x{register.offset:04X}"
    if register.index:
        return f"0x{register.offset:04X} + {stride} {register.index}"
    return f"0x{register.offset:04X} to 0x{register.offset + stride * register.count - 1:04X}"


def name_text(register):
    if register.title:
        return register.title
    if register.index:
        return f"``{register.name}[{register.index}]``, {register.index} = 0 to {register.count - 1}"
    return f"``{register.name}``"


def cell(first, text):
    lead = "   * - " if first else "     - "
    if not text:
        return [lead]
    lines = textwrap.wrap(text, TABLE_WIDTH, initial_indent=lead, subsequent_indent="       ",
                          break_long_words=False, break_on_hyphens=False)
    return [line.replace(GLUE, " ") for line in lines]


def render_table(width, registers):
    stride = width // 8
    rows = [["Offset", "Name", "Access", "Reset", "Fields"]]
    for register in registers:
        rows.append([offset_text(register, stride), name_text(register), access_text(register),
                     reset_text(register), fields_text(register)])
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in rows:
        for column, text in enumerate(row):
            lines += cell(column == 0, text)
    return "\n".join(lines) + "\n"


def find_table(text):
    lines = text.splitlines(keepends=True)
    heading = None
    for number in range(len(lines) - 1):
        if lines[number].rstrip("\n") == "Register map" and re.fullmatch(r"-+\n?", lines[number + 1]):
            heading = number
            break
    if heading is None:
        raise MapError("no 'Register map' section")
    start = next((n for n in range(heading, len(lines)) if lines[n].startswith(".. list-table::")), None)
    if start is None:
        raise MapError("no table in the 'Register map' section")
    end = start + 1
    while end < len(lines) and (lines[end].strip() == "" or lines[end].startswith(" ")):
        end += 1
    while lines[end - 1].strip() == "":
        end -= 1
    start_char = sum(len(line) for line in lines[:start])
    end_char = sum(len(line) for line in lines[:end])
    return start_char, end_char


# Testbench package

def render_package(width, registers, source):
    stride = width // 8
    lines = [
        "// Register map of the bus slave",
        f"// Generated by model/registers.py from {source}, do not edit",
        "package xpic_regmap_pkg;",
        "",
        "  // A register, or an array of equal ones, with each access type's bits",
        "  typedef struct packed {",
        "    bit [15:0] offset;",
        "    bit [15:0] count;",
        f"    bit [{width - 1}:0] reset;",
        f"    bit [{width - 1}:0] cleared;",
        f"    bit [{width - 1}:0] read_only;",
        f"    bit [{width - 1}:0] read_write;",
        f"    bit [{width - 1}:0] write_one_clear;",
        f"    bit [{width - 1}:0] write_only;",
        "  } register_t;",
        "",
        f"  localparam int REGISTERS = {len(registers)};",
        f"  localparam int STRIDE = {stride};",
        "",
        "  // Offset, count, reset, cleared, RO, RW, RW1C and WO bits",
        "  localparam register_t MAP [REGISTERS] = '{",
    ]
    digits = width // 4
    for number, register in enumerate(registers):
        values = [f"16'h{register.offset:04X}", f"16'd{register.count}"]
        values += [f"{width}'h{register.value(kind):0{digits}X}" for kind in ("reset", "cleared")]
        values += [f"{width}'h{register.mask(kind):0{digits}X}" for kind in ACCESS_TYPES]
        comma = "," if number < len(registers) - 1 else ""
        lines.append(f"    '{{{', '.join(values)}}}{comma}  // {register.name}")
    lines += ["  };", "", "  function automatic string register_name(int index);", "    case (index)"]
    for number, register in enumerate(registers):
        lines.append(f"      {number}: return \"{register.name}\";")
    lines += ["      default: return \"\";", "    endcase", "  endfunction", "", "  // Offsets and reset values"]
    for register in registers:
        lines.append(f"  localparam bit [15:0] REG_{register.name} = 16'h{register.offset:04X};")
        lines.append(f"  localparam bit [{width - 1}:0] REG_{register.name}_RESET = "
                     f"{width}'h{register.value('reset'):0{digits}X};")
    lines += ["", "endpackage"]
    return "\n".join(lines) + "\n"


def compare(label, expected, actual):
    if expected == actual:
        print(f"registers: {label} matches the source")
        return True
    print(f"registers: FAIL {label} differs from the source")
    diff = difflib.unified_diff(actual.splitlines(), expected.splitlines(), f"{label} now", f"{label} from the source",
                                lineterm="")
    for line in list(diff)[:60]:
        print(f"  {line}")
    return False


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--write", action="store_true", help="rewrite the table and the package from the source")
    parser.add_argument("--source", default="doc/registers.toml")
    parser.add_argument("--doc", default="doc/interface.rst")
    parser.add_argument("--package", default="tb/xpic_regmap_pkg.sv")
    arguments = parser.parse_args()
    source = ROOT / arguments.source
    doc = ROOT / arguments.doc
    package = ROOT / arguments.package

    # Read and check the source
    try:
        width, registers = load(source)
    except (MapError, KeyError, tomllib.TOMLDecodeError, OSError) as error:
        print(f"registers: FAIL {arguments.source}: {error}")
        return 1
    words = sum(register.count for register in registers)
    print(f"registers: {len(registers)} registers, {words} words, from {arguments.source}")

    # Render the interface table and the package
    table = render_table(width, registers)
    package_text = render_package(width, registers, arguments.source)
    try:
        doc_text = doc.read_text()
        start, end = find_table(doc_text)
    except (MapError, OSError) as error:
        print(f"registers: FAIL {arguments.doc}: {error}")
        return 1

    if arguments.write:
        doc.write_text(doc_text[:start] + table + doc_text[end:])
        package.write_text(package_text)
        print(f"registers: wrote the table of {arguments.doc} and {arguments.package}")
        return 0

    # Compare both with the files
    passed = compare(f"the table of {arguments.doc}", table, doc_text[start:end])
    try:
        current = package.read_text()
    except OSError as error:
        print(f"registers: FAIL {arguments.package}: {error}")
        return 1
    passed = compare(arguments.package, package_text, current) and passed
    print("registers: PASS" if passed else "registers: FAIL, run with --write after editing the source")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
