#!/usr/bin/env python3
"""Pin plan of capraia_top"""

import argparse
import json
import os
import re
import sys
import textwrap

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
DEFAULT_DATABASE = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json"
PACKAGE = "CABGA756"
TOP = os.path.join(ROOT, "rtl", "proto", "capraia_top.sv")
LPF = os.path.join(ROOT, "constraints", "capraia.lpf")
DOC = os.path.join(ROOT, "doc", "pinplan.rst")

# Pins reserved for one job only
SPECIAL = ("VREF", "GPLL", "PCLK", "GR_PCLK")

LVDS = "IO_TYPE=LVDS DIFFRESISTOR=100"
LVCMOS25 = "IO_TYPE=LVCMOS25"
LVCMOS33 = "IO_TYPE=LVCMOS33"


class Device:
    """Package pins with their bank and function."""

    def __init__(self, path):
        with open(path) as handle:
            database = json.load(handle)
        metadata = {(entry["row"], entry["col"], entry["pio"]): entry
                    for entry in database["pio_metadata"]}
        self.pins = {}
        self.sites = {}
        for name, site in database["packages"][PACKAGE].items():
            key = (site["row"], site["col"], site["pio"])
            entry = metadata.get(key, {})
            self.pins[name] = {
                "row": site["row"],
                "col": site["col"],
                "pio": site["pio"],
                "bank": entry.get("bank"),
                "function": entry.get("function", ""),
            }
            self.sites[key] = name
        self.used = set()

    def by_function(self, function):
        for name, pin in self.pins.items():
            if pin["function"] == function:
                return name
        raise SystemExit(f"pinplan: no pin with function {function}")

    def complement(self, name):
        pin = self.pins[name]
        partner = {"A": "B", "C": "D"}.get(pin["pio"])
        if partner is None:
            return None
        return self.sites.get((pin["row"], pin["col"], partner))

    def plain(self, name):
        pin = self.pins[name]
        return (pin["bank"] is not None and pin["bank"] != 8
                and not any(tag in pin["function"] for tag in SPECIAL)
                and name not in self.used)

    def distance(self, name, anchor):
        pin, other = self.pins[name], self.pins[anchor]
        return abs(pin["row"] - other["row"]) + abs(pin["col"] - other["col"])

    def take(self, name):
        if name in self.used:
            raise SystemExit(f"pinplan: pin {name} taken twice")
        self.used.add(name)
        return name

    def singles(self, banks, count, anchor):
        """Plain pins of the first bank, then the next, nearest to the anchor first."""
        candidates = sorted((name for name in self.pins
                             if self.pins[name]["bank"] in banks and self.plain(name)),
                            key=lambda name: (banks.index(self.pins[name]["bank"]),
                                              self.distance(name, anchor), name))
        if len(candidates) < count:
            raise SystemExit(f"pinplan: banks {banks} have {len(candidates)} free pins, "
                             f"{count} needed")
        return [self.take(name) for name in candidates[:count]]

    def pairs(self, bank, count, anchor):
        """True pins of plain differential pairs, nearest first."""
        candidates = []
        for name in self.pins:
            partner = self.complement(name)
            if (self.pins[name]["bank"] == bank and partner is not None
                    and self.plain(name) and self.plain(partner)):
                candidates.append(name)
        candidates.sort(key=lambda name: (self.distance(name, anchor), name))
        if len(candidates) < count:
            raise SystemExit(f"pinplan: bank {bank} has {len(candidates)} free pairs")
        chosen = candidates[:count]
        for name in chosen:
            self.take(name)
            self.take(self.complement(name))
        return chosen


def bits(name, width):
    return [f"{name}[{index}]" for index in range(width)]


