#!/usr/bin/env python3
import argparse
import math
import re
import subprocess
import sys
import tempfile


# LIBERTY READER
class Group:
    def __init__(self, kind, args, line):
        self.kind = kind
        self.args = args
        self.line = line
        self.attributes = {}
        self.complex = []
        self.groups = []

    def name(self):
        return self.args[0] if self.args else ""


class LibertyError(Exception):
    pass


TOKEN = re.compile(r'\s+|/\*.*?\*/|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


def tokenize(text, path):
    text = re.sub(r"\\(?=\r?\n)", " ", text)
    tokens, line, position = [], 1, 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise LibertyError(f"{path}:{line}: no token at {text[position:position + 20]!r}")
        word = match.group(0)
        if not word.isspace() and not word.startswith("/*"):
            tokens.append((word, line))
        line += word.count("\n")
        position = match.end()
    return tokens


def unquote(word):
    return word[1:-1] if word.startswith('"') and word.endswith('"') else word


def parse(path):
    with open(path) as stream:
        tokens = tokenize(stream.read(), path)
    index = 0

    def take(expected=None):
        nonlocal index
        if index >= len(tokens):
            raise LibertyError(f"{path}: ends inside a statement")
        word, line = tokens[index]
        if expected is not None and word != expected:
            raise LibertyError(f"{path}:{line}: {expected!r} expected, found {word!r}")
        index += 1
        return word, line

    def peek():
        return tokens[index][0] if index < len(tokens) else None

    def arguments():
        take("(")
        values = []
        while peek() != ")":
            word, line = take()
            if word in ("{", "}", ":", ";", "("):
                raise LibertyError(f"{path}:{line}: {word!r} in an argument list")
            if word != ",":
                values.append(unquote(word))
        take(")")
        return values

    def body(group):
        take("{")
        while peek() != "}":
            word, line = take()
            if not re.fullmatch(r"[A-Za-z_][\w.]*", word):
                raise LibertyError(f"{path}:{line}: statement begins with {word!r}")
            if peek() == ":":
                take(":")
                value, _ = take()
                if value in ("(", ")", "{", "}", ":", ";", ","):
                    raise LibertyError(f"{path}:{line}: attribute {word} has no value")
                take(";")
                if word in group.attributes:
                    raise LibertyError(f"{path}:{line}: attribute {word} given twice in {group.kind}")
                group.attributes[word] = unquote(value)
            elif peek() == "(":
                values = arguments()
                if peek() == "{":
                    child = Group(word, values, line)
                    body(child)
                    group.groups.append(child)
                else:
                    take(";")
                    group.complex.append((word, values, line))
            else:
                raise LibertyError(f"{path}:{line}: {word} is neither an attribute nor a group")
        take("}")

    word, line = take()
    if word != "library":
        raise LibertyError(f"{path}:{line}: the file does not begin with a library group")
    library = Group("library", arguments(), line)
    body(library)
    if index != len(tokens):
        raise LibertyError(f"{path}:{tokens[index][1]}: text after the library group")
    return library


def numbers(text, where):
    try:
        return [float(value) for value in text.split(",") if value.strip()]
    except ValueError:
        raise LibertyError(f"{where}: {text!r} is not a list of numbers")


# TABLES
class Table:
    def __init__(self, variables, indices, values, where):
        self.variables = variables
        self.indices = indices
        self.values = values
        shape = [len(index) for index in indices]
        if len(variables) != len(indices):
            raise LibertyError(f"{where}: {len(variables)} variables and {len(indices)} indices")
        if len(indices) == 0 and (len(values) != 1 or len(values[0]) != 1):
            raise LibertyError(f"{where}: a scalar table with {sum(map(len, values))} values")
        if len(indices) == 1 and (len(values) != 1 or len(values[0]) != shape[0]):
            raise LibertyError(f"{where}: {sum(map(len, values))} values for an index of {shape[0]}")
        if len(indices) == 2 and (len(values) != shape[0] or any(len(row) != shape[1] for row in values)):
            raise LibertyError(f"{where}: the values are not {shape[0]} rows of {shape[1]}")
        if len(indices) > 2:
            raise LibertyError(f"{where}: a table of {len(indices)} dimensions")
        for index in indices:
            if any(b <= a for a, b in zip(index, index[1:])):
                raise LibertyError(f"{where}: an index that does not rise")

    def points(self):
        """Every entry, with its index values by variable name."""
        if not self.indices:
            yield {}, self.values[0][0]
        elif len(self.indices) == 1:
            for position, value in zip(self.indices[0], self.values[0]):
                yield {self.variables[0]: position}, value
        else:
            for row, first in enumerate(self.indices[0]):
                for column, second in enumerate(self.indices[1]):
                    yield {self.variables[0]: first, self.variables[1]: second}, self.values[row][column]

    def at(self, **point):
        """Linear interpolation, and extrapolation past the index ends."""
        if not self.indices:
            return self.values[0][0]
        for name in self.variables:
            if name not in point:
                raise LibertyError(f"a table over {', '.join(self.variables)} is read without {name}")

        def bracket(index, value):
            if len(index) == 1:
                return 0, 0, 0.0
            low = max(0, min(len(index) - 2, sum(1 for v in index if v <= value) - 1))
            return low, low + 1, (value - index[low]) / (index[low + 1] - index[low])

        first = bracket(self.indices[0], point[self.variables[0]])
        if len(self.indices) == 1:
            row = self.values[0]
            return row[first[0]] + (row[first[1]] - row[first[0]]) * first[2]
        second = bracket(self.indices[1], point[self.variables[1]])

        def along(row):
            return row[second[0]] + (row[second[1]] - row[second[0]]) * second[2]

        low, high = along(self.values[first[0]]), along(self.values[first[1]])
        return low + (high - low) * first[2]


# MODEL
PIN_ATTRIBUTES = {"direction", "clock", "capacitance", "rise_capacitance", "fall_capacitance", "max_transition",
                  "max_capacitance", "min_capacitance", "min_transition"}
PIN_COMPLEX = {"rise_capacitance_range", "fall_capacitance_range"}
TIMING_ATTRIBUTES = {"related_pin", "timing_type", "timing_sense", "sdf_cond"}
TABLE_KINDS = {"cell_rise", "cell_fall", "rise_transition", "fall_transition", "rise_constraint", "fall_constraint"}
TABLE_VARIABLES = {"related_pin_transition", "constrained_pin_transition", "input_net_transition",
                   "total_output_net_capacitance"}
# Arc kinds that the check reads; any other, a combinational arc say, fails it.
TIMING_TYPES = {"setup_rising", "hold_rising", "rising_edge", "min_pulse_width", "minimum_period",
                "min_clock_tree_path", "max_clock_tree_path"}
LIBRARY_ATTRIBUTES = {"comment", "delay_model", "simulation", "leakage_power_unit", "current_unit",
                      "pulling_resistance_unit", "time_unit", "voltage_unit", "slew_derate_from_library",
                      "nom_process", "nom_temperature", "nom_voltage", "revision", "date",
                      "input_threshold_pct_rise", "input_threshold_pct_fall", "output_threshold_pct_rise",
                      "output_threshold_pct_fall", "slew_lower_threshold_pct_rise", "slew_lower_threshold_pct_fall",
                      "slew_upper_threshold_pct_rise", "slew_upper_threshold_pct_fall",
                      "default_max_transition", "default_fanout_load", "default_inout_pin_cap",
                      "default_input_pin_cap", "default_output_pin_cap", "in_place_swap_mode"}
LIBRARY_COMPLEX = {"capacitive_load_unit", "library_features", "voltage_map", "define", "technology"}
CELL_ATTRIBUTES = {"area", "is_macro_cell", "timing_model_type", "dont_use", "dont_touch", "interface_timing"}
BUS_ATTRIBUTES = {"bus_type", "direction", "capacitance"}
TYPE_ATTRIBUTES = {"base_type", "data_type", "bit_width", "bit_from", "bit_to", "downto"}


class Model:
    def __init__(self, path):
        self.path = path
        self.library = parse(path)
        library = self.library
        self.unparsed = []
        self.defined = {}
        for name, values, line in library.complex:
            if name not in LIBRARY_COMPLEX:
                self.unparsed.append(f"{path}:{line}: library attribute {name}")
            if name == "define":
                if len(values) != 3:
                    self.unparsed.append(f"{path}:{line}: define with {len(values)} values")
                else:
                    self.defined.setdefault(values[1], set()).add(values[0])
        for name in library.attributes:
            if name not in LIBRARY_ATTRIBUTES:
                self.unparsed.append(f"{path}:{library.line}: library attribute {name}")
        self.time_unit = library.attributes.get("time_unit")
        load_unit = [values for name, values, _ in library.complex if name == "capacitive_load_unit"]
        self.load_unit = " ".join(load_unit[0]) if load_unit else None

        self.templates = {}
        self.types = {}
        cells = []
        for group in library.groups:
            if group.kind == "lu_table_template":
                self.read_template(group)
            elif group.kind == "type":
                for name in group.attributes:
                    if name not in TYPE_ATTRIBUTES:
                        self.unparsed.append(f"{path}:{group.line}: type attribute {name}")
                self.types[group.name()] = group.attributes
            elif group.kind == "cell":
                cells.append(group)
            else:
                self.unparsed.append(f"{path}:{group.line}: library group {group.kind}")
        if len(cells) != 1:
            raise LibertyError(f"{path}: {len(cells)} cells, the model must have one")
        self.cell = cells[0]
        self.split_arcs = False
        self.pins = {}
        self.buses = {}
        self.supplies = []
        for name in self.cell.attributes:
            if name not in CELL_ATTRIBUTES:
                self.unparsed.append(f"{path}:{self.cell.line}: cell attribute {name}")
        for name, _, line in self.cell.complex:
            self.unparsed.append(f"{path}:{line}: cell attribute {name}")
        for group in self.cell.groups:
            if group.kind == "pin":
                self.read_pin(group)
            elif group.kind == "bus":
                self.read_bus(group)
            elif group.kind == "pg_pin":
                for attribute in set(group.attributes) - {"pg_type", "voltage_name"}:
                    self.unparsed.append(f"{path}:{group.line}: pg_pin attribute {attribute}")
                if group.complex or group.groups:
                    self.unparsed.append(f"{path}:{group.line}: pg_pin {group.name()} holds more than its type")
                self.supplies.append((group.name(), group.attributes.get("pg_type")))
            else:
                self.unparsed.append(f"{path}:{group.line}: cell group {group.kind}")

    def read_template(self, group):
        variables, indices = [], []
        for number in (1, 2, 3):
            variable = group.attributes.get(f"variable_{number}")
            if variable:
                variables.append(variable)
        for name, value in group.attributes.items():
            if not re.fullmatch(r"variable_[123]", name) or value not in TABLE_VARIABLES:
                self.unparsed.append(f"{self.path}:{group.line}: template attribute {name} {value}")
        for name, values, line in group.complex:
            if not re.fullmatch(r"index_[123]", name) or len(values) != 1:
                self.unparsed.append(f"{self.path}:{line}: template attribute {name}")
                continue
            indices.append(numbers(values[0], f"{self.path}:{line}"))
        self.templates[group.name()] = (variables, indices)

    def read_table(self, group):
        where = f"{self.path}:{group.line}"
        template = group.name()
        if template == "scalar":
            variables, indices = [], []
        elif template in self.templates:
            variables, indices = self.templates[template]
            indices = list(indices)
        else:
            raise LibertyError(f"{where}: template {template} is not defined")
        values = None
        for name, arguments, line in group.complex:
            match = re.fullmatch(r"index_([123])", name)
            if match and len(arguments) == 1 and int(match.group(1)) <= len(indices):
                indices[int(match.group(1)) - 1] = numbers(arguments[0], f"{self.path}:{line}")
            elif name == "values" and values is None:
                values = [numbers(argument, f"{self.path}:{line}") for argument in arguments]
            else:
                self.unparsed.append(f"{self.path}:{line}: table attribute {name}")
        if group.attributes or group.groups:
            self.unparsed.append(f"{where}: table {group.kind} holds more than index and values")
        if values is None:
            raise LibertyError(f"{where}: table {group.kind} has no values")
        if len(indices) == 1 and len(values) > 1:
            values = [[value for row in values for value in row]]
        return Table(variables, indices, values, where)

    def read_pin(self, group):
        name = group.name()
        if name in self.pins:
            self.unparsed.append(f"{self.path}:{group.line}: pin {name} is defined twice")
        pin = {"name": name, "direction": group.attributes.get("direction"),
               "clock": group.attributes.get("clock") == "true", "timing": [], "defined": {},
               "capacitance": float(group.attributes.get("capacitance", 0.0))}
        for attribute, value in group.attributes.items():
            if attribute in PIN_ATTRIBUTES:
                continue
            if attribute in self.defined.get("pin", set()):
                pin["defined"][attribute] = value
            else:
                self.unparsed.append(f"{self.path}:{group.line}: pin attribute {attribute}")
        for attribute, _, line in group.complex:
            if attribute not in PIN_COMPLEX:
                self.unparsed.append(f"{self.path}:{line}: pin attribute {attribute}")
        for timing in group.groups:
            if timing.kind != "timing":
                self.unparsed.append(f"{self.path}:{timing.line}: pin group {timing.kind}")
                continue
            for attribute in timing.attributes:
                if attribute not in TIMING_ATTRIBUTES:
                    self.unparsed.append(f"{self.path}:{timing.line}: timing attribute {attribute}")
            for attribute, _, line in timing.complex:
                self.unparsed.append(f"{self.path}:{line}: timing attribute {attribute}")
            arc = {"related": timing.attributes.get("related_pin"),
                   "type": timing.attributes.get("timing_type", "combinational"),
                   "early": "sdf_cond" in timing.attributes, "tables": {}}
            if arc["type"] not in TIMING_TYPES:
                self.unparsed.append(f"{self.path}:{timing.line}: {arc['type']} arc on {name}")
            for table in timing.groups:
                if table.kind not in TABLE_KINDS or table.kind in arc["tables"]:
                    self.unparsed.append(f"{self.path}:{table.line}: timing group {table.kind}")
                    continue
                arc["tables"][table.kind] = self.read_table(table)
            pin["timing"].append(arc)
            self.split_arcs = self.split_arcs or arc["early"]
        self.pins[name] = pin

    def read_bus(self, group):
        name = group.name()
        for attribute in group.attributes:
            if attribute not in BUS_ATTRIBUTES:
                self.unparsed.append(f"{self.path}:{group.line}: bus attribute {attribute}")
        for attribute, _, line in group.complex:
            self.unparsed.append(f"{self.path}:{line}: bus attribute {attribute}")
        kind = self.types.get(group.attributes.get("bus_type"))
        if kind is None:
            self.unparsed.append(f"{self.path}:{group.line}: bus {name} has no known bus_type")
            return
        low, high = sorted((int(kind.get("bit_from", 0)), int(kind.get("bit_to", 0))))
        members = set()
        for pin in group.groups:
            if pin.kind != "pin":
                self.unparsed.append(f"{self.path}:{pin.line}: bus group {pin.kind}")
                continue
            match = re.fullmatch(re.escape(name) + r"\[(\d+)\]", pin.name())
            if not match or not low <= int(match.group(1)) <= high:
                self.unparsed.append(f"{self.path}:{pin.line}: pin {pin.name()} is no bit of bus {name}")
                continue
            if "direction" not in pin.attributes and "direction" in group.attributes:
                pin.attributes["direction"] = group.attributes["direction"]
            members.add(int(match.group(1)))
            self.read_pin(pin)
        if members != set(range(low, high + 1)):
            self.unparsed.append(f"{self.path}:{group.line}: bus {name} has {len(members)} of its "
                                 f"{high - low + 1} bits")
        self.buses[name] = (low, high)

    def arcs(self, pin, types, related):
        return [arc for arc in self.pins[pin]["timing"] if arc["type"] in types and arc["related"] == related]


# NETLIST
def read_netlist(path, top):
    """The top module's ports by bit, with their direction, and the bits that the netlist body uses."""
    text = open(path).read()
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    match = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\)\s*;(.*?)\bendmodule\b", text, re.S)
    if not match:
        raise LibertyError(f"{path}: no module {top}")
    header = [name.strip() for name in match.group(1).split(",")]
    body = match.group(2)
    ports, widths = {}, {}
    declarations = re.compile(r"\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);")
    position = 0
    while True:
        declaration = declarations.match(body, position)
        if not declaration:
            break
        direction, high, low, names = declaration.groups()
        for name in (name.strip() for name in names.split(",")):
            if high is None:
                ports[name] = direction
            else:
                widths[name] = (min(int(high), int(low)), max(int(high), int(low)))
                for bit in range(widths[name][0], widths[name][1] + 1):
                    ports[f"{name}[{bit}]"] = direction
        position = declaration.end()
    declared = {name.split("[")[0] for name in ports}
    if set(header) != declared:
        raise LibertyError(f"{path}: the port list of {top} and its declarations differ")
    bases = sorted(declared, key=len, reverse=True)
    reference = re.compile(r"(?<![\w\\.$])(" + "|".join(map(re.escape, bases)) + r")(?:\s*\[(\d+)\])?(?![\w$])")
    used = set()
    for found in reference.finditer(body, position):
        name, bit = found.groups()
        if bit is not None:
            used.add(f"{name}[{bit}]")
        elif name in widths:
            used.update(f"{name}[{b}]" for b in range(widths[name][0], widths[name][1] + 1))
        else:
            used.add(name)
    return ports, used


