#!/usr/bin/env python3
import argparse
import re
import sys

# the kit ships the OVERLAP layer commented out; a parent needs it to read the block's outline
COMMENTED = re.compile(r"^#(LAYER OVERLAP)\n#(\s*TYPE OVERLAP ;)\n#(END OVERLAP)\n", re.M)


def main():
    parser = argparse.ArgumentParser(description="Run-time copy of the technology LEF with the OVERLAP layer.")
    parser.add_argument("lef", help="the kit's technology LEF")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    try:
        text = open(arguments.lef).read()
    except OSError as error:
        print(f"tech_lef: {error}", file=sys.stderr)
        return 1
    found = COMMENTED.findall(text)
    if len(found) != 1:
        print(f"tech_lef: {arguments.lef}: {len(found)} commented OVERLAP layers, expected exactly one",
              file=sys.stderr)
        return 1
    if re.search(r"^LAYER OVERLAP\b", text, re.M):
        print(f"tech_lef: {arguments.lef}: OVERLAP is already defined", file=sys.stderr)
        return 1
    text = COMMENTED.sub(lambda match: "\n".join(match.groups()) + "\n", text)
    with open(arguments.output, "w") as stream:
        stream.write(text)
    print(f"tech_lef: {arguments.output} with LAYER OVERLAP")
    return 0


if __name__ == "__main__":
    sys.exit(main())
