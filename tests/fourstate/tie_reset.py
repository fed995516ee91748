#!/usr/bin/env python3
# ==========================================================================
# tie_reset.py : netlist copy with reset pins tied off
# ==========================================================================

import argparse
import re
import sys

STATEMENT = re.compile(r"(?:\\\S*\s|[^;\\])*;")
INSTANCE = re.compile(r"\s*(\w+)\s+(\\\S+|\w+)\s*\(")
RESET_PIN = re.compile(r"(\.RESET_B\s*\(\s*)(\\\S+\s|[^()\s]+)(\s*\))")


def main():
    parser = argparse.ArgumentParser(description="Copy a netlist with the reset pins of some registers tied high.")
    parser.add_argument("netlist", help="gate netlist to copy")
    parser.add_argument("copy", help="file to write")
    parser.add_argument("--instance", default=r"u_clkrst/div_quarter_q\$\S*",
                        help="regular expression for the instance names, without the escape")
    options = parser.parse_args()

    with open(options.netlist) as handle:
        text = handle.read()

    pieces = []
    position = 0
    tied = []
    for match in STATEMENT.finditer(text):
        found = INSTANCE.match(match.group())
        if not found or not re.fullmatch(options.instance, found.group(2).lstrip("\\")):
            continue
        statement, count = RESET_PIN.subn(r"\g<1>1'b1\g<3>", match.group(), count=1)
        if count != 1:
            sys.exit("tie_reset: %s has no RESET_B pin" % found.group(2))
        pieces.append(text[position:match.start()])
        pieces.append(statement)
        position = match.end()
        tied.append("%s (%s)" % (found.group(2).strip(), found.group(1)))
    pieces.append(text[position:])

    if not tied:
        sys.exit("tie_reset: no instance matches %s" % options.instance)
    with open(options.copy, "w") as handle:
        handle.write("".join(pieces))
    for name in tied:
        print("tie_reset: RESET_B tied high on %s" % name)


if __name__ == "__main__":
    main()