def plan(device):
    """Return the interfaces in order, each a title, a clock and its rows."""
    interfaces = []

    def row(port, pin, standard, extra=""):
        return {"port": port, "pin": pin, "standard": standard, "extra": extra}

    # Reference clock on the upper right PLL input
    reference = device.take(device.by_function("URC_GPLL0T_IN"))
    interfaces.append(("Reference clock", ("clk_ref_pin", 10),
                       [row("clk_ref_pin", reference, LVCMOS33)]))

    # Front ends on the left side, forwarded clock on a PCLK pair
    for band, bank, clock_function in (("l1", 7, "PCLKT7_0"), ("l2", 6, "PCLKT6_0")):
        clock = device.take(device.by_function(clock_function))
        device.take(device.complement(clock))
        data = device.pairs(bank, 4, clock)
        request = device.singles([bank], 1, clock)[0]
        rows = [row(f"fe_{band}_clock", clock, LVDS)]
        rows += [row(port, pin, LVDS) for port, pin in zip(bits(f"fe_{band}_data", 4), data)]
        rows.append(row(f"fe_{band}_training_request", request, LVCMOS25))
        frequency = 72 if band == "l1" else 56
        interfaces.append((f"{band.upper()} front end", (f"fe_{band}_clock", frequency), rows))

    # USB FIFO with CLKOUT on a PCLK pin
    clock = device.take(device.by_function("PCLKT3_0"))
    ports = (bits("usb_data", 8) + ["usb_rxf_n", "usb_txe_n", "usb_rd_n", "usb_wr_n",
                                     "usb_oe_n", "usb_siwu_n"])
    pins = device.singles([3], len(ports), clock)
    rows = [row("usb_clkout", clock, LVCMOS33)]
    for port, pin in zip(ports, pins):
        if port in ("usb_rd_n", "usb_wr_n", "usb_oe_n", "usb_siwu_n"):
            extra = "SLEWRATE=FAST PULLMODE=UP"
        elif port.startswith("usb_data"):
            extra = "SLEWRATE=FAST"
        else:
            extra = ""
        rows.append(row(port, pin, LVCMOS33, extra))
    interfaces.append(("USB FIFO", ("usb_clkout", 60), rows))

    # Button, LEDs and trigger next to the USB pins
    ports = ["reset_button_n"] + bits("led", 4) + ["trigger_out"]
    pins = device.singles([3, 2], len(ports), clock)
    rows = []
    for port, pin in zip(ports, pins):
        extra = "PULLMODE=UP" if port == "reset_button_n" else "DRIVE=8"
        rows.append(row(port, pin, LVCMOS33, extra))
    interfaces.append(("Button, LEDs and trigger", None, rows))

    # SDRAM along the top edge, from left to right
    ports = ["sdram_clk", "sdram_cke", "sdram_cs_n", "sdram_ras_n", "sdram_cas_n",
             "sdram_we_n"] + bits("sdram_ba", 2) + bits("sdram_a", 13)
    for lane in range(4):
        ports += [f"sdram_dqm[{lane}]"] + bits("sdram_dq", 32)[8 * lane:8 * lane + 8]
    free = sorted((name for name in device.pins
                   if device.pins[name]["bank"] in (0, 1) and device.plain(name)),
                  key=lambda name: (device.pins[name]["col"], device.pins[name]["pio"]))
    if len(free) < len(ports):
        raise SystemExit(f"pinplan: banks 0 and 1 have {len(free)} free pins, "
                         f"{len(ports)} needed")
    rows = [row(port, device.take(pin), LVCMOS33, "SLEWRATE=FAST")
            for port, pin in zip(ports, free)]
    interfaces.append(("SDRAM", None, rows))
    return interfaces


VCCIO = {0: "3.3", 1: "3.3", 2: "3.3", 3: "3.3", 6: "2.5", 7: "2.5"}


def write_lpf(device, interfaces):
    lines = ["# Generated by scripts/pinplan.py from the Trellis I/O database.",
             "# Edit the script and run it again instead of editing this file.",
             "", "# Banks"]
    for bank in sorted(VCCIO):
        lines.append(f"BANK {bank} VCCIO {VCCIO[bank]} V;")
    for title, clock, rows in interfaces:
        lines += ["", f"# {title}"]
        if clock is not None:
            lines.append(f'FREQUENCY PORT "{clock[0]}" {clock[1]} MHZ;')
        for entry in rows:
            lines.append(f'LOCATE COMP "{entry["port"]}" SITE "{entry["pin"]}";')
            attributes = " ".join(part for part in (entry["standard"], entry["extra"]) if part)
            lines.append(f'IOBUF PORT "{entry["port"]}" {attributes};')
    return "\n".join(lines) + "\n"


