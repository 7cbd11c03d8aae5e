#!/usr/bin/env python3
"""Model file without some modules"""

import argparse
import re
import sys
from pathlib import Path


def main(argv=None):
    parser = argparse.ArgumentParser(description="Copy a Verilog model file, leaving out the named modules.")
    parser.add_argument("source")
    parser.add_argument("output")
    parser.add_argument("modules", nargs="+")
    args = parser.parse_args(argv)

    text = Path(args.source).read_text()
    for name in args.modules:
        # Take the attribute line above the module with it
        pattern = re.compile(r"(\(\*[^*]*\*\)\s*)?^module\s+{}\b.*?^endmodule\b[^\n]*\n".format(re.escape(name)),
                             re.S | re.M)
        text, count = pattern.subn("", text)
        if count != 1:
            sys.exit("drop_modules: FAILED, {} defines module {} {} times".format(args.source, name, count))

    header = "// Written by tb/netlist/drop_modules.py from {} without {}\n".format(args.source, ", ".join(args.modules))
    Path(args.output).write_text(header + text)
    print("drop_modules: {} without {}".format(args.output, ", ".join(args.modules)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
