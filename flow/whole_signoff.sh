#!/bin/bash
# Usage: flow/whole_signoff.sh (from make signoff, which sets THREADS,
# SIGNOFF, SIGNOFF_JOBS and SIGNOFF_FLAGS)
set -u
cd "$(dirname "$0")/.."
THREADS=${THREADS:-4}
SIGNOFF=${SIGNOFF:-signoff}
SIGNOFF_JOBS=${SIGNOFF_JOBS:-$THREADS}
SIGNOFF_FLAGS=${SIGNOFF_FLAGS:-}
MAKE=${MAKE:-make}
logs=build/whole_signoff
summary=$logs/summary.txt
failed=0

# EMPTY BUILD FOLDER
# The link itself stays, so a build folder kept elsewhere is emptied too.
if [ "${SIGNOFF_KEEP_BUILD:-0}" != 1 ]; then
  mkdir -p build
  find -L build -mindepth 1 -maxdepth 1 -exec rm -rf {} +
fi
mkdir -p $logs
: > $summary

# One line per check: verdict, name, figure.
# OPEN stands for a miss that signoff/pending lists with its figure and cause.
record() {
  printf '%-5s %-26s %s\n' "$1" "$2" "$3" | tee -a $summary
  if [ "$1" != PASS ] && [ "$1" != OPEN ]; then failed=1; fi
}

# Runs a step into its own log; the figure is what the filter keeps of it.
step() {
  local name=$1 filter=$2
  shift 2
  local status=0
  "$@" > $logs/$name.log 2>&1 || status=$?
  local figure
  figure=$(eval "$filter" < $logs/$name.log | tr '\n' ' ' | sed 's/  */ /g; s/ $//')
  if [ $status -eq 0 ]; then
    record PASS $name "$figure"
  else
    record FAIL $name "exit $status, $figure ($logs/$name.log)"
  fi
  return $status
}

slack_figure() {
  sed -n 's/^setup WNS \([-0-9.]*\) ps, TNS.*/setup \1 ps,/p; s/^hold WNS \([-0-9.]*\) ps at FF.*/hold \1 ps/p' "$1" | tr '\n' ' '
}

# FLOW
start=$(date +%s)
if step flow "grep -h -e '^make: \*\*\*' | head -3" $MAKE flow THREADS=$THREADS; then
  for level in wmf_tile wmf_top; do
    record PASS "$level.final" "$(slack_figure build/$level/reports/final_summary.txt)"
  done
fi
echo "flow: $(( ($(date +%s) - start) / 60 )) min" >> $logs/times.txt

# RELEASE 2.0 REFERENCE
# The top's frozen check compares with release 2.0's routed top, rebuilt
# from its own commit.
start=$(date +%s)
step release-2.0-reference "grep -h -e '^make: \*\*\*' | head -3" $MAKE release-2-0-reference THREADS=$THREADS
step top-pins "grep -c '^[<>]' | sed 's/$/ pins differ/'" $MAKE top-pins-check
echo "release 2.0 reference: $(( ($(date +%s) - start) / 60 )) min" >> $logs/times.txt

