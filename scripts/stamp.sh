#!/bin/bash
# Content stamp of a build step
#
# Usage: scripts/stamp.sh [--dry-run] STAMP SETTINGS FILE...
# Writes the sha256 of each file and a line of settings, and replaces STAMP
# only when that differs from what it holds, so that the stamp's date moves
# with a change of content alone. Says which files or settings changed.
# Under make -n, --dry-run lists a file that is not built yet as missing
# and writes nothing: it says which stamps would change, but make then lists
# the steps after them only where their outputs are missing.
set -euo pipefail
dry_run=0
if [ "$1" = --dry-run ]; then
    dry_run=1
    shift
fi
stamp=$1
settings=$2
shift 2
mkdir -p "$(dirname "$stamp")"
new=$stamp.$$
trap 'rm -f "$new"' EXIT
{
    if [ $dry_run = 1 ]; then
        for file in "$@"; do
            if [ -e "$file" ]; then sha256sum -- "$file"; else echo "missing  $file"; fi
        done
    else
        sha256sum -- "$@"
    fi
    echo "settings: $settings"
} > "$new"
if cmp -s "$new" "$stamp"; then
    exit 0
fi
verb=changed
[ $dry_run = 1 ] && verb="would change"
if [ -f "$stamp" ]; then
    changed=$(awk 'NR == FNR { seen[$0] = 1; next } !seen[$0] { print ($1 == "settings:") ? "settings" : $2 }' \
        "$stamp" "$new" | head -4 | tr '\n' ' ')
    echo "stamp: $stamp $verb: $changed"
else
    echo "stamp: $stamp ${verb/changed/written}"
fi
[ $dry_run = 1 ] && exit 0
mv "$new" "$stamp"
trap - EXIT
