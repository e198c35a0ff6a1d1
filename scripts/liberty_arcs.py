import argparse
import re
import sys

CLOCK = "core_clk"
LOAD_FF = 20.0

# Port groups, in table order
GROUPS = [
    ("s_axis_* inputs, m_axis_tready", "input",
     lambda name: name.startswith("s_axis_") or name == "m_axis_tready"),
    ("fr_rx_*, fr_tx_req, fr_tx_path", "input",
     lambda name: name.startswith("fr_rx_") or name in ("fr_tx_req", "fr_tx_path")),
    ("m_axis_* outputs, s_axis_tready", "output",
     lambda name: name.startswith("m_axis_") or name == "s_axis_tready"),
    ("fr_tx_valid, fr_tx_data", "output",
     lambda name: name in ("fr_tx_valid", "fr_tx_data")),
    ("fr_rclk_en", "output",
     lambda name: name == "fr_rclk_en"),
]

TIME_UNITS = {"1ns": 1.0, "100ps": 0.1, "10ps": 0.01, "1ps": 0.001}
CAP_UNITS_FF = {"pf": 1000.0, "ff": 1.0}

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|/\*.*?\*/|\\\n|\n|[{}();:,]|[^\s{}();:,"]+', re.S)


class LibertyError(Exception):
    pass


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def value(self, name, default=None):
        return self.attributes.get(name, default)


# Parser
def tokens(text):
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token.startswith("/*") or token == "\\\n":
            continue
        if token.startswith('"'):
            token = token[1:-1].replace("\\\n", "")
        yield token


def parse_body(stream, group, closing):
    while True:
        token = next(stream, None)
        if token is None:
            if closing:
                raise LibertyError(f"group {group.kind}({', '.join(group.args)}) is not closed")
            return
        if token in ("\n", ";"):
            continue
        if token == "}":
            if not closing:
                raise LibertyError("unmatched '}'")
            return
        if token in "{()}:,":
            raise LibertyError(f"unexpected '{token}'")
        name = token
        token = next(stream, None)
        if token == ":":
            words = []
            token = next(stream, None)
            while token not in (None, ";", "\n", "}"):
                words.append(token)
                token = next(stream, None)
            group.attributes[name] = " ".join(words)
            if token == "}":
                if not closing:
                    raise LibertyError("unmatched '}'")
                return
        elif token == "(":
            args = []
            token = next(stream, None)
            while token != ")":
                if token is None:
                    raise LibertyError(f"arguments of {name} are not closed")
                if token not in (",", "\n"):
                    args.append(token)
                token = next(stream, None)
            token = next(stream, None)
            while token == "\n":
                token = next(stream, None)
            if token == "{":
                child = Group(name, args)
                parse_body(stream, child, True)
                group.groups.append(child)
            else:
                group.attributes[name] = args
                if token == "}":
                    if not closing:
                        raise LibertyError("unmatched '}'")
                    return
                if token not in (None, ";"):
                    raise LibertyError(f"unexpected '{token}' after {name}(...)")
        else:
            raise LibertyError(f"unexpected '{token}' after {name}")


def read_library(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise LibertyError(str(error))
    top = Group("file", [])
    parse_body(tokens(text), top, False)
    libraries = top.find("library")
    if len(libraries) != 1:
        raise LibertyError(f"{len(libraries)} library groups, expected 1")
    return libraries[0]


# Tables
def numbers(text):
    return [float(word) for word in text.replace(",", " ").split()]


def table_values(table):
    values = table.value("values")
    if not values:
        raise LibertyError(f"{table.kind} has no values")
    rows = [numbers(row) for row in values]
    return [value for row in rows for value in row]


def scalar(table):
    values = table_values(table)
    if table.args != ["scalar"] or len(values) != 1:
        raise LibertyError(f"{table.kind}({', '.join(table.args)}) is not a scalar constraint")
    return values[0]


# Clock-to-output tables must be indexed by output load alone, as the views
# are written with the clock pins driven ideally. Any other shape stops the
# script rather than pick a slew.
def at_load(table, templates, load):
    template = templates.get(table.args[0] if table.args else "")
    if template is None:
        raise LibertyError(f"{table.kind} uses unknown template {table.args}")
    if template.value("variable_1") != "total_output_net_capacitance" or template.value("variable_2"):
        raise LibertyError(f"template {template.args[0]} is not indexed by output load alone")
    index = table.value("index_1") or template.value("index_1")
    if not index:
        raise LibertyError(f"{table.kind} has no index_1")
    loads = numbers(index[0])
    values = table_values(table)
    if len(loads) != len(values) or len(loads) < 2:
        raise LibertyError(f"{table.kind} has {len(values)} values for {len(loads)} loads")
    upper = 1
    while upper < len(loads) - 1 and loads[upper] < load:
        upper += 1
    lower = upper - 1
    fraction = (load - loads[lower]) / (loads[upper] - loads[lower])
    return values[lower] + fraction * (values[upper] - values[lower])


def base_name(name):
    return name.split("[", 1)[0]


def ports(cell):
    for pin in cell.find("pin"):
        yield pin
    for bus in cell.find("bus"):
        if bus.find("timing"):
            yield bus
        yield from bus.find("pin")


def group_figures(library):
    cells = library.find("cell")
    if len(cells) != 1:
        raise LibertyError(f"{len(cells)} cells, expected 1")
    cell = cells[0]

    capacitance = library.value("capacitive_load_unit")
    time_unit = library.value("time_unit", "1ns")
    if not capacitance or capacitance[1].lower() not in CAP_UNITS_FF or time_unit not in TIME_UNITS:
        raise LibertyError(f"unsupported units: capacitive_load_unit {capacitance}, time_unit {time_unit}")
    load = LOAD_FF / (float(capacitance[0]) * CAP_UNITS_FF[capacitance[1].lower()])
    scale = TIME_UNITS[time_unit]
    templates = {template.args[0]: template for template in library.find("lu_table_template")}

    figures = []
    for label, direction, member in GROUPS:
        found = {"setup_rising": [], "hold_rising": [], "rising_edge": []}
        for port in ports(cell):
            if port.value("direction") != direction:
                continue
            for name in port.args:
                if not member(base_name(name)):
                    continue
                for timing in port.find("timing"):
                    arc = timing.value("timing_type")
                    if timing.value("related_pin") != CLOCK or arc not in found:
                        continue
                    if arc == "rising_edge":
                        for table in timing.find("cell_rise") + timing.find("cell_fall"):
                            found[arc].append(at_load(table, templates, load) * scale)
                    else:
                        for table in timing.find("rise_constraint") + timing.find("fall_constraint"):
                            found[arc].append(scalar(table) * scale)

        if direction == "input":
            if not found["setup_rising"] or not found["hold_rising"]:
                raise LibertyError(f"no setup or hold arc to {CLOCK} on {label}")
            figures.append((label, "setup, hold",
                            f"{max(found['setup_rising']):.3f}, {max(found['hold_rising']):.3f}"))
        else:
            if not found["rising_edge"]:
                raise LibertyError(f"no clock-to-output arc from {CLOCK} on {label}")
            figures.append((label, "clock-to-output, min to max",
                            f"{min(found['rising_edge']):.3f} to {max(found['rising_edge']):.3f}"))
    return figures


def main():
    parser = argparse.ArgumentParser(
        description="Worst setup and hold, and clock-to-output at 20 fF, per port group of Liberty views.")
    parser.add_argument("liberty", nargs="+", help="Liberty files, one column each")
    options = parser.parse_args()

    columns = []
    for path in options.liberty:
        try:
            library = read_library(path)
            columns.append((library.args[0] if library.args else path, group_figures(library)))
        except LibertyError as error:
            print(f"FAIL liberty_arcs: {path}: {error}", file=sys.stderr)
            return 1

    header = ["ports", "arc"] + [name for name, _ in columns]
    rows = [header]
    for index, (label, arc, _) in enumerate(columns[0][1]):
        rows.append([label, arc] + [figures[index][2] for _, figures in columns])
    widths = [max(len(row[column]) for row in rows) for column in range(len(header))]
    for row in rows:
        print("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    return 0


if __name__ == "__main__":
    sys.exit(main())
