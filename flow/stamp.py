#!/usr/bin/env python3
# ============================================================================
# stamp.py : content checksum of a stage's inputs
# ============================================================================
import hashlib
import os
import sys


def file_sum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main(argv):
    stamp, words = argv[0], argv[1:]
    if "--" in words:
        split = words.index("--")
        files, settings = words[:split], words[split + 1:]
    else:
        files, settings = words, []

    lines = [f"{file_sum(path)}  {path}" for path in files]
    lines += [f"setting  {word}" for word in settings]
    text = "\n".join(lines) + "\n"

    # Rewrite only on a change of content, so that make sees a new date
    # only when a stage's inputs really differ.
    if os.path.exists(stamp):
        with open(stamp) as handle:
            if handle.read() == text:
                return 0
    os.makedirs(os.path.dirname(stamp) or ".", exist_ok=True)
    with open(stamp + ".new", "w") as handle:
        handle.write(text)
    os.replace(stamp + ".new", stamp)
    print(f"stamp: {stamp} changed")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
