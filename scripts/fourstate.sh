#!/usr/bin/env bash
# Four-state simulation of dls_top in Icarus Verilog. Extra arguments go to
# the simulation as plusargs, for example +fault=no_fab_reset or +vcd=FILE.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=$root/build/fourstate
mkdir -p "$out"
cd "$root"

# FOURSTATE_SOURCES names another folder with rtl/ and tb/, such as the
# patched copy of an ECO
folder=${FOURSTATE_SOURCES:-.}
[[ -f $folder/rtl/dls_pkg.sv ]] || { echo "fourstate: FAIL, no $folder/rtl/dls_pkg.sv"; exit 1; }

# The package is compiled first. The kit's macro and clock-gate models do
# not compile in Icarus, so the testbench brings four-state models of them.
sources=("$folder/rtl/dls_pkg.sv")
for file in "$folder"/rtl/*.sv "$folder"/tb/fourstate/*.sv; do
  if [[ $file != "$folder/rtl/dls_pkg.sv" ]]; then
    sources+=("$file")
  fi
done

start=$(date +%s)

# Icarus cannot compile concurrent assertions. -gsupported-assertions keeps
# the immediate ones, which report as ERROR lines, and skips the rest.
if ! iverilog -g2012 -gsupported-assertions -s dls_fourstate_tb -o "$out/dls_fourstate.vvp" \
    "${sources[@]}" > "$out/compile.log" 2>&1; then
  grep -v -e 'sorry: constant selects' -e 'cannot be synthesized' "$out/compile.log" | head -20
  echo "fourstate: FAIL, Icarus compile error (build/fourstate/compile.log)"
  exit 1
fi

status=0
timeout 600 vvp -n "$out/dls_fourstate.vvp" "$@" > "$out/run.log" 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))

summary=$(grep -m1 '^FOURSTATE \(PASS\|FAIL\)' "$out/run.log" || true)
assertions=$(grep -c '^ERROR:' "$out/run.log" || true)

if [[ $status -eq 0 && $summary == "FOURSTATE PASS"* && $assertions -eq 0 ]]; then
  echo "fourstate: PASS, ${summary#FOURSTATE PASS: }, ${seconds} s"
  exit 0
fi

grep -m10 '^FOURSTATE error' "$out/run.log" || true
grep '^ERROR:' "$out/run.log" | sort | uniq -c | sort -rn | head -5 || true
echo "fourstate: FAIL, ${summary:-no verdict from the simulation (exit $status)}, $assertions RTL assertion failures, ${seconds} s (build/fourstate/run.log)"
exit 1
