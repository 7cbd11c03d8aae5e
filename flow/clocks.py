# Clock table shared by the flow checks

import csv
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
TABLE = ROOT / "flow" / "clocks.csv"


class Clock:
    def __init__(self, row):
        self.name = row["clock"].strip()
        self.mhz = float(row["mhz"])
        self.period_ns = 1000.0 / self.mhz
        self.source = row["source"].strip()
        self.constraint = row["lpf_name"].strip()
        self.required = row["timed"].strip() == "yes"


def load(path=TABLE):
    with open(path, newline="") as handle:
        rows = [row for row in csv.DictReader(handle) if not row["clock"].startswith("#")]
    if not rows:
        raise ValueError(f"{path} lists no clock")
    return [Clock(row) for row in rows]


def resolve(clocks, net, sources):
    """The clock whose source (pin or PLL output) drives a nextpnr clock net, or None."""
    source = sources.get(net)
    found = [clock for clock in clocks if clock.source == source]
    return found[0] if source is not None and len(found) == 1 else None
