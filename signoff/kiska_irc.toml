# Sign-off configuration of kiska_irc; the limits come from the specification
include = ["signoff/kiska_irc.limits.toml", "signoff/kiska_irc.sources.toml"]
design = "design.json"
patience = 4

# The flow's build folder; another run's folder can be judged with -D build=...
[vars]
build = "build/flow"
stage = "final"

[files]
synth = "$build/synth.v"
odb = "$build/$stage.odb"
gds = "$build/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/kiska_irc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kiska_irc_shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

# Budgets of the ports that the specification's table leaves to the design:
# each reset is an input of its own clock, the scan ports are timed as core
# ports in func, and the tester gives every port 2.0 ns of a 5.0 ns shift cycle
[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.355]

[[timing.port]]
name = "hresetn"
modes = ["func"]
input_ns = [0.0, 1.0]

[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Scan is stitched in the layout flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are inserted after synthesis by the flow's own scripts"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock domain to the other"

# Branches that no port sequence reaches
[[coverage.exclude]]
module = "kiska_ingress"
text = ["pending_valid && old_drop ? group_tags"]
reason = "a pending drop report follows a vector with res_tlast, so no group is partly received and no tag change or timeout can come with it"

[[coverage.exclude]]
module = "kiska_scheduler"
text = ["if (group_number < 6'(GROUPS)) begin"]
reason = "only tags of 45 or less reach the head group number once a group is stored, and before that group_ready is low and the state is not read"

[[coverage.exclude]]
module = "kiska_shrink"
text = ["if (!value[32]) begin"]
reason = "the largest shrunk diagonal is a sum of squared magnitudes plus a share of the trace, so it is never negative"

[[coverage.exclude]]
module = "kiska_solver"
text = ["if (valid[slot] && addresses[slot] == address) begin", "if (valid[stage*LANES + lane] && written == index) begin"]
reason = "searches of the writes in flight that only the solver's assertions call, and that hit only on a read racing its write"

# Crossings between clk and hclk (the specification, Clocks and resets)
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.u_config_handshake.acknowledge_reg", "u_ahb_regs.u_config_handshake.request_reg", "u_ahb_regs.u_status_handshake.acknowledge_reg", "u_ahb_regs.u_status_handshake.request_reg"]
reason = "request and acknowledge toggles of the configuration and status handshakes, each into a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["reset_pipe[3]_reg", "u_ahb_regs.ahb_reset_reg"]
reason = "each domain's reset is seen in the other through a three-flop reset synchronizer, so that a reset of one clock alone clears the logic that the other side reads; in the scan mode the tester holds both resets released"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.u_config_handshake.held[*]_reg", "u_ahb_regs.u_status_handshake.held[*]_reg"]
to = ["u_ahb_regs.u_config_handshake.dst_data[*]_reg", "u_ahb_regs.u_status_handshake.dst_data[*]_reg"]
reason = "held words of the handshakes: the source loads a word only while no request is open, and the destination captures it when its synchronized request toggle differs from its acknowledge"

# Ports that the register map leaves constant or unread (interface, Registers)
[[allow]]
what = "constant_output"
names = ["hrdata[17]", "hrdata[18]", "hrdata[20]", "hrdata[21]", "hrdata[23]", "hrdata[26]", "hrdata[28]", "hrdata[29]", "hrdata[31]"]
reason = "read-data bits that are zero in every register: ID (0x4B49_000L) has them at zero, and no other register has bits above 15"

[[allow]]
what = "unread_input"
names = ["htrans[0]", "hwdata[3]", "hwdata[4]", "hwdata[5]", "hwdata[6]", "hwdata[7]", "hwdata[16]", "hwdata[17]", "hwdata[18]", "hwdata[19]", "hwdata[20]", "hwdata[21]", "hwdata[22]", "hwdata[23]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "htrans[0] only tells SEQ from NONSEQ, which the registers treat alike; the write-data bits outside CONFIG's SHIFT (2:0) and LIFETIME (15:8) are ignored, as the register map states"

# Registers that synthesis moves or recodes (what they feed rests on the
# check's random runs)
[[retimed]]
registers = ["u_outer_product.lane_a*", "u_outer_product.lane_b*"]
reason = "Yosys registers the 6-bit pair index of the constant pair table in place of the 48 operand bits it selects, so the lane operands have no register of their own"

[[retimed]]
registers = ["u_solver.phase*", "u_solver.step*", "u_solver.row*", "u_solver.base*", "u_solver.group*"]
reason = "Yosys's fsm pass re-encodes the solver's sequencer state (phase with its loop counters), so these registers have no one-to-one partner"
