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
5.0 ns (180 degrees) behind ``clk_sdram``, through an ``ODDRX1F``. Every
other SDRAM signal passes through a register in its pin's I/O cell: the
commands, bank and address, CKE, DQM and the write data leave output
registers, each DQ pin has an output enable register of its own, and the
read data enter input registers. No SDRAM path therefore has a fabric route
in the budget. ``flow/io_registers.py`` checks this on the routed netlist of
every place-and-route seed and fails on any SDRAM pin whose output, output
enable or input goes through the fabric.

{sdram_budget}

Commands and write data reach the SDRAM 3.0 to 5.0 ns after the
``clk_sdram`` edge that launches them. The SDRAM clock edge that takes them
leaves 5.0 ns after the same edge with the same I/O delay to within 1.0 ns,
so the setup is 5.0 - 1.0 = 4.0 ns against tIS (2.5 ns of margin) and the
hold is 10.0 - 5.0 - 1.0 = 4.0 ns against tIH (3.2 ns of margin). The DQ
output enable registers take the same edge as the first WRITE of a burst and
the same clock-to-pin figure, so the pins drive the first word in the same
window. A WRITE comes after the last READ of a dump only once that burst's
PRECHARGE, the next ACTIVATE and their waits have passed, which is longer
than the CAS latency, so the FPGA and the SDRAM never drive DQ together.

Read data are sampled at the rising edge ``CAS_LATENCY + 1`` cycles after
the READ leaves its register, at ``10 CL + 10`` ns. The SDRAM clock edge of
the READ reaches the SDRAM 8.5 to 10.5 ns after the launch (board delay
included), so the data are valid at the FPGA pins from at most
``10.5 + 10 (CL - 1) + tAC + 0.5``, which is ``10 CL + 6.4`` ns at CL 3 and
``10 CL + 7.0`` ns at CL 2, until at least ``8.5 + 10 CL + tOH + 0.5 =
10 CL + 11.7`` ns. The capture edge therefore has 10.0 - 6.4 - 0.5 = 3.1 ns
of setup margin at CL 3 (2.5 ns at CL 2) and 11.7 - 10.0 - 1.0 = 0.7 ns of
hold margin. The hold margin is the smallest figure of the interface.

No tool checks the figures of this budget. nextpnr times no path between a
pin and the SDRAM's clock, the PLL phase is a setting and not a
measurement, and the part, board and I/O cell figures are assumed. What the
routed design adds is checked: ``flow/io_registers.py`` finds every SDRAM
output, output enable and input register in its I/O cell.

Epoch capture budget
--------------------

Each receiver samples four reference bits from ``clk_ref`` (reference
toggle, group marker, epoch level and early epoch level) on both edges of
its forwarded clock. The phase measured on the toggle decides which flop
takes the epoch, at least three tenths of a forwarded cycle away from the
measured edge (specification, Epoch capture). This holds only while every
bit reaches every capture flop within that margin of the others, less
setup and hold, jitter, the duty-cycle error of the forwarded clock and
the skew among the capture flops' clock pins.

``flow/capture_spread.py`` takes the arrival of each bit relative to its
own capture clock pin from the routed SDF, with the launch clock,
clock-to-out and route each at its minimum and at its maximum, and fails
when the latest less the earliest arrival exceeds the bound below. It runs
on every seed in ``flow/pnr.sh``, reads its figures from
``constraints/capture_spread.csv`` and checks that it finds all eight
capture flops of each receiver. The spread of each seed is in the run
records.

=============================================== ========= ========= =============
Item                                            L1        L2        Source
=============================================== ========= ========= =============
Forwarded clock period                          13.889 ns 17.857 ns specification
Capture margin, three tenths of a cycle         4.167 ns  5.357 ns  receiver
Setup plus hold of the capture flop             0.231 ns  0.231 ns  routed SDF
Jitter of the reference and forwarded clocks    0.40 ns   0.40 ns   assumed
Duty-cycle error of the forwarded clock         0.35 ns   0.35 ns   assumed
Clock skew among the capture flops              0.30 ns   0.30 ns   assumed
Bound on the spread                             2.886 ns  4.076 ns
=============================================== ========= ========= =============