# CONSTRAINTS
# The SDC runs in tclsh, where each command that it may use is a proc that writes one record line.
# Any other command stops the run, so an unread construct can't pass unseen.
SDC_READER = r"""
set ::clock_tree_built 1
set ::clocks {}
set ::group 0
rename source ::sdc_source

# OpenSTA takes a bus index such as scan_in[*] outside braces as text; any other unknown command is an error.
proc unknown {args} {
    if {[llength $args] == 1 && [regexp {^(\*|[0-9]+(:[0-9]+)?)$} [lindex $args 0]]} {
        return "\[[lindex $args 0]\]"
    }
    error "command [lindex $args 0] is not read"
}

proc record {args} {
    puts [join $args "\t"]
}

# Splits arguments into the options of spec (name, and whether it takes a value) and the rest.
proc options {spec arguments} {
    set found {}
    set rest {}
    for {set i 0} {$i < [llength $arguments]} {incr i} {
        set word [lindex $arguments $i]
        if {[string match -* $word] && ![string is double -strict $word]} {
            if {![dict exists $spec $word]} {
                error "option $word is not read"
            }
            dict set found $word [expr {[dict get $spec $word] ? [lindex $arguments [incr i]] : 1}]
        } else {
            lappend rest $word
        }
    }
    return [list $found $rest]
}

# OBJECTS
proc get_ports {args} {
    lassign [options {-quiet 0} $args] flags rest
    set found {}
    foreach pattern [concat {*}$rest] {
        set hits [lsearch -all -inline -glob $::port_names [string map {[ \\[ ] \\]} $pattern]]
        if {![llength $hits]} {
            error "get_ports $pattern matches no port"
        }
        lappend found {*}$hits
    }
    return $found
}
proc all_inputs {} {
    return [lmap entry $::port_list {expr {[lindex $entry 1] eq "input" ? [lindex $entry 0] : [continue]}}]
}
proc all_outputs {} {
    return [lmap entry $::port_list {expr {[lindex $entry 1] eq "output" ? [lindex $entry 0] : [continue]}}]
}
proc get_pins {args} {
    lassign [options {-quiet 0 -hierarchical 0} $args] flags rest
    return [list "pin:[join $rest]"]
}
proc get_cells {args} {
    lassign [options {-quiet 0 -hierarchical 0} $args] flags rest
    return [list "cell:[join $rest]"]
}
proc get_clocks {args} {
    lassign [options {-quiet 0} $args] flags rest
    set found {}
    foreach pattern [concat {*}$rest] {
        set hits [lsearch -all -inline -glob $::clocks $pattern]
        if {![llength $hits]} {
            error "get_clocks $pattern matches no clock"
        }
        lappend found {*}$hits
    }
    return $found
}
proc all_clocks {} {
    return $::clocks
}

# CLOCKS
proc create_clock {args} {
    lassign [options {-name 1 -period 1 -add 0} $args] flags rest
    set objects [concat {*}$rest]
    set name [expr {[dict exists $flags -name] ? [dict get $flags -name] : [lindex $objects 0]}]
    lappend ::clocks $name
    record clock $name [dict get $flags -period] [join $objects " "]
}
proc create_generated_clock {args} {
    lassign [options {-name 1 -source 1 -edges 1 -divide_by 1 -add 0} $args] flags rest
    set name [dict get $flags -name]
    lappend ::clocks $name
    set source [join [dict get $flags -source] " "]
    if {[dict exists $flags -edges]} {
        record generated $name $source edges [join [dict get $flags -edges] " "]
    } elseif {[dict exists $flags -divide_by]} {
        record generated $name $source divide [dict get $flags -divide_by]
    } else {
        error "generated clock $name has neither -edges nor -divide_by"
    }
}
proc set_clock_uncertainty {args} {
    lassign [options {-setup 0 -hold 0} $args] flags rest
    set sides [expr {[dict size $flags] ? [dict keys $flags] : {-setup -hold}}]
    foreach clock [concat {*}[lrange $rest 1 end]] {
        foreach side $sides {
            record uncertainty $clock [string range $side 1 end] [lindex $rest 0]
        }
    }
}
proc set_propagated_clock {args} {}

# DERATES, MODE AND BOUNDARY
proc set_timing_derate {args} {
    lassign [options {-early 0 -late 0 -cell_delay 0 -net_delay 0} $args] flags rest
    if {[llength $rest] != 1} {
        error "set_timing_derate on objects is not read"
    }
    foreach side {-early -late} {
        foreach kind {-cell_delay -net_delay} {
            if {[dict exists $flags $side] && [dict exists $flags $kind]} {
                record derate [string range $side 1 end] [string range $kind 1 end] $rest
            }
        }
    }
}
proc set_case_analysis {value objects} {
    foreach port $objects {
        record constant $port $value
    }
}
proc set_driving_cell {args} {}
proc set_load {args} {
    lassign [options {-pin_load 0 -min 0 -max 0} $args] flags rest
    foreach port [concat {*}[lrange $rest 1 end]] {
        record load $port [lindex $rest 0]
    }
}

# PORT DELAYS
proc port_delay {kind arguments} {
    lassign [options {-clock 1 -max 0 -min 0 -add_delay 0} $arguments] flags rest
    set sides {}
    foreach side {-max -min} {
        if {[dict exists $flags $side]} {
            lappend sides [string range $side 1 end]
        }
    }
    if {![llength $sides]} {
        set sides {max min}
    }
    set clock [expr {[dict exists $flags -clock] ? [dict get $flags -clock] : ""}]
    set reference [expr {[info exists ::reference($clock)] ? "registers" : "port"}]
    incr ::group
    foreach port [concat {*}[lrange $rest 1 end]] {
        foreach side $sides {
            record $kind $port $clock $side [lindex $rest 0] $reference $::group
        }
    }
}
proc set_input_delay {args} {
    port_delay input $args
}
proc set_output_delay {args} {
    port_delay output $args
}

# EXCEPTIONS
proc exception {kind arguments} {
    lassign [options {-from 1 -to 1 -through 1 -setup 0 -hold 0 -ignore_clock_latency 0} $arguments] flags rest
    set side both
    foreach option {-setup -hold} {
        if {[dict exists $flags $option]} {
            set side [string range $option 1 end]
        }
    }
    set from [expr {[dict exists $flags -from] ? [join [dict get $flags -from] " "] : ""}]
    set partial [expr {[dict exists $flags -to] || [dict exists $flags -through]}]
    record exception $kind $side [join $rest " "] $partial $from
}
proc set_false_path {args} {
    exception false_path $args
}
proc set_max_delay {args} {
    exception max_delay $args
}
proc set_min_delay {args} {
    exception min_delay $args
}
proc set_multicycle_path {args} {
    exception multicycle $args
}

# A delay given against a clock's reference register counts from that clock's arrival at the registers.
# Only the clock is kept here, and the reference is noted.
proc source {path} {
    set stream [open $path]
    set text [read $stream]
    close $stream
    if {![regexp {proc at_mean_arrival} $text]} {
        error "source $path is not read"
    }
    proc at_mean_arrival {clock} {
        set ::reference($clock) 1
        return [list -clock $clock]
    }
}

::sdc_source $::sdc_file

# Port lists that the SDC names, so that the report can use its names.
foreach name [lsort [info globals]] {
    if {$name eq "port_names" || [array exists ::$name] || [catch {llength [set ::$name]} count] || !$count} {
        continue
    }
    set known 1
    foreach port [set ::$name] {
        if {$port ni $::port_names} {
            set known 0
            break
        }
    }
    if {$known} {
        record ports $name {*}[set ::$name]
    }
}
"""


