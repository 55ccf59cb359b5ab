# kerguelen-opc

The owned-line proxy cache of a compute chiplet's coherent die-to-die bridge.
The bridge (`opc_bridge`) joins the die's mesh to the die-to-die adapter and
holds four hardened slices (`opc_slice`, `u_slice0` to `u_slice3`). A slice
keeps the lines that this die holds dirty in Owned state and answers peer
dies' snoops from its own data, so dirty sharing never forces a write-back to
home memory. ASAP7, 850 MHz, 40 SRAMs.

![layout](doc/images/opc_bridge.png)

## Status

Not signed off as a whole. The slice is signed off: its whole sign-off
gives SIGNOFF PASS on `opc_slice` with 27 checks passed (run
make-signoff-6, sign-off command 1.6d, on slice-route-15). The top's whole
sign-off (bridge-route-22) ends SIGNOFF OPEN with 27 checks passed, its
levels check among them: its mutant draw catches 24 of 30 where 26 are
needed (25 in the mutant check alone with the directed run
`two_slice_miss_share`, written after it for one survivor:
bridge-mutants-1), and its static drop, with each slice counted at the power of its
own run, is 2.84% against the top's share of 1.25%. Both are listed in
`signoff/pending` with the survivors and the drop's place. Every own check
of revision A passes on the same build, and each rejects its bad case.

Revision B carries change b of the top, built as a metal-only change of
the routed revision A with 20 spare gates, placed by a finder that reads
the netlist by logic function. On bridge-route-22 it is not closed. Our
own proof of its routed netlist against its RTL ends NOT-EQUIVALENT with
an incomplete witness, on the low bits of the egress's shared-pool count,
where revision A's routed netlist is proved equal (bridge-eco-b-4). Its
sign-off ends SIGNOFF FAIL (make-signoff-6): the command's equivalence and
RTL checks find the next states of the same three bits different from
revision B's RTL, beside revision A's open mutant draw and drop. Both are
listed in `signoff/pending`; the cause is not found. The flow's own report
and the flat timing check give -2.5 ps of setup at SS on the change's
snoop line select path, through a NOR2 spare, while the command's slack
check passes on its own extraction. No cell is added, moved or resized and no base layer of the
GDS differs. The frozen table's M1 item stays open: the command counts the
M1 pads of the router's new V1 vias on M1 pins as 40 changes, while the M1
mask is unchanged. The specification freezes V0 and M1 and lets a metal
change redraw V1, so we list this as a fault of the command; our own
comparison of both GDS layer by layer (`make check-eco-b`) stands in for
the item and finds no difference on V0, M1 or any other base layer.
The slice's change a needs at least 59 spare cells in its smallest version
against the 30 allowed, so it is not built, and revision B keeps revision
A's slice (slice-eco-a-1, revision B notes). `make handoff` gives both
revisions' views.

One directed run stays a listed miss: a second snoop hit to one slice
behind a snoop miss in another takes 10 cycles where the run holds 9; the
interface specification gives 10 cycles for this case (review finding W3).
The RTL was frozen (below), and RTL changes followed for review findings,
failing runs and defects found at the ports. Layouts come from the RTL of
commit c0f1981 and the flow of commit c877a19 (slice-route-15,
bridge-route-22), and the sign-off figures below from make-signoff-6.

