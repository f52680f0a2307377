#!/usr/bin/env python3
"""Tie the mutant select of the sign-off mutant netlist to one mutant."""

import re
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: tie_mutant.py MUTATED.v NUMBER|none OUT.v")
    source, number, target = sys.argv[1:]
    text = open(source).read()

    # Find the select module and its width
    match = re.search(r"module signoff_select\(output \[(\d+):0\] on\);.*?endmodule", text, re.S)
    if not match:
        sys.exit(f"tie_mutant: no signoff_select module in {source}")
    width = int(match.group(1)) + 1

    # Drive one select bit, or none for the clean reading
    if number == "none":
        value = f"{width}'d0"
    else:
        if not number.isdigit() or int(number) >= width:
            sys.exit(f"tie_mutant: mutant {number} is not among the {width} of {source}")
        value = f"{width}'d1 << {int(number)}"
    body = f"module signoff_select(output [{width - 1}:0] on);\n  assign on = {value};\nendmodule"
    open(target, "w").write(text[:match.start()] + body + text[match.end():])
    print(f"tie_mutant: {target} with mutant {number} of {width}")


if __name__ == "__main__":
    main()
