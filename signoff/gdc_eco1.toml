# ----------------------------------------------------------------------------
# gdc_eco1.toml    Sign-off configuration of ECO 1 on the gdc level
# ----------------------------------------------------------------------------

# The locked limits, and the feed points that the power grid stage writes
include = ["signoff/gdc.limits.toml", "signoff/gdc_power.toml"]
design  = "build/gdc_eco1/design.json"

# The frozen RTL and benches with ECO 1's patch and the repairs, their
# synthesis, and the gdc level's layout with the spares rewired
[files]
synth = "build/gdc_eco1/synth/gdc_top.v"
def   = "build/gdc_eco1/12_final.def"
gds   = "build/gdc_eco1/gdc_top.gds"

# ----------------------------------------------------------------------------
# Frozen base layers
# ----------------------------------------------------------------------------

# A metal-only revision of the gdc level: every cell stays as it is, and the
# revision's masks are M1 to M7 and V1 to V6 (specification, section 12), so
# the layers above them are held
[frozen]
start  = "build/gdc/12_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "base_layers"]
layers = ["M8", "M9", "V7", "V8"]
reason = "metal-only revision of the gdc level's base layers on their spare cells"

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

# 20 nets of the spares' outputs, 10 tie nets and 31 nets that the change
# reads or rewires (specification, section 12.2)
[[goal]]
figure = "nets_rerouted"
max    = 61

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/sram_observe_pkg.sv", "models/fakeregfile_128x64.v"]

# The PLL model reports its configuration pins to the bench through a package
[[macro]]
name  = "pll_core"
lef   = "views/pll_core.lef"
lib   = { slow = "views/pll_core_ss.lib", typical = "views/pll_core_tt.lib", fast = "views/pll_core_ff.lib" }
model = ["tb/pll_observe_pkg.sv", "models/pll_core.v"]

# ----------------------------------------------------------------------------
# Ports that the interface fixes
# ----------------------------------------------------------------------------

# Every burst is four beats of 16 bytes to a 64-byte aligned tile row
[[allow]]
what   = "constant_output"
names  = ["m_axi_awaddr[0]", "m_axi_awaddr[1]", "m_axi_awaddr[2]", "m_axi_awaddr[3]", "m_axi_awaddr[4]",
          "m_axi_awaddr[5]", "m_axi_awlen", "m_axi_awsize", "m_axi_awburst", "m_axi_wstrb"]
reason = "bursts are INCR, four beats of 16 bytes, 64-byte aligned, with every byte written"

# Each 12-bit pixel stands in the low bits of a 16-bit field
[[allow]]
what   = "constant_output"
names  = ["m_axi_wdata[12]", "m_axi_wdata[13]", "m_axi_wdata[14]", "m_axi_wdata[15]", "m_axi_wdata[28]", "m_axi_wdata[29]", "m_axi_wdata[30]", "m_axi_wdata[31]", "m_axi_wdata[44]", "m_axi_wdata[45]", "m_axi_wdata[46]", "m_axi_wdata[47]", "m_axi_wdata[60]", "m_axi_wdata[61]", "m_axi_wdata[62]", "m_axi_wdata[63]", "m_axi_wdata[76]", "m_axi_wdata[77]", "m_axi_wdata[78]", "m_axi_wdata[79]", "m_axi_wdata[92]", "m_axi_wdata[93]", "m_axi_wdata[94]", "m_axi_wdata[95]", "m_axi_wdata[108]", "m_axi_wdata[109]", "m_axi_wdata[110]", "m_axi_wdata[111]", "m_axi_wdata[124]", "m_axi_wdata[125]", "m_axi_wdata[126]", "m_axi_wdata[127]"]
reason = "the top four bits of each 16-bit pixel field are zero"

# Registers are 32-bit words, and sequential and non-sequential transfers
# are taken alike
[[allow]]
what   = "unread_input"
names  = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]"]
reason = "word registers only; a transfer is decoded from htrans[1] alone, as the interface specifies"