# SIGN-OFF COMMAND
# Tile before top: the top's run reads the tile's views and its verdict.
signoff_figure() {
  awk '/^figures:/ {
         for (i = 2; i <= NF; i++) {
           split($i, pair, "=")
           if (pair[1] == "setup_slack_ns") setup = sprintf("setup %.1f ps", pair[2] * 1000)
           if (pair[1] == "hold_slack_ns") hold = sprintf("hold %.1f ps", pair[2] * 1000)
           if (pair[1] == "power_mw") power = sprintf("power %s mW", pair[2])
         }
       }
       /^SIGNOFF / { verdict = $1 " " $2 }
       END { printf "%s, %s, %s, %s", verdict == "" ? "no verdict" : verdict, setup, hold, power }'
}
run_signoff() {
  local level=$1 start status=0 figure
  start=$(date +%s)
  $SIGNOFF run signoff/$level.toml -j $SIGNOFF_JOBS $SIGNOFF_FLAGS --out build/signoff/$level \
    > $logs/signoff.$level.log 2>&1 || status=$?
  figure=$(signoff_figure < $logs/signoff.$level.log)
  if [ $status -eq 0 ] && [ "${figure%%,*}" = "SIGNOFF PASS" ]; then
    echo "PASS signoff.$level $figure" > $logs/signoff.$level.line
  else
    echo "FAIL signoff.$level exit $status, $figure ($logs/signoff.$level.log)" > $logs/signoff.$level.line
  fi
  echo "signoff $level: $(( ($(date +%s) - start) / 60 )) min" >> $logs/times.txt
}
signoff_line() {
  local verdict name figure
  read -r verdict name figure < $logs/signoff.$1.line || { record FAIL signoff.$1 "no result"; return; }
  record "$verdict" "$name" "$figure"
}
rm -f $logs/signoff.*.line
run_signoff wmf_tile
signoff_line wmf_tile

# The top's run reads the tile's verdict, and the own checks go beside it
# but for flat timing, which reads the parasitics that the top's run
# extracts.
run_signoff wmf_top &
top_job=$!

# OWN CHECKS
for level in tile top; do
  step scan.$level "grep -h -e '^chain' -e 'SCAN' | sed 's/, .*bits arrived//' | sort | uniq -c | sed 's/^ *//'" \
    $MAKE scan-$level THREADS=$THREADS
done
step four-state "grep -h -e '^PASS' -e '^FAIL' | awk '{print \$1, \$2}'" $MAKE sim-xcheck SIM_THREADS=$THREADS
for level in tile top; do
  step equiv.$level "grep -h '^equiv .*: \(PASS\|FAIL\)'" $MAKE equiv-$level THREADS=$THREADS
  step floorplan.$level "grep -h -e '^check_floorplan .*: [a-z]' -e '^MISS' | sed 's/^check_floorplan [a-z_]*: //'" \
    $MAKE $level-check THREADS=$THREADS
  step vt.$level "grep -h -e '^  [RLS]*VT' -e 'TT leakage' -e '^vt .*: \(PASS\|FAIL\)' | sed 's/^vt [a-z_]*: //'" \
    $MAKE vt-$level THREADS=$THREADS
done
step spares "grep -h '^spares .*: \(PASS\|FAIL\)' | sed 's/^spares //'" $MAKE spares
step revision-ties "grep -h '^revision .*: \(PASS\|FAIL\)' | sed 's/^revision [a-z_]*: //'" $MAKE revision-ties

wait $top_job
signoff_line wmf_top
step flat-timing "grep -e '^flat timing .*: ' -e 'setup WNS' -e 'hold  WNS' | sed 's/, TNS.*//; s/^flat timing //'" \
  $MAKE flat-timing THREADS=$THREADS

# The flow's own slack at each stage, against the rows of signoff/pending.
status=0
$MAKE slack-check > $logs/flow-slack.log 2>&1 || status=$?
while read -r verdict key figure; do
  record "$verdict" "${key%:}" "$figure"
done < <(grep -h -e '^PASS' -e '^OPEN' -e '^FAIL' $logs/flow-slack.log)
if [ $status -ne 0 ] || ! grep -q '^PASS' $logs/flow-slack.log; then
  record FAIL flow-slack "exit $status ($logs/flow-slack.log)"
fi

# RESULT
echo
echo "whole sign-off at $(git rev-parse --short HEAD)$(git diff --quiet HEAD -- . ':!build' || echo ', with uncommitted changes'), THREADS=$THREADS:"
cat $summary
if [ $failed -ne 0 ]; then
  echo "WHOLE SIGN-OFF FAIL"
  exit 1
fi
echo "WHOLE SIGN-OFF PASS"
