#!/bin/bash
# ============================================================================
# keep_dates.sh : rewritten files keep their date if unchanged
# ============================================================================
#
# keep_dates.sh save LIST FILE ...
# keep_dates.sh restore LIST
#
# A step that always rewrites its outputs (views, abstracts, final DEF)
# would otherwise make the flow's date rules redo every later stage of the
# top, although the content is the same.

set -euo pipefail

action=$1
list=$2
shift 2

case $action in
  save)
    : > "$list"
    for file in "$@"; do
      if [ -f "$file" ]; then
        printf '%s %s %s\n' "$(sha256sum < "$file" | cut -d' ' -f1)" "$(stat -c %Y "$file")" "$file" >> "$list"
      fi
    done
    ;;
  restore)
    kept=0
    changed=0
    while read -r sum date file; do
      if [ -f "$file" ] && [ "$(sha256sum < "$file" | cut -d' ' -f1)" = "$sum" ]; then
        touch -d "@$date" "$file"
        kept=$((kept + 1))
      else
        changed=$((changed + 1))
      fi
    done < "$list"
    echo "keep_dates: $kept kept their date, $changed changed"
    ;;
  *)
    echo "keep_dates: unknown action $action" >&2
    exit 1
    ;;
esac