def read_sdc(path, ports):
    names = " ".join("{" + name + "}" for name in sorted(ports))
    listing = " ".join("{{" + name + "} " + direction + "}" for name, direction in sorted(ports.items()))
    script = (f"set ::port_names [list {names}]\nset ::port_list [list {listing}]\n"
              f"set ::sdc_file {{{path}}}\n" + SDC_READER)
    with tempfile.NamedTemporaryFile("w", suffix=".tcl") as stream:
        stream.write(script)
        stream.flush()
        run = subprocess.run(["tclsh", stream.name], capture_output=True, text=True, timeout=60)
    if run.returncode != 0:
        raise LibertyError(f"{path}: {run.stderr.strip().splitlines()[0] if run.stderr.strip() else 'tclsh failed'}")
    sdc = {"clocks": {}, "uncertainty": {}, "derate": {}, "constants": {}, "load": {}, "delays": [],
           "exceptions": [], "names": {}, "path": path}
    generated = []
    for line in run.stdout.splitlines():
        fields = line.split("\t")
        kind = fields[0]
        if kind == "clock":
            sdc["clocks"][fields[1]] = {"period": float(fields[2]), "port": fields[3], "edges": None}
        elif kind == "generated":
            generated.append(fields[1:])
        elif kind == "uncertainty":
            sdc["uncertainty"][(fields[1], fields[2])] = float(fields[3])
        elif kind == "derate":
            sdc["derate"][(fields[1], fields[2])] = float(fields[3])
        elif kind == "constant":
            sdc["constants"][fields[1]] = fields[2]
        elif kind == "load":
            sdc["load"][fields[1]] = float(fields[2])
        elif kind in ("input", "output"):
            sdc["delays"].append({"kind": kind, "port": fields[1], "clock": fields[2], "side": fields[3],
                                  "value": float(fields[4]), "reference": fields[5], "group": int(fields[6])})
        elif kind == "ports":
            sdc["names"][frozenset(fields[2:])] = fields[1]
        elif kind == "exception":
            sdc["exceptions"].append({"kind": fields[1], "side": fields[2], "value": fields[3],
                                      "partial": fields[4] == "1", "from": fields[5].split()})
        else:
            raise LibertyError(f"{path}: unread record {line!r}")
    for name, source, mode, value in generated:
        master = next((clock for clock, entry in sdc["clocks"].items() if entry["port"] == source), None)
        if master is None:
            raise LibertyError(f"{path}: the source {source} of {name} carries no clock")
        period = sdc["clocks"][master]["period"]
        if mode == "edges":
            edges = [int(edge) for edge in value.split()]
            if len(edges) != 3 or edges[0] != 1:
                raise LibertyError(f"{path}: {name} has edges {value}; the check reads edges that start on edge 1")
            sdc["clocks"][name] = {"period": (edges[2] - edges[0]) * period / 2, "port": source, "edges": edges}
        else:
            sdc["clocks"][name] = {"period": int(value) * period, "port": source, "edges": None}
    return sdc


