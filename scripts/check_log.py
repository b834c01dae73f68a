#!/usr/bin/env python3
import re
import sys

# A constraint that matches nothing shows only as a timing tool warning, so every one fails.
FAULT = re.compile(r"^\[(WARNING STA|ERROR)-?\S*|^(Error|Warning): ")


def main():
    faults = 0
    for name in sys.argv[1:]:
        try:
            lines = open(name, errors="replace").read().splitlines()
        except OSError as error:
            print(f"check_log: FAIL cannot read {name}: {error}")
            faults += 1
            continue
        for line in lines:
            if FAULT.search(line):
                print(f"check_log: FAIL {name}: {line}")
                faults += 1
    if faults:
        sys.exit(1)
    print(f"check_log: PASS, {len(sys.argv) - 1} logs without timing warnings or errors")


if __name__ == "__main__":
    main()
