#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import subprocess
import sys

HELPER = os.path.join(os.path.dirname(os.path.abspath(__file__)), "settings.mk")
# Make sees only these of the caller's environment, so that a value exported by a calling make or a
# shell cannot take the place of a settings file's '?=' line.
KEPT_ENVIRONMENT = ("PATH", "HOME", "FLOW_HOME", "PDK_ROOT")
TOLERANCE = 0.005
SEAM_MAX = 10.0
DEF_ORIENTATIONS = {"R0": "N", "MX": "FS"}


class SettingsError(Exception):
    pass


class Row:
    def __init__(self, entry):
        fields = entry.split(":")
        if len(fields) != 4 or not all(fields):
            raise SettingsError(f"FLOORPLAN_ROWS entry '{entry}' is not name:orientation:alignment:members")
        self.name, self.orientation, self.alignment, members = fields
        if self.orientation not in DEF_ORIENTATIONS:
            raise SettingsError(f"row {self.name}: orientation {self.orientation} is neither R0 nor MX")
        if self.alignment not in ("west", "east"):
            raise SettingsError(f"row {self.name}: alignment {self.alignment} is neither west nor east")
        self.members = members.split(",")
        if not all(self.members):
            raise SettingsError(f"row {self.name}: empty member in '{members}'")
        self.def_orientation = DEF_ORIENTATIONS[self.orientation]
        self.pins_face = "south" if self.orientation == "R0" else "north"


class Settings(dict):
    def __init__(self, path, values):
        super().__init__(values)
        self.path = path

    def text(self, key):
        value = self.get(key, "").strip()
        if not value:
            raise SettingsError(f"{self.path} sets no {key}")
        return value

    def numbers(self, key, count=None):
        words = self.text(key).split()
        try:
            values = [float(word) for word in words]
        except ValueError:
            raise SettingsError(f"{key} = '{self[key]}' in {self.path} is not a list of numbers")
        if count is not None and len(values) != count:
            raise SettingsError(f"{key} = '{self[key]}' in {self.path} is not {count} numbers")
        return values

    def number(self, key):
        return self.numbers(key, 1)[0]

    def area(self, key):
        left, bottom, right, top = self.numbers(key, 4)
        if right <= left or top <= bottom:
            raise SettingsError(f"{key} = '{self[key]}' in {self.path} is empty")
        return left, bottom, right, top

    def rows(self):
        rows = [Row(entry) for entry in self.text("FLOORPLAN_ROWS").split()]
        names = [row.name for row in rows]
        members = [member for row in rows for member in row.members]
        for label, items in (("row", names), ("member", members)):
            twice = sorted({item for item in items if items.count(item) > 1})
            if twice:
                raise SettingsError(f"FLOORPLAN_ROWS names the {label} {twice[0]} twice")
        return rows

    def spaces(self, rows):
        spaces = self.numbers("FLOORPLAN_SPACES")
        if len(spaces) != len(rows) - 1:
            raise SettingsError(f"FLOORPLAN_SPACES gives {len(spaces)} spaces for {len(rows)} rows")
        if any(space < 0 for space in spaces):
            raise SettingsError(f"FLOORPLAN_SPACES = '{self['FLOORPLAN_SPACES']}' holds a negative space")
        return spaces

    def rail_starts(self):
        starts = {}
        for entry in self.text("POWER_RAIL_START").split():
            name, _, value = entry.partition(":")
            try:
                starts[name] = float(value)
            except ValueError:
                raise SettingsError(f"POWER_RAIL_START entry '{entry}' is not supply:um")
        return starts


def read(path, assignments=()):
    if not os.path.isfile(path):
        raise SettingsError(f"no settings file {path}")
    command = ["make", "-s", "--no-print-directory", "-f", HELPER, f"CHECKED_SETTINGS={os.path.abspath(path)}"]
    for assignment in assignments:
        if not re.match(r"^[A-Za-z_][A-Za-z0-9_]*=", assignment):
            raise SettingsError(f"'{assignment}' is not NAME=VALUE")
        command.append(assignment)
    environment = {name: os.environ[name] for name in KEPT_ENVIRONMENT if name in os.environ}
    try:
        result = subprocess.run(command, capture_output=True, text=True, env=environment)
    except OSError as error:
        raise SettingsError(f"cannot run make on {path}: {error}")
    if result.returncode != 0:
        message = result.stderr.strip().splitlines()
        raise SettingsError(f"make cannot read {path}: {message[-1] if message else 'exit ' + str(result.returncode)}")
    values = {}
    for line in result.stdout.splitlines():
        name, tab, value = line.partition("\t")
        if not tab or not re.match(r"^[A-Za-z_][A-Za-z0-9_]*$", name):
            raise SettingsError(f"unreadable line '{line[:80]}' from the settings of {path}")
        values[name] = value.strip()
    if not values:
        raise SettingsError(f"{path} sets nothing")
    return Settings(path, values)