DOC_HEAD = """\
.. Generated by scripts/pinplan.py. Edit the script and run it again.

Capraia-acq pin and bank plan
=============================

Every board pin of ``capraia_top`` is placed by ``scripts/pinplan.py``, which
reads the pins, banks and clock functions of the LFE5U-85F in CABGA756 from
the Trellis I/O database and picks each pin by rule. The script writes this
document and ``constraints/capraia.lpf``. Run it again after you change a
rule or a port, and run ``python3 scripts/pinplan.py --check`` to confirm
that both files are current and that every port has a pin and an I/O
standard.

Banks
-----

The front-end connector sits on the left side, so both front ends use the
left banks at 2.5 V. Everything else runs at 3.3 V.

====== ====== ============================================
Bank    VCCIO   Interfaces
====== ====== ============================================
0, 1    3.3 V   SDRAM (top edge)
2       3.3 V   10 MHz reference
3       3.3 V   USB FIFO, reset button, LEDs, trigger
6       2.5 V   L2 front end
7       2.5 V   L1 front end
====== ====== ============================================

Rules
-----

Configuration pins (bank 8) and VREF pins are never used, and PLL inputs and
PCLK pins are used only for the clock that needs them:

- The 10 MHz reference is on the upper right PLL input (``URC_GPLL0T_IN``),
  which has dedicated routing to the PLL in that corner.
- Each forwarded clock is on the true pin of a PCLK pair (``PCLKT7_0`` for
  L1, ``PCLKT6_0`` for L2). Its four data pairs are the free differential
  pairs of the same bank nearest to it. Only the true pin of a pair is a
  port, and its complement is reserved. All of them are LVDS inputs with
  the 100 ohm on-chip termination.
- Each training request is the free pin of its bank nearest to its clock.
- FT232H ``CLKOUT`` is on ``PCLKT3_0``, and the other USB pins are the
  free pins of bank 3 nearest to it, followed by the button, the LEDs and
  the trigger output.
- The SDRAM takes the free pins of banks 0 and 1 from left to right in the
  order clock, control, bank address, address, then each byte lane as its
  DQM followed by its eight DQ.

The FT232H strobes have the pull-up enabled because the FPGA leaves them
undriven until its USB domain leaves reset, and the board is assumed to have
no other pull-up on them.

Pins
----

"""

