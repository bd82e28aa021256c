# Survivor 101, left_x_high hold and load swapped
read_slang --top calw_candidates --ignore-assertions calw_clock_gate.sv sg13g2_slgcp_1.v calw_candidates.sv
proc
opt_clean
cd calw_candidates
select -assert-count 1 w:left_x_high %ci3 t:$mux %i
rename -enumerate -pattern left_high_hold_% w:left_x_high %ci3 t:$mux %i
cd ..
mutate -mode inv -module calw_candidates -cell left_high_hold_0 -port S -portbit 0
rename calw_candidates calw_candidates_mutant
select -assert-mod-count 1 calw_candidates_mutant
write_verilog -noattr -selected calw_candidates_mutant.v
design -reset
