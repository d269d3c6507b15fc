#!/usr/bin/env bash
# Timing ECO of one level: repair and placement (flow/eco.tcl), then routing (flow/eco_route.tcl)
#
# Usage: env STAGE-SETTINGS bash flow/eco.sh LEVEL-FOLDER
# The stage settings are those of the level's back end (OUT, RULES, SDC, CORNERS, ...).
#
# The detailed router stops with DRT-1231 when a kept wire touches a pin inside a worker's box
# while each of that pin's access points lies outside it. A wire that lands on a long pin (the
# M2 bar of a scan flop's SE) about 1 um from its access point does that wherever a worker
# boundary falls between the two: a plain check route of the untouched routed partition
# stopped so at u_queue.element[4][31]'s SE, 0.96 um from its access point. With the nets of
# contacts over 0.3 um freed it stopped in its third pass at an SI 0.063 um from it, and with
# those over 0.05 um on M2 bars freed as well it ran to 0 violations (flow/far_contacts.py,
# ECO_FREE_FAR_UM and ECO_FREE_BAR_UM). Should an
# attempt still stop, the next starts again from the repaired database with the nets of the
# cells near that pin freed as well (flow/eco_route.tcl). The last attempt of
# ECO_ROUTE_ATTEMPTS, or the next one after a stop at a pin already freed, frees every signal
# net and keeps the guides (FREE_ALL=1), a full detailed route. Any other failure ends the
# stage at once.
# MARKERS names the router's violation report whose nets the repair routes again.
set -eo pipefail
level=$1
[ -d "$level" ] || { echo "eco.sh: no level folder $level" >&2; exit 1; }
logs=$level/logs
reports=$level/reports
free=$reports/eco_free_pins.txt
attempts=${ECO_ROUTE_ATTEMPTS:-2}

# Rounds
# ECO_ROUNDS (default 1) runs the repair and routing again on the routed result, with the
# extraction of the previous round's routing: a net that a round's repair made (a long
# repair buffer's wire on M4 in release 1.0) is seen only once it is routed.
# ECO_FIRST_ROUND (default 1) resumes at a later round: INPUT is then the routed result of the
# round before, as the stage wrote it, and the router's report of that round is read.
rounds=${ECO_ROUNDS:-1}
first=${ECO_FIRST_ROUND:-1}
input=$INPUT
markers=$reports/route_drc.rpt
[ "$first" = 1 ] || markers=$reports/eco_drc.rpt
# Routing of one round: attempts of flow/eco_route.tcl on the round's repaired database
# Arguments: log suffix, and 1 for the closing round. The closing round frees no far-contact
# nets and never every net: its attempts free only the nets near a pin where the router
# stopped, and a stop that comes back at a pin already freed, or on every attempt, ends the
# stage.
route_round() {
  local suffix=$1 closing=$2
  rm -f "$free" "$level/5_3_eco.odb"
  local all=0 routed=0
  # ECO_KEEP_PORT_WIRES=1: the full pass keeps the port nets' wires (flow/eco_route.tcl); a
  # stop on a pin then gives one more attempt, a plain full pass.
  local keep=${ECO_KEEP_PORT_WIRES:-0}
  local tries=$attempts
  [ "$keep" != 1 ] || tries=$((attempts + 1))
  [ "$closing" != 1 ] || tries=${ECO_CLOSE_ATTEMPTS:-3}
  # ECO_FREE_FAR_UM and ECO_FREE_BAR_UM: an attempt that keeps wires first frees the nets whose
  # wires meet a pin farther than these from its access point (flow/far_contacts.py), the
  # cause of DRT-1231; the second holds for pins with an M2 bar.
  local far=$reports/eco_far_nets.txt
  rm -f "$far"
  local attempt log pin
  for attempt in $(seq 1 "$tries"); do
    log=$logs/5_3_eco${suffix}_route_$attempt.log
    [ "$closing" = 1 ] || [ "$attempt" -lt "$attempts" ] || all=1
    if [ "$closing" != 1 ] && [ "$all" != 1 ] && [ -n "${ECO_FREE_FAR_UM:-}" ] && [ ! -f "$far" ]; then
      # Python's output bypasses openroad's log, so the log is its standard output
      openroad -python -exit flow/far_contacts.py "$level/5_3_eco_repair.odb" "$ECO_FREE_FAR_UM" \
        "${ECO_FREE_BAR_UM:-$ECO_FREE_FAR_UM}" "$far" > "$logs/5_3_eco${suffix}_far.log" 2>&1 \
        || { tail -n 30 "$logs/5_3_eco${suffix}_far.log"; exit 1; }
      grep -h '^eco:' "$logs/5_3_eco${suffix}_far.log"
    fi
    if env INPUT="$level/5_3_eco_repair.odb" FREE_PINS="$free" FREE_NETS="$far" FREE_ALL=$all KEEP_PORT_WIRES=$keep \
         openroad -no_init -exit -log "$log" flow/eco_route.tcl > /dev/null; then
      grep -h '^eco:' "$log"
      routed=1
      break
    fi
    pin=$(sed -n 's/.*\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' "$log" | head -n 1)
    if [ -z "$pin" ]; then
      tail -n 30 "$log"
      exit 1
    fi
    if [ "$all" = 1 ] && [ "$keep" = 1 ]; then
      echo "eco: routing attempt $attempt stopped at $pin (DRT-1231) with the port wires kept; a plain full pass follows"
      keep=0
      continue
    fi
    if [ "$all" = 1 ]; then
      echo "eco.sh: the router stopped at $pin with every signal net freed" >&2
      exit 1
    fi
    if grep -qxF "$pin" "$free" 2>/dev/null; then
      if [ "$closing" = 1 ]; then
        echo "eco.sh: the closing round's router stopped again at $pin after the nets near it were freed" >&2
        exit 1
      fi
      echo "eco: routing attempt $attempt stopped again at $pin after its nets were freed; every signal net is freed next"
      all=1
      continue
    fi
    echo "eco: routing attempt $attempt stopped at $pin (DRT-1231); the nets of the cells near it are freed"
    echo "$pin" >> "$free"
  done
  if [ "$routed" != 1 ]; then
    echo "eco.sh: routing stopped with DRT-1231 in each of $tries attempts" >&2
    exit 1
  fi
}

