#!/bin/bash
# Runs one flow command and appends its level, stage, wall time and peak memory to build/stage_times.txt.
# The stage is the --label given, or the name of the log that an OpenROAD command writes.
set -uo pipefail
label=
if [ "${1:-}" = "--label" ]; then
  label=$2
  shift 2
fi
if [ -z "$label" ]; then
  previous=
  for argument in "$@"; do
    if [ "$previous" = "-log" ]; then
      level=$(basename "$(dirname "$(dirname "$argument")")")
      label="$level $(basename "$argument" .log)"
    fi
    previous=$argument
  done
fi
if [ -z "$label" ]; then
  echo "timed.sh: no --label and no -log in: $*" >&2
  exit 2
fi
times=${STAGE_TIMES:-build/stage_times.txt}
mkdir -p "$(dirname "$times")"
/usr/bin/time -a -o "$times" -f "$label %e s %M kB exit %x" "$@"