nextpnr gives every primary clock net a delay of zero in the SDF, so the
skew among the capture flops is taken from the assumed row alone.

Floorplan
---------

Four units are placed in regions of the die, and every block RAM on a
fixed site. ``flow/floorplan.py`` reads the regions from
``constraints/floorplan.csv`` and the sites from
``constraints/floorplan_sites.csv`` before nextpnr places the design.
Coordinates are tiles of the LFE5U-85F, X0 at the left edge and Y0 at the
top edge. Every placement of this design puts its logic in rows Y2 to Y82,
the multiplier rows lie at Y10, Y34 and Y58 and the block RAM rows at Y22,
Y46, Y70 and Y82, 52 sites each. Every other unit is placed freely, and the
regions do not keep other cells out. Only logic, RAM and multiplier cells
are constrained, because clock buffers and I/O cells have sites of their
own.

========== ========================== =============== ======================================
Region     Unit                       Tiles           Contents
========== ========================== =============== ======================================
correlator ``u_engine.u_correlator``  X0-X126 Y47-Y94 multiplier row Y58, block RAM rows Y70
                                                      and Y82
snapshots  ``u_engine.u_snapshots``   X0-X126 Y0-Y52  block RAM rows Y22 and Y46
band_l1    ``u_engine.g_band[0]``     X0-X62 Y0-Y52   the left half of multiplier rows Y10
                                                      and Y34 and of block RAM rows Y22 and
                                                      Y46
band_l2    ``u_engine.g_band[1]``     X63-X126 Y0-Y52 the right half of the same rows
========== ========================== =============== ======================================

The correlator's 45 multipliers sit in the Y58 row, and the lower half of the
die is left to it. Each band, with its controller, takes one half of the
width of the upper half, which holds 101 of the 104 block RAM sites of
rows Y22 and Y46: 84 of the snapshot array, 7 of each band and the
trace's 3. Each band's RAMs sit in row Y22 near the middle of its half
(L1 X13 to X26, L2 X87 to X100), and the RAMs of 14 snapshot units on the
other sites of the same half. The trace FIFOs sit on X40, X42 and X44 of
row Y22, above the middle of the SDRAM pins (X6 to X85 of the top edge).
The 22 RAMs of the lower half (correlator, register file mirror, window
table) keep sites that HeAP chose on the release 2.0 netlist. With every
RAM on a fixed site, the static placer has no RAM to legalize, so it is
the placer of ``flow/pnr.sh``. Before, it stalled at 17% to 31% RAM
overlap.

Synthesis names some cells after a unit other than the one whose logic
they are (the L1 band's ``index_mismatch || link_slip`` was named under
the L2 band control). A flip-flop fed on DI shares its slice with the LUT
that drives it, and the same holds for a wide-function mux and its LUTs
and for a distributed RAM and its write cell. ``flow/floorplan.py``
therefore leaves every such group whose cells fall into two regions to
the placer. Such a pair had no legal site when the band regions did not
meet, and could not be placed when they met only in the crowded rows Y47
to Y52. A cell that the packer named is given the unit of most of its
neighbours, and every carry chain goes into the region of most of its
cells.

The split by band made every seed route. Release 2.0 kept both bands in
one region of the upper half, and HeAP packed the design left of about X98
on two seeds of four. Those seeds needed 688,391 router1 iterations or did
not route in 5,400 s, while the seeds that spread to X105 to X116 needed
437,245 and 529,616. With one band in each half, every trial seed spread
its logic to X113 to X118 at the 95th percentile with 18% to 23% of it
right of X95, and routed in 251,706 to 343,933 iterations on the release
2.0 netlist. On the release 3.0 netlist (run N) the four seeds routed in
256,906 to 259,973 iterations with every clock met.

Without the regions the placer crowded the upper half of the die, where
the router found almost all of its congestion, and put the trace's FIFO
RAMs about 65 tiles from their logic, which held ``clk_sdram`` near 80 to
90 MHz. A third region for the whole trace (X0-X90 Y0-Y30) kept HeAP from
finishing its first iteration within 17 to 35 minutes, so the trace keeps
only its RAM sites. HeAP's density limit (``--placer-heap-beta`` 0.6 and
0.7) gave placements identical to the default, and splitting the snapshot
units between the halves as well brought no gain.

