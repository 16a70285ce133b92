#!/usr/bin/env bash
# Unit checks of qam_quad: lint, simulation, fault runs, synthesis and timing estimate
#
# Usage: run.sh [lint] [sim] [faults] [synth] [timing]   (all steps when none is given)
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${QUAD_BUILD:-$root/build/unit/quad}
seed=${SEED:-1}
steps=("$@")
if [ ${#steps[@]} -eq 0 ]; then
  steps=(lint sim faults synth timing)
fi

kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
cells=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
macro_lib=$kit/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib
models=(
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
)

own_units=(quad_control quad_symbol_fetch quad_rs_encoder quad_framer quad_trellis_mapper quad_symbol_fifo)
rtl=(
  "$root/rtl/quad/qam_quad.sv"
  "$root/rtl/quad/quad_control.sv"
  "$root/rtl/quad/quad_symbol_fetch.sv"
  "$root/rtl/quad/quad_channel_fifo.sv"
  "$root/rtl/quad/quad_rs_encoder.sv"
  "$root/rtl/quad/quad_gf128_scale.sv"
  "$root/rtl/quad/quad_framer.sv"
  "$root/rtl/quad/quad_trellis_mapper.sv"
  "$root/rtl/quad/quad_symbol_fifo.sv"
  "$root/rtl/quad/quad_interleaver.sv"
  "$root/rtl/quad/interleaver_sequencer.sv"
  "$root/rtl/quad/quad_interpolator.sv"
  "$root/rtl/quad/quad_sample_compressor.sv"
  "$root/rtl/quad/quad_sample_product.sv"
  "$root/rtl/quad/quad_sample_round.sv"
  "$root/rtl/quad/srrc_coeff_rom.sv"
  "$root/rtl/kit/ihp/clock_gate.sv"
  "$root/rtl/kit/ihp/sram_1024x64.sv"
)
bench="$here/tb_qam_quad.sv"
tests=(throughput paced drain rebuild reset frames random)
faults=(corrupt:throughput slow:throughput credit:paced nodrain:drain island:drain disturb:rebuild trailer:frames)
failures=0

mkdir -p "$build"
: > "$build/results.txt"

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

# The kit models are outside the project, so their own warnings are not ours
waiver="$build/kit_models.vlt"
printf '`verilator_config\nlint_off -file "%s/*"\n' "$kit" > "$waiver"

built=0
build_bench() {
  if [ $built -eq 1 ]; then
    return 0
  fi
  need verilator
  need python3
  python3 "$here/make_vectors.py" "$build/vectors"
  verilator --binary --timing --timescale 1ns/1ps -j 3 \
    -Wno-fatal -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
    --x-assign unique --x-initial unique -DFUNCTIONAL \
    -Mdir "$build/obj" --top-module tb_qam_quad -o tb_qam_quad \
    "$waiver" "${rtl[@]}" "${models[@]}" "$bench" > "$build/build.log" 2>&1
  built=1
}

# Runs one bench case and prints its verdict line, or nothing
run_case() {
  local name=$1
  local log=$2
  shift 2
  if timeout 600 "$build/obj/tb_qam_quad" +test="$name" +vectors="$build/vectors" \
      +seed="$seed" +verilator+rand+reset+2 +verilator+seed+"$seed" "$@" > "$log" 2>&1; then
    grep -E "^(PASS|FAIL) " "$log" | tail -1 || true
  fi
}

for step in "${steps[@]}"; do
  case "$step" in
    lint)
      need verilator
      if verilator --lint-only -Wall -Wno-SPECIFYIGN -Wno-TIMESCALEMOD -DFUNCTIONAL \
          --top-module qam_quad "$waiver" "${rtl[@]}" "${models[@]}" > "$build/lint.log" 2>&1; then
        record "PASS lint"
      else
        grep -E "^%" "$build/lint.log" | head -20
        record "FAIL lint"
      fi
      ;;

    sim)
      if ! build_bench; then
        tail -20 "$build/build.log"
        record "FAIL sim build"
        continue
      fi
      for name in "${tests[@]}"; do
        verdict=$(run_case "$name" "$build/$name.log")
        if [ "$verdict" = "PASS $name" ]; then
          grep "^FIGURE" "$build/$name.log" | sed 's/^/  /' || true
          record "PASS sim $name"
        else
          grep -m 5 "ERROR" "$build/$name.log" || tail -5 "$build/$name.log"
          record "FAIL sim $name"
        fi
      done
      ;;

    faults)
      # Every check of the bench must catch its injected fault
      if ! build_bench; then
        record "FAIL faults build"
        continue
      fi
      for entry in "${faults[@]}"; do
        fault=${entry%%:*}
        name=${entry##*:}
        verdict=$(run_case "$name" "$build/fault_$fault.log" +fault="$fault")
        case "$verdict" in
          "FAIL $name"*)
            grep -m 1 "ERROR" "$build/fault_$fault.log" | sed 's/^/  /' || true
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
      mkdir -p "$build/synth"
      for unit in "${own_units[@]}" quad_interleaver quad_interpolator qam_quad; do
        log="$build/synth/$unit.log"
        if yosys -q -l "$log" -p "
            read_liberty -lib $macro_lib
            read_liberty -lib $cells
            read_slang --top $unit ${rtl[*]}
            synth -top $unit -flatten
            dfflibmap -liberty $cells
            abc -liberty $cells
            opt_clean
            autoname
            stat -liberty $cells
            write_verilog -noattr $build/synth/$unit.v" > /dev/null 2>&1; then
          total=$(awk '/^ +[0-9]+ +[0-9.E+]+ +cells$/ {count = $1} END {print count + 0}' "$log")
          buffers=$(awk '/^ +[0-9]+ +[0-9.E+]+ +sg13g2_buf_/ {sum += $1} END {print sum + 0}' "$log")
          flops=$(awk '/^ +[0-9]+ +[0-9.E+]+ +sg13g2_dfrbp/ {sum += $1} END {print sum + 0}' "$log")
          printf '  %-20s %6d cells without buffers, %5d flip-flops\n' "$unit" $((total - buffers)) "$flops"
        else
          tail -10 "$log"
          record "FAIL synth $unit"
        fi
      done
      if [ -f "$build/synth/qam_quad.v" ]; then
        record "PASS synth"
      fi
      ;;

    timing)
      need openroad
      if [ ! -f "$build/synth/qam_quad.v" ]; then
        record "FAIL timing, no netlist (run the synth step first)"
        continue
      fi
      if NETLIST="$build/synth/qam_quad.v" timeout 900 openroad -no_init -exit "$here/timing.tcl" \
          > "$build/timing.log" 2>&1 && grep -q "^TIMING PASS" "$build/timing.log"; then
        grep "^FIGURE" "$build/timing.log" | sed 's/^/  /'
        record "PASS timing"
      else
        grep "^FIGURE\|^STAGE\|Error" "$build/timing.log" | sed 's/^/  /' || true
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
