#!/usr/bin/env bash
# Rounds of connecting and routing the stepping until the router's check is
# clean. A round that leaves violations at a spare leaves that spare out of
# the next round, which takes the next nearest free one.
# Usage: rounds.sh START_DB DIR ROUNDS, with PNR_COMMAND and the layout's
# settings in the environment.
set -euo pipefail
start_db=$1
dir=$2
rounds=$3
here=$(dirname "$0")
avoid=$dir/avoid_spares.txt
: > "$avoid"

for round in $(seq 1 "$rounds"); do
  echo "round $round: connect"
  INPUT_DB=$start_db OUTPUT_DB=$dir/connect.odb OUTPUT_DEF=$dir/connect.def AVOID_SPARES=$avoid REPORT_DIR=$dir \
    $PNR_COMMAND "$here/connect.tcl" > "$dir/connect_$round.log" 2>&1 || { tail -20 "$dir/connect_$round.log"; exit 1; }
  grep -E "^(pair|half|select|reg_rdata|Spares used)" "$dir/connect_$round.log"

  echo "round $round: route"
  INPUT_DEF=$dir/connect.def CHANGED_NETS=$dir/changed_nets.txt TAPS=$dir/taps.txt OUTPUT_DEF=$dir/scratch.def REPORT_DIR=$dir \
    $PNR_COMMAND "$here/route.tcl" > "$dir/route_$round.log" 2>&1 || { tail -20 "$dir/route_$round.log"; exit 1; }
  grep -E "^Held nets" "$dir/route_$round.log"
  python3 "$here/splice.py" "$dir/connect.def" "$dir/scratch.def" "$dir/changed_nets.txt" "$dir/taps.txt" "$dir/routed.def"
  INPUT_DEF=$dir/routed.def OUTPUT_DB=$dir/routed.odb REPORT_DIR=$dir \
    $PNR_COMMAND "$here/read_def.tcl" > "$dir/read_def_$round.log" 2>&1 || { tail -20 "$dir/read_def_$round.log"; exit 1; }

  status=0
  python3 "$here/avoid.py" "$dir/drc.rpt" "$dir/spares_used.txt" "$dir/changed_nets.txt" "$dir/taps.txt" "$avoid" || status=$?
  if [ $status -eq 0 ]; then
    echo "round $round: clean"
    exit 0
  elif [ $status -ne 1 ]; then
    echo "round $round: violations that another spare does not mend"
    exit 1
  fi
done
echo "no clean routing after $rounds rounds"
exit 1
