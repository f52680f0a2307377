#!/usr/bin/env python3
# Give spare flops the names of the registers that they implement

import re
import sys


def main():
    mapping_path, reference, source, target = sys.argv[1:5]
    mapping = {}
    for line in open(mapping_path):
        if line.strip() and not line.startswith("#"):
            instance, register = line.split()
            mapping[instance] = register
    if not mapping:
        sys.exit(f"rename_registers: no register in {mapping_path}")

    # Find each register's instance name in the reference netlist
    names = {}
    reference_text = open(reference).read()
    for instance, register in mapping.items():
        found = re.findall(r"\s(\\" + re.escape(register) + r"\$\S*)\s+\(", reference_text)
        if len(found) != 1:
            sys.exit(f"rename_registers: {register} matches {len(found)} instances in {reference}")
        names[instance] = found[0]

    # Rename the instances in a copy of the netlist
    text = open(source).read()
    for instance, name in names.items():
        text, count = re.subn(rf"(^\s*\S+\s+){re.escape(instance)}(\s+\()", lambda match: match.group(1) + name + " " + match.group(2).lstrip(), text, flags=re.M)
        if count != 1:
            sys.exit(f"rename_registers: {instance} found {count} times in {source}")
        print(f"rename_registers: {instance} named {name}")
    open(target, "w").write(text)


if __name__ == "__main__":
    main()
