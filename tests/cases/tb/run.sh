#!/bin/bash
# ====================================================================
# run.sh        Build and run the mc_chip smoke testbench
# ====================================================================
# Usage: run.sh [mini] [full] [mini-nch5] [full-nch5] [xing]   (all when no argument is given)

set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
rtl=$(cd "$here/../rtl" && pwd)
build=${MC_TB_BUILD:-$root/build/rtl/tb}
configs=${*:-mini full mini-nch5 full-nch5 xing}
jobs=${MC_TB_JOBS:-3}

total_passed=0
total_failed=0

finish() {
  echo "$total_passed passed, $total_failed failed"
  [ "$total_failed" -eq 0 ] && exit 0
  exit 1
}

declare -A builder

give_up() {
  echo "run.sh: $*" >&2
  for pid in "${builder[@]}"; do kill "$pid" 2> /dev/null; done
  wait
  total_failed=$((total_failed + 1))
  finish
}

# ----------------------------------------------------------------------
# Tools and kit models
# ----------------------------------------------------------------------
command -v verilator > /dev/null || give_up "verilator is not on PATH"
[ -n "${FLOW_HOME:-}" ] || give_up "FLOW_HOME is not set"
kit=$FLOW_HOME/platforms/asap7/verilog
mkdir -p "$build/models" || give_up "cannot create $build"

# The kit SRAM models OR the write data into the stored word, which no
# real SRAM does and which breaks every queue that reuses an entry.
# A copy with a plain write is made here, and nothing else is changed.
or_write='mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);'
plain_write='mem[addr_in] <= wd_in;'
models=""
kit_models=""
for macro in fakeram7_256x32 fakeram7_256x34 fakeram7_64x21; do
  source_model=$kit/$macro.v
  copy=$build/models/$macro.v
  [ -f "$source_model" ] || give_up "missing kit model $source_model"
  if grep -q "$or_write" "$source_model"; then
    sed "s/$or_write/$plain_write/" "$source_model" > "$copy"
  elif grep -qF "$plain_write" "$source_model"; then
    cp "$source_model" "$copy"
  else
    give_up "unrecognised write statement in $source_model"
  fi
  grep -qF "$plain_write" "$copy" || give_up "could not patch $copy"
  models="$models $copy"
  kit_models="$kit_models $source_model"
done

cells="$kit/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v $kit/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v"
for cell_file in $cells; do
  [ -f "$cell_file" ] || give_up "missing kit cell model $cell_file"
done

sources="$rtl/mc_pkg.sv $rtl/mc_reset_sync.sv $rtl/mc_bit_sync.sv $rtl/mc_fifo.sv
         $rtl/mc_xing_end.sv $rtl/mc_async_fifo.sv $rtl/mc_sram.sv $rtl/mc_sram_fifo.sv
         $rtl/mc_secded_enc.sv $rtl/mc_secded_dec.sv $rtl/mc_ecc.sv $rtl/mc_dram_engine.sv
         $rtl/mc_channel.sv $rtl/mc_frontend.sv $rtl/mc_chip.sv"
xing_sources="$rtl/mc_pkg.sv $rtl/mc_reset_sync.sv $rtl/mc_bit_sync.sv
              $rtl/mc_xing_end.sv $rtl/mc_async_fifo.sv"

# ----------------------------------------------------------------------
# Lint, one check per parameter point
# ----------------------------------------------------------------------
for point in "-GMINI=0 -GNCH=4" "-GMINI=1 -GNCH=4" "-GMINI=0 -GNCH=5" "-GMINI=1 -GNCH=5"; do
  if verilator --lint-only -Wall --timescale 1ps/1ps --top-module mc_chip $point \
       "$rtl/mc_lint.vlt" $sources $cells $kit_models > "$build/lint.log" 2>&1; then
    total_passed=$((total_passed + 1))
  else
    cat "$build/lint.log" >&2
    echo "run.sh: lint failed for $point" >&2
    total_failed=$((total_failed + 1))
  fi
done
echo "== lint: $total_passed of 4 parameter points clean"

