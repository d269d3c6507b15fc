#!/usr/bin/env bash
# Port buffer ECO of the top: placement (flow/port_eco.tcl), then routing (flow/eco_route.tcl)
#
# Usage: env STAGE-SETTINGS bash flow/port_eco.sh LEVEL-FOLDER
# INPUT is the timing ECO's routed result. The stage writes LEVEL-FOLDER/5_4_ports.odb and its
# extraction 5_4_ports.spef. The routing session is flow/eco_route.tcl unchanged, with its
# output folder set to LEVEL-FOLDER/ports, where it writes its database, extraction and reports
# under the timing ECO's names; they are moved to the stage's names when it ends.
# Should the router stop with DRT-1231 (a pin without an access point inside a router window),
# the next attempt frees the nets of the cells near that pin as well, as the timing ECO's
# closing round does (flow/eco.sh); a second stop at the same pin, or a stop on each of
# PORT_ECO_ATTEMPTS (default 3), ends the stage.
set -eo pipefail
level=$1
[ -d "$level" ] || { echo "port_eco.sh: no level folder $level" >&2; exit 1; }
logs=$level/logs
route=$level/ports
free=$route/free_pins.txt
mkdir -p "$logs" "$route"
rm -f "$free" "$route/5_3_eco.odb" "$level/5_4_ports.odb" "$level/5_4_ports.spef"

env OUT="$level" openroad -no_init -exit -log "$logs/5_4_ports.log" flow/port_eco.tcl > /dev/null \
  || { tail -n 30 "$logs/5_4_ports.log"; exit 1; }
grep -h '^ports:' "$logs/5_4_ports.log"

attempts=${PORT_ECO_ATTEMPTS:-3}
routed=0
for attempt in $(seq 1 "$attempts"); do
  log=$logs/5_4_ports_route_$attempt.log
  if env OUT="$route" INPUT="$level/5_4_ports_repair.odb" FREE_PINS="$free" \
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
  if grep -qxF "$pin" "$free" 2>/dev/null; then
    echo "port_eco.sh: the router stopped again at $pin after the nets near it were freed" >&2
    exit 1
  fi
  echo "ports: routing attempt $attempt stopped at $pin (DRT-1231); the nets of the cells near it are freed"
  echo "$pin" >> "$free"
done
if [ "$routed" != 1 ]; then
  echo "port_eco.sh: routing stopped with DRT-1231 in each of $attempts attempts" >&2
  exit 1
fi
mv "$route/5_3_eco.spef" "$level/5_4_ports.spef"
mv "$route/5_3_eco.odb" "$level/5_4_ports.odb"
