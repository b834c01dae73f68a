#!/usr/bin/env python3
import json
import pathlib
import sys


def main():
    description = pathlib.Path(sys.argv[1])
    if not description.is_file():
        sys.exit(f"design_files: {description} does not exist")
    design = json.loads(description.read_text())
    files = design.get("files") or []
    if not files:
        sys.exit(f"design_files: {description} lists no files")
    for name in files:
        print(name)


if __name__ == "__main__":
    main()