| Target (specification) | Limit | Measured | Run or source |
|---|---|---|---|
| `core_clk` setup slack, slice, SS with 5% OCV | >= 0 | +54.7 ps (sign-off, extracted) | make-signoff-6 |
| Hold slack, slice, FF | >= 0 | +9.8 ps | make-signoff-6 |
| `core_clk` setup slack, top, SS | >= 0 | +37.3 ps (sign-off, extracted) | make-signoff-6 |
| Hold slack, top, FF | >= 0 | +8.2 ps | make-signoff-6 |
| `scan_en` in the shift mode, both clocks at 10 ns | met | slice +4.68 ns setup, +9.8 ps hold (FF); the top's shift mode passes (worst setup +0.43 ns at SS on a ring path, hold +8.2 ps at FF) | make-signoff-6 |
| Snoop hit, first data beat at the adapter, no other traffic | <= 9 cycles | 7 cycles | bench `snoop_hit` |
| Snoop hit behind other traffic | at most 10 cycles behind a message with data of another slice (interface, Performance) | 8 cycles behind one other message; 9 cycles in two runs, 10 in a third, whose run holds 9 (listed miss) | `make bench`, design review V1 and W1 to W3 |
| Adapter throughput, egress and ingress | >= 27.2 GB/s | 27.21 and 27.21 GB/s | bench `workload` |
| Slice line rate at its pins | one line per two cycles | 8 lines in 16 cycles | `make bench`, run `slice_rate` |
| Mesh requests into a slice | one per cycle; one line per two cycles out | read hits 0.50 lines a cycle; misses 1.00 a cycle over four slices, and into one slice 0.985 taken and 1.00 forwarded | bench `mesh_request_rate`, `one_slice_misses` |
| Ingress credit loop | grant by t + 4 | t + 4 at the adapter and the mesh for a single flit, t + 2, 3 and 4 for a write-back's three; 1.00 flit a cycle at a = 8, write-backs included | bench `ingress_credit_loop`, `ingress_writeback_stream` |
| Slice size | about 24,000 cells | 20,512 synthesized | make-signoff-6 |
| Top size | about 15,000 cells (sign-off allows 45,000) | 36,763 synthesized | make-signoff-6 |
| Whole design | about 111,000 cells | 118,781 synthesized, the four slices included | make-signoff-6 |
| SLVT share | <= 35% of cells | 5.4% slice, 4.4% top | `make targets` on slice-route-15, bridge-route-22 |
| Utilization | slice 53%, top logic 52% | 53.0% slice, 41.5% top (the spine was frozen for the top before the start permission) | `make targets` on slice-route-15, bridge-route-22 |
| Spare cells | 2% of cell area | 2.08% slice, 2.12% top | `make targets` on slice-route-15, bridge-route-22 |
| Port skew across the partition pins, flat | <= 25 ps | -7.9 to +12.4 ps SS, +6.8 to +21.9 ps FF | `make flat-timing` on bridge-route-22 |
| Static IR drop, slice share | <= 1.25% | 0.72% (VDD), 0.59% (VSS) | make-signoff-6 |
| Static IR drop, top share | <= 1.25% | 2.84% (VDD and VSS) at the slices' far edges, with each slice at its own run's power (fails, listed) | make-signoff-6 |
| Power, workload at TT | none | slice 57.2 mW; bridge 268.6 mW with each slice at its own run's power | make-signoff-6 |
| DRC, top | no marker beyond a stock block's | none beyond a stock block's (deck of 258 rules) | make-signoff-6 |
| Channels between partitions | <= 10 um | 8.07 um | `make check-floorplan` |
| Keep-out, cells and M1 to M4 routing | none | none | `make targets` |
| Router violations | 0 | slice 0, top 0 | slice-route-15, bridge-route-22 |
| Mutants caught, all / control | >= 85% / 70% | slice 26 of 30 / 18 of 20; top 24 of 30 (fails, listed) / 19 of 20, and 25 of 30 with the later run `two_slice_miss_share` (mutant check alone) | make-signoff-6, bridge-mutants-1 |
| Coverage, lines and branches | >= 90% | slice 99.7% / 99.6%; top 99.6% / 99.1% | make-signoff-6 |
| Revision B, gates per change | <= 30 | top 20 spare gates in the metal change (bridge-eco-b-4); slice at least 59 spare cells in its smallest version, so change a is not built (fails) | revision B notes, bridge-eco-b-4, slice-eco-a-1 |
| Revision B, top, setup / hold slack | >= 0 | -2.5 ps SS on the change's snoop path in the flow's report and the flat timing check (fails); the command's slack check passes / +8.9 ps FF | bridge-eco-b-4, make-signoff-6 |
| Revision B, layers and cells against revision A | base layers, V0 and M1 unchanged; no cell added, moved or resized | 0 of 22 base layers differ in the GDS; no cell changed; the command counts 40 V1 via pads on M1 pins as M1 changes (open, listed as a fault of the command) | make-signoff-6, `make eco-cells gds-layers` |
| Revision B, routed netlist against its RTL | equal | the next states of `u_egress.u_credits.held[3][2:0]` differ (the command's equivalence and RTL checks, and our own proof: NOT-EQUIVALENT); fails, listed | make-signoff-6, bridge-eco-b-4 |

## RTL freeze and outline

The RTL was frozen at the RTL of commit 268d236. A later RTL change names
the report, review finding or failing test that calls for it in its commit.
Since freeze the start permission for the slice's adapter output has
changed the slice and the egress, for case S6 of the design review and the
failing run `slice_rate`, with its fix for review finding V1. The egress's
start order and the slice's second early start followed, for review
findings W1, W2 and W4 and the failing runs `read_miss_snoop_miss_hit` and
`hit_behind_read_hit`. The last change mends defects found at the ports,
each with the directed run that failed before it: routing of a home's
`COMP_WB` to a peer's slice node (`peer_writeback_completion`), messages cut
by a link drop (`link_drop_mid_message`), the reset epoch under a reset of
both domains (`both_resets_epoch`), a hit beside a double-bit tag error
(`double_bit_other_way`), the mesh request rate into a slice, with start
permissions for the slice's mesh lines and `RETRY` answers and a request
start between the egress's permits (`mesh_request_rate`), the ingress's
pools for a data message's beats (`ingress_pools`) and its credit loop
(`ingress_credit_loop`). The latest change returns a data message's three
credits as its header arrives, so that a peer's write-backs stream at one
flit per cycle (`ingress_writeback_stream`), and lets one slice's read
misses leave at one per cycle, with read starts on a request bit that may
be stale and six request credits a slice (`one_slice_misses`,
`two_slice_miss_share`).
The outline was fixed at freeze from the cell areas measured on the last
layouts before it (slice-route-9 and bridge-route-14), at the
specification's utilization of 53% for a partition and 52% for the top
logic. The floorplan notes give the derivation.

| Item | Size or place |
|---|---|
| Die | 426.036 x 238.14 um |
| Partition (`opc_slice`, four placed) | 142.008 x 115 um; `u_slice0` and `u_slice1` in R0 on the west, `u_slice2` and `u_slice3` in MY on the east |
| Spine (top logic and beat queues) | 142.02 x 238.14 um, from x = 142.008 to 284.028 um |
| Channels between the partitions of a column | 8.07 um |
| Monitor keep-out | (264.028, 10.125) to (279.028, 25.125) um |

## Build and test

The test command, which CI runs:

    make ci

It runs the sign-off command's functional checks (design, bench, coverage, mutants) at
both levels, the slice through synthesis, floorplan, power grid and global
placement with its checks, equivalence of that netlist to the RTL, the
floorplan and scan check and the four-state reset simulation (each with its
bad case), the directed run `ring_core_reset`, and the early constraint
checks of both levels. Other targets:

| Target | What it builds or runs |
|---|---|
| `make synth` | both levels' netlists |
| `make place` | both levels through detailed placement |
| `make route` | both levels to GDS |
| `make handoff` | both levels' hand-off views in `build/handoff/A`: GDS, abstract LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC by mode and the spare-cell map, with their checksums; `HANDOFF_REVISION=B` gives revision B's in `build/handoff/B`, whose spare map marks the spares that change b uses |
| `make eco-b` | revision B of the top, the metal change on the routed revision A, in `build/opc_bridge_b`: database, DEF, netlist, SPEF, GDS and spare map |
| `make equiv-b`, `make check-eco-b` | revision B's proof against the RTL with `eco/` applied, and its checks against revision A: slack and router report, cells, base layers of the GDS |
| `make checks` | the own checks: flat timing, scan shift, four-state reset, measured targets |
| `make bench` | the testbench's 43 runs in the simulator: the twelve of sign-off, each of which also plays its directed runs after its own scenario, those 26 directed runs alone, three that time a snoop hit behind a read hit, a second hit or a forwarded read (one a listed miss), and two that probe inside the bridge |
| `make bench-b` | the same runs with the bench checking revision B, on a copy of the RTL with `eco/top_b.patch` applied, in `build/tb_b`; `TB_CHANGES="a b"` adds change a and its patch |
| `make model` | the Murphi protocol models (outside CI; installs rumur) |
| `make signoff` | both revisions from a clean checkout to GDS, then the sign-off command on each level and the own checks: `signoff-a` (slice, top, own checks) and `signoff-b` (revision B's top, its proof, its checks against revision A, and flat timing, scan shift and the four-state reset with `CHECK_REVISION=B`) |

Tools needed: the sign-off command `signoff` (it judges the design; only
SIGNOFF PASS is signed off), Verilator, the OpenROAD flow scripts' ASAP7
platform under `$FLOW_HOME`, KLayout's Python module, and the synthesis,
place-and-route, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), which also says which tool runs each
step. `build/` may be a link to a cache folder.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog: `common/` (package, synchronizers, SRAM wrappers), `slice/`, `top/` |
| `sim/macros/` | behavioural models of the three SRAM macros, and the package through which the testbench plants bit flips in the tag register file |
| `tb/` | the self-checking top-level testbench and its reference model |
| `model/` | Murphi models of the protocol, the slice pipeline and the ring crossing |
| `constraints/` | SDC by level and mode |
| `flow/` | the layout flow, one script per stage, and its settings |
| `tools/` | the tool layer: make include, synthesis script, equivalence job |
| `signoff/`, `designs/` | sign-off configurations, the specification's limits and open items |
| `doc/` | specification, interface, floorplan, integration notes, review |
| `eco/` | revision B changes as patches |
| `runs/` | the table of runs and a record of each run that decided something |
