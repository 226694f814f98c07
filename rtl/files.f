rtl/vdsp_pkg.sv
rtl/clock/vdsp_clock_control.sv
rtl/clock/vdsp_clock_gate.sv
rtl/clock/vdsp_sync2.sv
rtl/ctrl/vdsp_bundle_buffer.sv
rtl/ctrl/vdsp_config.sv
rtl/ctrl/vdsp_issue.sv
rtl/ctrl/vdsp_register_file.sv
rtl/ctrl/vdsp_result_buffer.sv
rtl/ctrl/vdsp_sample_buffer.sv
rtl/ctrl/vdsp_scalar.sv
rtl/fabric/vdsp_ahb_slave.sv
rtl/lane/vdsp_booth_encoder.sv
rtl/lane/vdsp_booth_rows.sv
rtl/lane/vdsp_carry_save_adder.sv
rtl/lane/vdsp_complex_multiplier.sv
rtl/lane/vdsp_compressor_tree.sv
rtl/lane/vdsp_gated_register.sv
rtl/lane/vdsp_lane.sv
rtl/lane/vdsp_lanes.sv
rtl/lane/vdsp_readout.sv
rtl/lane/vdsp_round_saturate.sv
rtl/mem/vdsp_address_generator.sv
rtl/mem/vdsp_load_path.sv
rtl/mem/vdsp_load_slice.sv
rtl/mem/vdsp_memory.sv
rtl/mem/vdsp_sram.sv
rtl/vdsp_tile.sv
