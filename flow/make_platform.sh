#!/usr/bin/env bash
# ============================================================================
# make_platform.sh
# Build-time copy of the ASAP7 platform without the withdrawn macro
# ============================================================================

set -euo pipefail

source_dir="${FLOW_HOME:?FLOW_HOME must point at the flow scripts}/platforms/asap7"
target_dir="$1"
withdrawn="fakeram_256x128"

rm -rf "$target_dir" "$target_dir.partial"
mkdir -p "$(dirname "$target_dir")"
cp -a "$source_dir" "$target_dir.partial"

# Withdrawn views
find "$target_dir.partial" -name "$withdrawn.*" -print -delete

# Nothing of the withdrawn shape may remain, by file name or by content
leftover=$(find "$target_dir.partial" -name "*$withdrawn*")
leftover+=$(grep -rlI --exclude-dir=gds "$withdrawn" "$target_dir.partial" || true)
if [ -n "$leftover" ]; then
    echo "make_platform: $withdrawn is still present in:" >&2
    echo "$leftover" >&2
    exit 1
fi

mv "$target_dir.partial" "$target_dir"
echo "make_platform: $target_dir holds the kit without $withdrawn"
