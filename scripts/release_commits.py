#!/usr/bin/env python3
# ============================================================================
# release_commits.py : the record commit must differ only by the record
# ============================================================================
import argparse
import subprocess
import sys
from pathlib import Path


def git(*words):
    result = subprocess.run(["git", *words], capture_output=True, text=True)
    if result.returncode != 0:
        raise RuntimeError(f"git {' '.join(words)}: {result.stderr.strip() or 'failed'}")
    return result.stdout.strip()


def main():
    parser = argparse.ArgumentParser(description="Compare the design commit of make signoff with HEAD.")
    parser.add_argument("summary", type=Path, help="summary.txt of make signoff")
    parser.add_argument("--record", default="runs/signoff.csv")
    parser.add_argument("--sources", nargs="*", default=[],
                        help="files that the build reads, each of which the design commit must hold")
    arguments = parser.parse_args()

    failures = []
    notes = []
    found = {}
    if not arguments.summary.is_file():
        failures.append(f"no {arguments.summary}: make signoff has not run on this build")
    else:
        for line in arguments.summary.read_text().splitlines():
            words = line.split(None, 1)
            if len(words) == 2 and words[0] in ("commit", "tree"):
                found[words[0]] = words[1].strip()

    design = found.get("commit")
    try:
        head = git("rev-parse", "HEAD")
        changed = [line for line in git("status", "--porcelain", "--untracked-files=no").splitlines() if line]
        if changed:
            failures.append(f"the checkout has {len(changed)} changed files")
        if design is None:
            failures.append(f"{arguments.summary} names no design commit")
        else:
            design = git("rev-parse", "--verify", f"{design}^{{commit}}")
            if found.get("tree") != "clean":
                failures.append(f"make signoff ran on a tree that was {found.get('tree', 'of unknown state')}")
            if subprocess.run(["git", "merge-base", "--is-ancestor", design, head]).returncode != 0:
                failures.append(f"design commit {design[:12]} is not an ancestor of HEAD")
            names = git("diff", "--name-only", design, head).splitlines()
            others = [name for name in names if name != arguments.record]
            if arguments.record not in names:
                notes.append(f"{arguments.record} is the same at HEAD as at the design commit, "
                             f"so the record runs wrote the committed figures again")
            for name in others:
                failures.append(f"{name} differs between the design commit and HEAD")
            held = set(git("ls-tree", "-r", "--name-only", design).splitlines())
            for name in arguments.sources:
                if name not in held:
                    failures.append(f"{name} is not in the design commit")
    except RuntimeError as error:
        failures.append(str(error))
        head = head if "head" in locals() else "unknown"

    print(f"design commit  {design or 'unknown'}")
    print(f"record commit  {head}")
    for note in notes:
        print(f"note: {note}")
    for failure in failures[:20]:
        print(f"FAIL  {failure}")
    if len(failures) > 20:
        print(f"FAIL  and {len(failures) - 20} more")
    print(f"release_commits: {'FAIL' if failures else 'PASS'}, {len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
