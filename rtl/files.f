rtl/gdc_pkg.sv
rtl/sync_2ff.sv
rtl/reset_sync.sv
rtl/clock_gate.sv
rtl/sram_1r1w_128x64.sv
rtl/cdc_handshake.sv
rtl/clk_rst.sv
rtl/pll_ctrl.sv
rtl/ahb_regs.sv
rtl/settings_rx.sv
rtl/isp_rx.sv
rtl/line_buffer.sv
rtl/warp_lane.sv
rtl/bank_xbar.sv
rtl/out_bank.sv
rtl/tile_ctrl.sv
rtl/tile_drain.sv
rtl/gdc_top.sv