Carrying the correlator's ``product_valid`` (3,891 inputs) and each band's
clock enable (about 2,400 inputs each) on global clock lines through DCCAs
was tried on two seeds and made the design unroutable. On both seeds
router1 found no route at all for arc 30 of a net in the logic of a band's
clock enable, and the cause was not found. These nets stay on general
routing.

Instead, every engine enable that reached more than about a thousand
inputs is built as equal copies, each kept by synthesis with a ``keep``
attribute and each driving one group of flip-flops. A band's clock enable
has 13 copies and its restart 6, the armed-state enable of the slot
settings 5, the inverse FFT's input valid 7 (one per stage and one for its
output) and the channelizer FFT's enable 4. The register file writes the
slot settings from one registered copy of the write data for each band.
After packing, one net of the engine reaches more than 1,000 inputs
(1,007), where nine did before and ``product_valid`` reached 4,219. The
copies alone did not change which seeds routed.
"""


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


def write_doc(interfaces, device, frontend=""):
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
    if frontend:
        lines += ["", frontend.rstrip("\n")]
    return "\n".join(lines) + "\n" + DOC_TAIL.format(budget=table(BUDGET), sdram_budget=table(SDRAM_BUDGET))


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


# Front-end LVDS input budget in ns. The skews, jitter, path delays and tap
# step are assumed, and the rest is read from the Trellis database and the receiver.
FRONTEND_BANDS = (("L1", 72.0), ("L2", 56.0))
FRONTEND_SKEW = 0.50
FRONTEND_JITTER = 0.40
FRONTEND_BOARD_SKEW = 0.30
FRONTEND_CLOCK_PATH = (2.0, 4.0)
FRONTEND_DATA_PATH = (0.5, 1.0)
FRONTEND_TAP_STEP = 0.025
RECEIVER = os.path.join(ROOT, "rtl", "proto", "capraia_receiver.sv")


def frontend_figures(database):
    """DELAYF settings, IDDRX1F setup and hold, and the receiver's training constants."""
    family = os.path.dirname(os.path.dirname(database))
    bits_path = os.path.join(family, "tiledata", "PICL0", "bits.db")
    cells_path = os.path.join(family, "timing", "speed_8", "cells.json")
    figures = {}

    try:
        with open(bits_path) as handle:
            match = re.search(r"^\.config IOLOGICA\.DELAY\.DEL_VALUE ([01]+)$", handle.read(), re.MULTILINE)
        with open(cells_path) as handle:
            cells = json.load(handle)
        with open(RECEIVER) as handle:
            receiver = handle.read()
    except OSError as error:
        raise SystemExit(f"pinplan: {error}")

    if match is None:
        raise SystemExit(f"pinplan: no DELAYF DEL_VALUE field in {bits_path}")
    figures["settings"] = 2 ** len(match.group(1))

    checks = [entry for entry in cells.get("IOLOGIC:MODE=IDDRX1F", [])
              if entry.get("type") == "SetupHold" and entry.get("pin") == "DI"
              and entry.get("clock") == ["posedge", "CLK"]]
    if len(checks) != 1:
        raise SystemExit(f"pinplan: no IDDRX1F DI setup and hold in {cells_path}")
    figures["setup"] = max(checks[0]["setup"]) / 1000.0
    figures["hold"] = max(checks[0]["hold"]) / 1000.0

    for name in ("MIN_WINDOW", "TAP_COUNT", "CHECK_SAMPLES"):
        found = re.search(rf"localparam int\s+{name}\s*=\s*(\d+);", receiver)
        if found is None:
            raise SystemExit(f"pinplan: no {name} in {os.path.relpath(RECEIVER, ROOT)}")
        figures[name.lower()] = int(found.group(1))
    return figures


