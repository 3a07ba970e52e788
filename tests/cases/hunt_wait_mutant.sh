#!/bin/bash
# ===========================================================================
# hunt_wait_mutant.sh -- skew run stops against a hunt wait that never counts
# ===========================================================================

set -u
cd "$(dirname "$0")/../.."

out=${1:-build/hunt_wait_mutant}
rm -rf "$out"
mkdir -p "$out/rtl"

# ---------------------------------------------------------------- mutant
# The copy's hunt never counts the cycles that one lane waits for the
# other, so a wrong order is kept when the stream stops during the hunt.
cp rtl/*.sv "$out/rtl/"
sed -i 's/if (mode == MODE_HUNT && !settled && !a_valid && b_valid)/if (1'"'"'b0)/' "$out/rtl/beat_assembler.sv"
if cmp -s rtl/beat_assembler.sv "$out/rtl/beat_assembler.sv"; then
  echo "FAIL: the mutation matched nothing in rtl/beat_assembler.sv"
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
# The stops of the skew run at -1.28 ns, cut packets of 70 to 90 words.
# The RTL must pass and the mutant must lose a packet behind a stop.
status=0
for design in original mutant; do
  timeout 120 "$out/$design/bench" +verilator+seed+1 +test=skew +skew_stop +stop_ns=-1.28 \
    +tail_first=70 +tail_last=90 +period_ns=0.9412 > "$out/$design.log" 2>&1
  last=$(grep -v '^- ' "$out/$design.log" | tail -n 1)
  if [ $design = original ] && [ "$last" != "BENCH PASS" ]; then
    echo "FAIL: the stops at -1.28 ns fail on the RTL, see $out/$design.log"
    status=1
  elif [ $design = mutant ] && { [ "$last" != "BENCH FAIL" ] ||
                                 ! grep -q "stop after a restart at skew -1.28 ns" "$out/$design.log"; }; then
    echo "FAIL: the hunt wait mutant was not caught, see $out/$design.log"
    status=1
  else
    echo "pass: $design gives $last"
  fi
done
exit $status
