include = "signoff/opc_bridge.limits.toml"
patience = 3                        # the flat top with its four slices outlasts the default time-outs

# MODES
[[mode]]
name = "func"
sdc = ["constraints/opc_bridge_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/opc_bridge_shift.sdc"]

# PORTS NOT COVERED BY THE LIMITS
# Clocks and resets enter beside their interface and take its driver. The
# functional ports keep their functional budgets in shift. In func the scan
# pins are held to the adapter budget of the south edge, where they stand.
[[timing.port]]
name = "core_*"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "ring_clk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "ring_rst_n"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "d2d_*"
modes = ["shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "mesh_*"
modes = ["shift"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.590]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.0, 4.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [0.0, 4.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# MACROS
# The project's own models stand in for the kit's, which are an empty stub
# (fakeram7_64x256), have other ports (fakeregfile_64x64) or OR their writes
# (fakeram_256x128). The tag register file's model takes bit flips from the
# testbench through a package that is listed with it, so that every
# simulation of the model compiles the package. Without a flip request the
# model behaves as the macro.
[[macro]]
name = "fakeram_256x128"
model = ["sim/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/macros/sram_fault_pkg.sv", "sim/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/macros/fakeram7_64x256.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement, and the RTL ties scan_out low"

# UNREAD FIELDS
[[allow]]
what = "unread_input"
names = ["mesh_rxreq_flit[4]", "mesh_rxreq_flit[5]", "mesh_rxreq_flit[6]", "mesh_rxreq_flit[7]",
         "mesh_rxsnp_flit[4]", "mesh_rxsnp_flit[5]", "mesh_rxrsp_flit[4]", "mesh_rxrsp_flit[5]",
         "mesh_rxdat_flit[4]", "mesh_rxdat_flit[5]"]
reason = "src_die of every mesh channel and tgt_die of mesh requests: the bridge sends die_id as src_die on the adapter, and a mesh request goes to the home die of its address"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asserted asynchronously at the pins and released by a two-flop reset synchronizer in each domain"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "both resets are held released during scan shift, and the reset synchronizers are left out of the chains"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.core_req*", "u_regs.ring_ack*", "u_regs.core_ready*"]
reason = "levels of the ring node's four-phase handshake, each through a two-flop synchronizer in the receiving domain"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.core_addr*", "u_ring_node.core_write*", "u_ring_node.core_wdata*"]
reason = "held stable while the request level is high, and the core side takes them only after its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.ring_rdata*", "u_regs.ring_status*"]
reason = "held stable while the acknowledge level is high, and the ring side takes them only after its synchronized acknowledge"

# DIRECTED RUNS
# Each of the bench's twelve runs plays its own scenario and then, after a
# reset of both domains, the directed runs that belong with it: four from the
# second plan review, ring_reset_pass, request_phase, forward_slots,
# miss_then_hit and request_then_hit (design review case V1), replay_odd_slot,
# tag_soft_error, snoop_complete_writeback, shared_credit_floor,
# mesh_request_rate, both_resets_epoch, link_drop_mid_message,
# ingress_credit_loop, ingress_pools, double_bit_other_way,
# single_bit_beside_double, allocation_tag_wait, peer_writeback_completion,
# read_miss_turns, ingress_writeback_stream, one_slice_misses and
# two_slice_miss_share. The twelve alone therefore count every directed
# scenario for coverage and mutants, also at a release, and no extra bench
# is listed.
# ring_core_reset and slice_rate time or measure by signals inside the bridge
# and run only in make bench.
