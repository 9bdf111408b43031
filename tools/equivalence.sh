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

# An x in the reference may take any value only where the findings name one.
golden_x=free
if grep -qE "^(x|undriven|full_case|parallel_case) " in/findings.txt; then
  golden_x=dont_care
fi

# ===========================================================================
# Job
# ===========================================================================
clocks=$(printf "'%s', " $EQUIV_CLOCKS)
libs=$(printf "'%s', " $EQUIV_LIBS)
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/netlist.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$EQUIV_TOP'"
  echo "verilog_design2_top: '$EQUIV_TOP'"
  echo "liberty_files: [${libs%, }]"
  echo "mode: replace"
  echo "golden_x: $golden_x"
  echo "coarse_cells: true"
  echo "clock: [${clocks%, }]"
  echo "constants: {scan_en: 0}"
  # The clock tree stage splits large clock gates into copies by location.
  echo "cloned_gates: allow"
  if [ "$(echo $EQUIV_CLOCKS | wc -w)" -gt 1 ]; then
    # With several clocks, glitches and crossings are left to sign-off.
    echo "control_rule: off"
  fi
  if [ ${#hints[@]} -gt 0 ]; then
    echo "hints: [${hints[0]}]"
  fi
  echo "budget_wall_s: $EQUIV_WALL"
  echo "threads: $EQUIV_THREADS"
  echo "report_json: report.json"
  echo "log_file: eqcheck.log"
} > job.yaml

eqcheck --config job.yaml > run.log 2>&1
status=$?
tail -5 run.log
case $status in
  0) verdict="PASS (equivalent)" ;;
  1) verdict="FAIL (not equivalent)" ;;
  2) verdict="FAIL (no answer)" ;;
  *) verdict="FAIL (refused or could not run, exit $status)" ;;
esac
echo "equivalence $EQUIV_TOP: $verdict"
[ $status -eq 0 ]
