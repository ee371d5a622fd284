# xcode sign-off settings that every configuration of the block shares

[[mode]]
name = "func"
sdc = ["constraints/xcode_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/xcode_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

# Ports that the AHB-Lite slave reads in part, and its fixed response
[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_hsize*", "ahb_htrans[0]"]
reason = "every register is a 32-bit word at a word address, and sequential and non-sequential transfers are served alike"

[[allow]]
what = "constant_output"
names = ["ahb_hresp"]
reason = "the slave answers every address with OKAY; unmapped addresses read as zero"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement"

# Clock-domain crossings, as the specification's Crossings section lists them
[[crossing]]
scheme = "synchroniser"
from = ["u_deskew_lane*.release_gray_q", "u_deskew_lane*.write_gray_q", "u_tx_control.read_gray_q", "u_tx_control.write_gray_q"]
reason = "Gray-coded pointers of the deskew buffers and the transmit lane FIFOs"

[[crossing]]
scheme = "synchroniser"
from = ["u_deskew_lane*.gap_gray_q"]
reason = "Gray-coded count of the stops in each deskew lane's writes, stepped when a stop opens and when it closes"

[[crossing]]
scheme = "qualified"
from = ["u_deskew_lane*.gap_addr_rx_q"]
reason = "address of the newest entry after a stop, written when the stop closes and read behind the synchronized stop count, which it precedes by at least two core cycles and outlasts by a marker period"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_rx_snapshot.request_q", "u_regs.u_rx_update.request_q", "u_regs.u_tx_snapshot.request_q", "u_regs.u_tx_update.request_q", "u_rx_status.u_snapshot.acknowledge_q", "u_rx_status.u_update.acknowledge_q", "u_tx_status.u_snapshot.acknowledge_q", "u_tx_status.u_update.acknowledge_q"]
reason = "four-phase request and acknowledge levels of the configuration updates and status snapshots"

[[crossing]]
scheme = "synchroniser"
from = ["u_rx_lane*.lane_id_q", "u_rx_lane*.locked_q"]
reason = "lane lock and lane identity, quasi-static flags that change once per lock"

[[crossing]]
scheme = "qualified"
from = ["u_tx_fifo*.g_entry[*].entry_q"]
reason = "FIFO words, read only behind the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.rx_update_period_q", "u_regs.rx_update_enable_q", "u_regs.tx_update_enable_q"]
reason = "configuration held in the core domain while the update request is up, loaded by the receiving side behind its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_rx_status.rx_snapshot_*", "u_tx_status.tx_snapshot_*"]
reason = "status snapshots held while the acknowledge is up, copied by the registers behind the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["rx_rst_n", "tx_rst_n"]
modes = ["func"]
reason = "asynchronous resets of the lane clocks, released through their reset synchronizers"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.sync_q", "u_rx_reset.sync_q", "u_tx_reset.sync_q"]
modes = ["func"]
reason = "synchronized resets, which reach the other domains only through their local reset stages and in-reset flags"

# The kit's extra DRC rules run on one core for over an hour at this size; a release of over 10,000 cells leaves them out as well
[decks]
extra_rules = false