def frontend_budget(figures):
    """Eye, offsets and margins of each band."""
    step = FRONTEND_TAP_STEP
    reach = (figures["tap_count"] - 1) * step
    edge = (figures["min_window"] - 1) * step
    spread = FRONTEND_SKEW + FRONTEND_BOARD_SKEW
    offset = (FRONTEND_CLOCK_PATH[0] - FRONTEND_DATA_PATH[1] - spread,
              FRONTEND_CLOCK_PATH[1] - FRONTEND_DATA_PATH[0] + spread)
    smallest = max(figures["min_window"] * step, 2 * (offset[1] - (reach - edge)), 2 * (edge - offset[0]))
    bands = {}
    for band, clock in FRONTEND_BANDS:
        bit = 1000.0 / (2 * clock)
        eye = bit - FRONTEND_JITTER - figures["setup"] - figures["hold"]
        lock = (edge - eye / 2, reach - edge + eye / 2)

        # Find the worst sample point over the offsets, in 1 ps steps
        margin = None
        for index in range(int(round((offset[1] - offset[0]) * 1000)) + 1):
            centre = offset[0] + index / 1000.0
            low, high = max(0.0, centre - eye / 2), min(reach, centre + eye / 2)
            middle = (low + high) / 2
            distance = min(middle - (centre - eye / 2), centre + eye / 2 - middle) - step
            margin = distance if margin is None else min(margin, distance)

        # Check a front end that changes its data on its clock edges
        edge_aligned = all(lock[0] <= offset[0] + shift and offset[1] + shift <= lock[1]
                           for shift in (-bit / 2, bit / 2))

        bands[band] = {"clock": clock, "bit": bit, "eye": eye, "lock": lock,
                       "offset_spare": min(offset[0] - lock[0], lock[1] - offset[1]),
                       "margin": margin, "eye_spare": eye - smallest, "edge_aligned": edge_aligned}
    return {"reach": reach, "edge": edge, "offset": offset, "smallest": smallest, "bands": bands}


def frontend_problems(figures, budget):
    problems = []
    if figures["tap_count"] != figures["settings"]:
        problems.append(f"the receiver sweeps {figures['tap_count']} taps, and DELAYF has "
                        f"{figures['settings']} settings")
    for band, result in budget["bands"].items():
        if result["offset_spare"] < 0 or result["margin"] < 0 or result["eye_spare"] < 0:
            problems.append(f"front-end budget of {band} not met: offset to spare "
                            f"{result['offset_spare']:.3f} ns, sample point margin "
                            f"{result['margin']:.3f} ns, eye to spare {result['eye_spare']:.3f} ns")
    return problems


