#!/usr/bin/env python3
# ============================================================================
# handoff_manifest.py : manifest of the hand-off views
# ============================================================================
import argparse
import datetime
import hashlib
import json
import subprocess
import sys
from pathlib import Path

GENERATOR = "scripts/handoff_manifest.py"

# Where make builds each view, as the sign-off reports name their inputs
SOURCES = {
    ".gds":       "build/{level}/final.gds",
    ".lef":       "build/{level}/views/{level}.lef",
    "_ss.lib":    "build/{level}/views/{level}_ss.lib",
    "_tt.lib":    "build/{level}/views/{level}_tt.lib",
    "_ff.lib":    "build/{level}/views/{level}_ff.lib",
    ".v":         "build/{level}/final.v",
    ".spef":      "build/{level}/final.spef",
    "_func.sdc":  "build/{level}/views/{level}_func.sdc",
    "_shift.sdc": "build/{level}/views/{level}_shift.sdc",
}


def file_sum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def utc(seconds):
    moment = datetime.datetime.fromtimestamp(seconds, datetime.timezone.utc)
    return moment.strftime("%Y-%m-%d %H:%M:%S UTC")


# ---------------------------------------------------------------- commit
def git(*words):
    result = subprocess.run(["git", *words], capture_output=True, text=True)
    if result.returncode != 0:
        return None
    return result.stdout


def commit_state():
    head = git("rev-parse", "HEAD")
    if head is None:
        return "unknown (not a git checkout)"
    status = git("status", "--porcelain")
    if status is None:
        return f"{head.strip()}, state of the tree unknown"
    changes = [line for line in status.splitlines() if line.strip()]
    untracked = sum(1 for line in changes if line.startswith("??"))
    modified = len(changes) - untracked
    if not changes:
        return f"{head.strip()}, clean"
    return f"{head.strip()}, dirty ({modified} changed, {untracked} untracked)"


# ---------------------------------------------------------------- sign-off runs
def signoff_run(folder, level):
    """Verdict line of one level's sign-off report, or None and the reason."""
    report = folder / level / "report.json"
    if not report.is_file():
        return None, f"not checked: no {report}"
    try:
        data = json.loads(report.read_text())
        verdict = f"SIGNOFF {data['verdict']}"
        version = data["version"]
    except (ValueError, KeyError) as error:
        return None, f"not checked: {report} cannot be read ({error})"
    kind = "release run" if data.get("release") else "not a release run"
    skipped = data.get("not_run") or []
    if skipped:
        kind += f", not run: {', '.join(skipped)}"
    line = f"{verdict}, signoff {version}, report written {utc(report.stat().st_mtime)} ({kind})"
    return data, line


def summary_commit(folder):
    summary = folder / "summary.txt"
    if not summary.is_file():
        return None
    for line in summary.read_text().splitlines():
        if line.startswith("commit "):
            return f"{line.split()[1]} ({summary}, written {utc(summary.stat().st_mtime)})"
    return None


# ---------------------------------------------------------------- main
def main():
    parser = argparse.ArgumentParser(description="Write the manifest of the hand-off views.")
    parser.add_argument("handoff", type=Path)
    parser.add_argument("--levels", nargs="+", required=True)
    parser.add_argument("--signoff", type=Path, required=True)
    parser.add_argument("--out", type=Path)
    arguments = parser.parse_args()
    out = arguments.out or arguments.handoff / "MANIFEST"

    # A manifest left from an earlier call must not outlive a failed one.
    if out.exists():
        out.unlink()

    failures = []
    rows = []
    runs = {}
    for level in arguments.levels:
        folder = arguments.handoff / level
        expected = [folder / f"{level}{suffix}" for suffix in SOURCES]
        for path in expected:
            if not path.is_file():
                failures.append(f"{path} is missing")
            elif path.stat().st_size == 0:
                failures.append(f"{path} is empty")
            else:
                rows.append((level, path))
        if folder.is_dir():
            for path in sorted(folder.iterdir()):
                if path not in expected:
                    rows.append((level, path))
        runs[level] = signoff_run(arguments.signoff, level)

    if failures:
        for failure in failures:
            print(f"FAIL  {failure}")
        print(f"handoff_manifest: FAIL, {len(failures)} views missing or empty, no manifest written")
        return 1

    # Compared with what each sign-off run read, by the view's build path
    table = []
    differing = 0
    for level, path in rows:
        digest = file_sum(path)
        suffix = path.name[len(level):] if path.name.startswith(level) else None
        source = SOURCES.get(suffix, "").format(level=level)
        notes = []
        for run, (data, _) in runs.items():
            read = data.get("inputs", {}).get(source) if data else None
            if read == digest:
                notes.append(f"same as read by {run}")
            elif read:
                notes.append(f"DIFFERS from the file read by {run}")
                differing += 1
        if suffix not in SOURCES:
            notes.append("not an expected view")
        elif not notes:
            notes.append("not read by sign-off")
        table.append((str(path.relative_to(arguments.handoff)), path.stat().st_size, digest,
                      ", ".join(notes)))

    # Write
    width = max(len(row[0]) for row in table)
    lines = [
        "# " + "=" * 76,
        "# MANIFEST : hand-off views of the DDC tile and top",
        "# " + "=" * 76,
        f"# Generated by {GENERATOR} (make handoff). Not committed.",
        f"# Written {utc(datetime.datetime.now().timestamp())}.",
        "",
        f"commit          {commit_state()}",
    ]
    run_commit = summary_commit(arguments.signoff)
    lines.append(f"sign-off commit {run_commit or 'unknown (no summary of make signoff)'}")
    for level in arguments.levels:
        lines.append(f"{level + ' run':<16}{runs[level][1]}")
    lines += ["", f"{'file':<{width}}  {'bytes':>10}  {'sha256':<64}  sign-off"]
    for name, size, digest, note in table:
        lines.append(f"{name:<{width}}  {size:>10}  {digest}  {note}")
    out.write_text("\n".join(lines) + "\n")

    print("\n".join(lines[6:6 + 2 + len(arguments.levels)]))
    if differing:
        print(f"note: {differing} views differ from the files that the sign-off runs read")
    print(f"handoff_manifest: PASS, {len(table)} files in {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
