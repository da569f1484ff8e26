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
    # Values from a later revision on: revision index and the keys it sets
    changes: list = field(default_factory=list)
    # A cleared value of its own, else it follows the reset value
    cleared_given: bool = False

    def at(self, revision):
        """Reset and cleared values in the revision of this index."""
        reset, cleared, cleared_given = self.reset, self.cleared, self.cleared_given
        for index, values in self.changes:
            if index > revision:
                break
            reset = values.get("reset", reset)
            if "cleared" in values:
                cleared, cleared_given = values["cleared"], True
            elif not cleared_given:
                cleared = reset
        return reset, cleared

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

    def value(self, attribute, revision=0):
        position = 0 if attribute == "reset" else 1
        return sum(f.at(revision)[position] << f.lsb for f in self.fields)

    def mask(self, access):
        return sum(f.mask for f in self.fields if f.access == access)


@dataclass
class Idcode:
    version: int
    part: int
    manufacturer: int
    changes: list = field(default_factory=list)

    def value(self, revision=0):
        parts = {"version": self.version, "part": self.part, "manufacturer": self.manufacturer}
        for index, values in self.changes:
            if index <= revision:
                parts.update(values)
        return parts["version"] << 28 | parts["part"] << 12 | parts["manufacturer"] << 1 | 1


@dataclass
class RegisterMap:
    width: int
    revisions: list
    idcode: Idcode
    registers: list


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
    unknown = set(data) - {"width", "revisions", "idcode", "register"}
    if unknown:
        raise MapError(f"unknown keys {sorted(unknown)}")
    width = data.get("width", 32)
    revisions = data.get("revisions", [])
    if not revisions or not all(isinstance(name, str) for name in revisions) or len(set(revisions)) != len(revisions):
        raise MapError("revisions must list the release names, oldest first, each once")
    if "idcode" not in data:
        raise MapError("no idcode table")
    idcode = load_idcode(data["idcode"], revisions)
    registers = []
    for entry in data.get("register", []):
        registers.append(load_register(entry, width, revisions))
    check_layout(registers, width)
    return RegisterMap(width, revisions, idcode, registers)


def load_changes(label, table, keys, revisions):
    """Read a 'from' table: values that hold from a later revision on, in revision order."""
    if not isinstance(table, dict):
        raise MapError(f"{label}: 'from' must be a table of revisions")
    changes = []
    for name, values in table.items():
        if name not in revisions:
            raise MapError(f"{label}: revision '{name}' is not one of {', '.join(revisions)}")
        index = revisions.index(name)
        if index == 0:
            raise MapError(f"{label}: the first revision's values are the field's own")
        if not isinstance(values, dict) or not values or set(values) - set(keys):
            raise MapError(f"{label}: revision {name} may set only {', '.join(keys)}")
        changes.append((index, values))
    return sorted(changes, key=lambda change: change[0])


def load_idcode(entry, revisions):
    # IEEE 1149.1 layout: version [31:28], part [27:12], manufacturer [11:1], bit 0 set
    limits = {"version": 16, "part": 1 << 16, "manufacturer": 1 << 11}
    if set(entry) - set(limits) - {"from"}:
        raise MapError(f"idcode: unknown keys {sorted(set(entry) - set(limits) - {'from'})}")
    if set(limits) - set(entry):
        raise MapError(f"idcode: missing {', '.join(sorted(set(limits) - set(entry)))}")
    idcode = Idcode(entry["version"], entry["part"], entry["manufacturer"],
                    load_changes("idcode", entry.get("from", {}), list(limits), revisions))
    parts = [dict(version=idcode.version, part=idcode.part, manufacturer=idcode.manufacturer)]
    parts += [values for _, values in idcode.changes]
    for item in parts:
        for key, value in item.items():
            if not 0 <= value < limits[key]:
                raise MapError(f"idcode: {key} {value} does not fit its field")
        # The standard never assigns manufacturer code 0x7F
        if item.get("manufacturer") == 0x7F:
            raise MapError("idcode: manufacturer 0x7F is reserved by IEEE 1149.1")
    for index, _ in idcode.changes:
        if idcode.value(index) == idcode.value(index - 1):
            raise MapError(f"idcode: revision {revisions[index]} repeats the value of {revisions[index - 1]}")
    return idcode


