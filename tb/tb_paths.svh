// =============================================================================
// tb_paths.svh : hierarchical paths into tsf_top
// =============================================================================

`define TB_SHELL        dut.shell
`define TB_SIM_PORT     dut.shell.sim_port
`define TB_CORE_CLOCK   dut.core_clk
`define TB_CORE         dut.core
`define TB_HIT_PATH     dut.core.hit_path
`define TB_TABLES       dut.core.segment_array
`define TB_MAIN_PLL     dut.clocks.main_pll
`define TB_RESETS       dut.shell.resets
`define TB_CLOCKS       dut.clocks
