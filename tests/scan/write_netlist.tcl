# usage: SCAN_DB=in.odb SCAN_NETLIST=out.v [SCAN_EDIT=edit.tcl] openroad -exit write_netlist.tcl
read_db $::env(SCAN_DB)

if {[info exists ::env(SCAN_EDIT)] && $::env(SCAN_EDIT) ne ""} {
  source $::env(SCAN_EDIT)
}

write_verilog $::env(SCAN_NETLIST)
