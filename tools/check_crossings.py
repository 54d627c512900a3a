#!/usr/bin/env python3
# ============================================================================
# check_crossings.py : clock crossings of the netlist against the table
# ============================================================================
import argparse
import collections
import json
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# Sources that follow no clock (input pins, PLL lock) belong to this domain,
# the name used for them in the ring signal table.
NO_CLOCK = "none"

DOMAIN_SECTION = "3.1"
CROSSING_SECTION = "3.6"
CROSSING_COLUMNS = ("No.", "From", "To", "Signal", "Kind", "Logic ahead", "Netlist destination", "Rule",
                    "Routed bound")
LOGIC_VALUES = ("none", "allowed")


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# Cell library
# ----------------------------------------------------------------------------
# Each mapped cell type is a register, a RAM, combinational logic, an I/O
# register or a clock primitive. A type outside these lists stops the check.
COMBINATIONAL = {"LUT4", "LUT2", "CCU2C", "PFUMX", "L6MUX21", "INV", "$_TBUF_", "MULT18X18D"}
FLIP_FLOPS = {"TRELLIS_FF"}
IO_REGISTERS = {"IDDRX1F", "IDDRX2F", "ODDRX1F", "ODDRX2F"}
CLOCK_PRIMITIVES = {
    # type: (clock inputs, clock outputs, control inputs)
    "DCCA": (("CLKI",), ("CLKO",), ("CE",)),
    "EHXPLLL": (("CLKI", "CLKFB"), ("CLKOP", "CLKOS", "CLKOS2", "CLKOS3", "CLKINTFB", "REFCLK"),
                ("RST", "STDBY", "PHASESEL0", "PHASESEL1", "PHASEDIR", "PHASESTEP", "PHASELOADREG",
                 "PLLWAKESYNC", "ENCLKOP", "ENCLKOS", "ENCLKOS2", "ENCLKOS3")),
    "ECLKSYNCB": (("ECLKI",), ("ECLKO",), ("STOP",)),
    "CLKDIVF": (("CLKI",), ("CDIVX",), ("RST", "ALIGNWD")),
    "ECLKBRIDGECS": (("CLK0", "CLK1"), ("ECSOUT",), ("SEL",)),
}
REGISTER_CLOCKS = {"TRELLIS_FF": ("CLK",), "TRELLIS_DPR16X4": ("WCK",), "DP16KD": ("CLKA", "CLKB"),
                   "PDPW16KD": ("CLKW", "CLKR"), "IDDRX1F": ("SCLK",), "IDDRX2F": ("SCLK",),
                   "ODDRX1F": ("SCLK",), "ODDRX2F": ("SCLK",)}
DP16KD_PORT = re.compile(r"^(DI|AD|DO|CS|CE|OCE|WE|RST)([AB])\d*$")
MULTIPLIER_REGISTERS = ("REG_INPUTA_CLK", "REG_INPUTB_CLK", "REG_INPUTC_CLK", "REG_PIPELINE_CLK",
                        "REG_OUTPUT_CLK")


def width(value):
    # Yosys writes integer parameters as binary strings
    text = str(value if value is not None else "0")
    return int(text, 2) if re.fullmatch(r"[01]{8,}", text) else int(text)


def wildcard(pattern):
    # Only * is special, so the brackets of generate scopes match literally
    return re.compile("^" + ".*".join(re.escape(part) for part in pattern.split("*")) + "$")


# ----------------------------------------------------------------------------
# Document tables
# ----------------------------------------------------------------------------
def read_section(lines, number, path):
    heading = re.compile(r"^" + re.escape(number) + r"\s+\S")
    for index, line in enumerate(lines):
        underline = lines[index + 1] if index + 1 < len(lines) else ""
        if heading.match(line) and re.match(r"^[-=~^]{3,}\s*$", underline):
            end = len(lines)
            for later in range(index + 2, len(lines) - 1):
                if re.match(r"^\d+(\.\d+)?\s+\S", lines[later]) and re.match(r"^[-=~^]{3,}\s*$", lines[later + 1]):
                    end = later
                    break
            return lines[index + 2:end]
    raise CheckError(f"{path} has no section {number}")


