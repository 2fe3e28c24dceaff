# --------------------------------------------------------------------------
# layout_db.py   DEF components, rows and LEF sizes
# --------------------------------------------------------------------------

import gzip
import re

PLACED = re.compile(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
ROW = re.compile(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)")


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def unescape(name):
    return name.replace("\\", "")


class Layout:
    """Die, rows and placed components of one DEF, in microns."""

    def __init__(self):
        self.units = 1000.0
        self.die = None
        self.rows = []
        self.components = []


def read_def(path):
    layout = Layout()
    section = None
    statement = ""
    with open_text(path) as text:
        for line in text:
            stripped = line.strip()
            if section is None:
                if stripped.startswith("UNITS DISTANCE MICRONS"):
                    layout.units = float(stripped.split()[3])
                elif stripped.startswith("DIEAREA"):
                    numbers = [float(value) for value in re.findall(r"-?\d+", stripped)]
                    xs, ys = numbers[0::2], numbers[1::2]
                    layout.die = tuple(value / layout.units for value in (min(xs), min(ys), max(xs), max(ys)))
                elif stripped.startswith("ROW "):
                    match = ROW.match(stripped)
                    if not match:
                        raise ValueError(f"{path}: unread row: {stripped}")
                    site, x, y, count_x, count_y, step_x, step_y = match.groups()
                    layout.rows.append((site, int(x) / layout.units, int(y) / layout.units,
                                        int(count_x), int(count_y),
                                        int(step_x) / layout.units, int(step_y) / layout.units))
                elif stripped.startswith("COMPONENTS "):
                    section = "components"
                continue

            if stripped.startswith("END COMPONENTS"):
                break
            statement += " " + stripped
            if not stripped.endswith(";"):
                continue
            fields = statement.split()
            statement = ""
            if len(fields) < 3 or fields[0] != "-":
                raise ValueError(f"{path}: unread component: {' '.join(fields)}")
            match = PLACED.search(" ".join(fields))
            place = None
            if match:
                place = (int(match.group(1)) / layout.units, int(match.group(2)) / layout.units)
            layout.components.append((unescape(fields[1]), fields[2], place))

    if layout.die is None:
        raise ValueError(f"{path}: no DIEAREA")
    if section is None:
        raise ValueError(f"{path}: no COMPONENTS section")
    return layout


def read_lef_sizes(paths):
    """Site and macro sizes by name, as (width, height) in microns."""
    sizes = {}
    for path in paths:
        name = None
        with open_text(path) as text:
            for line in text:
                fields = line.split()
                if not fields:
                    continue
                if fields[0] in ("MACRO", "SITE") and len(fields) > 1:
                    name = fields[1]
                elif fields[0] == "SIZE" and name is not None and len(fields) >= 4:
                    sizes[name] = (float(fields[1]), float(fields[3]))
                elif fields[0] == "END" and len(fields) > 1 and fields[1] == name:
                    name = None
    return sizes
