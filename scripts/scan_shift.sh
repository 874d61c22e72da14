#!/usr/bin/env bash
# Scan shift simulation of the final netlist through every chain, in Icarus
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
results=$root/build/flow/results
netlist_name=6_1_final.v
# --fault FILE applies a sed script from tests/cases to the netlist copy,
# and the run must then fail. --results DIR reads the netlist and chain
# files from another folder, and --netlist names the netlist there.
fault=
while [[ $# -gt 0 ]]; do
  case $1 in
    --fault)
      fault=$(realpath "$2")
      shift 2
      ;;
    --results)
      results=$(realpath "$2")
      shift 2
      ;;
    --netlist)
      netlist_name=$2
      shift 2
      ;;
    *)
      echo "usage: scripts/scan_shift.sh [--fault SED_FILE] [--results DIR] [--netlist FILE_IN_DIR]" >&2
      exit 1
      ;;
  esac
done

# A fault run has a folder of its own, so it leaves the last clean run alone
out=$root/build/scan
if [[ -n $fault ]]; then
  out=$out/fault_$(basename "$fault" .sed)
fi
mkdir -p "$out"
logs=${out#"$root"/}
cd "$root"
start=$(date +%s)

fail() {
  echo "scan-shift: FAIL, $1, $(( $(date +%s) - start )) s"
  exit 1
}
trap 'fail "script error at line $LINENO"' ERR

# Inputs
netlist=$results/$netlist_name
[[ -f $netlist ]] || fail "no netlist $netlist"
chain_files=()
for chain in $(seq 0 15); do
  [[ -f $results/scan_chain_$chain.txt ]] || fail "no chain file $results/scan_chain_$chain.txt"
  chain_files+=("$results/scan_chain_$chain.txt")
done
[[ -n ${FLOW_HOME:-} ]] || fail "FLOW_HOME not set"
kit=$FLOW_HOME/platforms/asap7/verilog/stdcell
kit_files=("$kit"/asap7sc7p5t_{SIMPLE,INVBUF,AO,OA}_RVT_TT_201020.v "$kit"/asap7sc7p5t_SEQ_RVT_TT_220101.v)
for file in "${kit_files[@]}"; do
  [[ -f $file ]] || fail "no cell models $file"
done

# Netlist copy. Filler, tap and decap cells have no ports, and leaving out
# their half a million instances saves most of the compile time.
awk '!/^ *(FILLER|TAPCELL|DECAP)[A-Za-z0-9]*_ASAP7_75t_[RL] [^ ]+ \(\);$/' "$netlist" > "$out/dls_top.v"
if [[ -n $fault ]]; then
  [[ -f $fault ]] || fail "no fault file $fault"
  sed -f "$fault" "$out/dls_top.v" > "$out/dls_top_fault.v" || fail "sed cannot apply $fault"
  if cmp -s "$out/dls_top.v" "$out/dls_top_fault.v"; then
    fail "$(basename "$fault") changes nothing in the netlist"
  fi
  mv "$out/dls_top_fault.v" "$out/dls_top.v"
fi

# Chain tables and held-value probes for the testbench. Every flop in the
# chain files must be a scan flop of the netlist, on one chain only, and
# every scan flop must be on a chain.
if ! awk -v svh="$out/scan_chains.svh" '
  function problem(text) {
    problems++
    if (problems <= 10) print "scan-shift: " text
  }

  FNR == 1 {
    file++
    chain = file - 2
  }

  file == 1 {
    if ($1 ~ /^SDF[A-Za-z0-9]*_ASAP7_75t_[RL]$/) {
      name = $2
      sub(/^\\/, "", name)
      scan_flop[name] = 1
      scan_flops++
    }
    next
  }

  FNR == 1 {
    split($0, word, /[ ,]+/)
    if (word[3] != chain || word[9] != "scan_in[" chain "]" || word[11] != "scan_out[" chain "]") {
      problem("chain " chain ": header names another chain")
    }
    if (word[5] != "core_clk" && word[5] != "fab_clk") {
      problem("chain " chain ": unknown clock " word[5])
    }
    on_fab[chain] = word[5] == "fab_clk"
    length_of[chain] = word[6] + 0
    count[chain] = 0
    next
  }

  FNR == 2 {
    if ($2 != "scan_out[" chain "]" || ($NF != "yes" && $NF != "no")) {
      problem("chain " chain ": no inversion flag")
    }
    inverted[chain] = $NF == "yes"
    next
  }

  /^#/ {
    next
  }

  {
    if ($1 != count[chain] || ($3 != "+" && $3 != "-")) {
      problem("chain " chain ": bad line " FNR)
    }
    if (!($2 in scan_flop)) {
      problem("chain " chain ": " $2 " is no scan flop of the netlist")
    } else if ($2 in placed) {
      problem("chain " chain ": " $2 " also on chain " placed[$2])
    } else {
      placed[$2] = chain
    }
    reference = $2 ~ /^[A-Za-z_][A-Za-z0-9_$]*$/ ? $2 : "\\" $2 " "
    probe[++probes] = sprintf("    check_held(%d, %d, dut.%s.QN, 1%sb%d);", chain, $1, reference, "\047", $3 == "-")
    count[chain]++
  }

  END {
    total = 0
    longest = 0
    for (chain = 0; chain < 16; chain++) {
      if (count[chain] != length_of[chain] || count[chain] == 0) {
        problem("chain " chain ": header says " length_of[chain] " flops, file lists " count[chain])
      }
      total += count[chain]
      if (count[chain] > longest) longest = count[chain]
    }
    if (total != scan_flops) {
      problem("chain files list " total " flops, netlist has " scan_flops " scan flops")
    }
    if (problems > 0) exit 1

    inverted_bits = ""
    fab_bits = ""
    lengths = ""
    for (chain = 15; chain >= 0; chain--) {
      inverted_bits = inverted_bits (inverted[chain] ? "1" : "0")
      fab_bits = fab_bits (on_fab[chain] ? "1" : "0")
    }
    for (chain = 0; chain < 16; chain++) {
      lengths = lengths (chain ? ", " : "") count[chain]
    }
    print "localparam int CHAINS = 16;" > svh
    print "localparam int CYCLES = " 2 * longest + 64 ";" > svh
    print "localparam bit [CHAINS-1:0] CHAIN_INVERTED = 16" "\047" "b" inverted_bits ";" > svh
    print "localparam bit [CHAINS-1:0] CHAIN_ON_FAB = 16" "\047" "b" fab_bits ";" > svh
    print "int chain_length [CHAINS] = " "\047" "{" lengths "};" > svh
    print "" > svh
    print "task automatic check_held_values;" > svh
    for (line = 1; line <= probes; line++) print probe[line] > svh
    print "endtask" > svh
  }
