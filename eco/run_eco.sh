#!/bin/sh
# Hold ECO rounds on the routed release database
set -eu

fail() {
  echo "ECO FAIL: $1"
  exit 1
}

start=$(realpath -m "$1")
out=$2
threads=${THREADS:-8}
hold_goal=${ECO_HOLD_GOAL:-10.0}
setup_margin=${ECO_SETUP_MARGIN:-19}
margins=${ECO_HOLD_MARGINS:-"13 13 13"}
modes="func bist shift"

[ -f "$start" ] || fail "no start database $start"
command -v openroad >/dev/null || fail "openroad not found"
mkdir -p "$out"
report=$out/rounds.rpt
blocked=$out/blocked_pins.txt
rm -f "$report" "$blocked" "$out"/round*_* "$out"/nhr_eco.odb "$out"/nhr_eco.spef

step() {
  name=$1
  log=$2
  shift 2
  env ECO_STEP=$name ECO_REPORT=$report "$@" openroad -exit -no_init -threads "$threads" -log "$log" eco/hold_eco.tcl \
    >/dev/null 2>&1 || { tail -5 "$log"; fail "step $name ($log)"; }
}

# Setup at SS and hold at FF of every mode, one session each
judge() {
  judged=$1
  judged_spef=$2
  tag=$3
  rm -f $out/${tag}_timing_*.txt
  for mode in $modes; do
    for corner in SS FF; do
      THREADS=1 ECO_STEP=timing ECO_REPORT=$report ECO_MODE=$mode ECO_CORNER=$corner ECO_IN=$judged ECO_SPEF=$judged_spef \
        ECO_OUT=$out/${tag}_timing_${mode}_$corner.txt \
        openroad -exit -no_init -threads 1 -log $out/${tag}_timing_${mode}_$corner.log eco/hold_eco.tcl >/dev/null 2>&1 &
    done
  done
  wait
  line="$tag:"
  for mode in $modes; do
    [ -f "$out/${tag}_timing_${mode}_FF.txt" ] && [ -f "$out/${tag}_timing_${mode}_SS.txt" ] || fail "no timing of $tag in $mode"
    hold=$(awk '{print $7}' "$out/${tag}_timing_${mode}_FF.txt")
    setup=$(awk '{print $5}' "$out/${tag}_timing_${mode}_SS.txt")
    line="$line $mode hold $hold setup $setup;"
  done
  echo "$line" | tee -a "$report"
}

worst_hold() {
  tag=$1
  cat $out/${tag}_timing_*_FF.txt | awk 'NR == 1 || $7 < worst {worst = $7} END {print worst}'
}

# Start
step extract "$out/round0_extract.log" ECO_IN="$start" ECO_OUT="$out/round0.spef"
judge "$start" "$out/round0.spef" round0
database=$start
spef=$out/round0.spef
best=$(worst_hold round0)
best_database=$database
best_spef=$spef

round=0
for margin in $margins; do
  if awk -v hold="$best" -v goal="$hold_goal" 'BEGIN {exit !(hold >= goal)}'; then
    echo "hold $best ps at FF meets the goal of $hold_goal ps" | tee -a "$report"
    break
  fi
  round=$((round + 1))
  tag=round$round
  input=$database
  for mode in $modes; do
    step repair "$out/${tag}_repair_$mode.log" ECO_IN="$input" ECO_SPEF="$spef" ECO_MODE="$mode" \
      ECO_HOLD_MARGIN="$margin" ECO_SETUP_MARGIN="$setup_margin" ECO_OUT="$out/${tag}_$mode.odb"
    input=$out/${tag}_$mode.odb
  done
  # A pin left without an access point stops the router (DRT-1231). The
  # route is tried again from the same database with the nets around each
  # such pin routed again too, and so are later rounds' routes.
  tries=0
  while :; do
    tries=$((tries + 1))
    log=$out/${tag}_route_$tries.log
    if env ECO_STEP=route ECO_REPORT="$report" ECO_IN="$input" ECO_OUT="$out/${tag}.odb" ECO_BLOCKED_PINS="$blocked" \
      openroad -exit -no_init -threads "$threads" -log "$log" eco/hold_eco.tcl >/dev/null 2>&1; then
      break
    fi
    pins=$(sed -n 's/.*DRT-1231\] Pin \([^ ]*\) does not have access point.*/\1/p' "$log")
    [ -n "$pins" ] || { tail -5 "$log"; fail "step route ($log)"; }
    [ $tries -lt 4 ] || fail "router still finds pins without access after $tries tries"
    echo "$pins" >> "$blocked"
    echo "$tag route try $tries: no access point for $(echo $pins | tr '\n' ' ')" | tee -a "$report"
  done
  step extract "$out/${tag}_extract.log" ECO_IN="$out/${tag}.odb" ECO_OUT="$out/${tag}.spef"
  judge "$out/${tag}.odb" "$out/${tag}.spef" "$tag"
  hold=$(worst_hold "$tag")
  database=$out/${tag}.odb
  spef=$out/${tag}.spef
  gain=$(awk -v hold="$hold" -v best="$best" 'BEGIN {print hold - best}')
  echo "$tag: worst hold $hold ps at FF, gain $gain ps" | tee -a "$report"
  if awk -v gain="$gain" 'BEGIN {exit !(gain < 0.3)}'; then
    echo "$tag gained nothing, so the rounds stop and the best one is kept" | tee -a "$report"
    break
  fi
  best=$hold
  best_database=$database
  best_spef=$spef
done

cp "$best_database" "$out/nhr_eco.odb"
cp "$best_spef" "$out/nhr_eco.spef"
echo "ECO done after $round rounds: worst hold $best ps at FF in $(basename "$best_database")" | tee -a "$report"
