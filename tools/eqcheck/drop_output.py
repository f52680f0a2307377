#!/usr/bin/env python3
# Drop an output port from a netlist

import re
import sys


def main():
    port, source, target = sys.argv[1:4]
    text = open(source).read()
    header = re.search(r"\bmodule\s+\S+\s*\((.*?)\);", text, re.S)
    names = [name.strip() for name in header.group(1).split(",")]
    if port not in names:
        sys.exit(f"drop_output: {port} is no port of {source}")
    kept = ",\n    ".join(name for name in names if name != port)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    text, count = re.subn(rf"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?\\?{re.escape(port)}\s*;)",
                          r"\1wire\2", text, count=1, flags=re.M)
    if count != 1:
        sys.exit(f"drop_output: no declaration of {port} in {source}")
    open(target, "w").write(text)
    print(f"drop_output: {port} removed from the ports of {target}")


if __name__ == "__main__":
    main()
