#!/bin/sh
# Replay of the small scan case, clean and with each bad input
set -eu

cases=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$cases/../../.." && pwd)
replay=$repo/scripts/atpg_replay.sh
out=$(realpath -m "${1:-$repo/build/atpg_replay/cases}")
jobs=${2:-2}
atpg=${3:-}
failed=0
mkdir -p "$out/inputs" "$out/atpg"

# check NAME MODE PASS|FAIL TEXT NETLIST_SED STIL_SED FAULTS_SED [FOLDER]
#
# Every case must end as given and print TEXT, so that a bad input failing
# for some other reason, a build error say, does not count. Cases that
# compile other faults or another netlist get their own folder, so that
# each build is made once.
check() {
  name=$1 mode=$2 expected=$3 text=$4 folder=${8:-replay}
  netlist=$cases/small.v
  stil=${given_stil:-$cases/small.stil}
  faults=${given_faults:-$cases/small_faults.txt}
  for kind in netlist stil faults; do
    script=$5
    shift
    [ -n "$script" ] || continue
    eval "source=\$$kind"
    copy=$out/inputs/${name}_$(basename "$source")
    sed -f "$cases/$script" "$source" >"$copy"
    if cmp -s "$source" "$copy"; then
      echo "CASE $name: $script changes nothing in $(basename "$source")"
      failed=$((failed + 1))
      return
    fi
    eval "$kind=\$copy"
  done
  status=0
  "$replay" -j "$jobs" -n "$netlist" -c "$cases/small_chains.txt" -s "$stil" -f "$faults" -d all -r all \
    -o "$out/$folder" "$mode" >"$out/$name.log" 2>&1 || status=$?
  seen=$(grep -m 1 -F "$text" "$out/$name.log" || true)
  if [ "$expected" = PASS ] && [ "$status" -eq 0 ] && [ -n "$seen" ]; then
    echo "CASE $name passes: $seen"
  elif [ "$expected" = FAIL ] && [ "$status" -ne 0 ] && [ -n "$seen" ]; then
    echo "CASE $name fails as it must: $seen"
  else
    echo "CASE $name should $(echo "$expected" | tr A-Z a-z) with '$text', ended with status $status; see $out/$name.log"
    tail -n 3 "$out/$name.log"
    failed=$((failed + 1))
  fi
}

started=$(date +%s)

# Clean case
check clean_replay good PASS "ATPG REPLAY PASS" "" "" ""
check clean_faults faults PASS "ATPG FAULTS PASS" "" "" ""

# Patterns and faults that the ATPG writes now, against the committed ones
if [ -n "$atpg" ]; then
  if "$atpg" --netlist "$cases/small.v" --chains "$cases/small_chains.txt" --seed 1 --threads 1 \
    --stil "$out/atpg/small.stil" --faults "$out/atpg/small_faults.txt" --summary "$out/atpg/summary.txt" \
    >"$out/atpg/atpg.log" 2>&1; then
    given_stil=$out/atpg/small.stil
    given_faults=$out/atpg/small_faults.txt
    check atpg_replay good PASS "ATPG REPLAY PASS" "" "" ""
    check atpg_faults faults PASS "ATPG FAULTS PASS" "" "" ""
    unset given_stil given_faults
  else
    echo "CASE atpg: $atpg failed on the small case; see $out/atpg/atpg.log"
    failed=$((failed + 1))
  fi
else
  echo "CASE atpg not run: no ATPG program was given"
fi

# Listed miss. The ATPG calls u_second.stage[2]_reg/SE SA0 detected by the
# chain test, but the chain test shows that fault only through flop states
# that are unknown before the first load, so the replay does not see it. The
# case must keep failing in exactly this way until the ATPG's chain test
# classification is mended, and then it must be taken off the list.
if [ -n "$atpg" ]; then
  mkdir -p "$out/possible"
  status=0
  "$atpg" --netlist "$cases/chain_test_possible.v" --chains "$cases/small_chains.txt" --seed 1 --threads 1 \
    --stil "$out/possible/possible.stil" --faults "$out/possible/possible_faults.txt" \
    --summary "$out/possible/summary.txt" >"$out/possible/atpg.log" 2>&1 || status=$?
  if [ "$status" -eq 0 ]; then
    "$replay" -j "$jobs" -n "$cases/chain_test_possible.v" -c "$cases/small_chains.txt" -s "$out/possible/possible.stil" \
      -f "$out/possible/possible_faults.txt" -d all -r all -o "$out/possible/replay" faults >"$out/chain_test_possible.log" 2>&1 ||
      status=$?
  fi
  if [ "$status" -ne 0 ] && grep -q 'DT FAULT NOT SEEN .* DT u_second.stage\[2\]_reg/SE SA0 chain$' "$out/chain_test_possible.log"; then
    echo "LISTED MISS chain_test_possible: the ATPG calls u_second.stage[2]_reg/SE SA0 detected by the chain test, the replay does not see it"
  else
    echo "CASE chain_test_possible no longer fails as listed (status $status); see $out/chain_test_possible.log"
    failed=$((failed + 1))
  fi
fi

# Bad patterns
check unload_bit_flipped good FAIL "MISMATCH pattern 0, chain 0" "" unload_bit_flipped.sed ""
check chain_test_flipped good FAIL "chain1_so of the chain test differs from the flush" "" chain_test_flipped.sed ""

# Bad fault lists
check fault_detected_as_re faults FAIL "RE FAULT SEEN" "" "" fault_detected_as_re.sed
check fault_wrong_pattern faults FAIL "DT FAULT NOT SEEN" "" "" fault_wrong_pattern.sed
check fault_made_up_pattern faults FAIL "FAULT ERROR" "" "" fault_made_up_pattern.sed
check fault_unobservable_as_dt faults FAIL "DT FAULT NOT SEEN" "" "" fault_unobservable_as_dt.sed unobservable

# Bad netlist, which only the simulated chain test can show
check chain_link_buffered good FAIL "MISMATCH chain test, chain 1" chain_link_buffered.sed "" "" netlist

echo "TIME $(($(date +%s) - started)) s"
if [ "$failed" -ne 0 ]; then
  echo "ATPG REPLAY CASES FAIL ($failed cases)"
  exit 1
fi
echo "ATPG REPLAY CASES PASS (clean case passes, every bad input fails)"
