include = "signoff/dnr_top.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/dnr_top/1_synth.v"
def = "build/dnr_top/6_final.def"
gds = "build/dnr_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dnr_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dnr_top_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "dnr_tile"
lef = "build/dnr_tile/views/dnr_tile.lef"
gds = "build/dnr_tile/6_final.gds"
lib = { slow = "build/dnr_tile/views/dnr_tile_ss.lib", typical = "build/dnr_tile/views/dnr_tile_tt.lib", fast = "build/dnr_tile/views/dnr_tile_ff.lib" }

[[inserted]]
hold = { scan_en = 0, "g_tile[*].u_tile/scan_in" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement. The chains join each tile's scan input, which the RTL ties low, to a scan_in port, and with scan_en low the tile's scan flops take their data inputs, as its own sign-off proves, so the pin is held low for the comparison."

# unread inputs
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "every register is a 32-bit word at a word-aligned address, so the slave decodes apb_paddr[11:2] and ignores the byte offset"

[[allow]]
what = "unread_input"
names = ["apb_pprot"]
reason = "the register map has no privileged or secure registers, so every access is served whatever its protection type"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no register has a field in these bits, since STRIP holds HEIGHT in bits 10:0 and NARROW in bit 16 and the other registers use bits 9:0 at most"

[[allow]]
what = "unread_input"
names = ["apb_pstrb[3]"]
reason = "no register has a field in bits 31:24, so the strobe of byte 3 selects nothing"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_rst.stage1"]
modes = ["func"]
reason = "the core reset is synchronized to clk on assertion and release, and the core reads only the second stage and the register after it"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_prst.stage1"]
modes = ["func"]
reason = "the APB reset is synchronized to pclk on assertion and release, and the APB side reads only the register after the second stage"

# status levels
[[crossing]]
scheme = "synchroniser"
from = ["u_rst.rst_q"]
to = ["u_cdc.u_reset_sync.stage1"]
reason = "the synchronized core reset is also the level STATUS.CORE_RESET, which the APB side samples through two stages"

[[crossing]]
scheme = "synchroniser"
from = ["u_prst.rst_q"]
to = ["u_cdc.u_apb_reset_sync.stage1"]
reason = "the synchronized APB reset is a level that the core samples through two stages, so that the interrupt crossings clear their requests only when both sides are in reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.armed_q", "u_cdc.busy_q", "u_cdc.loading_q"]
reason = "ARMED, BUSY and LOADING are levels launched from core flops and sampled through two stages, so STATUS lags the core by up to three pclk cycles"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.load_mode"]
reason = "CTRL.LOAD is a level that changes only on an APB write, and the core samples it through two stages"

# handshakes
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.u_config.request", "u_cdc.u_config.answer", "u_cdc.u_count.request", "u_cdc.u_count.answer", "u_cdc.u_readback.request", "u_cdc.u_readback.answer", "u_cdc.u_start.request", "u_cdc.u_start.answer", "u_cdc.u_done.request", "u_cdc.u_done.answer", "u_cdc.u_framing.request", "u_cdc.u_framing.answer"]
reason = "four-phase request and answer levels, each sampled through two stages, and each side changes its level only after it has seen the other side's"

# data held across a handshake
[[crossing]]
scheme = "qualified"
from = ["u_apb.strip_height", "u_apb.strip_narrow"]
to = ["u_cdc.u_config.cfg_height", "u_cdc.u_config.cfg_narrow"]
reason = "STRIP changes at or before the pclk edge that raises the request, and the core copies it through a clock gate opened by the synchronized request two core cycles later at the earliest. The next write lands three pclk cycles later at the earliest, long after the copy."

[[crossing]]
scheme = "qualified"
from = ["u_cdc.u_count.hold"]
to = ["u_cdc.u_count.load_count_apb"]
reason = "the core loads the count into its held copy one cycle before it raises the request and reloads it only once the handshake has ended. The APB side copies it through a clock gate opened by the synchronized request."

[[crossing]]
scheme = "qualified"
from = ["u_cdc.u_readback.hold"]
to = ["u_cdc.u_readback.rb_addr"]
reason = "the APB side loads WADDR into its held copy one cycle before it raises the request and reloads it only once the handshake has ended. The core copies it through a clock gate opened by the synchronized request."

[[crossing]]
scheme = "qualified"
from = ["u_weights.rb_data"]
to = ["u_cdc.u_readback.readback_word"]
reason = "the weight memory loads the word one core cycle before the answer rises, and the APB side copies it through a clock gate opened by the synchronized answer. The core issues the next read only once the request has fallen and risen again. A core reset during a read-back repeats the same read, which returns the same word unless load mode wrote that address in between."

# Scan ports in functional mode: the APB chain is timed against pclk and the
# core chains against clk, with the budgets of the functional constraints.
[[timing.port]]
name = ["scan_in[19]", "scan_out[19]"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.2]