FRONTEND_PARAGRAPHS = (
    "Each front end sends two bits on each of its four pairs in every cycle of its forwarded "
    "clock, so a bit lasts {bit_l1} ns on L1 (144 Mb/s a pair) and {bit_l2} ns on L2 "
    "(112 Mb/s a pair). The forwarded clock enters on its PCLK pin and clocks an ``IDDRX1F`` "
    "on every pair, and each pair passes a ``DELAYF`` on the way. The front end is assumed "
    "to centre its clock edges in the data eye, as the front-end model of the testbenches "
    "does.",

    "While the training request is asserted, the receiver steps the four delays together "
    "through all {taps} taps and checks {samples} training samples at every tap. For each "
    "pair it keeps the widest run of taps at which every sample arrived intact, in either "
    "framing, and sets the pair's tap to the middle of that run. If any pair has a run "
    "shorter than {window} taps, the receiver asks for training again and the band stays "
    "held.",

    "The figures marked assumed come from no measurement or timing report of this design, "
    "and you must confirm them against the front-end data sheet, the ECP5 data sheet for "
    "speed grade 8 and the board layout. The number of taps is the width of the "
    "``DEL_VALUE`` field in the Trellis bit database, and the setup and hold are those of "
    "the Trellis timing database for speed grade 8. nextpnr does not time this interface. "
    "Its routed SDF (run E, seed 1) gives the I/O logic 0.100 ns of setup, no hold and no "
    "clock insertion delay.",

    "{figures}",

    "Only the jitter and the register's setup and hold close the eye, so the eye at the "
    "``IDDRX1F`` is the bit time less {closed} ns. The skews and the two path delays only "
    "move the eye along the taps. The delay that would put the sample point in the middle "
    "of the eye is called the offset here. It is the clock path less the data path, plus "
    "or minus both skews, and with the figures above it lies between {offset_low} and "
    "{offset_high} ns.",

    "The taps reach only {reach} ns, less than half a bit. Only one eye in each forwarded "
    "cycle can pass training, because the eyes of the neighbouring bits hold the bits of "
    "the other clock edge, and the training sample then fails on every pair. Training "
    "therefore locks only while the right eye covers {window} taps, which holds for offsets "
    "from {edge} ns less half the eye to {reach_edge} ns plus half the eye. The chosen tap "
    "lies in the middle of the part of the eye that the taps reach. At the worst assumed "
    "offset it keeps the margin below from the nearer edge of the eye, one tap of rounding "
    "included. That margin must cover the drift of the clock tree and of the delays after "
    "training, and any jitter that the {samples} samples at a tap did not show.",

    "{results}",

    "An eye of {window} taps ({window_ns} ns) locks wherever it lies inside the taps, and an "
    "eye narrower than {window_less} taps ({window_less_ns} ns) never locks. The smallest eye "
    "at which training must still lock at every assumed offset is set by the largest "
    "offset, {offset_high} ns. The eye must then reach back past tap {last_start} at "
    "{reach_edge} ns, which needs {smallest} ns in both bands. If the ECP5 data sheet gives "
    "another tap step, change ``FRONTEND_TAP_STEP`` in ``scripts/pinplan.py`` and the "
    "``DELAYF`` model of the testbenches with it, because the reach, the window and every "
    "result follow from the step.",

    "A front end that changes its data on its clock edges instead would move the offset by "
    "half a bit, {half_l1} ns on L1 and {half_l2} ns on L2. {edge_aligned}",

    "The receiver measures each pair's eye in taps during training, but it reports only the "
    "tap of pair 0 (LINK_Lx [30:24], Capraia-acq interfaces, Links). That tap lies in the "
    "middle of the part of the eye that the taps reach, so a value near {first_tap} or "
    "{last_tap}, the ends that a run of {window} taps allows, means that the eye has almost "
    "left the taps. No figure of the tables above is measured on its own. The margin field "
    "of LINK_Lx ([11:4]) is the margin of the epoch capture against the 10 MHz reference, "
    "and it belongs to no figure of this budget. An eye too narrow to train shows as a "
    "training request that stays asserted (LINK_Lx [2] set and [0] clear).",

    "The receiver tests ``tb_receiver_eye_l1`` and ``tb_receiver_eye_l2`` of "
    "``tb/proto/run_tests.sh`` train at both limits. Their front-end model keeps every bit "
    "stable for a set time, which stands for the eye at the ``IDDRX1F``, and its pair skew "
    "stands for the offset. With every eye inside the taps, an eye of {window_ns} ns must "
    "lock and one of {narrow_ns} ns must not. At an offset of {offset_high} ns, an eye of "
    "{wider_ns} ns must lock and one of {narrower_ns} ns must not.",
)


