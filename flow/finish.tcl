# Fill and the final views: database, DEF and netlist
source flow/common.tcl
read_stage $::env(INPUT)

# Fill
# Decaps first, in the larger gaps, then fillers close every row.
set fill {}
foreach vt {R L SL} {
  foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill ${name}_ASAP7_75t_$vt
  }
}
filler_placement $fill
global_connect
check_placement

write_db $out/6_final.odb
write_def $out/6_final.def
write_verilog $out/6_final.v
