rtl/calw_pkg.sv
rtl/calw_sram_1024x64.sv
rtl/calw_sram_256x32.sv
rtl/calw_clock_gate.sv
rtl/calw_sync.sv
rtl/calw_reset_sync.sv
rtl/calw_window.sv
rtl/calw_line_writer.sv
rtl/calw_vector_band.sv
rtl/calw_regs.sv
rtl/calw_config_sync.sv
rtl/calw_stream_order.sv
rtl/calw_sequencer.sv
rtl/calw_candidates.sv
rtl/calw_match.sv
rtl/calw_cross_path.sv
rtl/calw_cross_check.sv
rtl/calw_decision.sv
rtl/calw_me.sv