# CHECKS
def port_label(ports):
    bases = []
    for port in ports:
        base = port.split("[")[0] + ("[*]" if "[" in port else "")
        if base not in bases:
            bases.append(base)
    return " ".join(bases)


def bit_range(ports):
    """Names such as s_axi_araddr[1:0] for a list of bits."""
    groups = {}
    for port in ports:
        match = re.fullmatch(r"(.*)\[(\d+)\]", port)
        if match:
            groups.setdefault(match.group(1), []).append(int(match.group(2)))
        else:
            groups[port] = None
    names = []
    for base, bits in groups.items():
        if bits is None:
            names.append(base)
        elif sorted(bits) == list(range(min(bits), max(bits) + 1)):
            names.append(f"{base}[{max(bits)}:{min(bits)}]" if len(bits) > 1 else f"{base}[{bits[0]}]")
        else:
            names.extend(f"{base}[{bit}]" for bit in sorted(bits))
    return " ".join(names)


def read_references(path):
    """Early and late rising arrival of each clock at the SDC's reference register."""
    found = {}
    for line in open(path):
        fields = line.split("\t")
        if len(fields) != 5 or fields[0] != "reference":
            raise LibertyError(f"{path}: unread line {line.strip()!r}")
        found[fields[1]] = (float(fields[2]), float(fields[3]), fields[4].strip())
    if not found:
        raise LibertyError(f"{path}: no reference arrival")
    return found


