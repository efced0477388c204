# the view netlist with the kit's Liberty at one corner, and the hand-off SDC
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_verilog $::env(VIEW_NETLIST)
link_design $::env(VIEW_TOP)
if {[catch {read_sdc $::env(VIEW_SDC)} message]} {
  puts "Error: $::env(VIEW_SDC): $message"
  exit 1
}
read_spef $::env(VIEW_SPEF)

puts "clocks: [lsort [lmap clock [all_clocks] { get_name $clock }]]"
report_worst_slack -max
report_worst_slack -min
