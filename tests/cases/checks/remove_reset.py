#!/usr/bin/env python3
# RTL copy with one reset removed

import argparse
import os
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Copy an RTL file with the synchronous reset of one register removed")
    parser.add_argument("source", help="RTL file")
    parser.add_argument("register", help="register whose reset branch goes")
    parser.add_argument("copy", help="where the damaged copy goes")
    arguments = parser.parse_args()

    # Drop the 'if (reset) REGISTER <= VALUE; else' branch
    text = open(arguments.source).read()
    pattern = re.compile(r"if \(reset\)\s*\n\s*" + re.escape(arguments.register) + r"\s*<=[^;]*;\s*\n\s*else\s+")
    damaged, count = pattern.subn("", text)
    if count != 1:
        print(f"remove_reset: expected one reset branch of {arguments.register} in {arguments.source}, found {count}")
        return 1
    os.makedirs(os.path.dirname(os.path.abspath(arguments.copy)), exist_ok=True)
    with open(arguments.copy, "w") as handle:
        handle.write(damaged)
    print(f"remove_reset: wrote {arguments.copy} without the reset of {arguments.register}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
