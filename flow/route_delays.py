# ============================================================================
# route_delays.py : routed pad and clock delays of the external interfaces
# ============================================================================
# Run by nextpnr with --post-route, or with --run on a routed netlist. The
# table goes to the file named by ROUTE_DELAYS. A pad, cell, pin or route that
# an interface budget needs and that is missing stops the run with an error.
import os

PASS_THROUGH = {"DCCA": "CLKI", "ECLKSYNCB": "ECLKI", "TRELLIS_ECLKBUF": "ECLKI"}
IO_LOGIC = ("IOLOGIC", "SIOLOGIC")

REFERENCE_PLLS = ["clocks.left_pll", "clocks.right_pll"]
RGMII_INPUTS = ["rgmii_rxd[%d]" % i for i in range(4)] + ["rgmii_rx_ctl"]
RGMII_OUTPUTS = ["rgmii_txd[%d]" % i for i in range(4)] + ["rgmii_tx_ctl", "rgmii_tx_clk"]
LANE_INPUTS = ["rx[%d]" % i for i in range(30)]
LANE_OUTPUTS = ["tx[%d]" % i for i in range(8)]

errors = []
rows = []


class Missing(Exception):
    pass


def port_net(cell, port):
    if port not in cell.ports or cell.ports[port].net is None:
        raise Missing("%s has no net on %s" % (cell.name, port))
    return cell.ports[port].net


def route_delay(net, cell, port):
    if net.driver.cell is None:
        raise Missing("net %s has no driver" % net.name)
    if len(net.wires) == 0:
        raise Missing("net %s is not routed" % net.name)
    for user in net.users:
        if user.cell.name == cell.name and user.port == port:
            return ctx.getDelayNS(ctx.getNetinfoRouteDelay(net, user))
    raise Missing("net %s does not reach %s %s" % (net.name, cell.name, port))


# Walk up from a sink pin through clock buffers, adding the net delays, to the
# first cell that is not a buffer
def arrival(cell, port):
    total = 0.0
    buffers = []
    while True:
        net = port_net(cell, port)
        total += route_delay(net, cell, port)
        driver = net.driver.cell
        upstream = PASS_THROUGH.get(str(driver.type))
        if upstream is None:
            return driver, str(net.driver.port), total, buffers
        # nextpnr gives the primary network no delay, so that part is named
        if str(driver.type) == "DCCA":
            buffers.append(driver.name + " (primary)")
        else:
            buffers.append(driver.name)
        cell, port = driver, upstream


pads = {}
for name, cell in ctx.cells:
    if str(cell.type) == "TRELLIS_IO" and "B" in cell.ports and cell.ports["B"].net is not None:
        pads[cell.ports["B"].net.name] = cell


def pad(name):
    if name not in pads:
        raise Missing("no pad for port %s" % name)
    return pads[name]


def input_logic(name):
    net = port_net(pad(name), "O")
    for user in net.users:
        if str(user.cell.type) in IO_LOGIC and user.port == "PADDI":
            return user.cell
    raise Missing("pad %s feeds no I/O register" % name)


def output_logic(name):
    cell = pad(name)
    net = port_net(cell, "IOLDO")
    driver = net.driver.cell
    if driver is None or str(driver.type) not in IO_LOGIC:
        raise Missing("pad %s is not driven by an I/O register" % name)
    return driver


def taps(cell):
    for key, value in cell.params:
        if str(key) == "DELAY.DEL_VALUE":
            text = str(value)
            return int(text, 2) if set(text) <= {"0", "1"} else int(text)
    raise Missing("%s has no DELAY.DEL_VALUE" % cell.name)


def source_name(cell, port):
    if str(cell.type) == "TRELLIS_IO":
        return "pad " + cell.ports["B"].net.name
    return "%s %s" % (cell.name, port)


def record(group, source, sink, delay, note=""):
    rows.append((group, source, sink, "%.3f" % delay, note))
    return delay


def check(group, action):
    try:
        return action()
    except Missing as problem:
        errors.append("%s: %s" % (group, problem))
        return None


