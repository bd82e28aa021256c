# Survivor 24, entry 1 of the best list loses its reset
read_slang --top calw_match -G CROSS_VECTORS=3 --ignore-assertions calw_clock_gate.sv sg13g2_slgcp_1.v calw_match.sv
proc
opt_clean
select -assert-count 1 calw_match/c:$driver$entry_vector[1]

# Write design and mutant by the same steps, so that their registers pair up by name
copy calw_match calw_match_mutant
rename calw_match calw_match_design
mutate -mode const1 -module calw_match_mutant -cell $driver$entry_vector[1] -port ALOAD -portbit 0
select -assert-mod-count 2 calw_match_design calw_match_mutant
write_verilog -noattr -selected calw_match_netlists.v
design -reset
