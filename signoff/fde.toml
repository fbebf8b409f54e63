include = ["signoff/fde.limits.toml", "signoff/fde_power.toml"]
name = "fde-base"
design = "design.json"

[files]
synth = "build/flow/synth/fde.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

[power]
mode = "func"
workload = "+test=workload +period_ns=8.138"

# release 2.1's own targets beside the specification's: the 122.88 MHz grade at the slow corner,
# hold in both modes, and release 2.0's power scaled by the clock, plus 0.5 mW, on the workload above
[[goal]]
figure = "period_ns"
max = 8.138

[[goal]]
figure = "setup_slack_ns"
min = 0.03

[[goal]]
figure = "hold_slack_func_fast_1p32V_m40C_ns"
min = 0.05

[[goal]]
figure = "hold_slack_shift_fast_1p32V_m40C_ns"
min = 0.05

[[goal]]
figure = "power_mw"
max = 37.0

# the chip releases core_rst_n from a register on core_clk, with a core input's budget
[[timing.port]]
name = ["core_rst_n"]
modes = ["func"]
input_ns = [0.0, 3.5]

[[mode]]
name = "func"
sdc = ["constraints/fde_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fde_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and the eight chains are stitched by location after global placement"

# listed in the interface description with their reasons
[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]"]
reason = "registers are word aligned"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "sequential and non-sequential transfers are treated alike"

[[allow]]
what = "unread_input"
names = ["ahb_hwdata[8]", "ahb_hwdata[9]", "ahb_hwdata[10]", "ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "no writable register field lies above bit 7"

[[allow]]
what = "unread_input"
names = ["tap_data[48]", "tap_data[49]", "tap_data[50]", "tap_data[51]", "tap_data[52]", "tap_data[53]", "tap_data[54]"]
reason = "reserved in every tap beat"

[[allow]]
what = "constant_output"
names = ["ahb_hresp"]
reason = "every transfer gets an OKAY response"

# crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.u_sync.q", "u_core_reset.u_sync.stage1_q"]
modes = ["func"]
reason = "the core reset pin is asserted asynchronously and released through its two-stage synchronizer on core_clk"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
to = ["u_reset_loss.lost"]
modes = ["func"]
reason = "the reset-loss flag is reset by the pin itself, so that it runs at the edges at which the synchronizer still holds the core; its removal is timed against the mean clock arrival, after which the chip releases the pin, and the own release order check of the final layout sees that it takes a release no later than the synchronizer's first stage"

[[crossing]]
scheme = "other"
from = ["fab_rst_n"]
to = ["u_regfile.early_q"]
modes = ["func"]
reason = "the register file's early address phase flag is reset by the pin itself, so that it keeps an address phase that the bus presents while the synchronizer still holds the register file; a phase at the edge that the release meets is kept or dropped, and until the synchronizer releases only the flag and its address copy load from it, which gives the flag a cycle to settle"

[[crossing]]
scheme = "reset"
from = ["fab_rst_n"]
to = ["u_fab_reset.u_sync.q", "u_fab_reset.u_sync.stage1_q"]
modes = ["func"]
reason = "the fabric reset pin is asserted asynchronously and released through its two-stage synchronizer on fab_clk"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "fab_rst_n"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronizers, so each reset pin reaches its domain's flip-flops directly; the tester holds both resets inactive while it shifts"

[[crossing]]
scheme = "synchroniser"
from = ["u_regfile.u_ctrl_tx.req", "u_ctrl_rx.ack", "u_status_tx.req", "u_regfile.u_status_rx.ack", "core_alive", "fab_alive"]
reason = "four-phase requests and acknowledges of the control and status crossings, and the flags that each domain is out of reset, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regfile.u_ctrl_tx.data"]
to = ["u_ctrl_rx.control"]
reason = "the control set is held while its request is high and taken on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_status_tx.data"]
to = ["u_regfile.u_status_rx.status"]
reason = "the status set is held while its request is high and taken on the synchronized request"

# The kit's extra DRC rules run on one core and take longest; a release over 10,000 cells leaves
# them out too.
[decks]
extra_rules = false