def simple_tables(lines):
    # reStructuredText simple tables. A row whose first cell is empty
    # continues the row above it.
    border = re.compile(r"^=+( +=+)*\s*$")
    tables, index = [], 0
    while index < len(lines):
        if not border.match(lines[index]):
            index += 1
            continue
        spans = [match.span() for match in re.finditer(r"=+", lines[index])]
        starts = [start for start, _ in spans]
        rows, borders, index = [], 1, index + 1
        while index < len(lines) and borders < 3:
            line = lines[index].rstrip()
            index += 1
            if border.match(line):
                borders += 1
                continue
            if not line.strip():
                continue
            cells = [line[start:starts[number + 1] if number + 1 < len(starts) else None].strip()
                     for number, start in enumerate(starts)]
            if rows and not cells[0] and borders == 2:
                rows[-1] = [" ".join(part for part in (old, new) if part) for old, new in zip(rows[-1], cells)]
            else:
                rows.append(cells)
        if borders == 3 and rows:
            tables.append(rows)
    return tables


def read_document(path, with_crossings=True):
    try:
        with open(path, encoding="utf-8") as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")

    # Clock nets
    clock_nets = {}
    for table in simple_tables(read_section(lines, DOMAIN_SECTION, path)):
        header = table[0]
        if "Domain" in header and "Clock net" in header:
            for row in table[1:]:
                clock_nets[row[header.index("Clock net")]] = row[header.index("Domain")]
        elif header[0] == "Net":
            for row in table[1:]:
                clock_nets.setdefault(row[0], row[0])
    domains = sorted(set(clock_nets.values()))
    if not domains:
        raise CheckError(f"section {DOMAIN_SECTION} of {path} has no domain table")

    if not with_crossings:
        return clock_nets, []

    # Crossings
    tables = [table for table in simple_tables(read_section(lines, CROSSING_SECTION, path))
              if table[0] and table[0][0] == CROSSING_COLUMNS[0]]
    if len(tables) != 1:
        raise CheckError(f"section {CROSSING_SECTION} of {path} must hold one crossing table, "
                         f"found {len(tables)}")
    header = tables[0][0]
    missing = [column for column in CROSSING_COLUMNS if column not in header]
    if missing:
        raise CheckError(f"the crossing table of {path} lacks the column(s) {', '.join(missing)}")
    rows = []
    for cells in tables[0][1:]:
        row = {column: cells[header.index(column)] for column in CROSSING_COLUMNS}
        label = row["No."]
        for side in ("From", "To"):
            if row[side] != NO_CLOCK and not any(domain_matches(row[side], domain) for domain in domains):
                raise CheckError(f"crossing {label}: {side.lower()} domain '{row[side]}' is not a clock "
                                 f"domain of section {DOMAIN_SECTION}")
        if row["Logic ahead"] not in LOGIC_VALUES:
            raise CheckError(f"crossing {label}: logic ahead must be one of {', '.join(LOGIC_VALUES)}, "
                             f"not '{row['Logic ahead']}'")
        if not row["Netlist destination"]:
            raise CheckError(f"crossing {label} gives no netlist destination")
        if not row["Routed bound"]:
            raise CheckError(f"crossing {label} gives no routed bound")
        row["patterns"] = [wildcard(item) for item in row["Netlist destination"].replace(",", " ").split()]
        rows.append(row)
    labels = [row["No."] for row in rows]
    repeated = sorted({label for label in labels if labels.count(label) > 1})
    if repeated:
        raise CheckError(f"crossing numbers used twice: {', '.join(repeated)}")
    return clock_nets, rows


def domain_matches(pattern, domain):
    # An index written as a letter, as in rx_sclk[s], stands for every index
    return re.fullmatch(re.sub(r"\\\[[a-z]\\\]", r"\\[\\d+\\]", re.escape(pattern)), domain) is not None


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
CONSTANTS = {"0": 0, "1": 1, "x": 2, "z": 3}