# ----------------------------------------------------------------------------
# Scan, added in the layout
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the scan flops are swapped in after the floorplan and stitched after the first global placement; the RTL ties scan_out low"

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------

# Lock leaves the PLL without a clock of its own
[[crossing]]
scheme = "synchroniser"
from   = ["u_pll.lock"]
reason = "asynchronous lock, synchronized into the core, fabric and reference domains"

# The four hand-offs send one request level and return one acknowledge
# level. The sender's link reset clears the level as it asserts, so that the
# other end cannot see a request from before a reset.
[[crossing]]
scheme   = "synchroniser"
from     = ["u_tile_handoff.request_q", "u_tile_handoff.acknowledge_q",
            "u_release_handoff.request_q", "u_release_handoff.acknowledge_q",
            "u_commit_handoff.request_q", "u_commit_handoff.acknowledge_q",
            "u_pll_handoff.request_q", "u_pll_handoff.acknowledge_q"]
gated_by = ["u_clk_rst.u_core_reset.stage2_q", "u_clk_rst.core_released_q",
            "u_clk_rst.u_fabric_reset.stage2_q", "u_clk_rst.u_fabric_link_reset.stage2_q",
            "u_clk_rst.u_ref_reset.stage2_q", "u_clk_rst.u_ref_link_reset.stage2_q"]
reason   = "four-phase request and acknowledge levels, each cleared by the sending end's link reset"

# Core status into the fabric's status register, held at zero while the
# core is in reset or waits for lock
[[crossing]]
scheme   = "synchroniser"
from     = ["u_isp_rx.bank_enable_q", "u_isp_rx.core_ready_q", "eco1_events_toggle_n_*"]
to       = ["u_ahb_regs.u_core_status_sync.stage1_q"]
gated_by = ["u_clk_rst.core_released_q", "u_clk_rst.u_core_reset.stage2_q"]
reason   = "independent levels: ready, busy and the event toggles on spare flops, each held for many fabric cycles"

# Each end's link reset clears the levels that it sends, so the reset-done
# of one domain reaches the first stages of the other domain's synchronizers
[[crossing]]
scheme   = "synchroniser"
from     = ["u_clk_rst.u_core_reset.stage2_q", "u_clk_rst.core_released_q",
            "u_clk_rst.u_fabric_link_reset.stage2_q", "u_clk_rst.u_ref_link_reset.stage2_q"]
gated_by = ["u_tile_handoff.request_q", "u_tile_handoff.acknowledge_q",
            "u_release_handoff.request_q", "u_release_handoff.acknowledge_q",
            "u_commit_handoff.request_q", "u_commit_handoff.acknowledge_q",
            "u_pll_handoff.request_q", "u_pll_handoff.acknowledge_q",
            "u_isp_rx.bank_enable_q", "u_isp_rx.core_ready_q", "eco1_events_toggle_n_*",
            "u_clk_rst.u_core_reset.stage2_q", "u_clk_rst.core_released_q",
            "u_clk_rst.u_fabric_reset.stage2_q", "u_clk_rst.u_fabric_link_reset.stage2_q",
            "u_clk_rst.u_ref_reset.stage2_q", "u_clk_rst.u_ref_link_reset.stage2_q"]
reason   = "link reset level of the sending end, into the receiving end's two-stage synchronizer"

# Data held by the sender from the request until the acknowledge returns
[[crossing]]
scheme = "qualified"
from   = ["u_tile_ctrl.message_q"]
to     = ["u_tile_drain.message_q", "u_tile_drain.message_store_q"]
reason = "tile message, held while the tile hand-off's request is up"

[[crossing]]
scheme = "qualified"
from   = ["u_tile_drain.release_q"]
to     = ["u_tile_ctrl.clear_column_q", "u_tile_ctrl.clear_slot_q", "u_tile_ctrl.g_slot[*].state_q"]
reason = "slot release, held while the release hand-off's request is up"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb_regs.committed_q"]
to     = ["u_settings_rx.pending_q"]
reason = "committed transform set, held while the commit hand-off's request is up"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb_regs.pll_cfg_q"]
to     = ["u_pll_ctrl.bypass_q", "u_pll_ctrl.fbdiv_q", "u_pll_ctrl.refdiv_q"]
reason = "PLL settings, held while the PLL hand-off's request is up"