# ----------------------------------------------------------------------
# Build the parameter sets side by side, then run them
# ----------------------------------------------------------------------
# The run is short, so the C++ is compiled without optimisation.
# Function splitting stays off because Verilator 5.046 splits a long
# fork away from its join object, and the C++ then fails to compile.
build_one() {
  local config=$1 mini=$2 nch=$3 objects=$build/$1
  rm -rf "$objects"
  verilator --binary --timing -j "$4" --timescale 1ps/1ps \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    --x-assign unique --x-initial unique --no-sched-zero-delay \
    --output-split-cfuncs 0 -Wno-TIMESCALEMOD -Wno-MULTIDRIVEN \
    --top-module tb_top -GMINI=$mini -GNCH=$nch --Mdir "$objects" -o tb \
    "$rtl/mc_lint.vlt" $sources $cells $models "$here/tb_dram.sv" "$here/tb_top.sv" \
    > "$build/$config.build.log" 2>&1
}

# The crossing FIFO alone, at two depths
xing_depths="4 16"
xing_clocks="ctrl_host host_ctrl ctrl_div div_ctrl"

build_xing() {
  rm -rf "$build/xing"
  mkdir -p "$build/xing"
  for depth in $xing_depths; do
    verilator --binary --timing -j "$1" --timescale 1ps/1ps \
      -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
      --x-assign unique --x-initial unique --no-sched-zero-delay \
      -Wno-TIMESCALEMOD --top-module tb_xing -GDEPTH=$depth --Mdir "$build/xing/d$depth" -o tb \
      "$rtl/mc_lint.vlt" $xing_sources "$here/tb_xing.sv" || return 1
  done > "$build/xing.build.log" 2>&1
}

# Runs one simulation and adds its result line to the totals
run_one() {
  local name=$1 minimum=$2 log=$3 status result passed failed
  shift 3
  timeout 300 "$@" +verilator+seed+7 +verilator+rand+reset+2 > "$log" 2>&1
  status=$?
  grep -E "^(FAIL|mode |xing |[a-z]+ reset)" "$log"
  result=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -n 1)
  if [ $status -ne 0 ]; then
    give_up "$name: simulation exited with status $status (log $log)"
  fi
  if ! [[ $result =~ ^([0-9]+)\ passed,\ ([0-9]+)\ failed$ ]]; then
    give_up "$name: no result line (log $log)"
  fi
  passed=${BASH_REMATCH[1]}
  failed=${BASH_REMATCH[2]}
  echo "   $name: $result"
  total_passed=$((total_passed + passed))
  total_failed=$((total_failed + failed))
  if [ "$passed" -lt "$minimum" ]; then
    echo "run.sh: $name ran $passed checks, fewer than $minimum" >&2
    total_failed=$((total_failed + 1))
  fi
}

count=$(echo $configs | wc -w)
for config in $configs; do
  case $config in
    mini)      mini=1 nch=4 ;;
    full)      mini=0 nch=4 ;;
    mini-nch5) mini=1 nch=5 ;;
    full-nch5) mini=0 nch=5 ;;
    xing)      ;;
    *)         give_up "unknown parameter set $config" ;;
  esac
  share=$(( jobs / count )); [ $share -ge 1 ] || share=1

  # no more builds at once than MC_TB_JOBS
  while [ "$(jobs -pr | wc -l)" -ge "$jobs" ]; do sleep 1; done
  echo "== $config: building"
  if [ "$config" = xing ]; then
    build_xing $share &
  else
    build_one $config $mini $nch $share &
  fi
  builder[$config]=$!
done

for config in $configs; do
  if ! wait ${builder[$config]}; then
    tail -30 "$build/$config.build.log" >&2
    give_up "$config: build failed (log $build/$config.build.log)"
  fi

  echo "== $config: running"
  case $config in
    mini*) run_one $config 4000 "$build/$config.run.log" "$build/$config/tb" ;;
    full*) run_one $config 6000 "$build/$config.run.log" "$build/$config/tb" ;;
    xing)
      for depth in $xing_depths; do
        for pair in $xing_clocks; do
          run_one "xing $pair depth $depth" 50000 "$build/xing.$pair.$depth.run.log" \
            "$build/xing/d$depth/tb" +clocks=$pair
        done
      done ;;
  esac
done

finish
