# Clock constraints of a placed netlist, run by nextpnr before routing
#
# A placed netlist read back into nextpnr keeps no clock constraint on the
# global nets or on the PLL outputs, which packing derived, so this script
# puts the figures of flow/clocks.csv back on every global clock net.

import os
import sys

sys.path.insert(0, os.path.join(os.getcwd(), "flow"))
import clocks as clock_table  # noqa: E402


def entries(mapping):
    # The map iterators of this binding cannot be handed to list(), so step them by hand
    iterator = iter(mapping)
    while True:
        try:
            item = next(iterator)
        except StopIteration:
            return
        yield item.first, item.second


def clock_source(net, depth=0):
    driver = net.driver.cell
    if driver is None:
        return "undriven"
    if driver.type == "DCCA" and depth < 8:
        info = dict(entries(driver.ports)).get("CLKI")
        if info is not None and info.net is not None:
            return clock_source(info.net, depth + 1)
    if driver.type == "TRELLIS_IO":
        return "pin:" + driver.name.replace("$tr_io", "")
    if driver.type == "EHXPLLL":
        return f"pll:{driver.name}/{net.driver.port}"
    return f"cell:{driver.name}/{net.driver.port}"


clocks = clock_table.load()
constrained = set()
for name, net in entries(ctx.nets):
    if net.driver.cell is None or net.driver.cell.type != "DCCA":
        continue
    source = clock_source(net)
    found = [clock for clock in clocks if clock.source == source]
    if len(found) != 1:
        print(f"clock_constraints: {name} carries {source}, no clock of the table", flush=True)
        continue
    ctx.addClock(name, found[0].mhz)
    constrained.add(found[0].name)
    print(f"clock_constraints: {name} at {found[0].mhz:.2f} MHz ({found[0].name})", flush=True)

missing = [clock.name for clock in clocks if clock.name not in constrained]
if missing:
    print(f"clock_constraints: FAIL no global net carries {', '.join(missing)}", flush=True)
    raise SystemExit(1)
