#!/bin/bash
# ---------------------------------------------------------------------------
# equivalence.sh
# Proves one level's netlist equal to its RTL
# ---------------------------------------------------------------------------
# Inputs come from EQUIV_* variables (see tools/checks.mk). The check runs in
# the real folder of EQUIV_DIR with its inputs one folder below, since the
# checker refuses symbolic links in a path and inputs in its working folder.
set -u
root=$PWD
work=$(realpath -m "$EQUIV_DIR")
rm -rf "$work"
mkdir -p "$work/in"
cd "$work"

# ===========================================================================
# Reference and netlist, scan outputs removed
# ===========================================================================
lib_options=()
for lib in $EQUIV_LIBS; do
  lib_options+=(--lib "$lib")
done
box_options=()
for box in $EQUIV_BLACKBOXES; do
  box_options+=(--blackbox "$box")
done
sources=()
for file in $EQUIV_FILES; do
  sources+=("$root/$file")
done

gatesyn ref --top "$EQUIV_TOP" "${lib_options[@]}" "${box_options[@]}" \
  --remove-port scan_out --threads "$EQUIV_THREADS" \
  -o in/ref.v --findings in/findings.txt "${sources[@]}" > in/ref.log 2>&1 || {
  tail -5 in/ref.log
  echo "equivalence $EQUIV_TOP: FAIL (no reference)"
  exit 1
}

python3 "$root/scripts/remove_ports.py" --top "$EQUIV_TOP" --port scan_out \
  "$root/$EQUIV_NETLIST" in/netlist.v || {
  echo "equivalence $EQUIV_TOP: FAIL (netlist not read)"
  exit 1
}

hints=()
if [ -d "$root/$EQUIV_STAGES" ]; then
  cp -r "$root/$EQUIV_STAGES" in/stages
  hints=("'in/stages'")
fi

# The clock tree stage splits large clock gates into copies by location.
# The netlist with the copies folded back is proved against the RTL, and
# the netlist itself against it: each copy's latch powers up on its own and
# agrees with its original after the clock's first low phase, so that proof
# leaves the first tick after power-up unseen.
copies=$(python3 "$root/scripts/fold_gate_copies.py" in/netlist.v in/folded.v) || {
  echo "$copies"
  echo "equivalence $EQUIV_TOP: FAIL (clock gate copies not folded)"
  exit 1
}

# An x in the reference may take any value only where the findings name one.
golden_x=free
if grep -qE "^(x|undriven|full_case|parallel_case) " in/findings.txt; then
  golden_x=dont_care
fi

# ===========================================================================
# Jobs
# ===========================================================================
clocks=$(printf "'%s', " $EQUIV_CLOCKS)
libs=$(printf "'%s', " $EQUIV_LIBS)

# $1: job file, $2: golden, $3: candidate, $4: golden_x, then extra lines
write_job() {
  local job=$1 golden=$2 candidate=$3 x=$4
  shift 4
  {
    echo "input_paths:"
    echo "  - ['$golden', 'in/ref.v.boxes']"
    echo "  - ['$candidate', 'in/ref.v.boxes']"
    echo "verilog_design1_top: '$EQUIV_TOP'"
    echo "verilog_design2_top: '$EQUIV_TOP'"
    echo "liberty_files: [${libs%, }]"
    echo "mode: replace"
    echo "golden_x: $x"
    echo "clock: [${clocks%, }]"
    echo "constants: {scan_en: 0}"
    if [ "$(echo $EQUIV_CLOCKS | wc -w)" -gt 1 ]; then
      # With several clocks, glitches and crossings are left to sign-off.
      echo "control_rule: off"
    fi
    printf '%s\n' "$@"
    echo "budget_wall_s: $EQUIV_WALL"
    echo "threads: $EQUIV_THREADS"
    echo "report_json: ${job%.yaml}.json"
    echo "log_file: ${job%.yaml}.log"
  } > $job
}

# $1: job file, $2: what it proves. Only exit 0 passes.
run_job() {
  eqcheck --config $1 > ${1%.yaml}.run.log 2>&1
  local status=$?
  tail -5 ${1%.yaml}.run.log
  case $status in
    0) echo "equivalence $EQUIV_TOP, $2: proved" ;;
    1) echo "equivalence $EQUIV_TOP, $2: not equivalent" ;;
    2) echo "equivalence $EQUIV_TOP, $2: no answer" ;;
    *) echo "equivalence $EQUIV_TOP, $2: refused or could not run (exit $status)" ;;
  esac
  return $status
}

hint_line=()
if [ ${#hints[@]} -gt 0 ]; then
  hint_line=("hints: [${hints[0]}]")
fi

if [ "$copies" -eq 0 ]; then
  write_job job.yaml in/ref.v in/netlist.v $golden_x "coarse_cells: true" "${hint_line[@]}"
  run_job job.yaml "netlist against the RTL"
  status=$?
else
  write_job job.yaml in/ref.v in/folded.v $golden_x "coarse_cells: true" "${hint_line[@]}"
  run_job job.yaml "netlist with $copies clock gate copies folded, against the RTL"
  status=$?
  if [ $status -eq 0 ]; then
    write_job copies.yaml in/folded.v in/netlist.v free "settle_ticks: 1"
    run_job copies.yaml "netlist against the same with its copies folded"
    status=$?
  fi
fi

case $status in
  0) verdict="PASS (equivalent)" ;;
  1) verdict="FAIL (not equivalent)" ;;
  2) verdict="FAIL (no answer)" ;;
  *) verdict="FAIL (refused or could not run, exit $status)" ;;
esac
echo "equivalence $EQUIV_TOP: $verdict"
[ $status -eq 0 ]
