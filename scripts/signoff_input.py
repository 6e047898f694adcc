#!/usr/bin/env python3
"""Sign-off report input check"""

# Sign-off's report.json lists the sha256 of each input that it read. The B0
# ECO starts from sign-off's extraction of the routed A0 layout; where the A0
# sign-off of the same checkout has already extracted that very layout, its
# parasitics serve and the ECO need not extract it again.
#
# Exit 0 when the report names the file with the file's present sha256, 1 when
# it names another content or not the file, 2 when the report can't be read.

import argparse
import hashlib
import json
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="Tell whether a sign-off report was made from a file's present content.")
    parser.add_argument("--report", required=True, help="sign-off's report.json")
    parser.add_argument("--file", required=True, help="input path as the report names it, from the project's root")
    args = parser.parse_args()

    try:
        with open(args.report) as handle:
            inputs = json.load(handle)["inputs"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"signoff_input: cannot read the inputs of {args.report}: {error}")
        return 2
    if args.file not in inputs:
        print(f"signoff_input: {args.report} does not name {args.file}")
        return 1
    present = sha256(args.file)
    if inputs[args.file] != present:
        print(f"signoff_input: {args.report} was made from another {args.file}")
        return 1
    print(f"signoff_input: {args.report} was made from the present {args.file} ({present[:12]})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