class Check:
    def __init__(self, ports, used, modes, references):
        self.ports = ports
        self.used = used
        self.modes = modes
        self.references = references
        self.problems = []
        self.margins = {}
        self.shifts = {}
        self.reported = set()
        self.clock_ports = {clock["port"] for sdc in modes.values() for clock in sdc["clocks"].values()}

    def problem(self, item, text):
        self.problems.append((item, text))

    def derate(self, sdc, side):
        values = [value for (edge, _), value in sdc["derate"].items() if edge == side]
        if not values:
            return 1.0
        return max(values) if side == "late" else min(values)

    def arrival(self, model, corner, mode, budget, clock, sdc):
        """Early and late arrival of the port's clock at the reference register after the clock pin's edge,
        as functions of the pin's transition, or None where the model can't give them.

        The reference arrivals are measured with an ideal edge at the pin. Past that, the tree's latency
        follows the model's clock tree arcs. Those arcs, like the clock-to-output arcs, carry no derate
        while the setup and hold arcs do, so the SDC's derates are applied to them here."""
        if budget["reference"] != "registers":
            return (lambda transition: 0.0), (lambda transition: 0.0)
        reference = self.references.get((corner, mode), {}).get(budget["clock"])
        if reference is None:
            if (corner, mode, budget["clock"]) not in self.reported:
                self.reported.add((corner, mode, budget["clock"]))
                self.problem("reference", f"no arrival of {budget['clock']} at its reference register for "
                                          f"{corner} {mode}")
            return (lambda transition: math.nan), (lambda transition: math.nan)
        root = clock["port"]
        early = model.arcs(root, {"min_clock_tree_path"}, None)
        late = model.arcs(root, {"max_clock_tree_path"}, None)
        if not early or not late or "cell_rise" not in early[0]["tables"] or "cell_rise" not in late[0]["tables"]:
            return None
        early_table, late_table = early[0]["tables"]["cell_rise"], late[0]["tables"]["cell_rise"]
        early_derate, late_derate = self.derate(sdc, "early"), self.derate(sdc, "late")
        early_zero = early_table.at(input_net_transition=0.0)
        late_zero = late_table.at(input_net_transition=0.0)
        return (lambda t: reference[0] + early_derate * (early_table.at(input_net_transition=t) - early_zero),
                lambda t: reference[1] + late_derate * (late_table.at(input_net_transition=t) - late_zero))

    def model(self, corner, model, only=None):
        """Reads one model. A model written for one mode (only) is judged against that mode's constraints."""
        name = model.library.name()
        modes = {mode: sdc for mode, sdc in self.modes.items() if only is None or mode == only}
        if not modes:
            raise LibertyError(f"{name}: no constraints of mode {only}")
        clock_ports = {clock["port"] for sdc in modes.values() for clock in sdc["clocks"].values()}
        for text in model.unparsed:
            self.problem("unparsed", text)
        if model.library.attributes.get("delay_model") != "table_lookup":
            self.problem("units", f"{name}: delay model {model.library.attributes.get('delay_model')}")
        if model.time_unit != "1ns" or model.load_unit != "1 pF":
            self.problem("units", f"{name}: time unit {model.time_unit} and load unit {model.load_unit}; "
                                  f"the check reads 1ns and 1 pF")
        if model.cell.name() != "sfs":
            self.problem("pins", f"{name}: cell {model.cell.name()}, not sfs")
        attributes = model.library.attributes
        singles = len(model.pins) - sum(high - low + 1 for low, high in model.buses.values())
        print(f"model {name} ({corner}): cell {model.cell.name()}, {attributes.get('nom_voltage')} V, "
              f"{attributes.get('nom_temperature')} C, {len(model.pins)} pins ({len(model.buses)} buses, "
              f"{singles} single pins), supplies {', '.join(f'{n} {t}' for n, t in model.supplies)}")

        # PINS
        for port, direction in sorted(self.ports.items()):
            if port not in model.pins:
                self.problem("pins", f"{name}: port {port} is not a pin of the model")
            elif model.pins[port]["direction"] != direction:
                self.problem("pins", f"{name}: {port} is {model.pins[port]['direction']} in the model, "
                                     f"{direction} in the netlist")
        for pin in sorted(set(model.pins) - set(self.ports)):
            self.problem("pins", f"{name}: pin {pin} is no port of the netlist")
        pins = [pin for pin in model.pins.values() if pin["name"] in self.ports]
        for port in sorted(clock_ports):
            if port in model.pins and not model.pins[port]["clock"]:
                self.problem("clock_pin", f"{name}: {port} is not a clock pin of the model")

        # CONTENTS
        kinds = {}
        for pin in pins:
            for arc in pin["timing"]:
                if arc["related"] is not None and arc["related"] not in self.clock_ports:
                    self.problem("arcs", f"{name}: a {arc['type']} arc of {pin['name']} refers to {arc['related']}, "
                                         f"which is no clock of the constraints")
                key = (arc["type"], arc["related"] or pin["name"], arc["early"])
                kinds[key] = kinds.get(key, 0) + 1
        print("  arc kinds: " + ", ".join(f"{kind} to {related}{' early' if early else ''} {count}"
                                      for (kind, related, early), count in sorted(kinds.items(), key=str)))
        print(f"  clock pins: {', '.join(sorted(p['name'] for p in pins if p['clock'])) or 'none'}")
        one_sided = [pin["name"] for pin in pins for arc in pin["timing"]
                     if arc["type"].startswith(("setup", "hold")) and len(arc["tables"]) == 1]
        if one_sided:
            print(f"  constraints on one data edge only: {bit_range(sorted(set(one_sided)))}")
        defined = {}
        for pin in pins:
            for attribute, value in pin["defined"].items():
                defined.setdefault(attribute, []).append(pin["name"] + ("" if value == "true" else f" {value}"))
        for attribute, holders in sorted(defined.items()):
            print(f"  the writer's own attribute {attribute}: {', '.join(holders)}")
        for root in sorted(clock_ports):
            early = model.arcs(root, {"min_clock_tree_path"}, None) if root in model.pins else []
            late = model.arcs(root, {"max_clock_tree_path"}, None) if root in model.pins else []
            if early and late:
                print(f"  {root} tree latency at an ideal edge, without derate: "
                      f"{early[0]['tables']['cell_rise'].at(input_net_transition=0.0):.3f} to "
                      f"{late[0]['tables']['cell_rise'].at(input_net_transition=0.0):.3f} ns")

        for mode, sdc in modes.items():
            self.mode(corner, model, mode, sdc)

    def mode(self, corner, model, mode, sdc):
        name = model.library.name()
        roots = sorted({clock["port"] for clock in sdc["clocks"].values()})
        for root in roots:
            master = next((clock for clock, entry in sdc["clocks"].items()
                           if entry["port"] == root and entry["edges"] is None), None)
            if master is None or root not in model.pins:
                continue
            period = sdc["clocks"][master]["period"]
            for kind, limit in (("minimum_period", period), ("min_pulse_width", period / 2)):
                arcs = model.arcs(root, {kind}, root)
                if not arcs:
                    continue
                value = max(max(v for _, v in table.points()) for table in arcs[0]["tables"].values())
                print(f"  {mode}: {root} {kind} {value:.3f} ns against {limit:g} ns")
                if value > limit:
                    self.problem("period", f"{name}: {root} has a {kind} of {value:.3f} ns, over {limit:g} ns")
        for clock, reference in sorted(self.references.get((corner, mode), {}).items()):
            print(f"  {mode}: {clock} reaches its reference register {reference[2]} "
                  f"{reference[0]:.3f} to {reference[1]:.3f} ns after the pin's edge")

        budgets = {}
        for delay in sdc["delays"]:
            entry = budgets.setdefault(delay["port"], {"kind": delay["kind"], "clock": delay["clock"],
                                                       "reference": delay["reference"]})
            if entry["clock"] != delay["clock"]:
                self.problem("unparsed", f"{sdc['path']}: {delay['port']} has delays on two clocks")
            entry[delay["side"]] = delay["value"]
            if delay["side"] == "max":
                entry["group"] = delay["group"]
        bounded = {port: exception for exception in sdc["exceptions"] if not exception["partial"]
                   and exception["kind"] == "max_delay" for port in exception["from"]}
        no_hold = {port for exception in sdc["exceptions"] if not exception["partial"]
                   and exception["kind"] == "false_path" and exception["side"] in ("hold", "both")
                   for port in exception["from"]}
        constants = set(sdc["constants"])
        groups = {}
        missing = {}
        exempt = {"clock": [], "constant in this mode": [], "unconnected in the netlist": []}
        shift = {"earlier": None, "later": None}
        for port, direction in sorted(self.ports.items()):
            if port not in model.pins:
                continue
            if port in self.clock_ports:
                exempt["clock"].append(port)
                continue
            if port in constants:
                exempt["constant in this mode"].append(port)
                continue
            if direction == "input" and port not in self.used:
                exempt["unconnected in the netlist"].append(port)
                continue
            budget = budgets.get(port)
            if budget is None and port in bounded:
                arcs = [arc for arc in model.pins[port]["timing"] if arc["related"] in roots]
                setups = [arc for arc in arcs if arc["type"] == "setup_rising"]
                holds = [arc for arc in arcs if arc["type"] == "hold_rising"]
                print(f"  {mode}: {port} has a max delay of {bounded[port]['value']} ns and no clocked budget"
                      f"{', no hold check' if port in no_hold else ''}; the model holds {len(setups)} setup and "
                      f"{len(holds)} hold arcs on it")
                if not setups:
                    missing.setdefault("max-delay setup", []).append(port)
                continue
            if budget is None:
                self.problem("budget", f"{name}: {port} has no {mode} budget in {sdc['path']}")
                continue
            clock = sdc["clocks"][budget["clock"]]
            result = self.port_margin(model, corner, mode, port, direction, budget, clock, sdc,
                                      port in no_hold, missing)
            if result is None:
                continue
            key = (budget["kind"], budget["clock"], budget.get("max"), budget["group"])
            group = groups.setdefault(key, {"ports": [], "setup": None, "hold": None})
            group["ports"].append(port)
            for side, (margin, where) in result.items():
                if margin is not None and (group[side] is None or margin < group[side][0]):
                    group[side] = (margin, where)
            # An early clock at the registers eats input hold and output setup margin, a late one the others.
            for side, direction_of_shift in (("setup", "later" if direction == "input" else "earlier"),
                                             ("hold", "earlier" if direction == "input" else "later")):
                margin = result[side][0]
                if margin is not None and (shift[direction_of_shift] is None or margin < shift[direction_of_shift]):
                    shift[direction_of_shift] = margin
        for kind, ports in missing.items():
            self.problem("arcs", f"{name}: no {kind} arc to {' or '.join(roots)} on {len(ports)} {mode} "
                                 f"port{'s' if len(ports) > 1 else ''}: {bit_range(ports)[:300]}")
        for reason, ports in exempt.items():
            if ports:
                print(f"  {mode}: no data arcs expected on {bit_range(ports)} ({reason})")
        if shift["earlier"] is not None:
            self.shifts.setdefault(mode, {})[name] = shift
        for key, group in groups.items():
            kind, clock, value, _ = key
            members = frozenset(delay["port"] for delay in sdc["delays"] if delay["group"] == key[3])
            label = sdc["names"].get(members, port_label(group["ports"]))
            self.margins.setdefault(mode, {}).setdefault((kind, clock, value, label), {})[name] = group
            for side in ("setup", "hold"):
                if group[side] and group[side][0] < 0:
                    self.problem("budget", f"{name}: {kind}s {label} miss the {side} budget on {clock} by "
                                           f"{-group[side][0]:.3f} ns at {group[side][1]}")

    def port_margin(self, model, corner, mode, port, direction, budget, clock, sdc, hold_exempt, missing):
        """The worst setup and hold margins of a port over its tables.

        Every arc of the model counts from the rising edge at the clock pin at which the port's own clock
        rises (clk_half and clk_qtr rise with clk_core), with the tree's latency taken out and no period
        offset. The SDC counts a budget D from the clock's arrival a at its reference register, so with
        T the period of the port's clock and U its uncertainty:
          input setup   T - U - D_max - a_late - setup >= 0
          input hold    a_early + D_min - hold - U >= 0
          output max    T + a_early - U - D_max - late clock-to-output >= 0
          output min    early clock-to-output - a_late - U + D_min >= 0"""
        root = clock["port"]
        period = clock["period"]
        setup_uncertainty = sdc["uncertainty"].get((budget["clock"], "setup"), 0.0)
        hold_uncertainty = sdc["uncertainty"].get((budget["clock"], "hold"), 0.0)
        result = {"setup": (None, None), "hold": (None, None)}
        pin = model.pins[port]
        if direction == "input":
            setups = model.arcs(port, {"setup_rising"}, root)
            holds = model.arcs(port, {"hold_rising"}, root)
            if not setups:
                missing.setdefault("setup", []).append(port)
            if not holds and not hold_exempt:
                missing.setdefault("hold", []).append(port)
            if not setups:
                return None
        else:
            arcs = model.arcs(port, {"rising_edge"}, root)
            if not arcs or any(kind not in arc["tables"] for arc in arcs for kind in ("cell_rise", "cell_fall")):
                missing.setdefault("clock-to-output", []).append(port)
                return None
            # Where the model splits early and late times, every output must have both.
            if model.split_arcs:
                for early, text in ((True, "early clock-to-output"), (False, "late clock-to-output")):
                    if not any(arc["early"] == early for arc in arcs):
                        missing.setdefault(text, []).append(port)
                if len({arc["early"] for arc in arcs}) < 2:
                    return None
        arrival = self.arrival(model, corner, mode, budget, clock, sdc)
        if arrival is None:
            if root not in missing.setdefault("clock tree", []):
                missing["clock tree"].append(root)
            return None
        arrival_early, arrival_late = arrival

        def worse(side, margin, where):
            if result[side][0] is None or margin < result[side][0]:
                result[side] = (margin, where)

        if direction == "input":
            if "max" in budget:
                for arc in setups:
                    for kind, table in arc["tables"].items():
                        for point, value in table.points():
                            t = point.get("related_pin_transition", 0.0)
                            margin = period - setup_uncertainty - budget["max"] - arrival_late(t) - value
                            worse("setup", margin, f"{port} {kind.split('_')[0]}")
            if "min" in budget and not hold_exempt:
                for arc in holds:
                    for kind, table in arc["tables"].items():
                        for point, value in table.points():
                            t = point.get("related_pin_transition", 0.0)
                            margin = arrival_early(t) + budget["min"] - value - hold_uncertainty
                            worse("hold", margin, f"{port} {kind.split('_')[0]}")
            return result

        # Groups with an sdf_cond carry the early times; a lone group serves both.
        early = [arc for arc in arcs if arc["early"]] or arcs
        late = [arc for arc in arcs if not arc["early"]] or arcs
        # The load index counts the pin's own capacitance, as the model was written.
        load = sdc["load"].get(port, 0.0) + pin["capacitance"]
        # The clock-to-output arcs carry no derate, so the SDC's are applied here.
        late_derate, early_derate = self.derate(sdc, "late"), self.derate(sdc, "early")
        for kind in ("cell_rise", "cell_fall"):
            for arc in late:
                table = arc["tables"][kind]
                for point, _ in table.points():
                    t = point["input_net_transition"]
                    latest = table.at(input_net_transition=t, total_output_net_capacitance=load)
                    margin = (period + arrival_early(t) - setup_uncertainty - budget.get("max", 0.0)
                              - late_derate * latest)
                    worse("setup", margin, f"{port} {kind.split('_')[1]}")
                    for other in early:
                        earliest = other["tables"][kind].at(input_net_transition=t, total_output_net_capacitance=load)
                        if earliest > latest + 1e-4 and (model.path, port, kind) not in self.reported:
                            self.reported.add((model.path, port, kind))
                            self.problem("arc_order", f"{model.library.name()}: the early {kind} of {port} is "
                                                      f"later than the late one")
            # The SDC's load stands for the chip's, as in the block's own timing.
            for arc in early:
                table = arc["tables"][kind]
                for point, _ in table.points():
                    t = point["input_net_transition"]
                    value = early_derate * table.at(input_net_transition=t, total_output_net_capacitance=load)
                    margin = value - arrival_late(t) - hold_uncertainty + budget.get("min", 0.0)
                    worse("hold", margin, f"{port} {kind.split('_')[1]}")
        return result


