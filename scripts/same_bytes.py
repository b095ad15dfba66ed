#!/usr/bin/env python3
# ============================================================================
# same_bytes.py : two files must hold the same bytes
# ============================================================================
import hashlib
import sys


def file_sum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main(paths):
    if len(paths) != 2:
        print("usage: same_bytes.py FIRST SECOND")
        return 2
    sums = []
    for path in paths:
        try:
            sums.append(file_sum(path))
        except OSError as error:
            print(f"FAIL  {path} cannot be read ({error.strerror})")
            return 1
        print(f"{sums[-1]}  {path}")
    same = sums[0] == sums[1]
    print(f"same_bytes: {'PASS' if same else 'FAIL, the two files differ'}")
    return 0 if same else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
