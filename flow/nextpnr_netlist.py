# Netlist helpers for the scripts that nextpnr runs


def entries(mapping):
    # The map iterators of this binding cannot be handed to list(), so step them by hand
    iterator = iter(mapping)
    while True:
        try:
            item = next(iterator)
        except StopIteration:
            return
        yield item.first, item.second


def each(sequence):
    iterator = iter(sequence)
    while True:
        try:
            yield next(iterator)
        except StopIteration:
            return


def ports_of(cell):
    return dict(entries(cell.ports))


def clock_source(net, depth=0):
    """Pin or PLL output behind a clock net, through any clock buffers."""
    driver = net.driver.cell
    if driver is None:
        return "undriven"
    if driver.type in ("DCCA", "DCSC", "TRELLIS_ECLKBUF", "ECLKSYNCB") and depth < 8:
        for port_name in ("CLKI", "ECLKI", "CLK0"):
            info = ports_of(driver).get(port_name)
            if info is not None and info.net is not None:
                return clock_source(info.net, depth + 1)
    if driver.type == "TRELLIS_IO":
        return "pin:" + driver.name.replace("$tr_io", "")
    if driver.type == "EHXPLLL":
        return f"pll:{driver.name}/{net.driver.port}"
    return f"cell:{driver.name}/{net.driver.port}"
