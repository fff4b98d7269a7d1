"""Parasitics of one corner: a nominal SPEF file with its capacitance unit scaled."""

import re
import shutil
import sys


def main():
    source, target, scale = sys.argv[1], sys.argv[2], float(sys.argv[3])
    with open(source) as nominal, open(target, "w") as scaled:
        for line in nominal:
            unit = re.match(r"\*C_UNIT\s+(\S+)\s+(\S+)", line)
            if unit:
                scaled.write(f"*C_UNIT {float(unit[1]) * scale:g} {unit[2]}\n")
                break
            if line.startswith("*NAME_MAP") or line.startswith("*D_NET"):
                sys.exit(f"scale_spef: {source} has no capacitance unit ahead of its nets")
            scaled.write(line)
        else:
            sys.exit(f"scale_spef: {source} has no capacitance unit")
        shutil.copyfileobj(nominal, scaled)


if __name__ == "__main__":
    main()
