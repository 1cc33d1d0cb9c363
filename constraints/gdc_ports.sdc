# ----------------------------------------------------------------------------
# gdc_ports.sdc    Port groups by interface
# ----------------------------------------------------------------------------

# ISP stream
set isp_inputs     [get_ports {s_axis_tvalid s_axis_tdata[*] s_axis_tuser s_axis_tlast}]
set isp_outputs    [get_ports s_axis_tready]

# AXI4 write master, AHB-Lite slave and interrupt
set fabric_inputs  [get_ports {m_axi_awready m_axi_wready m_axi_bresp[*] m_axi_bvalid ahb_hsel ahb_haddr[*]
                               ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set fabric_outputs [get_ports {m_axi_awaddr[*] m_axi_awlen[*] m_axi_awsize[*] m_axi_awburst[*] m_axi_awvalid
                               m_axi_wdata[*] m_axi_wstrb[*] m_axi_wlast m_axi_wvalid m_axi_bready
                               ahb_hreadyout ahb_hrdata[*] ahb_hresp irq}]

# Scan chains by clock: 0 to 10 hold core flops, 11 to 14 fabric flops and
# 15 the reference flops, the split that the scan stitching settings give.
set scan_chain_clocks {
  clk_core   clk_core   clk_core   clk_core   clk_core   clk_core   clk_core   clk_core
  clk_core   clk_core   clk_core   clk_fabric clk_fabric clk_fabric clk_fabric clk_ref
}
set scan_inputs  [dict create]
set scan_outputs [dict create]
foreach clock {clk_core clk_fabric clk_ref} {
  set indexes [lsearch -all -exact $scan_chain_clocks $clock]
  dict set scan_inputs  $clock [get_ports [lmap index $indexes {string cat "scan_in\[" $index "\]"}]]
  dict set scan_outputs $clock [get_ports [lmap index $indexes {string cat "scan_out\[" $index "\]"}]]
}
set test_controls [get_ports {scan_en scan_mode}]
