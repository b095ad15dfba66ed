#!/usr/bin/env python3
# ============================================================================
# handoff_manifest.py : manifest of the hand-off views
# ============================================================================
import argparse
import datetime
import hashlib
import json
import os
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
    ".spef":      "build/{level}/extraction/parasitics/SS.spef",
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
    status = git("status", "--porcelain", "--untracked-files=no")
    if status is None:
        return f"{head.strip()}, state of the tree unknown"
    changed = [line for line in status.splitlines() if line.strip()]
    if not changed:
        return f"{head.strip()}, clean"
    return f"{head.strip()}, dirty ({len(changed)} changed)"


def summary_lines(folder):
    """The commit and tree lines of a make signoff or make release summary."""
    summary = folder / "summary.txt"
    if not summary.is_file():
        return None
    found = {}
    for line in summary.read_text().splitlines():
        words = line.split(None, 1)
        if len(words) == 2 and words[0] in ("commit", "tree"):
            found[words[0]] = words[1].strip()
    if "commit" not in found:
        return None
    return f"{found['commit']}, {found.get('tree', 'state of the tree unknown')} " \
           f"({summary}, written {utc(summary.stat().st_mtime)})"


# ---------------------------------------------------------------- sign-off runs
def signoff_run(folder, level, label):
    """Report of one level's sign-off run, or None, and its line."""
    report = folder / level / "report.json"
    if not report.is_file():
        return None, f"none: no {report}"
    try:
        data = json.loads(report.read_text())
        verdict = f"SIGNOFF {data['verdict']}"
        version = data["version"]
    except (ValueError, KeyError) as error:
        return None, f"unreadable: {report} ({error})"
    kind = "release bars" if data.get("release") else "record bars"
    skipped = data.get("not_run") or []
    if skipped:
        kind += f", not run: {', '.join(skipped)}"
    data["label"] = label
    return data, f"{verdict}, signoff {version}, {kind}, report written {utc(report.stat().st_mtime)} ({report})"


# ---------------------------------------------------------------- view checks
def check_record(path):
    try:
        data = json.loads(path.read_text())
        inputs = {os.path.normpath(name): digest for name, digest in data["inputs"].items()}
        return {"name": data["check"], "verdict": data["verdict"], "inputs": inputs}, None
    except (OSError, ValueError, KeyError, AttributeError) as error:
        return None, f"{path} cannot be read ({error})"


# ---------------------------------------------------------------- main
def main():
    parser = argparse.ArgumentParser(description="Write the manifest of the hand-off views.")
    parser.add_argument("handoff", type=Path)
    parser.add_argument("--levels", nargs="+", required=True)
    parser.add_argument("--signoff", type=Path, required=True, help="folder of the record runs")
    parser.add_argument("--release", type=Path, help="folder of the release runs")
    parser.add_argument("--checks", type=Path, nargs="*", default=[], help="read.json of each view check")
    parser.add_argument("--out", type=Path)
    arguments = parser.parse_args()
    out = arguments.out or arguments.handoff / "MANIFEST"

    # A manifest left from an earlier call must not outlive a failed one.
    if out.exists():
        out.unlink()

    failures = []
    rows = []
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
                    failures.append(f"{path} is not an expected view")

    if failures:
        for failure in failures:
            print(f"FAIL  {failure}")
        print(f"handoff_manifest: FAIL, {len(failures)} views missing, empty or unexpected, no manifest written")
        return 1

    # Runs and checks
    runs = []
    run_lines = []
    for folder, kind in ((arguments.signoff, "sign-off run"), (arguments.release, "release run")):
        if folder is None:
            continue
        for level in arguments.levels:
            data, line = signoff_run(folder, level, f"{level} {kind}")
            run_lines.append(f"{level + ' ' + kind:<26}{line}")
            if data is None:
                failures.append(f"{level} {kind}: {line}")
                continue
            if data["verdict"] != "PASS":
                failures.append(f"{level} {kind}: SIGNOFF {data['verdict']}")
            if kind == "release run" and not data.get("release"):
                failures.append(f"{level} {kind}: the report was not made with the release bars")
            runs.append(data)

    checks = []
    for path in arguments.checks:
        record, error = check_record(path)
        if record is None:
            failures.append(error)
            continue
        if record["verdict"] != "PASS":
            failures.append(f"{record['name']}: {record['verdict']} ({path})")
        checks.append(record)

    # Each view against every run and check that read it
    table = []
    for level, path in rows:
        digest = file_sum(path)
        suffix = path.name[len(level):]
        source = SOURCES[suffix].format(level=level)
        notes = []
        for data in runs:
            read = data.get("inputs", {}).get(source)
            if read == digest:
                notes.append(f"read by {data['label']}")
            elif read:
                notes.append(f"DIFFERS from the file read by {data['label']}")
                failures.append(f"{path} differs from the file read by {data['label']} ({source})")
        for record in checks:
            read = record["inputs"].get(os.path.normpath(str(path)))
            if read == digest:
                notes.append(f"read by {record['name']}")
            elif read:
                notes.append(f"DIFFERS from the file read by {record['name']}")
                failures.append(f"{path} differs from the file read by {record['name']}")
        if not notes:
            notes.append("READ BY NO RUN OR CHECK")
            failures.append(f"{path} is read by no sign-off run and no view check")
        table.append((str(path.relative_to(arguments.handoff)), path.stat().st_size, digest,
                      ", ".join(notes)))

    # Write
    width = max(len(row[0]) for row in table)
    design = summary_lines(arguments.signoff)
    recorded = summary_lines(arguments.release) if arguments.release else None
    lines = [
        "# " + "=" * 76,
        "# MANIFEST : hand-off views of the DDC tile and top",
        "# " + "=" * 76,
        f"# Generated by {GENERATOR} (make signoff, make release). Not committed.",
        f"# Written {utc(datetime.datetime.now().timestamp())}.",
        "",
        f"{'checkout':<26}{commit_state()}",
        f"{'design commit':<26}{design or 'unknown (no summary of make signoff)'}",
    ]
    if arguments.release:
        lines.append(f"{'record commit':<26}{recorded or 'unknown (no summary of make release)'}")
        if design is None or recorded is None:
            failures.append("the design or record commit is unknown")
    lines += run_lines
    lines += [f"{'view check':<26}{check['name']} {check['verdict']}" for check in checks]
    lines += ["", f"{'file':<{width}}  {'bytes':>10}  {'sha256':<64}  read by"]
    for name, size, digest, note in table:
        lines.append(f"{name:<{width}}  {size:>10}  {digest}  {note}")
    lines += [""] + [f"FAIL  {failure}" for failure in failures]
    verdict = "FAIL" if failures else "PASS"
    lines.append(f"handoff_manifest: {verdict}, {len(table)} views, {len(failures)} failed")
    out.write_text("\n".join(lines) + "\n")

    print("\n".join(lines[6:-1]))
    print(f"handoff_manifest: {verdict}, {len(table)} views, {len(failures)} failed, manifest in {out}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