for round in $(seq "$first" "$rounds"); do
  suffix=$([ "$round" = 1 ] && echo "" || echo "_r$round")
  [ "$round" = 1 ] || echo "eco: round $round"
  env INPUT="$input" MARKERS="$markers" openroad -no_init -exit -log "$logs/5_3_eco$suffix.log" flow/eco.tcl > /dev/null \
    || { tail -n 30 "$logs/5_3_eco$suffix.log"; exit 1; }
  grep -h '^eco:' "$logs/5_3_eco$suffix.log"
  route_round "$suffix" 0
  input=$level/5_3_eco.odb
  markers=$reports/eco_drc.rpt
done

# Closing round
# ECO_CLOSE=1 ends the stage with a closing round on the rounds' routed result (kept as
# 5_3_eco_rounds.odb and .spef): threshold-voltage swaps for setup, the extracted slew and
# hold repairs, and routing of only the nets that these change (flow/eco.tcl, ECO_CLOSING).
# Each round frees about 8,800 nets for their far pin contacts, and their new wires moved
# timed paths by up to 50 ps from round to round (runs R8 and R9); the closing round leaves
# them alone. With ECO_FIRST_ROUND past ECO_ROUNDS, INPUT is taken as the rounds' result.
if [ "${ECO_CLOSE:-0}" = 1 ]; then
  echo "eco: closing round"
  if [ "$input" = "$level/5_3_eco.odb" ]; then
    mv "$level/5_3_eco.odb" "$level/5_3_eco_rounds.odb"
    mv "$level/5_3_eco.spef" "$level/5_3_eco_rounds.spef"
    input=$level/5_3_eco_rounds.odb
  fi
  env ECO_CLOSING=1 INPUT="$input" MARKERS="$markers" openroad -no_init -exit -log "$logs/5_3_eco_close.log" flow/eco.tcl > /dev/null \
    || { tail -n 30 "$logs/5_3_eco_close.log"; exit 1; }
  grep -h '^eco:' "$logs/5_3_eco_close.log"
  route_round _close 1
fi