DOC_TAIL = """
USB input timing budget
-----------------------

The FT232H drives ``DATA``, ``RXF#`` and ``TXE#`` from ``CLKOUT``, which also
clocks the bridge. Every FT232H output goes through a ``DELAYG`` in
``SCLK_ZEROHOLD`` mode into the rising half of an ``IDDRX1F``, and every
FPGA output leaves from an ``ODDRX1F``. The figures below are taken at the
FPGA pins. Those whose source is given as assumed come from no measurement
or timing report of this design, and you must confirm them against the
FT232H data sheet, the ECP5 data sheet for speed grade 8 and the board
layout.

{budget}

The setup slack is 16.67 - 7.15 - 0.5 - 2.5 = 6.52 ns. The hold slack is
1.0 - 0.5 - 0.0 = 0.5 ns. Without the zero-hold delay the register would
need its data held for about the clock insertion delay of the ``CLKOUT``
tree (2 to 4 ns, assumed) after the edge, which the 1.0 ns output change of
the FT232H cannot meet.

For the outputs the FT232H is assumed to need 8.0 ns of setup before
``CLKOUT`` and no hold after it. An ``ODDRX1F`` output is assumed to appear at the
pin 4.0 to 6.5 ns after ``CLKOUT`` reaches the FPGA, which leaves a setup
slack of 16.67 - 6.5 - 0.5 - 8.0 = 1.67 ns and a hold slack of
4.0 - 0.5 = 3.5 ns. ``DATA`` is driven from one cycle before the first
``WR#`` low to one cycle after the last, and ``OE#`` and the FPGA's own
drive are separated by a cycle in both directions, so the enable paths are
not part of the budget.

SDRAM timing budget
-------------------

The SDRAM runs from ``clk_sdram`` at 100 MHz (10.0 ns). The figures of the
part are those assumed for the ISSI IS42S32160F-7 (16M x 32, 143 MHz grade)
in the trace document, SDRAM controller. They were not read from its data
sheet, and you must confirm them there, as well as the ECP5 and board
figures marked assumed. The ``sdram_clk`` pin carries ``CLKOS`` of PLL B,
5.0 ns (180 degrees) behind ``clk_sdram``, through an ``ODDRX1F``. Commands,
bank and row or column addresses leave registers in the I/O cells, and the
read data enter registers in the I/O cells. The write data, the DQ output
enable, DQM and CKE leave flip-flops in the fabric, because nextpnr packs
only one register of a DQ pin into its I/O cell.

{sdram_budget}

Commands reach the SDRAM 3.0 to 5.0 ns after the ``clk_sdram`` edge that
launches them. The SDRAM clock edge that takes them leaves 5.0 ns after the
same edge with the same I/O delay to within 1.0 ns, so the setup is
5.0 - 1.0 = 4.0 ns against tIS (2.5 ns of margin) and the hold is
10.0 - 5.0 - 1.0 = 4.0 ns against tIH (3.2 ns of margin).

A fabric output changes at its pin ``t`` after its edge. The SDRAM clock
edge arrives 8.0 to 10.0 ns after the same edge, so setup needs
``t <= 8.0 - 1.5 = 6.5`` ns and hold needs ``t >= 10.0 + 0.8 - 10.0 = 0.8``
ns. The output buffer figure is the I/O register's clock-to-pin figure less
0.5 ns for a flip-flop's clock-to-out.

{sdram_fabric}

Read data are sampled at the rising edge ``CAS_LATENCY + 1`` cycles after
the READ leaves its register, at ``10 CL + 10`` ns. The SDRAM clock edge of
the READ reaches the SDRAM 8.5 to 10.5 ns after the launch (board delay
included), so the data are valid at the FPGA pins from at most
``10.5 + 10 (CL - 1) + tAC + 0.5``, which is ``10 CL + 6.4`` ns at CL 3 and
``10 CL + 7.0`` ns at CL 2, until at least ``8.5 + 10 CL + tOH + 0.5 =
10 CL + 11.7`` ns. The capture edge therefore has 10.0 - 6.4 - 0.5 = 3.1 ns
of setup margin at CL 3 (2.5 ns at CL 2) and 11.7 - 10.0 - 1.0 = 0.7 ns of
hold margin. The hold margin is the smallest figure of the interface.

No tool checks this budget. Only the fabric delays to the I/O cells come
from nextpnr's routed timing model, nextpnr times no path between a pin and
the SDRAM's clock, the PLL phase is a setting and not a measurement, and
the part, board and I/O cell figures are assumed.

Floorplan
---------

Three units are placed in regions of the die, which ``flow/floorplan.py``
reads from ``constraints/floorplan.csv`` before nextpnr places the design.
Coordinates are tiles of the LFE5U-85F, X0 at the left edge and Y0 at the
top edge. Every placement of this design puts its logic in rows Y2 to Y82,
the multiplier rows lie at Y10, Y34 and Y58 and the block RAM rows at Y22,
Y46, Y70 and Y82. Every other
unit is placed freely, and the regions do not keep other cells out.

========== ========================== =============== ======================================
Region     Unit                       Tiles           Contents
========== ========================== =============== ======================================
correlator ``u_engine.u_correlator``  X0-X126 Y47-Y94 multiplier row Y58, block RAM rows Y70
                                                      and Y82
snapshots  ``u_engine.u_snapshots``   X0-X126 Y0-Y52  block RAM rows Y22 and Y46
trace      ``u_trace``                X0-X90 Y0-Y30   block RAM row Y22, next to the SDRAM
                                                      pins (X6 to X85 of the top edge)
========== ========================== =============== ======================================

The correlator's 50 multipliers fill the Y58 row, and the lower half of the
die is left to it. The snapshot RAMs stay between the two bands.

Without the regions the placer crowded the upper half of the die, where
the router found almost all of its congestion, and neither router of
nextpnr could resolve it. It also put the trace's FIFO RAMs in row Y70,
about 65 tiles from their logic, which held ``clk_sdram`` near 80 to 90 MHz.
A cell that the packer named is given the unit of most of its neighbours,
and every carry chain goes into the region of most of its cells.
"""


# Fabric SDRAM outputs: clock-to-out and routing to the I/O cell from
# flow/pin_delays.py on the routed SDF of the place-and-route record
SDRAM_ROUTED_RUN = "run E, seeds 1, 3 and 4, commit 332232a"
SDRAM_ROUTED_DATA = (0.84, 3.05)
SDRAM_ROUTED_ENABLE = (1.66, 4.95)

# Output buffer, the I/O register's clock-to-pin figure less a flip-flop's clock-to-out
SDRAM_OUTPUT_BUFFER = (2.5, 4.5)
SDRAM_FABRIC_SETUP_LIMIT = 8.0 - 1.5
SDRAM_FABRIC_HOLD_LIMIT = 10.0 + 0.8 - 10.0


