#!/usr/bin/env python3
# ============================================================================
# same_bytes.py : two files must hold the same bytes
# ============================================================================
import argparse
import hashlib
import sys


def file_sum(path, skipped):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        if skipped is None:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
        else:
            for line in handle:
                if not line.startswith(skipped):
                    digest.update(line)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="Compare two files byte for byte.")
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--except-prefix", help="leave out the lines that start with this text, in both files")
    arguments = parser.parse_args()

    skipped = arguments.except_prefix.encode() if arguments.except_prefix else None
    sums = []
    for path in (arguments.first, arguments.second):
        try:
            sums.append(file_sum(path, skipped))
        except OSError as error:
            print(f"FAIL  {path} cannot be read ({error.strerror})")
            return 1
        print(f"{sums[-1]}  {path}")
    if skipped is not None:
        print(f"lines that start with '{arguments.except_prefix}' are left out of both")
    same = sums[0] == sums[1]
    print(f"same_bytes: {'PASS' if same else 'FAIL, the two files differ'}")
    return 0 if same else 1


if __name__ == "__main__":
    sys.exit(main())
