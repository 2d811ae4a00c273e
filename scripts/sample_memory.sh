#!/usr/bin/env bash
# ============================================================================
# sample_memory.sh
# Resident memory of KLayout rule groups over a run
# ============================================================================

# Usage: sample_memory.sh LOG [SECONDS]
# Appends one line per running KLayout process every SECONDS (30):
# time, pid, resident MB, elapsed s and the rule file it runs.

set -euo pipefail
log=$1
period=${2:-30}

while true; do
  now=$(date +%FT%T)
  ps -eo pid=,rss=,etimes=,args= | awk -v now="$now" '
    $4 ~ /klayout(\.bin)?$/ && / -r / {
      deck = "?"
      for (i = 1; i <= NF; i++) if ($i == "-r") deck = $(i + 1)
      sub(".*/", "", deck)
      printf "%s %s %.0f %s %s\n", now, $1, $2 / 1024, $3, deck
    }' >> "$log"
  sleep "$period"
done
