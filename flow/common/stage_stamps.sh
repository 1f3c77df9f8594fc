#!/bin/bash
# ============================================================================
# stage_stamps.sh : redo a layout stage when its inputs' content changes
# ============================================================================
#
# stage_stamps.sh RESULTS_DIR CONFIG[,CONFIG] STAGE:SECTION:FILE,FILE ...
#
# Stages are given in flow order. A stage's stamp hashes its own files, the
# config sections whose titles SECTION matches (a regular expression such as
# "design|libraries") and the stamp of the stage before it.
# Where a stamp changes, that stage's database and every later one are removed,
# so the flow's date rules redo exactly those stages.

set -euo pipefail

results=$1
configs=${2//,/ }
shift 2
mkdir -p "$results/stamps"

section_of() {
  awk -v title="$1" '
    FNR == 1 { inside = 0 }
    /^# -+ / { inside = ($0 ~ ("-+ (" title ")$")); next }
    inside' $configs
}

previous=""
stale=0
for spec in "$@"; do
  stage=${spec%%:*}
  rest=${spec#*:}
  section=${rest%%:*}
  files=${rest#*:}

  stamp=$( {
    echo "$previous"
    [ -n "$section" ] && section_of "$section"
    for file in ${files//,/ }; do
      [ -n "$file" ] && sha256sum < "$file"
    done
  } | sha256sum | cut -c1-64 )

  if [ "$stale" = 1 ] || ! cmp -s <(echo "$stamp") "$results/stamps/$stage"; then
    stale=1
    rm -f "$results/$stage".odb "$results/$stage".sdc
    echo "$stamp" > "$results/stamps/$stage"
  fi
  previous=$stamp
done
