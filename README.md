# kerguelen-opc

The owned-line proxy cache of a compute chiplet's coherent die-to-die bridge.
The bridge (`opc_bridge`) joins the die's mesh to the die-to-die adapter and
holds four hardened slices (`opc_slice`, `u_slice0` to `u_slice3`). A slice
keeps the lines that this die holds dirty in Owned state and answers peer
dies' snoops from its own data, so dirty sharing never forces a write-back to
home memory. ASAP7, 850 MHz, 40 SRAMs.

![layout](doc/images/opc_bridge.png)

## Status

Not signed off. Both levels are routed clean (runs slice-route-8 and
bridge-route-9). The slice's whole sign-off ends SIGNOFF OPEN, 26 checks
passed and only the mutant draw open (slice-signoff-4). The top's first
whole sign-off (bridge-signoff-1) gave no verdict: 16 checks passed, slack
among them; lvs failed on a fault of the GDS stream, since mended (the
mended GDS passes lvs); power and ir stop on a limit that names macros
inside the slice; the clock and constraint audits timed out; and DRC and the
mutant draw had not finished when the run was stopped. Every open item is
in `signoff/pending` and in the table below. The RTL is not frozen: the top
is 2.3 times its planned size, and a slice needs three cycles a line at its
pins where the requirements ask for two (see the design review, case S6).
The next RTL change gives the slice's adapter output a start permission
from the egress, which answers both. Layout figures come from the layouts
of commit 5389741, bench figures from commit 268d236.

| Target (specification) | Limit | Measured | Run or source |
|---|---|---|---|
| `core_clk` setup slack, slice, SS with 5% OCV | >= 0 | +78 ps (sign-off, extracted) | slice-signoff-4 |
| Hold slack, slice, FF | >= 0 | +10 ps | slice-signoff-4 |
| `core_clk` setup slack, top, SS | >= 0 | +37 ps (sign-off, extracted) | bridge-signoff-1 |
| Hold slack, top, FF | >= 0 | +9.5 ps | bridge-signoff-1 |
| Snoop hit, first data beat at the adapter | <= 9 cycles | 7 cycles | bench `snoop_hit` |
| Adapter throughput, egress and ingress | >= 27.2 GB/s | 27.21 and 27.21 GB/s | bench `workload` |
| Slice line rate at its pins | one line per two cycles | 8 lines in 23 cycles (needs 16) | `make bench`, run `slice_rate` (fails) |
| Slice size | about 24,000 cells | 19,718 synthesized | slice-signoff-4 |
| Top size | about 15,000 cells (sign-off allows 45,000) | 68,962 synthesized | bridge-signoff-1 |
| SLVT share | <= 35% of cells | 18.5% slice, 3.8% top | `make targets` |
| Utilization | slice 53%, top logic 52% | 45.7% slice, 47.7% top | `make targets` on slice-route-8, bridge-route-9 |
| Spare cells | 2% of cell area | 1.81% slice, 1.85% top | `make targets` |
| Port skew across the partition pins, flat | <= 25 ps | +15.5 to +21.7 ps SS, +1.7 to +10.2 ps FF | `make flat-timing`, bridge-route-9 |
| Static IR drop, slice share | <= 1.25% | 0.70% | slice-signoff-4 |
| Static IR drop, top share | <= 1.25% | not measured: the command stops on the limits' power of two macros that stand only inside the slice (`signoff/pending`) | bridge-signoff-1 |
| Channels between partitions | <= 10 um | 8.07 um | `make check-floorplan` |
| Keep-out, cells and M1 to M4 routing | none | none | `make targets` |
| Router violations | 0 | slice 0, top 0 | slice-route-8, bridge-route-9 |
| Mutants caught, all / control | >= 85% / 70% | top 25 of 30 / 17 of 20; slice 21 of 30 / 17 of 20 | sign-off mutants |
| Coverage, lines and branches | >= 90% | top 99.5% / 98.8%, slice 99.4% / 99.2% | sign-off coverage |
| Revision B, gates per change | <= 30 | top 8, slice about 85 | `eco/` patches synthesized |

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
| `make checks` | the own checks: flat timing, scan shift, four-state reset, measured targets |
| `make bench` | the testbench's 18 runs in the simulator: the twelve of sign-off, four more that sign-off counts for coverage and mutants, and two that probe inside the bridge (`slice_rate` is a listed miss) |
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
