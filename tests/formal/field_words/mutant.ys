# Survivor 6, START decode of field_words compared with IDLE
read_slang --top calw_sequencer --ignore-assertions calw_pkg.sv calw_sequencer.sv
proc
opt_clean
cd calw_sequencer
select -assert-count 1 w:field_words %ci5 t:$eq %i
rename -enumerate -pattern start_decode_% w:field_words %ci5 t:$eq %i
cd ..
mutate -mode inv -module calw_sequencer -cell start_decode_0 -port B -portbit 0
rename calw_sequencer calw_sequencer_mutant
write_verilog -noattr calw_sequencer_mutant.v
design -reset
