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
# other, so a wrong order is kept while one lane pauses during the hunt.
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
# The stops of the skew run at both ends, cut packets of 70 to 140 words,
# with the leading lane paused for three cycles while the hunt may hold a
# wrong order. Every run must pass on the RTL. The mutant must fail at
# least one, with a lane overflow or a packet lost behind a stop.
status=0
caught=0
for stop in 2.56 -1.28; do
  for pause in 30 34 38 42; do
    for design in original mutant; do
      log="$out/$design.stop_$stop.pause_$pause.log"
      timeout 120 "$out/$design/bench" +verilator+seed+1 +test=skew +skew_stop +stop_ns=$stop \
        +stop_pause=$pause +tail_first=70 +tail_last=140 +period_ns=0.9412 > "$log" 2>&1
      last=$(grep -v '^- ' "$log" | tail -n 1)
      if [ $design = original ] && [ "$last" != "BENCH PASS" ]; then
        echo "FAIL: the stops at $stop ns with a pause at cycle $pause fail on the RTL, see $log"
        status=1
      elif [ $design = mutant ] && [ "$last" = "BENCH FAIL" ] &&
           grep -Eq "counter LANE[01]_OVERFLOWS|stop after a restart at skew $stop ns" "$log"; then
        caught=$((caught + 1))
      fi
      echo "$design, stops at $stop ns, pause at cycle $pause: $last"
    done
  done
done

if [ $caught -eq 0 ]; then
  echo "FAIL: the hunt wait mutant was not caught, see $out/mutant.*.log"
  status=1
else
  echo "pass: the mutant failed $caught of 8 runs"
fi
exit $status