def add_arguments(parser):
    parser.add_argument("--settings", required=True, help="the variant's settings file")
    parser.add_argument("--set", action="append", default=[], metavar="NAME=VALUE",
                        help="override for the settings file, as on make's command line")


def load(arguments, label):
    try:
        return read(arguments.settings, arguments.set)
    except SettingsError as error:
        stop(label, error)


def stop(label, message):
    print(f"{label} STOP: {message}")
    sys.exit(1)


# OUTLINE OF A DEF
# The die is the DIEAREA box. The core is the bounding box of the ROW statements, as the database keeps
# it: rows are cut under the macros, but the channels keep whole rows along every core edge.
class Outline:
    def __init__(self, path):
        self.path = path
        self.units = None
        self.die = None
        self.rows = []
        try:
            handle = open(path)
        except OSError as error:
            raise SettingsError(f"cannot read {path}: {error}")
        with handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "COMPONENTS":
                    break
                if words[0] == "UNITS" and len(words) >= 4:
                    self.units = float(words[3])
                elif words[0] == "DIEAREA":
                    self.die = self.read_die(line)
                elif words[0] == "ROW":
                    self.rows.append(self.read_row(line))
        if self.units is None or self.die is None or not self.rows:
            raise SettingsError(f"{path} has no UNITS, DIEAREA or ROW statements ahead of its COMPONENTS")
        self.die = tuple(value / self.units for value in self.die)
        levels = sorted({row[1] for row in self.rows})
        if len(levels) < 2:
            raise SettingsError(f"{path} has rows at one height only, so their pitch is not known")
        pitch = min(upper - lower for lower, upper in zip(levels, levels[1:]))
        self.core = (min(row[0] for row in self.rows) / self.units, levels[0] / self.units,
                     max(row[2] for row in self.rows) / self.units, (levels[-1] + pitch) / self.units)

    def read_die(self, line):
        points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
        if len(points) != 2:
            raise SettingsError(f"{self.path}: DIEAREA is not one rectangle: {line.strip()}")
        (x0, y0), (x1, y1) = [(int(x), int(y)) for x, y in points]
        return min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)

    def read_row(self, line):
        match = re.match(r"\s*ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)\s+0\s*;", line)
        if not match:
            raise SettingsError(f"{self.path}: unreadable row: {line.strip()}")
        x, y, count, step = (int(value) for value in match.groups())
        return x, y, x + count * step


def show(box):
    return " ".join(f"{value:.3f}".rstrip("0").rstrip(".") for value in box)


def outline_mismatches(settings, die, core, source):
    """Messages for a die or core of a DEF or database that is not the settings' own."""
    messages = []
    for label, found, key in (("die", die, "DIE_AREA"), ("core", core, "CORE_AREA")):
        wanted = settings.area(key)
        if any(abs(a - b) > TOLERANCE for a, b in zip(found, wanted)):
            messages.append(f"the {source}'s {label} ({show(found)}) is not the settings' {key} ({show(wanted)})")
    return messages


def check_outline(settings, path, label):
    """Reads the outline of a DEF and stops the check when it is not the settings'."""
    try:
        outline = Outline(path)
        messages = outline_mismatches(settings, outline.die, outline.core, "DEF")
    except SettingsError as error:
        stop(label, error)
    if messages:
        for message in messages:
            print(f"{label} STOP: {message} ({path}, settings {settings.path})")
        sys.exit(1)
    return outline


def main():
    parser = argparse.ArgumentParser(description="Prints settings as shell exports, for make recipes.")
    add_arguments(parser)
    parser.add_argument("--export", nargs="+", required=True, metavar="[NAME=]KEY",
                        help="keys to print, each under its own name or under NAME")
    arguments = parser.parse_args()

    # A recipe reads these lines through command substitution, so errors go to stderr.
    lines = []
    try:
        settings = read(arguments.settings, arguments.set)
        for word in arguments.export:
            name, _, key = word.rpartition("=")
            lines.append(f"export {name or key}={shlex.quote(settings.text(key))}")
    except SettingsError as error:
        sys.exit(f"SETTINGS STOP: {error}")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
