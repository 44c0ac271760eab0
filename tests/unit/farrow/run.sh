#!/bin/sh
# Lint the resampler units and run their testbench with one and two lanes.
set -eu

root=$(cd "$(dirname "$0")/../../.." && pwd)
here="$root/tests/unit/farrow"
build="$root/build/rtl_farrow"
seeds=${*:-"1 2 3"}
mkdir -p "$build"

package="$root/rtl/tile/drx_tile_pkg.sv"
cells="$root/rtl/common/drx_clock_gate.sv $root/tb/models/ICGx2_ASAP7_75t_L.v"
units="drx_coef_hold drx_farrow drx_word_port"
for file in $package $cells; do
  [ -f "$file" ] || { echo "farrow: missing $file"; exit 1; }
done
grep -q "localparam int LANES = [12];" "$package" || { echo "farrow: no LANES of 1 or 2 in $package"; exit 1; }

# Write the package with each lane count, its own and the other one
for lanes in 1 2; do
  mkdir -p "$build/lanes$lanes"
  sed "s/localparam int LANES = [12];/localparam int LANES = $lanes;/" "$package" > "$build/lanes$lanes/drx_tile_pkg.sv"
done

# Lint each unit on its own, with each lane count
for lanes in 1 2; do
  variant="$build/lanes$lanes"
  for unit in $units; do
    echo "farrow: lint $unit with $lanes lane(s)"
    verilator --lint-only -Wall --top-module "$unit" "$here/lint.vlt" "$variant/drx_tile_pkg.sv" $cells \
      "$root/rtl/tile/$unit.sv" > "$variant/lint_$unit.log" 2>&1 \
      || { cat "$variant/lint_$unit.log"; echo "farrow: lint of $unit failed"; exit 1; }
  done
done

# Build the testbench for each lane count with at most two compile jobs
for lanes in 1 2; do
  variant="$build/lanes$lanes"
  echo "farrow: building tb_farrow with $lanes lane(s)"
  rm -rf "$variant/obj"
  verilator --binary --timing -j 2 --timescale 1ns/1ps --top-module tb_farrow -Mdir "$variant/obj" -o tb_farrow \
    "$here/lint.vlt" "$variant/drx_tile_pkg.sv" $cells \
    $(for unit in $units; do echo "$root/rtl/tile/$unit.sv"; done) "$here/tb_farrow.sv" \
    > "$variant/build.log" 2>&1 || { tail -30 "$variant/build.log"; echo "farrow: tb_farrow does not build"; exit 1; }
done

# Run each seed from the repository root, where the cases are found
cd "$root"
for lanes in 1 2; do
  for seed in $seeds; do
    echo "farrow: running $lanes lane(s), seed $seed"
    log="$build/lanes$lanes/tb_farrow_$seed.log"
    timeout 600 "$build/lanes$lanes/obj/tb_farrow" +seed="$seed" > "$log" 2>&1 \
      || { cat "$log"; echo "farrow: $lanes lane(s), seed $seed failed"; exit 1; }
    cat "$log"
    grep -q "^[0-9]* passed, 0 failed$" "$log" || { echo "farrow: $lanes lane(s), seed $seed gave no clean result"; exit 1; }
  done
done
echo "farrow: all runs passed"
