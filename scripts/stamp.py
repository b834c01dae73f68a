#!/usr/bin/env python3
import argparse
import hashlib
import os
import pathlib
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stamp")
    parser.add_argument("files", nargs="*")
    parser.add_argument("--value", action="append", default=[], help="NAME=VALUE that the stage also depends on")
    args = parser.parse_args()

    # names inside the output folder are hashed relative to it, so a copied folder keeps its stamps
    out = os.environ.get("FLOW_OUT", "").rstrip("/")
    digest = hashlib.sha256()
    for value in sorted(args.value):
        digest.update(f"value {value}\n".encode())
    for name in args.files:
        path = pathlib.Path(name)
        if not path.is_file():
            sys.exit(f"stamp: missing input {name}")
        label = name
        if out and name.startswith(out + "/"):
            label = "$OUT/" + name[len(out) + 1:]
        digest.update(f"file {label}\n".encode())
        digest.update(hashlib.sha256(path.read_bytes()).hexdigest().encode())
    text = digest.hexdigest() + "\n"

    stamp = pathlib.Path(args.stamp)
    if stamp.is_file() and stamp.read_text() == text:
        return
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(text)


if __name__ == "__main__":
    main()