def sdram_fabric_text():
    data = (SDRAM_ROUTED_DATA[0] + SDRAM_OUTPUT_BUFFER[0], SDRAM_ROUTED_DATA[1] + SDRAM_OUTPUT_BUFFER[1])
    enable = (SDRAM_ROUTED_ENABLE[0] + SDRAM_OUTPUT_BUFFER[0], SDRAM_ROUTED_ENABLE[1] + SDRAM_OUTPUT_BUFFER[1])
    hold = min(data[0], enable[0]) - SDRAM_FABRIC_HOLD_LIMIT
    data_setup = SDRAM_FABRIC_SETUP_LIMIT - data[1]
    enable_setup = SDRAM_FABRIC_SETUP_LIMIT - enable[1]

    def outcome(margin):
        return f"{margin:.2f} ns to spare" if margin >= 0 else f"a shortfall of {-margin:.2f} ns"

    text = (
        f"The routed delays of ``flow/pin_delays.py`` ({SDRAM_ROUTED_RUN} of the "
        f"place-and-route record) with the assumed output buffer give ``t`` = "
        f"{data[0]:.2f} to {data[1]:.2f} ns for the write data, DQM and CKE, and "
        f"{enable[0]:.2f} to {enable[1]:.2f} ns for the DQ output enable, which the "
        f"controller raises with the first WRITE of a burst. Hold has "
        f"{hold:.2f} ns to spare. Setup has {outcome(data_setup)} on the data and "
        f"{outcome(enable_setup)} on the output enable.")
    if min(data_setup, enable_setup) < 0:
        text += (
            " This part of the budget is therefore not met with the assumed figures. "
            "Raising the output enable in the cycle before the first WRITE would give "
            "the enable a whole cycle, and a later ``sdram_clk`` phase from PLL B would "
            "move margin from the command hold and the read capture setup to the fabric "
            "outputs.")
    return textwrap.fill(text, width=76)


BUDGET = (
    ("Item", "Minimum", "Maximum", "Source"),
    ("``CLKOUT`` period (60 MHz)", "16.67 ns", "16.67 ns", "FT232H"),
    ("FT232H output change after ``CLKOUT``", "1.0 ns", "7.15 ns", "assumed"),
    ("Board skew, data against ``CLKOUT``", "-0.5 ns", "0.5 ns", "assumed"),
    ("IO register setup at the pin, zero-hold delay", "..", "2.5 ns", "assumed"),
    ("IO register hold at the pin, zero-hold delay", "..", "0.0 ns", "assumed"),
)


SDRAM_BUDGET = (
    ("Item", "Minimum", "Maximum", "Source"),
    ("``clk_sdram`` period (100 MHz)", "10.0 ns", "10.0 ns", "PLL B"),
    ("``sdram_clk`` behind ``clk_sdram``", "5.0 ns", "5.0 ns", "PLL B phase"),
    ("I/O cell register or ODDRX1F, clock to pin", "3.0 ns", "5.0 ns", "assumed"),
    ("Skew of those outputs against ``sdram_clk``", "-1.0 ns", "1.0 ns", "assumed"),
    ("Fabric flip-flop to I/O cell, DQ data, DQM, CKE", f"{SDRAM_ROUTED_DATA[0]:.2f} ns",
     f"{SDRAM_ROUTED_DATA[1]:.2f} ns", "routed"),
    ("Fabric flip-flop to I/O cell, DQ output enable", f"{SDRAM_ROUTED_ENABLE[0]:.2f} ns",
     f"{SDRAM_ROUTED_ENABLE[1]:.2f} ns", "routed"),
    ("I/O cell output buffer", f"{SDRAM_OUTPUT_BUFFER[0]:.1f} ns", f"{SDRAM_OUTPUT_BUFFER[1]:.1f} ns", "assumed"),
    ("Board delay, each way", "0.5 ns", "0.5 ns", "assumed"),
    ("tIS, command and data setup", "1.5 ns", "..", "assumed, part"),
    ("tIH, command and data hold", "0.8 ns", "..", "assumed, part"),
    ("tAC, CL 3 and CL 2", "..", "5.4 ns, 6.0 ns", "assumed, part"),
    ("tOH, read data hold", "2.7 ns", "..", "assumed, part"),
    ("DQ input register setup at the pin", "..", "0.5 ns", "assumed"),
    ("DQ input register hold at the pin", "..", "1.0 ns", "assumed"),
)


