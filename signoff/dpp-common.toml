# ---------------------------------------------------------------------------
# dpp-common.toml  Sign-off settings that every revision shares
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/dpp_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/dpp_shift.sdc"]

# ---------------------------------------------------------------------------
# Port budgets the limits leave open
# ---------------------------------------------------------------------------

# The system releases the bus reset synchronously to clk_fabric, so it is
# timed like the other AHB inputs.
[[timing.port]]
name     = "rst_fabric_n"
modes    = ["func"]
input_ns = [0.0, 5.5]

# Scan shift at 40 ns: the functional ports keep their own budgets, which
# are far inside the shift period.
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 2.8]
output_ns = [0.0, 4.5]

# ---------------------------------------------------------------------------
# Memories
# ---------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are added by the flow after synthesis"

# ---------------------------------------------------------------------------
# Structure
# ---------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]"]
reason = "only word transfers are accepted, and SEQ and NONSEQ transfers are served alike"

# ---------------------------------------------------------------------------
# Clock-domain crossings
# ---------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rst_sample_n"]
to     = ["u_fabric.u_sample_reset.u_sync.stage_reg", "u_fabric.u_fabric_link_reset.u_sync.stage_reg"]
reason = "sample reset, released through its synchronizer; it asserts the fabric link reset through a synchronizer"

[[crossing]]
scheme = "synchroniser"
modes  = ["func"]
from   = ["u_fabric.fabric_reset_released"]
reason = "bus reset level, cleared with the bus reset, asserts the sample link reset through a synchronizer"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["u_fabric.u_status_transfer.link_level"]
reason = "link-up level of the sample side, synchronized before the fabric uses it"

[[crossing]]
scheme = "synchroniser"
from   = ["u_fabric.u_config_transfer.request", "u_fabric.u_config_transfer.acknowledge",
          "u_fabric.u_table_transfer.request", "u_fabric.u_table_transfer.acknowledge",
          "u_fabric.u_event_transfer.request", "u_fabric.u_event_transfer.acknowledge",
          "u_fabric.u_result_fifo.write_gray", "u_fabric.u_result_fifo.read_gray"]
stages = 3
reason = "request and acknowledge toggles and Gray pointers, three flops each"

[[crossing]]
scheme = "synchroniser"
from   = ["u_fabric.u_status_transfer.stopped_level", "u_fabric.u_status_transfer.busy_level",
          "u_fabric.u_table_transfer.access_busy"]
reason = "status levels, two flops each; a level carries no transfer that a reset could tear"

[[crossing]]
scheme = "qualified"
from   = ["u_fabric.u_config_transfer.hold"]
reason = "configuration word held until acknowledged, loaded on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_fabric.u_table_transfer.tbl_sel", "u_fabric.u_table_transfer.tbl_write",
          "u_fabric.u_table_transfer.tbl_half", "u_fabric.u_table_transfer.tbl_addr",
          "u_fabric.u_table_transfer.tbl_wdata"]
reason = "table request held until acknowledged, used on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_fabric.u_table_transfer.table_rdata", "u_fabric.u_table_transfer.table_error"]
reason = "table response held until the next request, taken on the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from   = ["u_fabric.u_event_transfer.overflow_count", "u_fabric.u_event_transfer.mark_error_count",
          "u_fabric.u_event_transfer.dropped_count", "u_fabric.u_event_transfer.bg_done"]
reason = "pending event counts held until acknowledged, added on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_fabric.u_status_transfer.spectrum_hold"]
reason = "spectrum maximum held while the sample side reports stopped, copied on the synchronized report"

[[crossing]]
scheme = "qualified"
from   = ["u_fabric.u_result_fifo.g_entry[*].word"]
reason = "FIFO words, read only behind the synchronized write pointer"