def frontend_text(figures, budget):
    step = FRONTEND_TAP_STEP
    window = figures["min_window"]
    bands = budget["bands"]
    bit = {band: f"{result['bit']:.3f} ns" for band, result in bands.items()}

    rows = [("Item", "Minimum", "Maximum", "Source")]
    for band, result in bands.items():
        rows.append((f"Bit time, {band} ({result['clock']:.0f} MHz forwarded clock)",
                     bit[band], bit[band], "specification"))
    rows += [
        ("Front-end skew, data against clock", f"{-FRONTEND_SKEW:.2f} ns", f"{FRONTEND_SKEW:.2f} ns",
         "assumed"),
        ("Front-end jitter, data against clock, peak to peak", "..", f"{FRONTEND_JITTER:.2f} ns",
         "assumed"),
        ("Board skew, each pair against its clock", f"{-FRONTEND_BOARD_SKEW:.2f} ns",
         f"{FRONTEND_BOARD_SKEW:.2f} ns", "assumed"),
        ("Forwarded clock, pin to ``IDDRX1F``", f"{FRONTEND_CLOCK_PATH[0]:.2f} ns",
         f"{FRONTEND_CLOCK_PATH[1]:.2f} ns", "assumed"),
        ("Data, pin to ``IDDRX1F`` at tap 0", f"{FRONTEND_DATA_PATH[0]:.2f} ns",
         f"{FRONTEND_DATA_PATH[1]:.2f} ns", "assumed"),
        ("``DELAYF`` step", f"{step * 1000:.0f} ps", f"{step * 1000:.0f} ps", "assumed"),
        ("``DELAYF`` tap", "0", str(figures["settings"] - 1), "Trellis"),
        ("``IDDRX1F`` setup before its clock", "..", f"{figures['setup']:.3f} ns", "Trellis, speed 8"),
        ("``IDDRX1F`` hold after its clock", "..", f"{figures['hold']:.3f} ns", "Trellis, speed 8"),
        ("Run of taps that training accepts", f"{window} taps", "..", "receiver"),
    ]

    def both(key):
        return tuple(f"{bands[band][key]:.3f} ns" for band in bands)

    offset = f"{budget['offset'][0]:.3f} to {budget['offset'][1]:.3f} ns"
    results = [
        ("Result",) + tuple(bands),
        ("Eye at the ``IDDRX1F``",) + both("eye"),
        ("Offset from the assumed figures",) + (offset,) * len(bands),
        ("Offset at which training locks",)
        + tuple(f"{bands[band]['lock'][0]:.3f} to {bands[band]['lock'][1]:.3f} ns" for band in bands),
        ("Offset to spare",) + both("offset_spare"),
        ("Sample point to the nearer edge of the eye",) + both("margin"),
        ("Smallest eye that locks at every assumed offset",)
        + (f"{budget['smallest']:.3f} ns",) * len(bands),
        ("Eye to spare",) + both("eye_spare"),
    ]

    unsure = [band for band in bands if not bands[band]["edge_aligned"]]
    if not unsure:
        edge_aligned = "Training would still be sure to lock in both bands."
    else:
        edge_aligned = (f"Training would then no longer be sure to lock on {' or '.join(unsure)}, "
                        f"and this budget would have to be worked again.")

    values = dict(
        bit_l1=f"{bands['L1']['bit']:.3f}", bit_l2=f"{bands['L2']['bit']:.3f}",
        half_l1=f"{bands['L1']['bit'] / 2:.3f}", half_l2=f"{bands['L2']['bit'] / 2:.3f}",
        edge_aligned=edge_aligned,
        taps=figures["tap_count"], samples=figures["check_samples"], window=window,
        closed=f"{FRONTEND_JITTER + figures['setup'] + figures['hold']:.3f}",
        offset_low=f"{budget['offset'][0]:.3f}", offset_high=f"{budget['offset'][1]:.3f}",
        reach=f"{budget['reach']:.3f}", edge=f"{budget['edge']:.3f}",
        reach_edge=f"{budget['reach'] - budget['edge']:.3f}",
        window_ns=f"{window * step:.3f}", window_less=window - 1,
        window_less_ns=f"{(window - 1) * step:.3f}", last_start=figures["tap_count"] - window,
        smallest=f"{budget['smallest']:.3f}", first_tap=window // 2,
        last_tap=figures["tap_count"] - window + window // 2,
        narrow_ns=f"{(window - 2) * step:.3f}", wider_ns=f"{budget['smallest'] + step:.3f}",
        narrower_ns=f"{budget['smallest'] - step:.3f}")

    parts = ["Front-end LVDS input budget", "---------------------------", ""]
    for paragraph in FRONTEND_PARAGRAPHS:
        if paragraph == "{figures}":
            parts.append(table(rows))
        elif paragraph == "{results}":
            parts.append(table(results))
        else:
            parts.append(textwrap.fill(paragraph.format(**values), width=76))
        parts.append("")
    return "\n".join(parts)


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
    frontend = frontend_figures(arguments.database)
    frontend_result = frontend_budget(frontend)
    doc_text = write_doc(interfaces, device, frontend_text(frontend, frontend_result))
    print(f"pinplan: {sum(len(rows) for _, _, rows in interfaces)} ports placed")
    for band, result in frontend_result["bands"].items():
        print(f"pinplan: {band} front end, eye {result['eye']:.3f} ns, offset to spare "
              f"{result['offset_spare']:.3f} ns, sample point margin {result['margin']:.3f} ns")

    problems = check_ports(lpf_text, top_ports(TOP)) + frontend_problems(frontend, frontend_result)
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
