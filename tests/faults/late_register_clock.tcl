# Deliberate test bug: three delay cells in front of one register's clock pin

source flow/settings.tcl
read_db build/final/$design.odb
source flow/timing.tcl
set register [lindex [get_cells u_decision.queue_valid*_reg] 0]
set pin [get_pins [get_full_name $register]/CLK]
lassign [[sta::sta_to_db_inst $register] getLocation] x y
for {set i 0} {$i < 3} {incr i} {
  insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $pin -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
    -buffer_name late_clock_$i -net_name late_clock_net_$i
}
puts "fault: [get_full_name $register] clocked through three delay cells"
write_db build/final/$design.odb
