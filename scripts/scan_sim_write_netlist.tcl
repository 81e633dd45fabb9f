# ============================================================================
# scan_sim_write_netlist.tcl: Verilog netlist of a placed database
# ============================================================================
# usage: ODB=in.odb NETLIST=out.v openroad -exit -no_init scan_sim_write_netlist.tcl

read_db $::env(ODB)

# Physical cells have no function and no model
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST)
