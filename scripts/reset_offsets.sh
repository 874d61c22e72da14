#!/usr/bin/env bash
# Core reset offsets of the bench runs at one core clock period
# Usage: reset_offsets.sh [PERIOD_NS] [PLUSARGS ...]
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

period=${1:-1.0}
if ! [[ $period =~ ^[0-9]+(\.[0-9]+)?$ ]] || ! awk -v p="$period" 'BEGIN { exit !(p > 0) }'; then
  echo "reset_offsets: FAIL, period '$period' is not a positive number of nanoseconds" >&2
  exit 2
fi
shift $(( $# > 0 ? 1 : 0 ))

# runs
if [[ $# -gt 0 ]]; then
  runs=("$@")
else
  mapfile -t runs < <(jq -r '.bench.plusargs[]' design.json)
fi

out=$root/build/reset_offsets
logs=$out/period_$period
mkdir -p "$out" "$logs"

# sources
mapfile -t design < <(jq -r '.files[], .bench.files[]' design.json)
models=(tb/fourstate/ICGx1_ASAP7_75t_R.sv tb/fourstate/sram_model.sv tb/fourstate/fakeram_*.sv)

# build
# The kit's cell and macro models come from the four-state bench, which is
# the project's own; they compile in Verilator as they are.
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --x-initial unique --x-assign unique --build-jobs 3 \
    --top-module dls_tb -Mdir "$out/obj" -o reset_offsets \
    "${models[@]}" "${design[@]}" scripts/reset_offsets_monitor.sv > "$out/build.log" 2>&1; then
  grep -m10 '%Error' "$out/build.log" >&2 || true
  echo "reset_offsets: FAIL, build error (build/reset_offsets/build.log)" >&2
  exit 1
fi

# run
run_one() {
  local plusargs=$1
  local name
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
  # shellcheck disable=SC2086
  timeout 600 "$out/obj/reset_offsets" +verilator+seed+1 $plusargs "+period_ns=$period" \
    > "$logs/$name.log" 2>&1
  echo $? > "$logs/$name.rc"
}
export -f run_one
export out logs period

rm -f "$logs"/*.log "$logs"/*.rc
printf '%s\n' "${runs[@]}" | xargs -d '\n' -P 3 -I{} bash -c 'run_one "$1"' _ {}

# report
# A pulse without an offset falls half a cycle after its edge; the others
# carry the offset that the bench gave or drew.
status=0
sum_pulses=0
sum_other=0
sum_edge=0
sum_past=0
sum_longer=0
printf '%-24s %7s %7s %8s %10s %7s  %s\n' run pulses "offset" "on edge" "past edge" longer note
for plusargs in "${runs[@]}"; do
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
  log=$logs/$name.log
  rc=$(cat "$logs/$name.rc" 2>/dev/null || echo missing)
  total=$(grep -m1 '^reset_offsets total' "$log" || true)
  note=""
  if [[ $rc != 0 ]]; then
    note="run exit $rc"
  elif ! grep -q '^BENCH PASS$' "$log" || grep -q 'BENCH FAIL\|%Error' "$log"; then
    note="bench did not pass"
  elif [[ -z $total ]]; then
    note="no reset_offsets total"
  fi
  if [[ -n $note ]]; then
    status=1
    printf '%-24s %7s %7s %8s %10s %7s  %s (%s)\n' "$name" - - - - - "$note" "${log#"$root"/}"
    continue
  fi

  field() { echo "$total" | awk -v key="$1" '{ for (i = 1; i < NF; i++) if ($i == key) print $(i + 1) }'; }
  pulses=$(field pulses)
  other=$(( pulses - $(field half_cycle) ))
  edge=$(field on_edge)
  past=$(field past_edge)
  longer=$(field longer)
  late=$(field on_edge_late)
  long=$(field long)
  hooks=$(field hooks)
  overlaps=$(field overlaps)
  uneven=$(field uneven)
  note="on edge and 17 periods low $late, long pulses $long, hooked $hooks, overlapping $overlaps"
  if [[ $uneven != 0 ]]; then
    note="$note, $uneven pulses not a whole number of periods"
    status=1
  fi
  printf '%-24s %7d %7d %8d %10d %7d  %s\n' "$name" "$pulses" "$other" "$edge" "$past" "$longer" "$note"
  sum_pulses=$(( sum_pulses + pulses ))
  sum_other=$(( sum_other + other ))
  sum_edge=$(( sum_edge + edge ))
  sum_past=$(( sum_past + past ))
  sum_longer=$(( sum_longer + longer ))
done
printf '%-24s %7d %7d %8d %10d %7d  %s\n' "total at $period ns" "$sum_pulses" "$sum_other" "$sum_edge" "$sum_past" "$sum_longer" \
  "${#runs[@]} runs"

if [[ $status != 0 ]]; then
  echo "reset_offsets: FAIL, a run did not pass (logs in build/reset_offsets/period_$period)" >&2
  exit 1
fi
if [[ $sum_pulses == 0 ]]; then
  echo "reset_offsets: FAIL, no core reset pulse seen in ${#runs[@]} runs" >&2
  exit 1
fi
