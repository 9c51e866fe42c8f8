source flow/common/setup.tcl
source flow/common/units.tcl

read_kit
read_verilog $::env(NETLIST)
link_design $::env(DESIGN_TOP)

report_units [ord::get_db_block] $::env(UNITS_REPORT)
