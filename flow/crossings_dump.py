# Routed clock-crossing dump, run by nextpnr after routing

import json
import os
import re
import sys

sys.path.insert(0, os.path.join(os.getcwd(), "flow"))
from nextpnr_netlist import clock_source, entries, ports_of  # noqa: E402

sys.setrecursionlimit(100000)

# Clock of each clocked cell type, and per output port where a block has two
CLOCK_PORTS = {
    "TRELLIS_FF": ["CLK"],
    "MULT18X18D": ["CLK0", "CLK1", "CLK2", "CLK3"],
    "ALU54B": ["CLK0", "CLK1", "CLK2", "CLK3"],
    "IOLOGIC": ["CLK"],
    "SIOLOGIC": ["CLK"],
}
DP16KD_PORT_CLOCK = {"DOA": "CLKA", "DOB": "CLKB"}
SINK_PORTS = ["DI", "M", "CE", "LSR"]


def net_name(cell, port):
    info = ports_of(cell).get(port)
    return info.net.name if info is not None and info.net is not None else None


def rtl_source(cell):
    """First RTL file and line that yosys recorded for a cell."""
    text = dict(entries(cell.attrs)).get("src", "")
    for place in str(text).split("|"):
        if place and "/share/yosys/" not in place:
            match = re.match(r"(.*?:\d+)", place)
            return match.group(1) if match else place
    return ""


def route_delay(net, cell_name, port_name):
    for user in net.users:
        if user.cell.name == cell_name and user.port == port_name:
            return ctx.getDelayNS(ctx.getNetinfoRouteDelay(net, user))
    return 0.0


def merge(into, found, delay, extra_levels):
    for clock, (worst, source, levels) in found.items():
        candidate = (worst + delay, source, levels + extra_levels)
        if clock not in into or candidate[0] > into[clock][0]:
            into[clock] = candidate


memo = {}


def behind(cell):
    """Worst routed delay from each clock's registers to the output of a combinational cell."""
    if cell.name in memo:
        return memo[cell.name]
    memo[cell.name] = {}
    result = {}
    for port_name, port in ports_of(cell).items():
        if port.type != PORT_IN or port_name == "WCK" or port.net is None or port.net.driver.cell is None:
            continue
        delay = route_delay(port.net, cell.name, port_name)
        merge(result, carried(port.net), delay, 1)
    memo[cell.name] = result
    return result


def carried(net):
    """What a net carries: {clock: (routed delay so far, source register, logic levels)}."""
    driver = net.driver.cell
    port = net.driver.port
    if driver.type == "TRELLIS_COMB":
        found = dict(behind(driver))
        # LUT RAM reads combinationally but holds data written on WCK
        params = dict(entries(driver.params))
        if params.get("MODE", "").strip() == "DPRAM":
            clock = net_name(driver, "WCK")
            if clock is not None:
                merge(found, {clock: (0.0, driver.name, 0)}, 0.0, 0)
        return found
    # A primary clock buffer that carries a reset passes it on unchanged
    if driver.type == "DCCA":
        return dict(behind(driver))
    if driver.type == "DP16KD":
        clock = net_name(driver, DP16KD_PORT_CLOCK.get(port[:3], "CLKB"))
        return {clock: (0.0, driver.name, 0)} if clock else {}
    if driver.type in CLOCK_PORTS:
        clocks = {net_name(driver, p) for p in CLOCK_PORTS[driver.type]} - {None}
        return {clock: (0.0, driver.name, 0) for clock in clocks}
    return {}


CLOCK_PIN_NAMES = {"CLK", "CLKA", "CLKB", "CLK0", "CLK1", "CLK2", "CLK3", "WCK", "SCLK", "ECLK"}


clock_sources = {}
for name, cell in entries(ctx.cells):
    for port_name, info in ports_of(cell).items():
        if port_name in CLOCK_PIN_NAMES and info.net is not None and info.net.name not in clock_sources:
            clock_sources[info.net.name] = clock_source(info.net)

cells = dict(entries(ctx.cells))
crossings = []
registers = 0
for name, cell in cells.items():
    if cell.type != "TRELLIS_FF":
        continue
    registers += 1
    clock = net_name(cell, "CLK")
    if clock is None:
        continue
    ports = ports_of(cell)
    for port_name in SINK_PORTS:
        info = ports.get(port_name)
        if info is None or info.net is None or info.net.driver.cell is None:
            continue
        delay = route_delay(info.net, name, port_name)
        found = {}
        merge(found, carried(info.net), delay, 0)
        for source_clock, (worst, source, levels) in sorted(found.items()):
            if source_clock == clock:
                continue
            crossings.append({
                "from_clock": source_clock,
                "to_clock": clock,
                "source": source,
                "source_src": rtl_source(cells[source]),
                "sink": name,
                "sink_src": rtl_source(cell),
                "port": port_name,
                "route_delay_ns": round(worst, 3),
                "logic_levels": levels,
            })

output = os.environ.get("CAPRAIA_CROSSINGS", "crossings.json")
with open(output, "w") as handle:
    json.dump({"registers": registers, "clock_sources": clock_sources, "crossings": crossings}, handle, indent=1)
print(f"crossings_dump: {len(crossings)} cross-clock register inputs among {registers} registers, written to {output}")