class Cell:
    __slots__ = ("path", "name", "type", "parameters", "pins", "directions")

    def __init__(self, path, name, cell):
        self.path = path
        self.name = name
        self.type = cell.get("type")
        self.parameters = cell.get("parameters", {})
        self.directions = cell.get("port_directions", {})
        self.pins = {}

    @property
    def full_name(self):
        return f"{self.path}.{self.name}" if self.path else self.name


class Netlist:
    def __init__(self, path):
        try:
            with open(path, encoding="utf-8") as handle:
                self.modules = json.load(handle)["modules"]
            self.modules.items()
        except (OSError, ValueError, KeyError, TypeError, AttributeError) as error:
            raise CheckError(f"cannot read netlist {path}: {error}")
        tops = [name for name, module in self.modules.items()
                if str(module.get("attributes", {}).get("top", "0")).strip("0") not in ("", "0")]
        if len(tops) != 1:
            raise CheckError(f"netlist {path} has {len(tops)} top modules, expected one")
        self.top = tops[0]
        self.parent = list(range(len(CONSTANTS)))
        self.instances = {}
        self.cells = []
        try:
            self.walk(self.top, "", None)
        except (KeyError, TypeError, AttributeError) as error:
            raise CheckError(f"netlist {path} is malformed: {error!r}")
        for cell in self.cells:
            cell.pins = {pin: [self.find(bit) for bit in bits] for pin, bits in cell.pins.items()}
        self.names = {}

    # Nets are flattened with a union-find over (instance, module bit)
    def find(self, node):
        root = node
        while self.parent[root] != root:
            root = self.parent[root]
        while self.parent[node] != root:
            self.parent[node], node = root, self.parent[node]
        return root

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[max(first, second)] = min(first, second)

    def hierarchical(self, module):
        module = self.modules.get(module)
        if module is None or not module.get("cells"):
            return False
        attributes = module.get("attributes", {})
        return not any(str(attributes.get(key, "0")).strip("0") for key in ("blackbox", "whitebox"))

    def walk(self, module_name, path, bindings):
        module = self.modules[module_name]
        local = {}

        def node(bit):
            if isinstance(bit, str):
                if bit not in CONSTANTS:
                    raise CheckError(f"unknown constant '{bit}' in {module_name}")
                return CONSTANTS[bit]
            if bit not in local:
                local[bit] = len(self.parent)
                self.parent.append(local[bit])
            return local[bit]

        for port_name, port in module.get("ports", {}).items():
            for index, bit in enumerate(port["bits"]):
                here = node(bit)
                if bindings is not None:
                    outer = bindings.get(port_name)
                    if outer is not None and index < len(outer):
                        self.union(here, outer[index])
        for info in module.get("netnames", {}).values():
            for bit in info["bits"]:
                node(bit)
        self.instances[path] = (module_name, local)

        for name, cell in module.get("cells", {}).items():
            connections = {pin: [node(bit) for bit in bits] for pin, bits in cell.get("connections", {}).items()}
            child = f"{path}.{name}" if path else name
            if self.hierarchical(cell.get("type")):
                self.walk(cell["type"], child, connections)
            else:
                leaf = Cell(path, name, cell)
                leaf.pins = connections
                self.cells.append(leaf)

    def constant(self, net):
        return net < len(CONSTANTS)

    def local_names(self, path):
        # Names of every bit of one instance, visible names first
        if path not in self.names:
            module_name, local = self.instances[path]
            names = collections.defaultdict(list)
            for name, info in self.modules[module_name].get("netnames", {}).items():
                bits = info["bits"]
                offset = int(info.get("offset", 0))
                upto = int(info.get("upto", 0))
                for index, bit in enumerate(bits):
                    if isinstance(bit, str):
                        continue
                    position = offset + (len(bits) - 1 - index if upto else index)
                    label = name if len(bits) == 1 else f"{name}[{position}]"
                    names[self.find(local[bit])].append((int(info.get("hide_name", 0)), label))
            self.names[path] = {net: [label for _, label in sorted(items, key=lambda item: (item[0], len(item[1])))]
                                for net, items in names.items()}
        return self.names[path]

    def resolve(self, name):
        # A name is an instance path, a dot and a net of that instance
        candidates = [("", name)] + [(name[:index], name[index + 1:]) for index, char in enumerate(name)
                                     if char == "."]
        for path, net_name in candidates:
            if path not in self.instances:
                continue
            for net, labels in self.local_names(path).items():
                if net_name in labels:
                    return net
        return None