def load_register(entry, width, revisions):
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
        known_field = {"bits", "name", "access", "reset", "cleared", "description", "from"}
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
        label = f"{name}[{item['bits']}]"
        changes = load_changes(label, item.get("from", {}), ["reset", "cleared"], revisions)
        if access == "WO" and changes:
            raise MapError(f"{label}: a write-only field has no reset value")
        limit = 1 << (msb - lsb + 1)
        for value in [reset, cleared] + [value for _, values in changes for value in values.values()]:
            if not 0 <= value < limit:
                raise MapError(f"{label}: reset value does not fit the field")
        new = Field(msb, lsb, access, reset, cleared, item.get("name", ""), item.get("description", ""), changes,
                    "cleared" in item)
        for index, _ in changes:
            if new.at(index) == new.at(index - 1):
                raise MapError(f"{label}: revision {revisions[index]} repeats the values of {revisions[index - 1]}")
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


def value_text(value):
    return "0" if value == 0 else f"0x{value:08X}"


def reset_text(register, revisions):
    if all(f.access == "WO" for f in register.fields):
        return ""
    values = [register.value("reset", index) for index in range(len(revisions))]
    if len(set(values)) == 1:
        return value_text(values[0])

    # Each value with the revision that it starts from
    parts = [f"{value_text(values[0])} in {revisions[0]}"]
    for index in range(1, len(revisions)):
        if values[index] != values[index - 1]:
            parts.append(f"{value_text(values[index])} from {revisions[index]}")
    return ", ".join(parts)


def change_text(item, revisions):
    notes = []
    for index, values in item.changes:
        if "reset" in values:
            notes.append(f"reset {values['reset']} from {revisions[index]}")
    return f" ({', '.join(notes)})" if notes else ""


def fields_text(register, revisions):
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
            parts.append(label + change_text(item, revisions))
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


def render_table(regmap):
    stride = regmap.width // 8
    rows = [["Offset", "Name", "Access", "Reset", "Fields"]]
    for register in regmap.registers:
        rows.append([offset_text(register, stride), name_text(register), access_text(register),
                     reset_text(register, regmap.revisions), fields_text(register, regmap.revisions)])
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

def render_package(regmap, revision, source):
    width = regmap.width
    registers = regmap.registers
    stride = width // 8
    lines = [
        "// Register map of the bus slave",
        f"// Generated by model/registers.py from {source} for release {regmap.revisions[revision]}, do not edit",
        "package xpic_regmap_pkg;",
        "",
        f"  localparam string REVISION = \"{regmap.revisions[revision]}\";",
        "",
        "  // IDCODE data register of the TAP",
        f"  localparam bit [31:0] IDCODE = 32'h{regmap.idcode.value(revision):08X};",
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
        values += [f"{width}'h{register.value(kind, revision):0{digits}X}" for kind in ("reset", "cleared")]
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
                     f"{width}'h{register.value('reset', revision):0{digits}X};")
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
    parser.add_argument("--revision", help="release whose package to render or check (default: the first listed)")
    arguments = parser.parse_args()
    source = ROOT / arguments.source
    doc = ROOT / arguments.doc
    package = ROOT / arguments.package

    # Read and check the source
    try:
        regmap = load(source)
    except (MapError, KeyError, tomllib.TOMLDecodeError, OSError) as error:
        print(f"registers: FAIL {arguments.source}: {error}")
        return 1
    revision_name = arguments.revision or regmap.revisions[0]
    if revision_name not in regmap.revisions:
        print(f"registers: FAIL revision {revision_name} is not one of {', '.join(regmap.revisions)}")
        return 1
    revision = regmap.revisions.index(revision_name)
    words = sum(register.count for register in regmap.registers)
    print(f"registers: {len(regmap.registers)} registers, {words} words, from {arguments.source}, "
          f"package of release {revision_name}, IDCODE 0x{regmap.idcode.value(revision):08X}")

    # Render the interface table and the package
    table = render_table(regmap)
    package_text = render_package(regmap, revision, arguments.source)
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