def table(rows):
    """A simple reStructuredText table, first row as the header."""
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    rule = " ".join("=" * width for width in widths)

    def line(row):
        return " ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip()

    return "\n".join([rule, line(rows[0]), rule] + [line(row) for row in rows[1:]] + [rule])


def write_doc(interfaces, device):
    lines = [DOC_HEAD.rstrip("\n"), ""]
    rows = [("Port", "Pin", "Bank", "Function", "I/O standard")]
    for _title, _clock, entries in interfaces:
        for entry in entries:
            pin = entry["pin"]
            shown = pin
            standard = entry["standard"].replace("IO_TYPE=", "")
            if entry["standard"] == LVDS:
                shown = f"{pin} ({device.complement(pin)})"
                standard = "LVDS, 100 ohm"
            function = device.pins[pin]["function"] or ".."
            rows.append((f"``{entry['port']}``", shown, str(device.pins[pin]["bank"]),
                         function, standard))
    lines.append(table(rows))
    lines.append("")
    lines.append("A pin in parentheses is the complement of an LVDS pair. It carries no "
                 "port of its own.")
    return "\n".join(lines) + "\n" + DOC_TAIL.format(budget=table(BUDGET), sdram_budget=table(SDRAM_BUDGET),
                                               sdram_fabric=sdram_fabric_text())


def top_ports(path):
    """Port bits of capraia_top from its ANSI header."""
    with open(path) as handle:
        text = handle.read()
    header = text[text.index("module capraia_top"):text.index(");")]
    ports = []
    pattern = re.compile(r"^\s*(input|output|inout)\s+(?:logic|wire)?\s*"
                         r"(?:\[(\d+):(\d+)\])?\s*(\w+)", re.MULTILINE)
    for match in pattern.finditer(header):
        name = match.group(4)
        if match.group(2) is None:
            ports.append(name)
        else:
            high, low = int(match.group(2)), int(match.group(3))
            ports += [f"{name}[{index}]" for index in range(low, high + 1)]
    return ports


def check_ports(lpf_text, ports):
    located = set(re.findall(r'LOCATE COMP "([^"]+)" SITE', lpf_text))
    typed = set(re.findall(r'IOBUF PORT "([^"]+)" .*IO_TYPE=', lpf_text))
    problems = []
    for port in ports:
        if port not in located:
            problems.append(f"port {port} has no pin")
        if port not in typed:
            problems.append(f"port {port} has no IO_TYPE")
    for port in sorted(located - set(ports)):
        problems.append(f"pin planned for {port}, which capraia_top does not have")
    return problems


def main():
    parser = argparse.ArgumentParser(
        description="Place the pins of capraia_top and write constraints/capraia.lpf "
                    "and doc/pinplan.rst.")
    parser.add_argument("--check", action="store_true",
                        help="write nothing; fail if either file is stale or a port of "
                             "capraia_top has no pin or IO_TYPE")
    parser.add_argument("--database", default=os.environ.get("TRELLIS_IODB", DEFAULT_DATABASE),
                        help="Trellis iodb.json of the LFE5U-85F")
    arguments = parser.parse_args()

    if not os.path.exists(arguments.database):
        print(f"pinplan: Trellis database {arguments.database} not found", file=sys.stderr)
        return 1
    print(f"pinplan: reading {arguments.database}")
    device = Device(arguments.database)
    interfaces = plan(device)
    lpf_text = write_lpf(device, interfaces)
    doc_text = write_doc(interfaces, device)
    print(f"pinplan: {sum(len(rows) for _, _, rows in interfaces)} ports placed")

    problems = check_ports(lpf_text, top_ports(TOP))
    if arguments.check:
        for path, text in ((LPF, lpf_text), (DOC, doc_text)):
            if not os.path.exists(path):
                problems.append(f"{os.path.relpath(path, ROOT)} is missing")
            else:
                with open(path) as handle:
                    if handle.read() != text:
                        problems.append(f"{os.path.relpath(path, ROOT)} is stale")
    else:
        for path, text in ((LPF, lpf_text), (DOC, doc_text)):
            with open(path, "w") as handle:
                handle.write(text)
            print(f"pinplan: wrote {os.path.relpath(path, ROOT)}")

    for problem in problems:
        print(f"pinplan: {problem}", file=sys.stderr)
    if problems:
        return 1
    print("pinplan: ok")
    return 0


if __name__ == "__main__":
    sys.exit(main())