# ----------------------------------------------------------------------------
# Clock domains
# ----------------------------------------------------------------------------
class Design:
    def __init__(self, netlist, clock_nets):
        self.netlist = netlist
        self.domain_of_net = {}
        for net_name, domain in clock_nets.items():
            net = netlist.resolve(net_name)
            if net is None:
                raise CheckError(f"clock net {net_name} of section {DOMAIN_SECTION} is not in the netlist")
            if net in self.domain_of_net and self.domain_of_net[net] != domain:
                raise CheckError(f"clock net {net_name} is the same net as that of {self.domain_of_net[net]}")
            self.domain_of_net[net] = domain
        self.clock_name = {}
        for net_name, domain in clock_nets.items():
            self.clock_name.setdefault(netlist.resolve(net_name), net_name)

        self.domains = sorted(set(self.domain_of_net.values()) | {NO_CLOCK})
        self.bit = {domain: 1 << index for index, domain in enumerate(self.domains)}

        self.drivers = {}
        self.readers = collections.defaultdict(list)
        for cell in netlist.cells:
            for pin, nets in cell.pins.items():
                direction = cell.directions.get(pin, "input")
                for index, net in enumerate(nets):
                    if netlist.constant(net):
                        continue
                    if direction == "output":
                        self.drivers[net] = (cell, pin, index)
                    else:
                        self.readers[net].append((cell, pin, index))
        top = netlist.modules[netlist.top]
        self.top_inputs = {}
        for port_name, port in top.get("ports", {}).items():
            if port.get("direction") in ("input", "inout"):
                _, local = netlist.instances[""]
                for index, bit in enumerate(port["bits"]):
                    if not isinstance(bit, str):
                        label = port_name if len(port["bits"]) == 1 else f"{port_name}[{index}]"
                        self.top_inputs[netlist.find(local[bit])] = label

    def clock_domain(self, cell, pin):
        nets = cell.pins.get(pin, [])
        if not nets or self.netlist.constant(nets[0]):
            return None
        domain = self.domain_of_net.get(nets[0])
        if domain is None:
            raise CheckError(f"{cell.type} {cell.full_name} pin {pin} is clocked by "
                             f"{self.net_label(nets[0])}, which is not a clock net of section {DOMAIN_SECTION}")
        return domain

    def net_label(self, net):
        if net in self.top_inputs:
            return f"port {self.top_inputs[net]}"
        driver = self.drivers.get(net)
        if driver is None:
            return f"net {net} without a driver"
        cell, pin, index = driver
        labels = self.netlist.local_names(cell.path).get(net)
        if labels:
            return f"net {cell.path + '.' if cell.path else ''}{labels[0]}"
        return f"{cell.type} {cell.full_name} pin {pin}"

    def clock_source(self, net, depth=0):
        # Trace a clock back through the clock primitives to a pin. The flag
        # is false for a clock made in the fabric or left without a driver.
        if net in self.top_inputs:
            return f"port {self.top_inputs[net]}", True
        driver = self.drivers.get(net)
        if driver is None or depth > 8:
            return "no driver", False
        cell, pin, _ = driver
        if cell.type not in CLOCK_PRIMITIVES:
            return f"{cell.type} {cell.full_name} pin {pin}", False
        inputs = ["CLKI"] if cell.type == "EHXPLLL" else \
            [source for source in CLOCK_PRIMITIVES[cell.type][0]
             if cell.pins.get(source) and not self.netlist.constant(cell.pins[source][0])]
        upstream = [self.clock_source(cell.pins[source][0], depth + 1) for source in inputs]
        if not upstream:
            return f"{cell.type} {cell.full_name} {pin} without a clock input", False
        return (f"{cell.type} {cell.full_name} {pin} <- {' | '.join(text for text, _ in upstream)}",
                all(good for _, good in upstream))

    def downstream_domains(self, cell):
        # Domains whose clock passes through a clock primitive
        found, seen = set(), set()
        work = [net for pin in CLOCK_PRIMITIVES[cell.type][1] for net in cell.pins.get(pin, [])
                if not self.netlist.constant(net)]
        while work:
            net = work.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in self.register_clocks:
                found.add(self.domain_of_net[net])
            for reader, pin, _ in self.readers.get(net, []):
                if reader.type in CLOCK_PRIMITIVES and pin in CLOCK_PRIMITIVES[reader.type][0]:
                    work.extend(output_net for output in CLOCK_PRIMITIVES[reader.type][1]
                                for output_net in reader.pins.get(output, [])
                                if not self.netlist.constant(output_net))
        return found

    # ------------------------------------------------------------------------
    # Registers, RAM ports and logic
    # ------------------------------------------------------------------------
    def classify(self):
        # sources: net -> (domain, cell); sinks: (cell, pin, net, domain)
        # arcs: (input nets, output nets); stores: (cell, write domain, read domains)
        self.sources, self.sinks, self.arcs, self.stores = {}, [], [], []
        self.register_clocks = {nets[0] for cell in self.netlist.cells for pin in REGISTER_CLOCKS.get(cell.type, ())
                                for nets in [cell.pins.get(pin, [])] if nets and nets[0] in self.domain_of_net}

        def source(cell, pins, domain):
            for pin in pins:
                for net in cell.pins.get(pin, []):
                    if not self.netlist.constant(net):
                        self.sources[net] = (domain, cell)

        def sink(cell, pins, domain):
            for pin in pins:
                for net in cell.pins.get(pin, []):
                    if not self.netlist.constant(net):
                        self.sinks.append((cell, pin, net, domain))

        def inputs(cell, exclude=()):
            return [pin for pin, direction in cell.directions.items() if direction != "output" and pin not in exclude]

        def outputs(cell):
            return [pin for pin, direction in cell.directions.items() if direction == "output"]

        def nets(cell, pins):
            return [net for pin in pins for net in cell.pins.get(pin, []) if not self.netlist.constant(net)]

        for cell in self.netlist.cells:
            kind = cell.type
            if kind in FLIP_FLOPS:
                domain = self.clock_domain(cell, "CLK")
                if domain is None:
                    continue
                sink(cell, ("DI", "CE", "LSR", "M"), domain)
                source(cell, ("Q",), domain)
            elif kind == "TRELLIS_DPR16X4":
                domain = self.clock_domain(cell, "WCK")
                self.arcs.append((nets(cell, ("RAD",)), nets(cell, ("DO",))))
                if domain is None:
                    continue
                sink(cell, ("DI", "WAD", "WRE"), domain)
                source(cell, ("DO",), domain)
            elif kind in ("DP16KD", "PDPW16KD"):
                self.block_ram(cell, sink, source)
            elif kind in IO_REGISTERS:
                domain = self.clock_domain(cell, "SCLK")
                if "ECLK" in cell.pins:
                    self.clock_domain(cell, "ECLK")
                if domain is None:
                    continue
                # The data pin of an input register is a pad, timed by the
                # interface budget and not a crossing
                pad = "D" if kind.startswith("IDDR") else None
                sink(cell, [pin for pin in inputs(cell, ("SCLK", "ECLK")) if pin != pad], domain)
                source(cell, outputs(cell), domain)
            elif kind in CLOCK_PRIMITIVES:
                clock_in, _, controls = CLOCK_PRIMITIVES[kind]
                for pin in clock_in:
                    # A PLL's internal feedback is no clock of the design
                    if kind == "EHXPLLL" and pin == "CLKFB" and cell.pins.get("CLKFB") == cell.pins.get("CLKINTFB"):
                        continue
                    if cell.pins.get(pin) and not self.netlist.constant(cell.pins[pin][0]):
                        net = cell.pins[pin][0]
                        if net not in self.domain_of_net and net not in self.top_inputs:
                            self.clock_domain(cell, pin)
                driven = [pin for pin in controls if nets(cell, (pin,))]
                for domain in sorted(self.downstream_domains(cell)) if driven else []:
                    sink(cell, driven, domain)
                if kind == "EHXPLLL":
                    source(cell, ("LOCK", "INTLOCK"), NO_CLOCK)
            elif kind == "DELAYF":
                self.arcs.append((nets(cell, ("LOADN", "MOVE", "DIRECTION")), nets(cell, ("CFLAG",))))
                self.arcs.append((nets(cell, ("A",)), nets(cell, ("Z",))))
            elif kind == "DELAYG":
                self.arcs.append((nets(cell, ("A",)), nets(cell, ("Z",))))
            elif kind in COMBINATIONAL:
                if kind == "MULT18X18D":
                    registered = [name for name in MULTIPLIER_REGISTERS
                                  if str(cell.parameters.get(name, "NONE")) != "NONE"]
                    if registered:
                        raise CheckError(f"MULT18X18D {cell.full_name} uses its registers "
                                         f"({', '.join(registered)}), which the check does not model")
                self.arcs.append((nets(cell, inputs(cell)), nets(cell, outputs(cell))))
            else:
                raise CheckError(f"cell {cell.full_name} has type {kind}, which the check does not know")

        for net, label in self.top_inputs.items():
            if net not in self.domain_of_net and net not in self.sources:
                self.sources[net] = (NO_CLOCK, None)

    def block_ram(self, cell, sink, source):
        # Pins are grouped by the clock that owns them. In the x36 mode of a
        # DP16KD the write port takes DIB and the read port drives DOA.
        if cell.type == "PDPW16KD":
            clocks = {"W": "CLKW", "R": "CLKR"}

            def side_of(pin):
                if pin.startswith(("DI", "ADW", "BE", "CEW", "CSW")):
                    return "W"
                if pin.startswith(("DO", "ADR", "CER", "OCER", "CSR", "RST")):
                    return "R"
                return None

            write_sides, read_outputs = ["W"], ("DO",)
        else:
            clocks = {"A": "CLKA", "B": "CLKB"}
            wide_write = width(cell.parameters.get("DATA_WIDTH_A")) == 36
            wide_read = width(cell.parameters.get("DATA_WIDTH_B")) == 36

            def side_of(pin):
                match = DP16KD_PORT.match(pin)
                if not match:
                    return None
                if wide_write and match.group(1) == "DI":
                    return "A"
                if wide_read and match.group(1) == "DO":
                    return "B"
                return match.group(2)

            write_sides = [side for side in "AB"
                           if any(not self.netlist.constant(net) or net == CONSTANTS["1"]
                                  for net in cell.pins.get(f"WE{side}", []))]
            read_outputs = ("DOA", "DOB")

        domains = {side: self.clock_domain(cell, pin) for side, pin in clocks.items()}
        readers = set()
        for pin, nets in cell.pins.items():
            side = side_of(pin)
            if side is None or domains[side] is None:
                continue
            if pin.startswith(read_outputs):
                source(cell, (pin,), domains[side])
                if any(self.readers.get(net) for net in nets if not self.netlist.constant(net)):
                    readers.add(domains[side])
            else:
                sink(cell, (pin,), domains[side])
        for write_domain in sorted({domains[side] for side in write_sides if domains[side] is not None}):
            self.stores.append((cell, write_domain, sorted(readers - {write_domain})))

    # ------------------------------------------------------------------------
    # Crossings
    # ------------------------------------------------------------------------
    def propagate(self):
        # Domain masks flow forward from every source through the logic
        reach = collections.defaultdict(int)
        for net, (domain, _) in self.sources.items():
            reach[net] |= self.bit[domain]
        fanout = collections.defaultdict(list)
        for number, (arc_inputs, _) in enumerate(self.arcs):
            for net in arc_inputs:
                fanout[net].append(number)
        work = collections.deque(self.sources)
        while work:
            net = work.popleft()
            mask = reach[net]
            for number in fanout.get(net, ()):
                for output in self.arcs[number][1]:
                    if reach[output] | mask != reach[output]:
                        reach[output] |= mask
                        work.append(output)
        self.reach = reach
        self.fanin = {}
        for number, (arc_inputs, arc_outputs) in enumerate(self.arcs):
            for output in arc_outputs:
                self.fanin.setdefault(output, []).extend(arc_inputs)

    def origins(self, net, domain, limit=4):
        # Registers of one domain that reach a net through logic
        found, seen, work = [], set(), [net]
        while work and len(found) < limit:
            current = work.pop()
            if current in seen:
                continue
            seen.add(current)
            origin = self.sources.get(current)
            if origin is not None:
                if origin[0] == domain:
                    found.append(self.endpoint_name(origin[1], current))
                continue
            if self.reach.get(current, 0) & self.bit[domain]:
                work.extend(self.fanin.get(current, []))
        return sorted(set(found))

    def endpoint_name(self, cell, net=None):
        if cell is None:
            return self.top_inputs.get(net, "pin")
        if cell.type in FLIP_FLOPS and net is None:
            nets = cell.pins.get("Q", [])
            net = nets[0] if nets else None
        if cell.type in FLIP_FLOPS and net is not None:
            labels = self.netlist.local_names(cell.path).get(net)
            if labels:
                return f"{cell.path}.{labels[0]}" if cell.path else labels[0]
        if cell.type == "EHXPLLL":
            return f"{cell.full_name}.LOCK"
        return cell.full_name

    def aliases(self, cell):
        names = {cell.full_name, self.endpoint_name(cell)}
        if cell.type in FLIP_FLOPS:
            for net in cell.pins.get("Q", []):
                for label in self.netlist.local_names(cell.path).get(net, []):
                    names.add(f"{cell.path}.{label}" if cell.path else label)
        return names

    def crossings(self):
        found = collections.OrderedDict()

        def record(source_domain, destination_domain, cell, pin, direct, sources):
            key = (source_domain, destination_domain, cell.full_name)
            entry = found.setdefault(key, {"cell": cell, "pins": set(), "direct": True, "sources": set()})
            entry["pins"].add(pin)
            entry["direct"] = entry["direct"] and direct
            entry["sources"].update(sources)

        for cell, pin, net, domain in self.sinks:
            foreign = self.reach.get(net, 0) & ~self.bit[domain]
            if not foreign:
                continue
            for source_domain in self.domains:
                if foreign & self.bit[source_domain]:
                    origin = self.sources.get(net)
                    direct = origin is not None and origin[0] == source_domain
                    record(source_domain, domain, cell, pin, direct, self.origins(net, source_domain))
        # A block RAM written in one clock and read in another crosses inside
        for cell, write_domain, read_domains in self.stores:
            for read_domain in read_domains:
                record(write_domain, read_domain, cell, "storage", True, [cell.full_name])
        return found

    def first_stage_clean(self, cell):
        # The first flip-flop of a synchronizer feeds only flip-flops of its
        # own clock, with no logic between
        nets = cell.pins.get("Q", [])
        if not nets:
            return False, "no output"
        readers = self.readers.get(nets[0], [])
        if not readers:
            return False, "its output is unused"
        own = cell.pins.get("CLK", [None])[0]
        for reader, pin, _ in readers:
            if reader.type not in FLIP_FLOPS or pin != "DI" or reader.pins.get("CLK", [None])[0] != own:
                return False, f"its output feeds {reader.type} {reader.full_name} pin {pin}"
        return True, ""


# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------
def check(netlist_path, document_path, verbose=False, listing=False):
    clock_nets, rows = read_document(document_path, not listing)
    netlist = Netlist(netlist_path)
    design = Design(netlist, clock_nets)
    design.classify()
    design.propagate()
    crossings = design.crossings()

    errors = []
    print(f"Clocks of the registers of {netlist.top}")
    print()
    for net in sorted(design.register_clocks, key=lambda item: design.domain_of_net[item]):
        chain, good = design.clock_source(net)
        print(f"  {design.domain_of_net[net]:<14}{design.clock_name[net]:<16}{chain}")
        if not good:
            errors.append(f"clock net {design.clock_name[net]} does not come from a pin through the clock "
                          f"primitives: {chain}")
    print()

    if listing:
        for (source_domain, destination_domain, name), entry in crossings.items():
            front = "direct" if entry["direct"] else "logic"
            print(f"{source_domain:>12} -> {destination_domain:<12} {name:<60} {','.join(sorted(entry['pins']))} "
                  f"{front} <- {' '.join(sorted(entry['sources'])[:3])}")
        return 0

    matched = collections.defaultdict(list)
    for (source_domain, destination_domain, name), entry in crossings.items():
        aliases = design.aliases(entry["cell"])
        rows_hit = [row for row in rows
                    if domain_matches(row["From"], source_domain) and domain_matches(row["To"], destination_domain)
                    and any(pattern.match(alias) for pattern in row["patterns"] for alias in aliases)]
        origin = ", ".join(sorted(entry["sources"])[:3]) or "?"
        description = f"{source_domain} -> {destination_domain} into {design.endpoint_name(entry['cell'])} " \
                      f"({entry['cell'].type} pin {','.join(sorted(entry['pins']))}) from {origin}"
        if not rows_hit:
            errors.append(f"unlisted crossing: {description}")
            continue
        if len(rows_hit) > 1:
            errors.append(f"crossing matches rows {', '.join(row['No.'] for row in rows_hit)}: {description}")
            continue
        row = rows_hit[0]
        matched[row["No."]].append((name, entry))
        if row["Logic ahead"] == "none":
            if not entry["direct"]:
                errors.append(f"crossing {row['No.']}: logic ahead of {description}")
            elif entry["cell"].type in FLIP_FLOPS:
                clean, reason = design.first_stage_clean(entry["cell"])
                if entry["pins"] != {"DI"}:
                    errors.append(f"crossing {row['No.']}: the source reaches pin {','.join(sorted(entry['pins']))} "
                                  f"of the synchronizer stage {design.endpoint_name(entry['cell'])}")
                elif not clean:
                    errors.append(f"crossing {row['No.']}: the first synchronizer stage "
                                  f"{design.endpoint_name(entry['cell'])} must feed a second flip-flop alone, "
                                  f"but {reason}")

    for row in rows:
        if not matched.get(row["No."]):
            errors.append(f"crossing {row['No.']} ({row['From']} -> {row['To']}, {row['Netlist destination']}) "
                          f"matches nothing in the netlist")

    print(f"{'No.':<5}{'From':<12}{'To':<13}{'Cells':>6}  First destination")
    for row in rows:
        hits = matched.get(row["No."], [])
        first = design.endpoint_name(hits[0][1]["cell"]) if hits else "-"
        print(f"{row['No.']:<5}{row['From']:<12}{row['To']:<13}{len(hits):>6}  {first}")
        if verbose:
            for name, entry in hits:
                print(f"{'':<36}{design.endpoint_name(entry['cell'])} <- {', '.join(sorted(entry['sources'])[:3])}")
    print()

    for error in errors:
        print(f"error: {error}", file=sys.stderr)
    total = sum(len(hits) for hits in matched.values())
    if errors:
        print(f"Result: fail, {len(errors)} error(s), {total} crossing endpoint(s) in {len(rows)} rows")
        return 1
    print(f"Result: pass, {total} crossing endpoint(s) in {len(rows)} rows")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Check every clock crossing of the netlist against the "
                                                 "crossing table of the interface document.")
    parser.add_argument("--netlist", default=os.path.join(ROOT, "build", "synth", "orangery.json"),
                        help="JSON netlist written by synth_ecp5 with the hierarchy kept")
    parser.add_argument("--document", default=os.path.join(ROOT, "doc", "interface.rst"),
                        help="interface document holding the domain and crossing tables")
    parser.add_argument("--verbose", action="store_true", help="list every destination of every row")
    parser.add_argument("--list", action="store_true", help="print the crossings found, without the table")
    arguments = parser.parse_args()
    try:
        return check(arguments.netlist, arguments.document, arguments.verbose, arguments.list)
    except CheckError as error:
        print(f"error: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
