#!/bin/sh
# ---------------------------------------------------------------------------
# run.sh
# Builds and runs the protocol models
# ---------------------------------------------------------------------------

# usage: murphi/run.sh            every configuration must pass
#        murphi/run.sh --negative every counterexample case must fail as stated
# Each configuration is a copy of a model with some constants changed, built
# and run under build/murphi/.

set -e

here=$(cd "$(dirname "$0")" && pwd)
root=$(dirname "$here")
out="$root/build/murphi"
cases="$root/tests/cases"
threads=${MURPHI_THREADS:-4}

command -v rumur >/dev/null || { echo "run.sh: rumur is not installed (apt-get install rumur)"; exit 1; }
mkdir -p "$out"

# build NAME MODEL "CONST=VALUE ..."
build() {
  cp "$here/$2.m" "$out/$1.m"
  for setting in $3; do
    key=${setting%%=*}
    value=${setting#*=}
    grep -q "^  $key *:" "$out/$1.m" || { echo "run.sh: $2 has no constant $key"; exit 1; }
    sed -i "s/^\(  $key *: *\)[a-z0-9]*;/\1$value;/" "$out/$1.m"
  done
  rumur --quiet --deadlock-detection stuck --threads "$threads" --value-type int32_t \
        --output "$out/$1.c" "$out/$1.m"
  cc -O2 -mcx16 -o "$out/$1" "$out/$1.c" -lpthread
}

# check NAME: run it, print result, states and time
check() {
  start=$(date +%s)
  if "$out/$1" > "$out/$1.log" 2>&1; then
    result=pass
  else
    result=fail
  fi
  seconds=$(( $(date +%s) - start ))
  states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' "$out/$1.log" | tail -1)
  first=$(grep -m1 -E "^[[:space:]]*deadlock$|Assertion failed|invariant .* failed|liveness property .* violated|read of undefined" "$out/$1.log" | sed "s/^[[:space:]]*//")
}

status=0

# ---------------------------------------------------------------------------
# Configurations
# ---------------------------------------------------------------------------

if [ "$1" != "--negative" ]; then
  while read -r name model settings; do
    build "$name" "$model" "$settings"
    check "$name"
    echo "$name: $result, ${states:-?} states, ${seconds} s"
    [ "$result" = pass ] || { echo "  $first"; status=1; }
  done <<CONFIGURATIONS
frames_network  wbe_frames        LANES=1 ROWS=4 QUERIES=false
frames_host     wbe_frames        LANES=2 ROWS=3 EVICTIONS=2
frames_ingress  wbe_frames        TAGS=3 LANES=2 ROWS=3 EVICTIONS=3 QUERIES=false
refault_pipe    wbe_refault_pipe
CONFIGURATIONS
  exit $status
fi

# ---------------------------------------------------------------------------
# Counterexamples: each case names its model, settings and failure
# ---------------------------------------------------------------------------

for file in "$cases"/model_*.txt; do
  [ -e "$file" ] || { echo "run.sh: no counterexample cases in $cases"; exit 1; }
  name=$(basename "$file" .txt)
  set -- $(sed -n 's/^model: *//p' "$file")
  model=$1
  shift
  expect=$(sed -n 's/^fails: *//p' "$file")
  build "$name" "$model" "$*"
  check "$name"
  if [ "$result" = fail ] && echo "$first" | grep -qF "$expect"; then
    echo "$name: fails as expected, ${states:-?} states, ${seconds} s"
  else
    echo "$name: expected \"$expect\", got $result: $first"
    status=1
  fi
done
exit $status