# Both reset ports assert asynchronously and release through a synchronizer
# in each domain
[[crossing]]
scheme = "reset"
from   = ["rst_n", "fabric_rst_n"]
to     = ["u_clk_rst.u_core_reset.*", "u_clk_rst.u_fabric_reset.*", "u_clk_rst.u_fabric_link_reset.*",
          "u_clk_rst.u_ref_reset.*", "u_clk_rst.u_ref_link_reset.*"]
modes  = ["func"]
reason = "asynchronous assertion, release synchronized in each domain"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/gdc_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/gdc_shift.sdc"]

# ----------------------------------------------------------------------------
# Drivers and loads of the ports that the locked budgets leave out
# ----------------------------------------------------------------------------

[[timing.port]]
name   = "clk_ref"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name   = "clk_fabric"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name   = "*rst_n"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name    = "isp_clk_o"
load_ff = 4

# Scan ports in functional use, and functional ports while shifting
[[timing.port]]
name    = "scan_*"
modes   = ["func"]
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name    = "s_axis_*"
modes   = ["shift"]
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name      = "m_axi_*"
modes     = ["shift"]
output_ns = [0.0, 1.000]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name    = "ahb_*"
modes   = ["shift"]
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name    = "irq"
modes   = ["shift"]
load_ff = 10

# ----------------------------------------------------------------------------
# Benches beside the design's own
# ----------------------------------------------------------------------------

# Every clock gate, counted through a bind to the kit's gate cell, which the
# RTL and the flat netlist of the mutant check both hold
[[extra_bench]]
top       = "clock_gate_tb"
files     = ["build/gdc_eco1/src/tb/gdc_model_pkg.sv", "build/gdc_eco1/src/tb/gdc_tb_isp.sv",
             "build/gdc_eco1/src/tb/gdc_tb_axi_memory.sv", "build/gdc_eco1/src/tb/gdc_tb_ahb_master.sv",
             "build/gdc_eco1/src/tb/gdc_tb.sv", "build/gdc_eco1/src/tests/clock_gate_tb.sv"]
plusargs  = ["+test=gates +pll_lock_ns=200"]
timescale = "1ns/1ps"

# ----------------------------------------------------------------------------
# Coverage exclusions
# ----------------------------------------------------------------------------

[[coverage.exclude]]
module = "tile_ctrl"
text   = ["default: cursor_state_next = CURSOR_IDLE;"]
reason = "codes 12 to 15 of the pass cursor state are never loaded, so no input reaches the default arm"

# Every frame's core events, and the ID of version 2. Each run fails on the
# frozen RTL but bank_conflict and slot_miss, whose events come from lane
# writes and never from an s_axis_tuser beat.
[[extra_bench]]
top       = "event_tb"
files     = ["build/gdc_eco1/src/tb/gdc_model_pkg.sv", "build/gdc_eco1/src/tb/gdc_tb_isp.sv",
             "build/gdc_eco1/src/tb/gdc_tb_axi_memory.sv", "build/gdc_eco1/src/tb/gdc_tb_ahb_master.sv",
             "build/gdc_eco1/src/tests/event_tb.sv"]
plusargs  = ["+test=id +seed=1 +pll_lock_ns=200", "+test=tuser_pair +seed=1 +pll_lock_ns=200",
             "+test=cut_pair +seed=2 +pll_lock_ns=200", "+test=mid_frame_pair +seed=3 +pll_lock_ns=200",
             "+test=core_reset +seed=4 +pll_lock_ns=200", "+test=fabric_reset +seed=5 +pll_lock_ns=200",
             "+test=bank_conflict +seed=1 +pll_lock_ns=200", "+test=slot_miss +seed=1 +pll_lock_ns=200"]
timescale = "1ns/1ps"
