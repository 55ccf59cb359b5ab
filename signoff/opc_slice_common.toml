include = "signoff/opc_slice.limits.toml"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/opc_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/opc_slice_shift.sdc"]

# PORT BUDGETS
# A partition pin faces a top register across the spine. The budgets are derived
# in the slice constraints from the top's registers, the spine wire and the skew
# between the two trees. The scan pins take the top's scan budget in shift and
# the top's wire to them.
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "scan_*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "core_clk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "*"
input_ns = [0.0, 0.16]
output_ns = [0.0, 0.12]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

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

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["dat_in_txn_id[3]", "dat_in_txn_id[4]", "dat_in_txn_id[5]", "rsp_in_txn_id[5]"]
reason = "the top passes the whole transaction identifier; the slice's own identifiers use only the kind, epoch, entry and slot bits, and the interface sends the others as 0"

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
