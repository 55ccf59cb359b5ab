# kerguelen-opc

The owned-line proxy cache of a compute chiplet's coherent die-to-die bridge.
The bridge (`opc_bridge`) joins the die's mesh to the die-to-die adapter and
holds four hardened slices (`opc_slice`, `u_slice0` to `u_slice3`). A slice
keeps the lines that this die holds dirty in Owned state and answers peer
dies' snoops from its own data, so dirty sharing never forces a write-back to
home memory. ASAP7, 850 MHz, 40 SRAMs.

![layout](doc/images/opc_bridge.png)

## Status

Not signed off. The slice is routed clean and its whole sign-off gives
SIGNOFF OPEN with 26 checks passed and only the mutant draw open (run
slice-signoff-3). The top is routed with 198 router violations left and
its sign-off is not run yet. Every open item is in `signoff/pending` and
in the table below. The RTL is not frozen: the top is four times its
planned size, and the next change gives the slice's two outputs a start
permission or credit so that the top can shrink (see the design review).
Layout figures come from the layouts of commits a4ef82d (slice) and
db82922 (top); bench figures from commit 9ad8b4e.

| Target (specification) | Limit | Measured | Run or source |
|---|---|---|---|
| `core_clk` setup slack, slice, SS with 5% OCV | >= 0 | +61 ps (sign-off, extracted) | slice-signoff-3 |
| Hold slack, slice, FF | >= 0 | +10 ps | slice-signoff-3 |
| `core_clk` setup slack, top, SS | >= 0 | -6 ps after extraction, with router violations left | bridge-route-4 |
| Snoop hit, first data beat at the adapter | <= 9 cycles | 7 cycles | bench `snoop_hit` |
| Adapter throughput, egress and ingress | >= 27.2 GB/s | 27.21 and 27.21 GB/s | bench `workload` |
| Slice size | about 24,000 cells | 19,937 synthesized, 23,800 placed without taps, at `TRACKER_ENTRIES` = 8 | `make synth-counts`, tools notes |
| Top size | about 15,000 cells (sign-off allows 45,000) | 60,148 synthesized | top RTL second pass |
| SLVT share | <= 35% of cells | 14.5% slice, 9.4% top | `make targets` |
| Utilization | slice 53%, top logic 52% | 45.5% slice, 54.2% top | slice-signoff-2, bridge-route-4 |
| Spare cells | 2% of cell area | 1.80% slice, 1.66% top | `make targets` |
| Static IR drop, slice share | <= 1.25% | 0.70% | slice-signoff-2, slice-signoff-3 |
| Static IR drop, top share | <= 1.25% | not measured | |
| Channels between partitions | <= 10 um | 8.14 um | `make check-floorplan` |
| Keep-out, cells and M1 to M4 routing | none | none | `make targets` |
| Router violations | 0 | slice 0, top 198 | slice-route-3, bridge-route-4 |
| Mutants caught, all / control | >= 85% / 70% | top 25 of 30 / 17 of 20; slice 21 of 30 / 17 of 20 | sign-off mutants |
| Coverage, lines and branches | >= 90% | top 99.5% / 98.8%, slice 99.4% / 99.2% | sign-off coverage |
| Revision B, gates per change | <= 30 | top 8, slice about 85 | `eco/` patches synthesized |


## Build and test

The test command, which CI runs:

    make ci

It runs the sign-off command's functional checks (design, bench, mutants) at
both levels, the slice through synthesis, floorplan, power grid and global
placement with its checks, equivalence of that netlist to the RTL, the
floorplan and scan check (and its bad case), and the early constraint checks
of both levels. Other targets:

| Target | What it builds or runs |
|---|---|
| `make synth` | both levels' netlists |
| `make place` | both levels through detailed placement |
| `make route` | both levels to GDS |
| `make checks` | the own checks: flat timing, scan shift, four-state reset, measured targets |
| `make bench` | the testbench's twelve runs in the simulator |
| `make model` | the Murphi protocol models (outside CI; installs rumur) |
| `make signoff` | every level from a clean checkout to GDS, then the sign-off command and the own checks |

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
| `sim/macros/` | behavioural models of the three SRAM macros |
| `tb/` | the self-checking top-level testbench and its reference model |
| `model/` | Murphi models of the protocol, the slice pipeline and the ring crossing |
| `constraints/` | SDC by level and mode |
| `flow/` | the layout flow, one script per stage, and its settings |
| `tools/` | the tool layer: make include, synthesis script, equivalence job |
| `signoff/`, `designs/` | sign-off configurations, the specification's limits and open items |
| `doc/` | specification, interface, floorplan, integration notes, review |
| `eco/` | revision B changes as patches |
| `runs/` | the table of runs and a record of each run that decided something |
