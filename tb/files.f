tb/pll_observe_pkg.sv
tb/gdc_model_pkg.sv
-f rtl/files.f
models/pll_core.v
tb/sram_observe_pkg.sv
models/fakeregfile_128x64.v
-v $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
-v $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v
-v $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v
tb/gdc_tb_isp.sv
tb/gdc_tb_axi_memory.sv
tb/gdc_tb_ahb_master.sv
tb/gdc_tb.sv
