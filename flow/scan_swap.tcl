# Scan flops in place of plain ones, with SE on scan_en and SI left for stitching
source flow/common.tcl
read_stage $::env(INPUT)

set block [ord::get_db_block]
set db [ord::get_db]
set scan_en [$block findNet scan_en]
if {$scan_en eq "NULL"} {
  error "no net scan_en in $design"
}

# Every register must be a DFFHQN, or an asynchronous-reset flop of a reset synchronizer
# (DFFASRHQN), which stays off the chains. Anything else would escape the chains unseen.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {![$master isSequential] || [$master isBlock]} {
    continue
  }
  if {[string match ICG* $name]} {
    continue
  }
  if {[string match DFFASRHQN* $name]} {
    lappend kept [$inst getName]
    continue
  }
  if {![regexp {^DFFHQNx\d_ASAP7_75t_(\w+)$} $name -> vt]} {
    error "[$inst getName] is a $name, which has no scan twin here"
  }
  set scan_master [$db findMaster SDFHx1_ASAP7_75t_$vt]

  set inst_name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $scan_master $inst_name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_en
  incr swapped
}

set report [open $out/reports/scan_swap.txt w]
puts $report "swapped to SDFHx1: $swapped"
puts $report "kept off the chains: [llength $kept]"
foreach name $kept {
  puts $report "  $name"
}
close $report
puts "scan_swap: $swapped flops swapped, [llength $kept] kept"

write_db $out/2_1_scan.odb
