source flow/scripts/load.tcl
load_stage $::env(CHECK_DB)

# Routed guides give better wires than the placement once they exist
set source [expr {[string match {5_*} $::env(CHECK_DB)] ? "-global_routing" : "-placement"}]
estimate_parasitics $source -spef_file $::env(CHECK_SPEF)
write_verilog $::env(CHECK_NETLIST)
