#!/usr/bin/env bash
# checkout_state.sh record > FILE at the start of a run, checkout_state.sh describe FILE DATE at its end
set -u
export LC_ALL=C

# the commit, then each uncommitted file with the hash of its content
state() {
  git rev-parse --short HEAD 2>/dev/null || { echo unknown; return; }
  git status --porcelain --untracked-files=all | while IFS= read -r line; do
    file=${line:3}
    file=${file##* -> }
    printf '%s\t%s\n' "$file" "$(git hash-object -- "$file" 2>/dev/null || echo deleted)"
  done
}

names() {
  cut -f 1 | sort -u | awk 'NR > 1 { printf ", " } { printf "%s", $0 }'
}

describe() {
  local recorded=$1 date=$2
  local start end start_commit end_commit start_files end_files changed line details
  start=$(cat "$recorded" 2>/dev/null || echo unknown)
  end=$(state)
  start_commit=$(head -n 1 <<< "$start")
  end_commit=$(head -n 1 <<< "$end")
  start_files=$(tail -n +2 <<< "$start")
  end_files=$(tail -n +2 <<< "$end")

  line="make signoff, commit $start_commit"
  if [ "$start_commit" = unknown ] || [ "$end_commit" = unknown ]; then
    echo "$line, from $date"
    return
  fi
  [ "$end_commit" = "$start_commit" ] || line="$line ($end_commit at the end)"
  if [ -z "$start_files" ]; then
    line="$line, clean checkout"
  else
    line="$line with uncommitted changes at the start"
  fi
  echo "$line, from $date"

  # a file whose status or content differs between the start and the end was changed by the run
  changed=$(comm -3 <(sort <<< "$start_files") <(sort <<< "$end_files") | sed 's/^\t//' | grep -v '^$' | names)
  details=""
  [ -z "$start_files" ] || details="Uncommitted at the start: $(names <<< "$start_files")."
  [ -z "$changed" ] || details="${details:+$details }Changed or added by the run: $changed."
  [ -z "$details" ] || echo "$details"
}

case "${1:-}" in
  record) state ;;
  describe) describe "$2" "$3" ;;
  *) echo "usage: $0 record | describe FILE DATE" >&2; exit 2 ;;
esac
