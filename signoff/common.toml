# PORTS BEYOND THE LIMITS
# Test ports take a fifth of the period; clocks and the reset get the same driver as the
# other inputs; in shift every port keeps at least the estimator's budget.
[[timing.port]]
name = "scan_*"
modes = ["func", "func_swoff", "shift"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "test_mode"
modes = ["func", "func_swoff", "shift"]
input_pct = [0.0, 20.0]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "clk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "hclk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "rst_n"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# CLOCKED APART
# The isolation enable and the reset release of the detector clamps stand at the east end of
# the strip and launch into the detector outputs, whose paths through the clamps took about
# 275 ps in release 1.2, against 291 ps at 1.2 GHz and 311 ps at 1.125 GHz. The clock tree
# step clocks them up to a few buffers nearer the root, about 40 ps ahead of the detector
# port registers, so the window of the port registers does not hold for them.
[[timing.offset]]
name = ["u_aon/iso_q_det$_SDFF_PP1_", "u_aon/u_rst_det/release_q$_DFF_PN0_"]
reason = "clocked ahead of the tree on purpose, for the detector outputs' 291 ps through the clamps at 1.2 GHz (flow/cts.tcl, detector clamp enables)"

# MACROS
# The kit's models OR their writes and the register file's has other ports, so each macro
# takes the project's own model.
[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/sram_fault.sv", "rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/models/sram_fault.sv", "rtl/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/sram_fault.sv", "rtl/models/fakeregfile_64x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in by the floorplan and placement scripts"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "asserted at once, released through a two-stage synchronizer on each clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_aon.run_hclk", "u_aon.u_writer.bank_full", "u_aon.rst_sw_n", "u_aon.u_ahb.aon_bist_req", "u_aon.u_ahb.perf_req", "u_aon.u_ahb.sw_bist_req", "u_aon.u_mbist.bist_ack", "u_aon.u_power.clk_enable", "u_aon.u_power.drain_req", "u_aon.u_power.iso_release", "u_aon.u_power.sw_release", "u_aon.u_sync_clk_enable.q"]
reason = "request and acknowledge levels of the four-phase handshakes between clk and hclk, each into its own two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_mbist_sw.bist_ack", "u_core.u_scheduler.perf_ack", "u_core.u_scheduler.drain_ack", "u_core.u_scheduler.busy"]
gated_by = ["u_aon.iso_q", "u_aon.u_rst_clk.release_q"]
reason = "acknowledges of the switched datapath, each through its isolation clamp into a two-stage synchronizer on hclk"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_scheduler.perf_tones", "u_core.u_scheduler.perf_stall", "u_core.u_scheduler.perf_lane_busy", "u_core.u_scheduler.perf_cycles", "u_core.u_mbist_sw.bist_fail_map", "u_core.u_mbist_sw.bist_fail", "u_core.u_mbist_sw.bist_refused", "u_aon.u_mbist.bist_fail_map", "u_aon.u_mbist.bist_fail"]
reason = "held stable while their handshake's acknowledge is high; the register slave takes them only once that acknowledge has passed its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_aon.u_writer.tones_lost"]
reason = "written on clk only in the cycle after the isolation register iso_q rises, and held until it rises again; the power sequencer takes it into drop_amount on hclk in SLEEP_ISO only once power_on, the echo of iso_q through the two-stage synchronizer u_sync_iso_released, has fallen, which is at least two hclk edges after the write"

[[crossing]]
scheme = "other"
from = ["u_aon.iso_q", "u_aon.u_rst_clk.release_q"]
reason = "the isolation enable and the clk reset gate the switched outputs at their clamps into two-stage synchronizers on hclk. They change only while the handshakes through those clamps are idle, with two steps of the sequencer as the exceptions: busy may be high when isolation closes after a drain timeout (the clamp then shows busy low, as STATUS specifies while isolated), and the PERF acknowledge may be high when isolation closes after the sequencer has lowered its isolation release or opens with a snapshot pending, when the register slave takes no counters until the wake-up. The assertion iso_reset_change_idle of the bench checker tb/iso_crossing_check.sv holds this in every run of make bench"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["hreadyout", "hresp"]
reason = "the register slave has no wait states and answers every transfer OKAY"

[[allow]]
what = "unread_input"
names = ["haddr[0]", "haddr[1]", "hsize", "htrans[0]", "hwdata[20]", "hwdata[21]", "hwdata[22]", "hwdata[23]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "every register is one 32-bit word at a word address, so the byte lanes, the size and the sequential bit of the transfer type are not needed, and no register field lies above bit 19"

# RELEASE 1.1
# Derived in the specification (Clock gating): power 15% below release 1.0's 82.1 mW, and
# release 1.0's 111,574 cells less its 9,221 hold multiplexers plus the 779 clock gates of
# synthesis, with 2% to spare.
[[goal]]
figure = "power_mw"
max = 70

[[goal]]
figure = "synth_cells"
max = 105195
