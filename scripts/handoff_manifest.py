"""Manifest of the hand-off folder"""

import csv
import hashlib
import re
import subprocess
import sys
from pathlib import Path

# View, corner or mode, and the stage that made it, by file name
# LEVEL stands for the folder's name, which is the level's.
RULES = [
    (r"LEVEL\.gds", "layout", "", "", "finish (GDS merge)"),
    (r"LEVEL\.lef", "abstract", "", "", "abstract"),
    (r"LEVEL_(slow|typ|fast)\.lib", "timing view", "{0}", "", "abstract"),
    (r"LEVEL\.v", "netlist", "", "", "finish"),
    (r"LEVEL\.(slow|typ|fast)\.spef", "parasitics", "{0}", "", "finish"),
    (r"LEVEL\.(func|shift)\.sdc", "constraints", "", "{0}", "sdc"),
    (r"LEVEL\.spares\.txt", "spare cells", "", "", "finish"),
]
FLAT_RULES = [
    (r"budgets\.txt", "budget table", "slow, fast", "func, shift", "budgets"),
    (r"(func|shift)_(slow|fast)/[^/]+", "flat timing", "{1}", "{0}", "flat"),
]


def commit():
    head = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
    changes = subprocess.run(["git", "status", "--porcelain"], capture_output=True, text=True, check=True).stdout
    return head + ("-dirty" if changes.strip() else "")


def classify(relative):
    parts = relative.split("/", 1)
    if parts[0] == "flat":
        rules, name = FLAT_RULES, parts[1] if len(parts) > 1 else ""
    else:
        rules = [(pattern.replace("LEVEL", re.escape(parts[0])), *rest) for pattern, *rest in RULES]
        name = parts[1] if len(parts) > 1 else ""
    for pattern, view, corner, mode, stage in rules:
        match = re.fullmatch(pattern, name)
        if match:
            return view, corner.format(*match.groups()), mode.format(*match.groups()), stage
    return None


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    folder = Path(sys.argv[1])
    changes = dict(argument.split("=", 1) for argument in sys.argv[2:])
    revision = commit()
    rows = []
    unknown = []
    for path in sorted(p for p in folder.rglob("*") if p.is_file()):
        relative = path.relative_to(folder).as_posix()
        if relative.startswith("manifest.csv"):
            continue
        found = classify(relative)
        if found is None:
            unknown.append(relative)
            continue
        change = changes.get(relative.split("/", 1)[0], "")
        rows.append([relative, *found, change, path.stat().st_size, sha256(path), revision])
    if unknown or not rows:
        for relative in unknown:
            print(f"manifest: FAIL no rule names {relative}", file=sys.stderr)
        if not rows:
            print(f"manifest: FAIL {folder} holds no file", file=sys.stderr)
        return 1
    writer = csv.writer(sys.stdout, lineterminator="\n")
    writer.writerow(["file", "view", "corner", "mode", "stage", "change", "bytes", "sha256", "commit"])
    writer.writerows(rows)
    return 0


if __name__ == "__main__":
    sys.exit(main())
