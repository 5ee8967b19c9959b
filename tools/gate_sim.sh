#!/usr/bin/env bash
# Gate-level workload run in Poppy

set -u
top=$1
file_list=$2
work_dir=$3
shift 3

# Write activity from FROM_PS and stop the run at TO_PS when a window is given
window=()
if [ "${1:-}" = "--window" ]; then
  saif=$2
  scope=${3//\//.}
  from_ps=$4
  to_ps=$5
  window=(--activity "$saif" --activity-scope "$scope" --activity-from "$from_ps" -timeout "$to_ps")
  shift 5
fi
[ "${1:-}" = "--" ] && shift

# Run with 1 ps ticks, so that the window times are in ps
mkdir -p "$work_dir"
status_file=$work_dir/status.txt
rm -f "$status_file"
poppy sim -f "$file_list" --top "$top" --timescale 1ns/1ps -nospecify --threads "${SIM_THREADS:-2}" \
  --seed 1 --cache "$work_dir/cache" --status "$status_file" --status-ended "${window[@]}" "$@"
code=$?
[ ${#window[@]} -eq 0 ] && exit $code

# A window run exits 1 at its time-out, so it passes only when the time-out was what ended it.
how=$(sed -n '2s/ .*//p' "$status_file" 2>/dev/null)
when=$(sed -n '2s/.* //p' "$status_file" 2>/dev/null)
echo "gate_sim: run ended by ${how:-nothing} at ${when:-?} ps, exit $code"
if [ "$how" != timeout ] || [ "$when" -gt "$to_ps" ]; then
  echo "gate_sim: the window run did not stop at its end, $to_ps ps"
  exit 1
fi
