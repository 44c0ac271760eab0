#!/bin/sh
# Lint the lane units and the tile, then run the lane testbenches.
set -eu

root=$(cd "$(dirname "$0")/../../.." && pwd)
here="$root/tests/unit/lane"
build="$root/build/rtl_lane/unit"
cases="$root/tests/cases"
benches=${*:-"tb_cordic tb_nco tb_cic tb_tile"}
mkdir -p "$build"

common="$root/rtl/tile/drx_tile_pkg.sv $root/rtl/common/drx_clock_gate.sv $root/tb/models/ICGx2_ASAP7_75t_L.v"
tile=$(ls "$root"/rtl/tile/drx_*.sv | grep -v drx_tile_pkg)
for file in $common "$cases/cordic_vectors.hex" "$cases/cic_vectors.hex"; do
  [ -f "$file" ] || { echo "lane: missing $file"; exit 1; }
done

# Lint the units without the package, and the tile with it
for unit in drx_nco drx_cordic drx_cic; do
  echo "lane: lint $unit"
  verilator --lint-only -Wall --top-module "$unit" "$here/lint.vlt" \
    "$root/rtl/common/drx_clock_gate.sv" "$root/tb/models/ICGx2_ASAP7_75t_L.v" "$root/rtl/tile/$unit.sv" \
    > "$build/lint_$unit.log" 2>&1 || { cat "$build/lint_$unit.log"; echo "lane: lint of $unit failed"; exit 1; }
done
echo "lane: lint drx_tile"
verilator --lint-only -Wall --top-module drx_tile "$here/lint.vlt" $common $tile \
  > "$build/lint_drx_tile.log" 2>&1 || { cat "$build/lint_drx_tile.log"; echo "lane: lint of drx_tile failed"; exit 1; }

for bench in $benches; do
  case $bench in
    tb_cordic) dut="$root/rtl/tile/drx_cordic.sv" ;;
    tb_nco)    dut="$root/rtl/tile/drx_nco.sv" ;;
    tb_cic)    dut="$root/rtl/tile/drx_cic.sv" ;;
    tb_tile)   dut=$tile ;;
    *) echo "lane: unknown bench $bench"; exit 1 ;;
  esac

  # build with at most two compile jobs, from a random start state
  echo "lane: building $bench"
  rm -rf "$build/$bench"
  verilator --binary --timing -j 2 -Wno-fatal -Wno-LATCH -Wno-WIDTH -Wno-UNUSED \
    --x-assign unique --x-initial unique \
    --top-module "$bench" -Mdir "$build/$bench" -o "$bench" \
    $common "$here/drx_lane_model_pkg.sv" $dut "$here/$bench.sv" > "$build/$bench.build.log" 2>&1 \
    || { tail -30 "$build/$bench.build.log"; echo "lane: $bench does not build"; exit 1; }

  echo "lane: running $bench"
  "$build/$bench/$bench" +verilator+rand+reset+2 +verilator+seed+7 \
    +cordic_vectors="$cases/cordic_vectors.hex" +cic_vectors="$cases/cic_vectors.hex" \
    | tee "$build/$bench.log"
  grep -q "^$bench: PASS" "$build/$bench.log" || { echo "lane: $bench failed"; exit 1; }
done
echo "lane: all passed"
