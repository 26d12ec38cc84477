include = "signoff/moreen_rob.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# ROUTING
# Signals stay on M1 to M7; M8 and M9 carry only the power straps.
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# MACROS
[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

# SCAN
[[inserted]]
hold = { scan_enable = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; the RTL ties scan_out low"

# STRUCTURE
# The tx reset rule of the Interface specification (Resets) sets pkt_end_err only on the
# first end marker after a tx reset, and the first end marker of a beat is always marker 0.
[[allow]]
what = "constant_output"
names = ["pkt_end_err[1]"]
reason = "only the first end marker after a tx reset can carry the error, and the first end marker of a beat is marker 0, so bit 1 is 0 by design"

# CROSSINGS
# Each asynchronous reset reaches only the set or clear pins of the first two stages of the
# three-stage synchronizer of its own domain (Moreen-ROB specification, Resets). The last
# stage has its set and clear tied off and takes the reset at a clock edge, so it is not
# listed. Shift mode only shifts the scan chains.
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.g_stage[*].g_clear.u_flop", "u_core_reset.g_stage[*].g_set.u_flop"]
modes = ["func"]
reason = "core reset synchronizer, set or cleared at once in its first two stages, asserted at a clk_core edge by the last and released on clk_core"

[[crossing]]
scheme = "reset"
from = ["rx_rst_n"]
to = ["u_rx_reset.g_stage[*].g_clear.u_flop", "u_rx_reset.g_stage[*].g_set.u_flop"]
modes = ["func"]
reason = "rx reset synchronizer, set or cleared at once in its first two stages, asserted at a clk_rx edge by the last and released on clk_rx"

[[crossing]]
scheme = "reset"
from = ["tx_rst_n"]
to = ["u_tx_reset.g_stage[*].g_clear.u_flop", "u_tx_reset.g_stage[*].g_set.u_flop"]
modes = ["func"]
reason = "tx reset synchronizer, set or cleared at once in its first two stages, asserted at a clk_tx edge by the last and released on clk_tx"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset.g_stage[*].g_clear.u_flop", "u_ring_reset.g_stage[*].g_set.u_flop"]
modes = ["func"]
reason = "ring reset synchronizer, set or cleared at once in its first two stages, asserted at a clk_ring edge by the last and released on clk_ring"

# The counter snapshot (clk_core to clk_ring) and the timeout value (clk_ring to clk_core)
# cross by a four-phase request and acknowledge, each through a two-stage synchronizer.
[[crossing]]
scheme = "synchroniser"
from = ["u_registers.snapshot_request", "u_registers.snapshot_ack", "u_registers.timeout_request", "u_registers.timeout_ack"]
reason = "request and acknowledge of the two register handshakes between clk_core and clk_ring"

[[crossing]]
scheme = "qualified"
from = ["u_registers.snapshot"]
to = ["u_registers.copy"]
reason = "the snapshot is held from its load until the acknowledge returns, and copy loads only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_registers.timeout_transfer"]
to = ["u_registers.cfg_timeout"]
reason = "timeout_transfer is held while the request is up, and cfg_timeout loads only on the synchronized request"

# ring_node_id is a static strap (Interface specification, Ports), read by the ring node's
# address match.
[[crossing]]
scheme = "static"
from = ["ring_node_id"]
reason = "ring_node_id is static: it is strapped by the chip and does not change while the block is out of reset"

# scan_out carries no crossing in func: each chain end is gated with test_mode, which func
# holds at 0 (Interface specification, Ports).
