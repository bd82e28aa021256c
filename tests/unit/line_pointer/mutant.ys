# Survivor 30, bit 8 of the line step stuck at 0
read_slang --top calw_line_writer --ignore-assertions rtl/calw_clock_gate.sv tests/scan/sg13g2_slgcp_1.v rtl/calw_line_writer.sv
proc
opt_clean
cd calw_line_writer
select -assert-count 1 w:wr_ptr %co1 t:$add %i
rename -enumerate -pattern line_step_% w:wr_ptr %co1 t:$add %i
cd ..
mutate -mode const0 -module calw_line_writer -cell line_step_0 -port Y -portbit 8
select -assert-mod-count 1 calw_line_writer
write_verilog -noattr -selected build/unit/line_pointer/calw_line_writer_mutant.v
