#!/usr/bin/env bash
# ============================================================================
# patched_rtl.sh
# RTL file with a bad case's patch applied
# ============================================================================

set -euo pipefail

if [ $# -ne 2 ]; then
    echo "Usage: scripts/patched_rtl.sh CASE.patch OUTPUT_FOLDER" >&2
    exit 2
fi
case_patch=$1
target=$(sed -n 's|^+++ b/||p' "$case_patch" | head -1)
if [ ! -f "$target" ]; then
    echo "PATCH FAIL $case_patch names no file of the tree ($target)" >&2
    exit 1
fi

# The copy keeps the file's own name, under a folder named after the case
# GNU patch refuses to write through a symbolic link, so the folder is
# resolved first
mkdir -p "$2"
out="$(realpath "$2")/$(basename "$case_patch" .patch)/$(basename "$target")"
mkdir -p "$(dirname "$out")"
if ! patch --quiet --force -o "$out" "$target" "$case_patch" >&2; then
    echo "PATCH FAIL $case_patch does not apply to $target" >&2
    exit 1
fi
echo "$out"
