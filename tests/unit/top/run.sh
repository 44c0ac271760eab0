#!/bin/sh
# Top unit testbenches
#
# Run from the repository root as tests/unit/top/run.sh [NAME]. Builds and
# logs go to build/rtl_top/.
set -u

root=$(pwd)
build=$root/build/rtl_top
mkdir -p "$build"

rtl_common="rtl/common/drx_clock_gate.sv rtl/common/drx_clock_div.sv rtl/common/drx_reset_sync.sv rtl/common/drx_sram_256x64.sv"
models="tb/models/ICGx2_ASAP7_75t_L.v tb/models/fakeram_256x64.v"
units="rtl/top/drx_axi_slave.sv rtl/top/drx_regs.sv rtl/top/drx_seq_timing.sv rtl/top/drx_coef_store.sv rtl/top/drx_broadcast.sv rtl/top/drx_sample_buffer.sv rtl/top/drx_out_gather.sv"

passed=0
failed=0

# bench NAME TOP FILES..., with plusargs in $plusargs
plusargs=
bench() {
  name=$1
  top=$2
  shift 2
  echo "bench $name: building"
  for file in "$@"; do
    if [ ! -f "$file" ]; then
      echo "bench $name: FAIL, missing $file"
      failed=$((failed + 1))
      return
    fi
  done
  threads=1
  case $name in
    top_tiles*) threads=2 ;;
  esac
  if ! verilator --binary --timing -j $threads --build-jobs $threads -Wno-fatal -Wno-lint -Wno-style --output-split-cfuncs 0 \
      tests/unit/top/lint.vlt -Itests/unit/top --top-module "$top" -Mdir "$build/$name" "$@" \
      > "$build/$name.build.log" 2>&1; then
    tail -20 "$build/$name.build.log"
    echo "bench $name: FAIL, build"
    failed=$((failed + 1))
    return
  fi
  echo "bench $name: running"
  if timeout 1200 "$build/$name/V$top" $plusargs > "$build/$name.log" 2>&1 \
      && grep -q ": PASS" "$build/$name.log" && ! grep -q ": FAIL" "$build/$name.log"; then
    grep -E "^(run|  |rising|[0-9]+ checks)" "$build/$name.log" | head -60
    echo "bench $name: PASS"
    passed=$((passed + 1))
  else
    grep -E "ERROR|Error|FAIL" "$build/$name.log" | head -30
    echo "bench $name: FAIL"
    failed=$((failed + 1))
  fi
}

# poppy_bench NAME TOP OPTIONS -- FILES...: a four-state run, or one from a random start state
poppy_bench() {
  name=$1
  top=$2
  shift 2
  options=
  while [ "$1" != "--" ]; do
    options="$options $1"
    shift
  done
  shift
  echo "bench $name: running in the four-state simulator"
  printf '%s\n' -Itests/unit/top "$@" > "$build/$name.f"
  if timeout 1200 poppy sim -f "$build/$name.f" --top "$top" --threads 1 --build-threads 1 $options \
      > "$build/$name.log" 2>&1 && grep -q ": PASS" "$build/$name.log"; then
    echo "bench $name: PASS"
    passed=$((passed + 1))
  else
    grep -E "ERROR|rror|FAIL" "$build/$name.log" | head -20
    echo "bench $name: FAIL"
    failed=$((failed + 1))
  fi
}

only=${1:-all}

# lint the top with the real tiles, at the package's own size
if [ "$only" = all ] || [ "$only" = lint ]; then
  echo "lint drx_top: running"
  if verilator --lint-only -Wall tests/unit/top/lint.vlt --top-module drx_top rtl/tile/drx_tile_pkg.sv \
      rtl/top/drx_top_pkg.sv $rtl_common $models $(ls rtl/tile/*.sv | grep -v drx_tile_pkg.sv) $units \
      rtl/top/drx_top.sv > "$build/lint.log" 2>&1; then
    echo "lint drx_top: PASS"
    passed=$((passed + 1))
  else
    grep -E "^%" "$build/lint.log" | head -20
    echo "lint drx_top: FAIL"
    failed=$((failed + 1))
  fi
fi

# Both accepted tile sizes are run, from copies of the tile package.
for lanes in 1 2; do
  package=$build/lanes$lanes/drx_tile_pkg.sv
  mkdir -p "$build/lanes$lanes"
  if ! sed "s/localparam int LANES = [0-9]*;/localparam int LANES = $lanes;/" rtl/tile/drx_tile_pkg.sv > "$package" \
      || ! grep -q "LANES = $lanes;" "$package"; then
    echo "bench lanes$lanes: FAIL, no LANES in the tile package"
    failed=$((failed + 1))
    continue
  fi
  packages="$package rtl/top/drx_top_pkg.sv"

  if [ "$only" = all ] || [ "$only" = seq_timing ]; then
    bench seq_timing_lanes$lanes tb_seq_timing $packages rtl/top/drx_seq_timing.sv tests/unit/top/tb_seq_timing.sv
  fi

  if [ "$only" = all ] || [ "$only" = axi_regs ]; then
    bench axi_regs_lanes$lanes tb_axi_regs $packages $rtl_common $models $units tests/unit/top/tile_cfg_model.sv \
      tests/unit/top/tb_axi_regs.sv
  fi

  if [ "$only" = all ] || [ "$only" = buffer_gather ]; then
    bench buffer_gather_lanes$lanes tb_buffer_gather $packages $rtl_common $models $units \
      tests/unit/top/tile_word_model.sv tests/unit/top/tb_buffer_gather.sv
  fi

  if [ "$only" = all ] || [ "$only" = top ]; then
    top_files="$packages $rtl_common $models $units rtl/top/drx_top.sv tests/unit/top/drx_tile_model.sv \
      tests/unit/top/tb_top.sv"
    bench top_model_lanes$lanes tb_top $top_files
    poppy_bench top_unknown_lanes$lanes tb_top --seed 1 -- $top_files
    for seed in 1 2; do
      poppy_bench top_random${seed}_lanes$lanes tb_top --seed $seed --two-state=random:$seed \
        --two-state-module drx_top -- $top_files
    done
  fi
done

# the top with the real tiles, at the package's own size
if [ "$only" = all ] || [ "$only" = top_tiles ]; then
  plusargs=+tags_only
  bench top_tiles tb_top rtl/tile/drx_tile_pkg.sv rtl/top/drx_top_pkg.sv $rtl_common $models \
    $(ls rtl/tile/*.sv | grep -v drx_tile_pkg.sv) $units rtl/top/drx_top.sv tests/unit/top/tb_top.sv
  plusargs=
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
