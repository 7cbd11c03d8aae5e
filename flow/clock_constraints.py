# Clock constraints of a placed netlist, run by nextpnr before routing
#
# A placed netlist read back into nextpnr keeps no clock constraint on the
# global nets or on the PLL outputs, which packing derived, so this script
# puts the figures of flow/clocks.csv back on every global clock net.

import os
import sys

sys.path.insert(0, os.path.join(os.getcwd(), "flow"))
import clocks as clock_table  # noqa: E402
from nextpnr_netlist import clock_source, entries  # noqa: E402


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
