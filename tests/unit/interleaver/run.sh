#!/usr/bin/env bash
# Unit checks of quad_interleaver, every step unless some are named
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${INTERLEAVER_BUILD:-$root/build/unit/interleaver}
seed=${SEED:-1}
steps=("$@")
if [ ${#steps[@]} -eq 0 ]; then
  steps=(lint sim faults synth timing)
fi

rtl=(
  "$root/rtl/quad/quad_interleaver.sv"
  "$root/rtl/quad/interleaver_sequencer.sv"
  "$root/rtl/kit/ihp/sram_1024x64.sv"
)
model="$here/RM_IHPSG13_1P_1024x64_c2_bm_bist.sv"
bench="$here/interleaver_tb.sv"
tests=(full_rate random_skip rebuild_one reset_restart)
faults=(collision:full_rate corrupt:full_rate pointer:full_rate drop:full_rate clear:rebuild_one length:rebuild_one)
failures=0

mkdir -p "$build"

need() {
  if ! command -v "$1" >/dev/null; then
    echo "FAIL tool $1 not found"
    exit 1
  fi
}

record() {
  echo "$1"
  echo "$1" >> "$build/results.txt"
  case "$1" in
    FAIL*) failures=$((failures + 1)) ;;
  esac
}

: > "$build/results.txt"

built=0
build_bench() {
  if [ $built -eq 1 ]; then
    return
  fi
  need verilator
  verilator --binary --timing --timescale 1ns/1ps -j 2 \
    --x-assign unique --x-initial unique \
    -Mdir "$build/obj" --top-module interleaver_tb -o interleaver_tb \
    "${rtl[@]}" "$model" "$bench" > "$build/build.log" 2>&1
  built=1
}

# Runs one bench case and prints its last verdict line, or nothing
run_case() {
  local name=$1
  local log=$2
  shift 2
  if timeout 300 "$build/obj/interleaver_tb" +test="$name" +seed="$seed" \
      +verilator+rand+reset+2 +verilator+seed+"$seed" "$@" > "$log" 2>&1; then
    grep -E "^(PASS|FAIL) " "$log" | tail -1 || true
  fi
}

for step in "${steps[@]}"; do
  case "$step" in
    lint)
      need verilator
      if verilator --lint-only -Wall --top-module quad_interleaver "${rtl[@]}" "$model" \
          > "$build/lint.log" 2>&1; then
        record "PASS lint"
      else
        cat "$build/lint.log"
        record "FAIL lint"
      fi
      ;;

    sim)
      build_bench
      for name in "${tests[@]}"; do
        verdict=$(run_case "$name" "$build/$name.log")
        if [ "$verdict" = "PASS $name" ]; then
          grep "^SUMMARY" "$build/$name.log" | sed 's/^/  /'
          record "PASS sim $name"
        else
          grep -m 5 "ERROR" "$build/$name.log" || tail -5 "$build/$name.log"
          record "FAIL sim $name"
        fi
      done
      ;;

    faults)
      # Every check of the bench must catch its injected fault
      build_bench
      for entry in "${faults[@]}"; do
        fault=${entry%%:*}
        name=${entry##*:}
        verdict=$(run_case "$name" "$build/fault_$fault.log" +fault="$fault")
        case "$verdict" in
          "FAIL $name"*)
            grep -m 1 "ERROR" "$build/fault_$fault.log" | sed 's/^/  /'
            record "PASS fault $fault caught"
            ;;
          *)
            record "FAIL fault $fault not caught"
            ;;
        esac
      done
      ;;

    synth)
      need yosys
      kit=$PDK_ROOT/ihp-sg13g2/libs.ref
      cells=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
      macro=$kit/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib
      if yosys -q -l "$build/synth.log" -p "
          read_liberty -lib $macro
          read_slang ${rtl[*]}
          synth -top quad_interleaver -flatten
          dfflibmap -liberty $cells
          abc -liberty $cells
          opt_clean
          stat -liberty $cells
          write_verilog -noattr $build/quad_interleaver.v" > /dev/null 2>&1; then
        count=$(grep -E "^ +[0-9]+ +[0-9.E+]+ +cells$" "$build/synth.log" | tail -1 | awk '{print $1}')
        flops=$(grep -E "sg13g2_dfrbpq_1$" "$build/synth.log" | tail -1 | awk '{print $1}')
        echo "  cells $count (4 of them banks), flip-flops $flops"
        record "PASS synth"
      else
        tail -20 "$build/synth.log"
        record "FAIL synth"
      fi
      ;;

    timing)
      need openroad
      if [ ! -f "$build/quad_interleaver.v" ]; then
        record "FAIL timing, no netlist (run the synth step first)"
        continue
      fi
      if NETLIST="$build/quad_interleaver.v" timeout 600 openroad -no_init -exit "$here/timing.tcl" \
          > "$build/timing.log" 2>&1 && grep -q "^TIMING PASS" "$build/timing.log"; then
        grep "^FIGURE" "$build/timing.log" | sed 's/^/  /'
        record "PASS timing"
      else
        grep "^FIGURE\|Error" "$build/timing.log" | sed 's/^/  /' || true
        record "FAIL timing"
      fi
      ;;

    *)
      record "FAIL unknown step $step"
      ;;
  esac
done

if [ $failures -ne 0 ]; then
  echo "$failures step(s) failed"
  exit 1
fi
echo "all steps passed"
