#!/bin/bash
# Equivalence of a level's last netlist with its RTL
set -euo pipefail

top=$EQUIV_TOP
threads=$EQUIV_THREADS
wall=$EQUIV_WALL_S
started=$SECONDS

# The checker refuses paths through a symbolic link and inputs in its own
# folder, so it runs in the real folder with every input one folder below.
mkdir -p "$EQUIV_WORK"
work=$(realpath -e "$EQUIV_WORK")
inputs=$work/in
rm -rf "$inputs" "$work/synth" "$work"/*.v "$work"/*.json "$work"/*.log
mkdir -p "$inputs" "$work/logs"

# elapsed seconds of a step
step_start() {
  step_began=$SECONDS
}
step_time() {
  echo "$top: $1 in $((SECONDS - step_began)) s"
}

# Take the netlist that EQUIV_VERILOG names, or else the furthest stage
# database, passing over one that is older than the stage before it, since
# the flow has not rerun it since.
if [[ ! -d $EQUIV_FLOW ]]; then
  echo "$top: FAIL, no flow folder $EQUIV_FLOW: run the layout flow first"
  exit 1
fi
flow=$(realpath -e "$EQUIV_FLOW")
if [[ -n ${EQUIV_VERILOG:-} ]]; then
  if [[ ! -f $EQUIV_VERILOG ]]; then
    echo "$top: FAIL, no netlist $EQUIV_VERILOG"
    exit 1
  fi
  stage=$(basename "$EQUIV_VERILOG")
  name=${stage%.v}
  echo "$top: proving the netlist $EQUIV_VERILOG"
else
  stage=""
  for candidate in $(cd "$flow" && ls | grep -E '^[0-9]+_[a-z]+\.odb$' | sort -n) final.odb; do
    [[ -f $flow/$candidate ]] || continue
    if [[ -n $stage && $flow/$candidate -ot $flow/$stage ]]; then
      echo "$top: passing over $candidate, which is older than $stage"
      continue
    fi
    stage=$candidate
  done
  if [[ -z $stage ]]; then
    echo "$top: FAIL, no stage database in $flow: run the layout flow first"
    exit 1
  fi
  name=${stage%.odb}
  echo "$top: proving the netlist of $flow/$stage"
fi

# name the sources that changed after the database, which the check will find
for source in $EQUIV_SOURCES $EQUIV_SDC; do
  if [[ $source -nt $flow/$stage ]]; then
    echo "$top: note, $source is newer than $stage"
  fi
done

# write the stage's netlist and a copy without the scan outputs
step_start
EQUIV_DB=$flow/$stage EQUIV_VERILOG=${EQUIV_VERILOG:-} EQUIV_NETLIST=$work/$name.v EQUIV_COPY=$inputs/net.v EQUIV_REMOVE_PORT=scan_out \
  EQUIV_SINGLE=$inputs/single.v EQUIV_CLONE_HINTS=$inputs/clones \
  $EQUIV_PNR tools/equiv/netlist.tcl > "$work/logs/netlist.log" 2>&1 \
  || { tail -20 "$work/logs/netlist.log"; echo "$top: FAIL, the netlist could not be written"; exit 1; }
step_time "netlist $name.v written"
clones=$(grep -cE '^word c[0-9]+ = A:@q:.*_clone[0-9]+$' "$inputs/clones/hints.lec" || true)
echo "$top: $clones register clones, proved against their registers in a check of their own"

# break one gate before the named output where asked, to see the check fail
if [[ -n ${EQUIV_BREAK:-} ]]; then
  python3 tools/equiv/break_gate.py "$inputs/net.v" "$EQUIV_BREAK"
  if [[ $clones -eq 0 ]]; then
    cp "$inputs/net.v" "$inputs/single.v"
  fi
fi

# Synthesize again with the inner stages, which guide the check. They fit
# the flow's netlist only where this run gives the same netlist.
step_start
printf '%s\n' $EQUIV_SOURCES > "$work/rtl.files"
macro_libs=""
for lib in $EQUIV_MACRO_LIBS; do
  macro_libs="$macro_libs $(realpath -e "$lib")"
done
SYNTH_TOP=$top SYNTH_FILES=$work/rtl.files SYNTH_SDC=$EQUIV_SDC SYNTH_VT="$EQUIV_VT" \
  SYNTH_MACRO_LIBS="$macro_libs" SYNTH_NETLIST=$work/synth/1_synth.v SYNTH_REPORTS=$work/synth/reports \
  THREADS=$threads EQUIV_STAGES=$inputs/stages \
  $EQUIV_SYNTH tools/equiv/stages.tcl > "$work/logs/stages.log" 2>&1 \
  || { tail -20 "$work/logs/stages.log"; echo "$top: FAIL, synthesis with stages failed"; exit 1; }
step_time "stages written"
if ! cmp -s "$work/synth/1_synth.v" "$flow/1_synth.v"; then
  echo "$top: note, this synthesis differs from the flow's 1_synth.v, so the stages may guide less"
fi

# the slow corner's cells of each flavour, then the macros
libraries=""
for vt in $EQUIV_VT; do
  for group in SIMPLE INVBUF AO OA SEQ; do
    libraries="$libraries $(realpath -e "$PLATFORM_DIR"/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib*)"
  done
done
libraries="$libraries $macro_libs"

# write the reference without the scan outputs
step_start
lib_options=""
for lib in $libraries; do
  lib_options="$lib_options --lib $lib"
done
$EQUIV_REF --top "$top" $lib_options --remove-port scan_out --threads "$threads" \
  -o "$inputs/ref.v" --findings "$work/ref.findings" $EQUIV_SOURCES > "$work/logs/ref.log" 2>&1 \
  || { tail -20 "$work/logs/ref.log"; echo "$top: FAIL, the reference could not be written"; exit 1; }
step_time "reference written"

# An x of the text that the findings name may be any value in the netlist.
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' "$work/ref.findings"; then
  golden_x=dont_care
  echo "$top: the reference holds x, which the netlist may fill with any value:"
  grep -E '^(x|undriven|full_case|parallel_case) ' "$work/ref.findings" | sed 's/^/  /'
fi

# fill in the jobs
clocks=$(printf "'%s', " $EQUIV_CLOCKS)
control_rule=on
if [[ $(wc -w <<< "$EQUIV_CLOCKS") -gt 1 ]]; then
  control_rule=off
fi
for job in job clones; do
  sed -e "s|@TOP@|$top|" \
    -e "s|@LIBERTY@|$(printf "'%s', " $libraries | sed 's/, $//')|" \
    -e "s|@GOLDEN_X@|$golden_x|" \
    -e "s|@CLOCKS@|${clocks%, }|" \
    -e "s|@CONTROL_RULE@|$control_rule|" \
    -e "s|@THREADS@|$threads|" \
    -e "s|@WALL_S@|$wall|" \
    tools/equiv/$job.yaml > "$work/$job.yaml"
done

# Run one check. Only exit 0 passes: 1 is a difference, 2 no answer within
# the budget, and the outer limit stops a check that overruns its own.
# check JOB WHAT
check() {
  local job=$1 what=$2 result why
  step_start
  echo "$top: checking $what, at most $wall s on $threads threads, log in $work/logs/$job.log"
  set +e
  (cd "$work" && timeout $((wall + 120)) $EQUIV_CHECK --config $job.yaml) > "$work/logs/$job.log" 2>&1
  result=$?
  set -e
  step_time "check of $what ended with exit $result"
  grep -h 'Verdict:' "$work/logs/$job.log" | sed 's/^.*Verdict:/Verdict:/' | cut -c1-700 || true
  if [[ $result -ne 0 ]] || ! grep -q 'Verdict: EQUIVALENT' "$work/logs/$job.log"; then
    case $result in
      1) why="not equivalent" ;;
      2) why="no answer" ;;
      124) why="time-out after $((wall + 120)) s" ;;
      *) why="the check could not run" ;;
    esac
    tail -20 "$work/logs/$job.log" | cut -c1-400
    echo "$top: FAIL ($why) for $what of $stage after $((SECONDS - started)) s"
    exit 1
  fi
}

# The netlist with its clones folded back is proved equal to the RTL. The
# netlist with its clones then stands as the golden for that one, with each
# clone paired with its register, which holds where a clone powers up like
# its register. A clone shares its register's inputs, so they agree from
# the first clock edge on whatever their power-up values.
check job "the netlist without clones against the RTL"
if [[ $clones -gt 0 ]]; then
  check clones "the $clones clones against their registers"
fi
echo "$top: PASS, $stage equal to the RTL, in $((SECONDS - started)) s"
