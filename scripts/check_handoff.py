#!/usr/bin/env python3
"""Fails on any hand-off file that is missing or empty."""
import argparse
import os
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()

    failed = 0
    for name in args.files:
        path = os.path.join(args.folder, name)
        if not os.path.isfile(path):
            print(f"FAIL  {path} is missing")
            failed += 1
        elif os.path.getsize(path) == 0:
            print(f"FAIL  {path} is empty")
            failed += 1
        else:
            print(f"pass  {path} {os.path.getsize(path)} bytes")
    print(f"hand-off {args.folder}: {len(args.files) - failed} of {len(args.files)} files present")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
