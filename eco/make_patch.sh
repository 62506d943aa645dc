#!/usr/bin/env bash
# ============================================================================
# make_patch.sh
# Writes the late change patch from an edited copy
# ============================================================================

# Usage: eco/make_patch.sh edit | diff
#   edit  build/eco/edit becomes the committed tree with the patch applied
#   diff  eco/late_change.patch is written again from build/eco/edit

set -euo pipefail
cd "$(dirname "$0")/.."

paths="rtl model tb doc design.json"
work=build/eco
patch_file=eco/late_change.patch

# Frozen tree, as committed
rm -rf "$work/frozen"
mkdir -p "$work/frozen"
# shellcheck disable=SC2086
git archive HEAD $paths | tar -x -C "$work/frozen"

case "${1:-}" in
    edit)
        rm -rf "$work/edit"
        cp -a "$work/frozen" "$work/edit"
        patch -d "$work/edit" -p1 -F0 -s --no-backup-if-mismatch < "$patch_file"
        echo "edit the late revision in $work/edit, then run $0 diff"
        ;;
    diff)
        [ -d "$work/edit" ] || { echo "no $work/edit; run $0 edit first"; exit 1; }
        # Headers without dates, so the patch changes only with its content
        status=0
        (cd "$work" && diff -ruN -x __pycache__ frozen edit) > "$work/late_change.diff" || status=$?
        [ $status -le 1 ] || { echo "diff failed with status $status"; exit 1; }
        sed -e '/^diff -ruN/d' \
            -e 's|^--- frozen/\([^\t]*\).*|--- a/\1|' \
            -e 's|^+++ edit/\([^\t]*\).*|+++ b/\1|' \
            "$work/late_change.diff" > "$patch_file"
        grep '^+++ ' "$patch_file" | sed 's|^+++ b/||' | tr '\n' ' '
        echo
        echo "$(grep -c '^+[^+]' "$patch_file") lines added, $(grep -c '^-[^-]' "$patch_file") removed"
        ;;
    *)
        echo "usage: $0 edit | diff"
        exit 1
        ;;
esac
