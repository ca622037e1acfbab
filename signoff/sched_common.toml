# ====================================================================
# sched_common.toml : sign-off settings shared by A0 and A1
# ====================================================================
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# ====================================================================
# Modes
# ====================================================================
# Each revision names its functional constraints in [vars] func_sdc,
# since the C0 speed grade runs clk_core at its own period.
[[mode]]
name = "func"
sdc  = ["$func_sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/sched_shift.sdc"]

# ====================================================================
# Scan
# ====================================================================
# The scan ports are idle in functional operation. They keep a quarter
# of their clock's period there, as in shift, so that the layout times
# and repairs the ends of the chains in its one mode.
[[timing.port]]
name       = "scan_in*"
modes      = ["func"]
input_pct  = [0.0, 25.0]
driver     = "sg13g2_buf_2"
load_ff    = 10

[[timing.port]]
name       = "scan_out*"
modes      = ["func"]
output_pct = [0.0, 25.0]
driver     = "sg13g2_buf_2"
load_ff    = 10

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "The layout swaps every flop for a scan flop and stitches the chains after placement. The RTL leaves scan_in open and ties scan_out low."

# ====================================================================
# Clock crossings
# ====================================================================
[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_apb_n"]
modes  = ["func"]
reason = "Each reset is asserted asynchronously and released through sched_reset_sync in its own clock."

[[crossing]]
scheme = "synchroniser"
from   = ["u_bridge.req"]
reason = "The APB request is a single flop in clk_apb and enters sched_sync in clk_core."

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.ack", "u_regs.irq", "u_core_reset.stage[1]"]
reason = "The acknowledge, the interrupt and the core reset state each leave one clk_core flop and enter sched_sync in clk_apb."

[[crossing]]
scheme = "qualified"
from   = ["u_bridge.req_addr", "u_bridge.req_write", "u_bridge.req_wdata"]
reason = "Address, direction and write data are held in clk_apb flops from request to acknowledge, and the core reads them only after the synchronized request."

[[crossing]]
scheme = "qualified"
from   = ["u_regs.ack_rdata", "u_regs.ack_err"]
reason = "Read data and error are held in clk_core flops until the request falls, and the bridge reads them only after the synchronized acknowledge."

# ====================================================================
# Structure
# ====================================================================
[[allow]]
what   = "unread_input"
names  = ["trk_data[0]", "trk_data[1]", "trk_data[2]", "trk_data[3]", "trk_data[4]",
          "trk_data[5]", "trk_data[6]", "trk_data[7]", "trk_data[8]", "trk_data[9]",
          "trk_data[10]", "trk_data[11]", "trk_data[12]", "trk_data[13]", "trk_data[14]",
          "trk_data[15]", "trk_data[16]", "trk_data[17]", "trk_data[18]", "trk_data[19]"]
reason = "Bits 19 to 0 of a record carry the track number, which the block does not use."

[[allow]]
what   = "unread_input"
names  = ["apb_wdata[24]", "apb_wdata[25]", "apb_wdata[26]", "apb_wdata[27]",
          "apb_wdata[28]", "apb_wdata[29]", "apb_wdata[30]", "apb_wdata[31]"]
reason = "No writable register field lies above bit 23, and reserved bits ignore writes."

# ====================================================================
# Decks
# ====================================================================
# A release of a block over 10,000 cells runs the main rules alone; the
# working runs do the same, which takes the DRC from hours to minutes.
[decks]
extra_rules = false
