#!/usr/bin/env python3
# ============================================================================
# eqcheck_netlist.py : netlist copy for the equivalence check
# ============================================================================
import argparse
import re
import sys


def remove_port(text, port):
    """Drop an output port; its drivers are left on a wire of its own."""
    spare = f"{port}_unchecked"
    text = re.sub(rf"(module\s+\w+\s*\([^;]*?)\b{port}\b\s*,?", r"\1", text, count=1, flags=re.S)
    text = re.sub(r",\s*\)\s*;", ");", text, count=1)
    text = re.sub(rf"^(\s*)output(\s+\[[^\]]*\])?\s+{port}\s*;",
                  lambda m: f"{m.group(1)}wire{m.group(2) or ''} {spare};", text, count=1, flags=re.M)
    text = re.sub(rf"(?<![\w\\]){port}(?=\s*[\[\)])", spare, text)
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("copy")
    parser.add_argument("--remove-port", action="append", default=[])
    args = parser.parse_args()

    with open(args.source) as handle:
        text = handle.read()
    for port in args.remove_port:
        text = remove_port(text, port)
    with open(args.copy, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
