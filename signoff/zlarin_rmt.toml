# ===========================================================================
# zlarin_rmt.toml -- sign-off configuration of the block
# ===========================================================================

include = "signoff/zlarin_rmt.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/zlarin_rmt/1_synth.v"
odb   = "build/zlarin_rmt/8_final.odb"
gds   = "build/zlarin_rmt/8_final.gds"

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/zlarin_rmt_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/zlarin_rmt_shift.sdc"]

# ---------------------------------------------------------------- macros
[[macro]]
name  = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in at the floorplan and stitched after global placement"

# ---------------------------------------------------------------- power
[power]
workload = "test=workload"
mode     = "func"

# ---------------------------------------------------------------- structure
[[allow]]
what   = "constant_output"
names  = ["axi_awburst[0]", "axi_awburst[1]", "axi_awsize[0]", "axi_awsize[1]", "axi_awsize[2]",
          "axi_awlen[4]", "axi_awlen[5]", "axi_awlen[6]", "axi_awlen[7]"]
reason = "bursts are always INCR of 32-byte beats and at most 16 beats long"

[[allow]]
what   = "constant_output"
names  = ["tx_data[32]", "tx_data[33]", "tx_data[34]", "tx_data[35]", "tx_data[36]", "tx_data[37]",
          "tx_data[38]", "tx_data[39]", "tx_data[40]", "tx_data[41]", "tx_data[42]", "tx_data[43]",
          "tx_data[44]", "tx_data[45]", "tx_data[46]", "tx_data[47]", "tx_data[48]", "tx_data[49]",
          "tx_data[50]", "tx_data[51]", "tx_data[52]", "tx_data[53]", "tx_data[54]", "tx_data[55]",
          "tx_data[63]", "tx_ctrl[3]", "tx_ctrl[4]", "tx_ctrl[5]", "tx_ctrl[6]", "tx_ctrl[7]"]
reason = "fields of the TX response word that are zero: the MSN is not tracked, bit 63 and flags 7:3 are unused"

# ---------------------------------------------------------------- crossings
[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
to     = ["u_core_reset.sync_stage1", "u_core_reset.sync_stage2"]
reason = "core reset port into its two-flop reset synchronizer"

[[crossing]]
scheme = "reset"
from   = ["rx0_rst_n"]
to     = ["u_front.u_lane0.u_reset_sync.sync_stage1", "u_front.u_lane0.u_reset_sync.sync_stage2"]
reason = "lane 0 reset port into its two-flop reset synchronizer"

[[crossing]]
scheme = "reset"
from   = ["rx1_rst_n"]
to     = ["u_front.u_lane1.u_reset_sync.sync_stage1", "u_front.u_lane1.u_reset_sync.sync_stage2"]
reason = "lane 1 reset port into its two-flop reset synchronizer"

[[crossing]]
scheme = "reset"
from   = ["ring_rst_n"]
to     = ["u_ring.u_ring_reset.sync_stage1", "u_ring.u_ring_reset.sync_stage2"]
reason = "ring reset port into its two-flop reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_front.u_flush.flush_request", "u_front.u_lane0.ack_flag", "u_front.u_lane0.armed_flag",
          "u_front.u_lane1.ack_flag", "u_front.u_lane1.armed_flag",
          "u_front.u_lane0.u_fifo.overflow_toggle", "u_front.u_lane1.u_fifo.overflow_toggle",
          "u_ring.ack", "u_ring.request"]
reason = "single-bit levels and toggles of the flush handshake, the overflow counters and the ring handshake"

[[crossing]]
scheme   = "synchroniser"
from     = ["u_front.u_lane0.u_fifo.write_code", "u_front.u_lane1.u_fifo.write_code",
            "u_front.u_lane0.u_fifo.read_code", "u_front.u_lane1.u_fifo.read_code"]
gated_by = ["u_front.u_lane0.u_request_sync.sync_stage2", "u_front.u_lane1.u_request_sync.sync_stage2"]
reason   = "Gray-coded FIFO pointers, one bit changing per step in operation. A flush clears write_code to zero in one multi-bit step on the lane edge that raises the lane's ack, and the read side stays empty until two core cycles after both acks are seen, so the cleared code has passed the core-side synchronizers, which only the core reset clears, before the read side compares it"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.core_ready"]
to     = ["u_ring.u_ready_sync.sync_stage1"]
reason = "core-ready level into the ring domain"

[[crossing]]
scheme = "qualified"
from   = ["u_front.u_lane0.u_fifo.g_entry[*].word", "u_front.u_lane1.u_fifo.g_entry[*].word"]
to     = ["u_front.u_lane0.u_fifo.head_word", "u_front.u_lane1.u_fifo.head_word"]
reason = "FIFO words, read only once the synchronized write pointer shows them written"

[[crossing]]
scheme = "qualified"
from   = ["u_registers.reg_rdata", "u_ring.request_data", "u_ring.request_write", "u_ring.request_addr"]
to     = ["u_ring.request_data", "u_ring.reg_wdata", "u_ring.reg_write", "u_ring.reg_addr"]
reason = "ring request and read data, held while the request and acknowledge levels cross"