' "$out/dls_top.v" "${chain_files[@]}"; then
  fail "chain files do not match the netlist"
fi

# Cell models for the cells in the netlist, taken from the kit's RVT files.
# LVT cells have the same functions, so their models are RVT copies under
# the _L name. Flop outputs get 50 ps of delay, because the clock tree has
# no delay here and a flop clocked a few buffers later can otherwise take
# the new value of the flop before it.
if ! awk -v models="$out/cells.v" '
  BEGIN {
    print "`timescale 1ns/10ps" > models
  }

  FNR == 1 {
    file++
  }

  file == 1 {
    if ($1 ~ /_ASAP7_75t_[RL]$/) used[$1] = 1
    next
  }

  /^primitive / {
    name = $2
    block = ""
    in_primitive = 1
  }

  in_primitive {
    block = block $0 "\n"
    if ($1 == "endprimitive") {
      in_primitive = 0
      if (!(name in primitive)) {
        primitive[name] = 1
        printf "%s\n", block > models
      }
    }
    next
  }

  /^module / {
    name = $2
    block = ""
    in_module = 1
  }

  in_module {
    block = block $0 "\n"
    if ($1 == "endmodule") {
      in_module = 0
      if (block ~ /altos_dff/) {
        gsub(/\tbuf \(/, "\tbuf #(0.05) (", block)
      }
      lvt = name
      sub(/_R$/, "_L", lvt)
      if (name in used) {
        printf "%s\n", block > models
        modelled[name] = 1
      }
      if (lvt != name && (lvt in used)) {
        copy = block
        sub("module " name " ", "module " lvt " ", copy)
        printf "%s\n", copy > models
        modelled[lvt] = 1
      }
    }
  }

  END {
    for (name in used) {
      if (!(name in modelled)) {
        print "scan-shift: no model for " name
        missing++
      }
    }
    exit missing > 0
  }
' <(awk '{ print $1 }' "$out/dls_top.v" | sort -u) "${kit_files[@]}"; then
  fail "cells without a model"
fi

# Compile. The SRAM macros take the four-state models of tb/fourstate.
if ! timeout 600 iverilog -g2012 -s scan_shift_tb -I "$out" -o "$out/scan_shift.vvp" \
    tb/scan/scan_shift_tb.sv tb/fourstate/sram_model.sv tb/fourstate/fakeram_*.sv \
    "$out/dls_top.v" "$out/cells.v" > "$out/compile.log" 2>&1; then
  grep -v -i warning "$out/compile.log" | head -10 || true
  fail "Icarus compile error ($logs/compile.log)"
fi

# Shift
status=0
timeout 900 vvp -n "$out/scan_shift.vvp" > "$out/run.log" 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))
[[ $status -ne 124 ]] || fail "simulation timeout after 900 s ($logs/run.log)"

grep '^SCAN chain ' "$out/run.log" | sed 's/^SCAN /scan-shift: /' || true
chains=$(grep -c '^SCAN chain ' "$out/run.log" || true)
verdict=$(grep -m1 '^SCAN \(PASS\|FAIL\)' "$out/run.log" || true)

if [[ $status -eq 0 && $chains -eq 16 && $verdict =~ ^SCAN\ PASS\ 16\ chains\ ([0-9]+)\ flops ]]; then
  echo "scan-shift: PASS, 16 chains, ${BASH_REMATCH[1]} flops, $seconds s"
  exit 0
fi
if [[ $verdict =~ ^SCAN\ FAIL\ ([0-9]+)\ of ]]; then
  fail "${BASH_REMATCH[1]} of 16 chains broken ($logs/run.log)"
fi
fail "$chains of 16 chains reported, no verdict, simulation exit $status ($logs/run.log)"
