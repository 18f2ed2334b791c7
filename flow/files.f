+incdir+rtl/gen
+incdir+rtl/pkg
+incdir+build/tables
rtl/pkg/tsf_pkg.sv
rtl/link/tsf_link_lane.sv
rtl/link/tsf_link_sync.sv
rtl/link/tsf_link_buffer.sv
rtl/link/tsf_link_rx.sv
rtl/link/tsf_hit_path.sv
rtl/core/tsf_formatter.sv
rtl/core/tsf_segment_engine.sv
rtl/core/tsf_segment_array.sv
rtl/core/tsf_weight_tables.sv
rtl/core/tsf_calibration_tables.sv
rtl/core/tsf_reducer.sv
rtl/core/tsf_reducer_array.sv
rtl/daq/tsf_daq_fifo.sv
rtl/daq/tsf_daq_readout.sv
rtl/daq/tsf_daq.sv
rtl/sram/tsf_sram_sync.sv
rtl/sram/tsf_sram_reset.sv
rtl/sram/tsf_sram_fifo.sv
rtl/sram/tsf_sram_zbt.sv
rtl/sram/tsf_tick_ahead.sv
rtl/sram/tsf_sram.sv
rtl/core/tsf_config.sv
rtl/core/tsf_core.sv
rtl/shell/tsf_bit_sync.sv
rtl/shell/tsf_reset_sync.sv
rtl/shell/tsf_reset_control.sv
rtl/shell/tsf_edge_count.sv
rtl/shell/tsf_reference_edges.sv
rtl/shell/tsf_reference_monitor.sv
rtl/shell/tsf_accept_decoder.sv
rtl/shell/tsf_tick_reload.sv
rtl/shell/tsf_tick_crossing.sv
rtl/shell/tsf_output_links.sv
rtl/shell/tsf_shell_sim_port.sv
rtl/shell/tsf_register_reference.sv
rtl/host/tsf_host_pkg.sv
rtl/host/tsf_host_word_sync.sv
rtl/host/tsf_host_rx.sv
rtl/host/tsf_host_flash.sv
rtl/host/tsf_host_mdio.sv
rtl/host/tsf_host_control.sv
rtl/host/tsf_host_bridge.sv
rtl/host/tsf_host_tx.sv
rtl/host/tsf_host.sv
rtl/shell/tsf_shell.sv
rtl/top/tsf_io.sv
rtl/top/tsf_clocks.sv
rtl/top/tsf_top.sv
