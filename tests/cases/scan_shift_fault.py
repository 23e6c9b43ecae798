#!/usr/bin/env python3
"""Copy of a scanned netlist with one fault, a bad input for scripts/scan_shift.py."""

import argparse
import re
import sys

SCAN_FLOP = r"SDF[HL]x\d_ASAP7_75t_[A-Z]+"


def statement(text, name):
    """Span of the instance statement of a flop, by instance name."""
    escaped = name if re.match(r"[A-Za-z_][A-Za-z0-9_$]*$", name) else "\\" + name
    match = re.search(rf"^\s*{SCAN_FLOP}\s+{re.escape(escaped)}\s+\(.*?\);", text, flags=re.M | re.S)
    if not match:
        sys.exit(f"scan_shift_fault: no scan flop {name}")
    return match.start(), match.end()


def connection(text, span, pin):
    match = re.compile(rf"\.{pin}\((.*?)\)(?=\s*[,)])", re.S).search(text, *span)
    if not match:
        sys.exit(f"scan_shift_fault: no pin {pin} at {text[span[0]:span[1]].split('(')[0].strip()}")
    return match.start(1), match.end(1)


def scan_flops(text):
    return [m.group(1) for m in re.finditer(rf"^\s*{SCAN_FLOP}\s+\\?(\S+)\s+\(", text, flags=re.M)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--swap", nargs="*", metavar="FLOP",
                        help="swap the SI nets of two flops (default the first and last scan flop of the file)")
    parser.add_argument("--tie-se", nargs="?", const="", metavar="FLOP",
                        help="tie SE of a flop low (default the middle scan flop of the file)")
    options = parser.parse_args()

    with open(options.netlist) as handle:
        text = handle.read()
    flops = scan_flops(text)
    if len(flops) < 2:
        sys.exit("scan_shift_fault: fewer than two scan flops")

    # Edits run from the end of the file, so earlier offsets stay valid
    edits = []
    if options.tie_se is not None:
        flop = options.tie_se or flops[len(flops) // 2]
        edits.append((connection(text, statement(text, flop), "SE"), "1'b0"))
        print(f"scan_shift_fault: SE of {flop} tied low")
    if options.swap is not None:
        first, second = options.swap if options.swap else (flops[0], flops[-1])
        a = connection(text, statement(text, first), "SI")
        b = connection(text, statement(text, second), "SI")
        edits += [(a, text[b[0]:b[1]]), (b, text[a[0]:a[1]])]
        print(f"scan_shift_fault: SI of {first} ({text[a[0]:a[1]].strip()}) and "
              f"{second} ({text[b[0]:b[1]].strip()}) swapped")
    if not edits:
        sys.exit("scan_shift_fault: no fault chosen")
    for (start, end), value in sorted(edits, reverse=True):
        text = text[:start] + value + text[end:]
    with open(options.out, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
