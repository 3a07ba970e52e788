#!/bin/bash
# ===========================================================================
# descriptor_index_mutant.sh -- ooo run against a short occupancy index
# ===========================================================================

set -u
cd "$(dirname "$0")/../.."

out=${1:-build/descriptor_index_mutant}
rm -rf "$out"
mkdir -p "$out/rtl"

# ---------------------------------------------------------------- mutant
# The copy looks up descriptor occupancy with PSN bit 7 left out of the
# index, so an arriving PSN with that bit set sees the entry 0x80 away.
cp rtl/*.sv "$out/rtl/"
sed -i 's/assign read_entry       = op_read.psn\[7:0\]/assign read_entry       = op_read.psn[6:0]/' "$out/rtl/sequence_unit.sv"
if cmp -s rtl/sequence_unit.sv "$out/rtl/sequence_unit.sv"; then
  echo "FAIL: the mutation matched nothing in rtl/sequence_unit.sv"
  exit 1
fi

# ---------------------------------------------------------------- build
rtl_files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
bench_files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')

for design in original mutant; do
  sources=$rtl_files
  if [ $design = mutant ]; then
    sources=$(echo "$rtl_files" | sed "s#rtl/#$out/rtl/#g")
  fi
  if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
         -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -j 2 \
         --top-module zlarin_tb -Itb -Imodel/reference --Mdir "$out/$design" -o bench \
         models/*.sv tests/unit/models/ICGx1_ASAP7_75t_R.sv $sources $bench_files \
         > "$out/$design.build.log" 2>&1; then
    echo "FAIL: $design bench did not build, see $out/$design.build.log"
    exit 1
  fi
done

# ---------------------------------------------------------------- runs
# The ooo run on three seeds. Every run must pass on the RTL, and every
# run of the mutant must fail.
status=0
for seed in 1 2 3; do
  for design in original mutant; do
    log="$out/$design.seed_$seed.log"
    timeout 300 "$out/$design/bench" +seed=$seed +test=ooo > "$log" 2>&1
    last=$(grep -v '^- ' "$log" | tail -n 1)
    echo "$design, seed $seed: $last"
    if [ $design = original ] && [ "$last" != "BENCH PASS" ]; then
      echo "FAIL: the ooo run fails on the RTL, see $log"
      status=1
    elif [ $design = mutant ] && [ "$last" != "BENCH FAIL" ]; then
      echo "FAIL: the mutant passed the ooo run, see $log"
      status=1
    fi
  done
done
exit $status