def main():
    parser = argparse.ArgumentParser(description="Reads the block's Liberty models against its constraints.")
    parser.add_argument("--model", action="append", required=True,
                        help="CORNER=FILE for every mode, or MODE/CORNER=FILE for one")
    parser.add_argument("--sdc", action="append", required=True, help="MODE=FILE")
    parser.add_argument("--reference", action="append", default=[], help="CORNER/MODE=FILE")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="sfs")
    options = parser.parse_args()
    try:
        ports, used = read_netlist(options.netlist, options.top)
        modes = {}
        for entry in options.sdc:
            mode, path = entry.split("=", 1)
            modes[mode] = read_sdc(path, ports)
        references = {}
        for entry in options.reference:
            key, path = entry.split("=", 1)
            corner, mode = key.split("/", 1)
            references[(corner, mode)] = read_references(path)
        check = Check(ports, used, modes, references)
        models = []
        for entry in options.model:
            key, path = entry.split("=", 1)
            mode, corner = key.split("/", 1) if "/" in key else (None, key)
            models.append((corner, mode, Model(path)))
        inputs = sum(1 for direction in ports.values() if direction == "input")
        print(f"netlist {options.netlist}: {len(ports)} ports, {inputs} inputs, {len(ports) - inputs} outputs")
        for mode, sdc in modes.items():
            clocks = ", ".join(f"{name} {entry['period']:g} ns" for name, entry in sdc["clocks"].items())
            print(f"{mode} constraints {sdc['path']}: {clocks}")
        for corner, mode, model in models:
            check.model(corner, model, mode)
    except (LibertyError, OSError, ValueError, KeyError, IndexError, subprocess.SubprocessError) as error:
        print(f"model check: FAIL\n  unparsed: {error}")
        return 1

    # MARGINS
    all_names = [model.library.name() for _, _, model in models]
    for mode, groups in check.margins.items():
        names = [name for name in all_names if any(name in by_model for by_model in groups.values())]
        print(f"{mode} budgets, worst margin in ns over each table and its port (for outputs, setup stands for the "
              f"late and hold for the early clock-to-output):")
        header = f"  {'group':<16} {'dir':<3} {'clock':<8} {'budget':>6}"
        for side in ("setup", "hold"):
            for name in names:
                header += f"  {side + ' ' + name.split('_')[-1]:<29}"
        print(header)
        for (kind, clock, value, label), by_model in groups.items():
            row = f"  {label:<16} {'in' if kind == 'input' else 'out':<3} {clock:<8} {value:>6g}"
            for side in ("setup", "hold"):
                for name in names:
                    margin = by_model.get(name, {}).get(side)
                    row += f"  {margin[0]:7.3f} {margin[1]:<21}" if margin else f"  {'-':>7} {'':<21}"
            print(row.rstrip())
        for name, shift in check.shifts.get(mode, {}).items():
            print(f"  {name}: the {mode} budgets hold with the registers' clock up to {shift['earlier']:.3f} ns "
                  f"earlier or {shift['later']:.3f} ns later than at the reference")
    if check.problems:
        print(f"model check: FAIL, {len(check.problems)} problems")
        for item, text in check.problems:
            print(f"  {item}: {text}")
        return 1
    print("model check: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
