# =============================================================================
# txe.toml   TXE sign-off configuration
# =============================================================================

include  = ["signoff/txe.limits.toml", "signoff/txe.power.toml"]
design   = "design.json"
patience = 4

# A trial layout elsewhere is judged with -D layout=FOLDER.
[vars]
layout = "build/flow"

[files]
synth = "$layout/1_synth.v"
odb   = "$layout/6_final.odb"
gds   = "$layout/6_final.gds"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["flow/sdc/txe_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/sdc/txe_shift.sdc"]

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name  = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in and stitched after synthesis"

# -----------------------------------------------------------------------------
# Scan ports in functional mode
# -----------------------------------------------------------------------------

# The chains are timed in func too, at 40% of their own clock, as in shift.
[[timing.port]]
name       = ["scan_in*", "scan_out*"]
modes      = ["func"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

# -----------------------------------------------------------------------------
# Resets
# -----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core_reset_sync.meta", "u_core_reset_ring_sync.meta"]
reason = "core reset, asserted asynchronously, enters a two-flop synchroniser in each clock"

[[crossing]]
scheme = "reset"
from   = ["ring_rst_n"]
to     = ["u_ring_reset_sync.meta", "u_ring_reset_core_sync.meta"]
reason = "ring reset, asserted asynchronously, enters a two-flop synchroniser in each clock"

# -----------------------------------------------------------------------------
# Ring crossing
# -----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node.ring_request"]
to     = ["u_queue_context.u_request_sync.meta"]
reason = "four-phase request from the ring side, raised no earlier than the edge that loads its address, write bit and data"

[[crossing]]
scheme = "synchroniser"
from   = ["u_queue_context.ring_acknowledge"]
to     = ["u_ring_node.u_acknowledge_sync.meta"]
reason = "four-phase acknowledge from the core side, raised at least one clk cycle after the response is loaded"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.ring_write", "u_ring_node.ring_address", "u_ring_node.ring_write_data"]
to     = ["u_queue_context.access_write", "u_queue_context.access_address", "u_queue_context.access_data"]
reason = "held by the ring side while the request is high and until the acknowledge has fallen, and loaded by the core only on access_start, which needs request_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_queue_context.ring_response_error", "u_queue_context.ring_response_data"]
to     = ["u_ring_node.response_error", "u_ring_node.response_data"]
reason = "held by the core from before the acknowledge rises until it takes the next request, and loaded by the ring side in STATE_WAIT on acknowledge_sync, or on core_reset_ring, which replaces it with an error"

# -----------------------------------------------------------------------------
# Constant outputs
# -----------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["host_wr_addr[0]", "host_wr_addr[1]", "host_wr_addr[2]", "host_wr_addr[3]", "host_wr_addr[4]"]
reason = "host writes are whole 32-byte lines, so txe_completion builds every write address with bits [4:0] zero"

[[allow]]
what   = "constant_output"
names  = ["host_rreq_len[0]"]
reason = "txe_fetch reads 2 bytes for an event or avail-index read, 2 bytes an avail entry and 16 bytes a descriptor, so every length is even"
