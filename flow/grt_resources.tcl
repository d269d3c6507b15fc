# Global router's resource table of a database, with one change (record r12)
# Run as: env CASE=as_built|plain_partitions|no_obstructions|no_supply_wires DESIGN=... OUT=...
#   KIT=... RULES=... LANE_VIEWS=... INPUT=DATABASE THREADS=1 openroad -no_init -exit flow/grt_resources.tcl
# It routes with no extra iterations and prints the router's resource table and its overflow.
source flow/common.tcl
source $::env(RULES)
read_db $::env(INPUT)
set block [ord::get_db_block]
switch $::env(CASE) {
  as_built {}
  plain_partitions {
    foreach lib [[ord::get_db] getLibs] {
      foreach master [$lib getMasters] {
        if {[$master getName] eq "spmv_lane"} {
          $master setType CORE
        }
      }
    }
  }
  no_obstructions {
    foreach obstruction [$block getObstructions] {
      odb::dbObstruction_destroy $obstruction
    }
  }
  no_supply_wires {
    foreach net [$block getNets] {
      if {[$net getSigType] in {POWER GROUND}} {
        foreach wire [$net getSWires] {
          odb::dbSWire_destroy $wire
        }
      }
    }
  }
  default {
    error "grt_resources: unknown CASE $::env(CASE)"
  }
}
set_routing_layers -signal M2-M7 -clock M6-M7
set_global_routing_layer_adjustment M2-M7 0.15
global_route -verbose -allow_congestion -congestion_iterations 0