# ----------------------------------------------------------------------------
# Reference to the two reference PLLs
# ----------------------------------------------------------------------------
def reference(name):
    if name not in ctx.cells:
        raise Missing("no cell %s" % name)
    driver, port, delay, buffers = arrival(ctx.cells[name], "CLKI")
    if str(driver.type) != "TRELLIS_IO" or driver.ports["B"].net.name != "ref_clk":
        raise Missing("%s CLKI does not come from the ref_clk pad" % name)
    return record("reference", "pad ref_clk", name + " CLKI", delay, " ".join(buffers))


reference_delays = [check("reference", lambda name=name: reference(name)) for name in REFERENCE_PLLS]

# ----------------------------------------------------------------------------
# RGMII receive
# ----------------------------------------------------------------------------
def rgmii_input(name):
    logic = input_logic(name)
    data = record("rgmii_rx", "pad " + name, logic.name + " PADDI",
                  route_delay(port_net(logic, "PADDI"), logic, "PADDI"), "%d taps" % taps(logic))
    driver, port, clock, buffers = arrival(logic, "CLK")
    if str(driver.type) != "TRELLIS_IO" or driver.ports["B"].net.name != "rgmii_rx_clk":
        raise Missing("%s CLK does not come from the rgmii_rx_clk pad" % logic.name)
    record("rgmii_rx", "pad rgmii_rx_clk", logic.name + " CLK", clock, " ".join(buffers))
    return clock - data


rgmii_skews = [check("rgmii_rx", lambda name=name: rgmii_input(name)) for name in RGMII_INPUTS]

# ----------------------------------------------------------------------------
# RGMII transmit
# ----------------------------------------------------------------------------
def output_path(group, name, clock_port):
    logic = output_logic(name)
    cell = pad(name)
    record(group, logic.name + " IOLDO", "pad " + name,
           route_delay(port_net(cell, "IOLDO"), cell, "IOLDO"))
    driver, port, clock, buffers = arrival(logic, clock_port)
    record(group, source_name(driver, port), logic.name + " " + clock_port, clock, " ".join(buffers))


for name in RGMII_OUTPUTS:
    check("rgmii_tx", lambda name=name: output_path("rgmii_tx", name, "CLK"))

# ----------------------------------------------------------------------------
# LVDS lanes
# ----------------------------------------------------------------------------
def lane_input(name):
    logic = input_logic(name)
    record("lane_rx", "pad " + name, logic.name + " PADDI",
           route_delay(port_net(logic, "PADDI"), logic, "PADDI"), "%d taps" % taps(logic))
    driver, port, clock, buffers = arrival(logic, "ECLK")
    record("lane_rx", source_name(driver, port), logic.name + " ECLK", clock, " ".join(buffers))


for name in LANE_INPUTS:
    check("lane_rx", lambda name=name: lane_input(name))
for name in LANE_OUTPUTS:
    check("lane_tx", lambda name=name: output_path("lane_tx", name, "ECLK"))

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
summary = []
if None not in reference_delays:
    summary.append("reference CLKI left minus right: %.3f ns" % (reference_delays[0] - reference_delays[1]))
if None not in rgmii_skews:
    summary.append("rgmii_rx clock minus data at the I/O registers: %.3f to %.3f ns"
                   % (min(rgmii_skews), max(rgmii_skews)))

widths = [max(len(row[i]) for row in rows + [("group", "source", "sink", "ns", "via")]) for i in range(5)]
path = os.environ.get("ROUTE_DELAYS")
if not path:
    raise RuntimeError("route_delays: ROUTE_DELAYS does not name an output file")
with open(path, "w", encoding="utf-8") as handle:
    handle.write("# Net delays of the routed design in ns, as nextpnr reports them. Cell\n")
    handle.write("# delays and the taps of the delay lines are not included, and nextpnr\n")
    handle.write("# gives a net driven by a DCCA (marked primary) no delay, so such a path\n")
    handle.write("# lacks the insertion delay of the primary clock network.\n")
    for row in [("group", "source", "sink", "ns", "via")] + rows:
        handle.write("  ".join(field.ljust(width) for field, width in zip(row, widths)).rstrip() + "\n")
    for line in summary:
        handle.write("# " + line + "\n")
    for line in errors:
        handle.write("# error: " + line + "\n")
print("%d routed delays written to %s" % (len(rows), path))
for line in summary:
    print(line)

if errors:
    for line in errors:
        print("error: " + line)
    raise RuntimeError("route_delays: %d pins or routes missing, see %s" % (len(errors), path))
