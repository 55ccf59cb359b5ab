run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
slice-place-1,3_place,0.062,0.000,-0.006,not run,not routed,3614,first slice netlist (20735 cells); repair free to use every cell
slice-place-2,3_place,0.029,0.000,-0.005,not run,not routed,3655,21563 cells; repair held to the cells synthesis may use
slice-place-3,3_place,0.071,0.000,-0.005,0,not routed,3658,driver beside each scan_out pin; repair may resize scan flops; trial global route: no overflow but 28% of the gcells over what detailed routing can fill (132% over D3)
bridge-spine62,3_1_gplace,,,,,not routed,,stopped in global placement: cells take 203% of the rows of a 62 um spine
bridge-spine140,3_place,-0.012,-0.016,-0.007,not run,not routed,14873,utilization 57.3% over the 52% target
bridge-spine160-a,3_place,0.071,0.000,-0.007,not run,not routed,14995,utilization 48.8%; 4 slice scan_out pins 180 ps over the slew limit
bridge-spine160-b,3_place,0.022,0.000,-0.007,not run,not routed,14579,slews clean; crossbar SDFHx1 flops could not be resized
bridge-spine160-c,3_place,0.052,0.000,-0.009,0,not routed,14586,utilization 47.5%; trial global route: no overflow and 4.6% of the gcells over what detailed routing can fill (122% at the queue column's west pins)
slice-place-4,3_place,0.065,0.000,0.002,0,not routed,3911,22745 cells; trial global route: no overflow but 25% of the gcells over what detailed routing can fill (145% at the buffer macro's pins)
bridge-spine160-d,3_place,0.070,0.000,-0.010,0,not routed,14379,69271 cells; utilization 46.8%; ring port registers fenced into their channels; 5.2% of the gcells over what detailed routing can fill (121% at the queue column's west pins)
slice-grt-1,4_cts,,,,GRT-1285,not routed,,layer adjustment 0.15 on M2-M6: 1599 nets across the east edge of the macro area against 1553 tracks; global route stopped
slice-grt-2,5_1_grt,-0.020,-0.031,0.006,0,not routed,,stages behind the tree read the port budgets from the ideal clock edge: hold chains of 9 buffers on partition inputs
slice-route-0,5_2_route,,,,0,DRT-0073,,715 pins of the buffer and the upper tags off the M4 tracks; SRAMs now snapped to the 0.048 um pitch
slice-grt-3,5_1_grt,-0.115,-0.249,0.010,0,not routed,,one repair round; the incremental reroute around congestion lengthened the beat-select nets
slice-route-1,5_2_route,0.027,0.000,0.010,0,748,,two repair rounds at global route; 27% of the die over detailed-route capacity; router did not close (M6 over the west tag column)
slice-route-2,5_2_route,0.045,0.000,0.010,0,2,,M6 straps every 10.8 um; 20% over capacity; 2 M4 spacing markers between stacked tags
slice-route-3,6_final,0.052,0.000,0.008,0,0,3681,tags 0.128 um apart: router clean; antennas 0; utilization 45.7%; sign-off try: setup +0.055 SS and hold +0.009 FF; port_buffers failed (55 ports)
slice-signoff-1,6_final,0.070,0.000,0.011,0,0,3579,port buffers on every pin; whole sign-off 30 min 5.2 GB: 23 passed; ir 1.58% (limit 1.25) at the tags; structure mutants gatesim record failed
bridge-route-1,5_2_route,-0.056,-0.593,0.010,0,1300,,global route: crossbar registers that feed two slices miss by up to 56 ps; detailed route stopped after 8 rounds (20 min) at 1300 violations at the partition pin edge and the beat-queue pins
slice-signoff-2,6_final,0.055,0.000,0.010,0,0,,tags on a macro grid with M5 straps every 1.8 um; sign-off power and ir: 57.1 mW and 0.70% drop (was 1.58%); router clean
bridge-route-2,5_2_route,-0.011,-0.217,0.010,0,115,,3 um strips along the partition edges and 4 um in front of the beat-queue pins kept free; route stalled at 115 same-net markers and was stopped by hand (result lost)
bridge-route-3,6_final,0.033,0.000,0.009,0,502,16636,new slice views; route ended by stop file after 10 rounds (294 before the last round); extracted with connection faults allowed; utilization 54.2% (target 52); sign-off not run
bridge-route-4,6_final,-0.006,-0.010,0.010,0,198,16596,queues 1.296 um apart and edge pins off the straps: beat-queue violations 213 to 14 and edge pins 69 to 3; route stopped after 11 rounds (151 before the last) with 135 at the left channel mouth; utilization 54.2% (target 52); sign-off try gave no verdict in 23 min
slice-signoff-3,6_final,0.061,0.000,0.010,0,0,3564,whole sign-off on the routed slice: 26 passed and the mutant draw open (18 of 30); runs/signoff.csv recorded
bridge-route-5,6_final,0.053,0.000,0.010,0,0,14757,crosstalk repair off at the top (21855 buffers at global route before); no pins in the end strips; keep-out rows 0.05 um short: router clean in 10 rounds; utilization 48.2%; earlier netlist; sign-off not run
bridge-synth-beat-credits,1_synth,,,,,not routed,19330,trial: slice header and beat pins with three-beat credit queues in front of each egress bank; 86517 cells and 25056 registers against 69644 and 20502; not kept
slice-route-8,6_final,0.061,0.000,0.010,0,0,3682,port buffers restored after each repair (csr_die_id fed logic straight from the pin); utilization 45.7%
bridge-route-9,6_final,0.016,0.000,0.010,0,0,14588,current RTL; slice clock pins delayed by a BUFx2 in LVT and one in RVT: flat port skew +15.5 to +21.7 ps SS (was -49.5 to -39.2); port buffers restored; utilization 47.7%
slice-signoff-4,6_final,0.078,0.000,0.010,0,0,3580,whole sign-off on slice-route-8: SIGNOFF OPEN, 26 passed, mutants open (21 of 30); runs/signoff.csv recorded
bridge-signoff-1,6_final,0.037,0.000,0.010,0,0,,first whole top sign-off on bridge-route-9, stopped after 2 h without a verdict: 16 passed (slack among them); lvs failed on a stream fault (mended); power and ir stop on the limits' macro power of macros inside the slice; sdc, clocks, constrained and exceptions timed out; drc and mutants unfinished
bridge-lvs2,6_final,,,,,,,signoff --only lvs on the GDS of the mended stream: 7 of 7 items pass, slices traced to their pins
bridge-route-10,6_final,0.020,0.000,0.006,0,0,13603,clock gates at the top (47592 cells); gate test enables on scan_en; ring_clk at 9.408 ns; flat port skew -0.4 to -15.3 ps SS; 4 nets without parasitics; spares 1.92%
bridge-route-11,6_final,0.009,0.000,0.009,0,0,13594,stitch removes cells that drive nothing; spares 2.5% of placed area (2.09%); flat port skew -41.9 to -58.6 ps SS with the fixed delay pair
slice-route-9,6_final,0.032,0.000,0.009,0,0,3746,spares 2.3% of placed area (2.05%); cut scan net renamed; views write the port registers' insertion delay (202.5 ps SS)
bridge-route-12,6_final,0.037,0.000,0.009,0,0,13334,slice clock delay measured at the tree stage: flat port skew -1.1 to +18.6 ps SS; flat hold -8.3 ps FF at mesh_rxdat_flit inputs
bridge-route-13,6_final,0.034,0.000,0.007,0,0,13452,core_clk inputs held 30 ps earlier in the flow: flat hold +7.0 ps FF; flat port skew -4.8 to +26.0 ps SS (slice 3 over 25); port register spread 31.2 ps (over 30); layout of bridge-signoff-2
bridge-signoff-2,6_final,0.037,0.000,0.002,0,0,13295,whole top sign-off on bridge-route-13: SIGNOFF FAIL, 22 passed; drc and clocks failed only on stale pending rows (removed); levels failed until the slice's own run judges its new GDS; size, mutants (old bench), power and ir open
bridge-route-14,6_final,0.045,0.000,0.006,0,0,13507,slices aimed 8 ps early with the last delay buffer's flavour chosen; 99 early top port registers delayed on the global routes: every flat check passes (skew -14.1 to +0.4 ps SS, spread within 18.7 ps)
slice-signoff-5,6_final,0.045,0.000,0.010,0,0,3644,whole sign-off on slice-route-9: SIGNOFF OPEN, 26 passed, mutants open (25 of 30, five survivors invisible at the ports); runs/signoff.csv recorded
bridge-signoff-3,6_final,0.039,0.000,0.003,0,0,13350,whole top sign-off on bridge-route-14: SIGNOFF OPEN, 25 passed; open: size (47582), power and ir (limits name slice-only macros), levels (slice mutants open); runs/signoff.csv recorded
slice-outline,5_1_grt,0.024,0.000,0.012,1196 tracks over 115%,not routed,,four outlines at global route for RTL freeze: 142.008 um wide with the macros kept had the fewest crowded tracks (first outline 1599); 107 um tall failed global route (GRT-0232)
slice-route-10,6_final,0.037,0.000,0.011,0,0,3687,frozen outline 142.008 x 115 um; root buffer 74 um from the clock pin (15.4 fF on core_clk); utilization 51.6%
bridge-route-15,5_2_route,0.004,0.000,0.010,0,123,,frozen outline 426.036 x 238.14 um (spine 142.02); M7 strap pairs on the left partitions' pin strip and the queues' pin edge; router stopped with 123 violations (setup and hold at global route)
bridge-route-16,6_final,0.039,0.000,0.008,0,0,,M7 offset 7.48 um: router clean; flat port skew +30.0 to +46.6 ps SS (limit 25) from the slice's clock pin load; slack from the flat check
slice-route-11,6_final,0.055,0.000,0.012,0,0,3722,root buffer beside the clock pin (2.9 fF on core_clk); port registers 162.7 ps from the pin at SS; utilization 52.1%
bridge-route-17,6_final,0.036,0.000,0.006,0,0,13649,on slice-route-11: every own check passes; flat port skew +0.6 to +9.4 ps SS and +9.0 to +15.8 ps FF; utilization 51.9%
slice-route-12,6_final,0.048,0.000,0.010,0,0,3687,after freeze: start permission for the adapter output (cases S6 and V1); 1115 pins; 19797 cells; utilization 51.6%
bridge-route-18,6_final,0.044,0.000,0.010,0,0,10429,after freeze: egress with start permits; 34374 cells; utilization 39.6% of the frozen spine; every own check passes
slice-signoff-6,6_final,0.067,0.000,0.011,0,0,3620,whole sign-off on slice-route-11 (frozen outline): SIGNOFF OPEN, 26 passed, mutants open (25 of 30); runs/signoff.csv recorded
bridge-signoff-4,6_final,0.041,0.000,0.005,0,0,13495,whole sign-off on bridge-route-17 (frozen outline): SIGNOFF OPEN, 25 passed; open: size (47582), power and ir (limits name slice-only macros), levels
slice-signoff-7,6_final,0.058,0.000,0.010,0,0,3585,whole sign-off on slice-route-12 (start permission) in a separate checkout (lock not applicable): SIGNOFF OPEN, 25 passed, mutants open (25 of 30)
bridge-signoff-5,6_final,0.033,0.000,0.010,0,0,10275,whole sign-off on bridge-route-18 (start permission): SIGNOFF OPEN, 26 passed (size 34374 passes); open: power and ir (limits name slice-only macros), levels
slice-route-13,6_final,0.041,0.000,0.011,0,0,3777,second early start for a snoop behind a queued job (case W2); 20221 cells; utilization 52.9%
bridge-route-19,6_final,0.052,0.000,0.010,0,0,10275,egress order of cases W1 W2 W4 on slice-route-13; 35061 cells; utilization 39.0%; every own check passes
bridge-eco-b-1,6_final,0.026,0.000,0.010,not reported,0,10275,revision B of the top: change b as a metal change of bridge-route-19; 15 spare gates; proved equal to the patched RTL; base layers unchanged; slack from the stage report, flat timing not run
function-fold-1,function,,,,,,,twelve runs play the directed runs; no extra bench; mutants by the twelve: slice 25 of 30 (open), top 27 of 30; coverage unchanged
slice-function-se-1,function,,,,,,,tag_soft_error in the run tag_ecc; slice mutants 26 of 30 (survivor 5 caught) and 18 of 20; coverage unchanged; the stale pending row of the mutant draw removed
slice-eco-a-1,count,,,,,,,revision B change a counted on slice-route-13: at least 59 spare cells against 30 (first version about 85); not built; two faults of the first patch fixed
function-revb-1,function,,,,,,,bench revision B mode; snoop_complete_writeback and shared_credit_floor in the twelve; slice 26 of 30 and 18 of 20; top 27 of 30 and 20 of 20; coverage unchanged; slice gate-level runs 24 of 24; make bench and make bench-b 29 of 30 (listed miss)
bench-b-split-1,function,,,,,,,bench revision B mode split into OPC_CHANGE_A and OPC_CHANGE_B; change b alone passes its two runs on the top patch and fails shared_credit_floor on rtl/; revision B sign-off bench 16 of 16 with OPC_CHANGE_B; make bench-b 29 of 30 in both modes (listed miss)
bridge-b-frozen-1,signoff,,,,,,,revision B top --only frozen equiv rtl on bridge-eco-b-1: equiv and rtl pass; frozen 8 of 9, M1 fails on 36 V1 vias at M1 pins (mask unchanged by XOR); listed
make-signoff-2,signoff,0.067,,0.010,,0,10275,clean checkout make signoff: slice SIGNOFF PASS 28 passed; top OPEN 28 passed (power and ir); revision B top OPEN 27 passed (frozen M1, power, ir), setup +40.0 ps; own checks pass and reject their bad cases
bridge-eco-b-vias-1,eco trial,,,,,0,,revision B stage keeping the wires of the 16 nets that only gain loads: changed V1 via places on other nets 47 to 13, frozen layer/M1 36 to 31 changes; not taken into the stage; needs vias on spare pins in revision A
bridge-b-frozen-2,signoff,,,,,,,revision B top --only frozen on a rebuilt layout with command 1.6d: same 36 M1 changes; the command compares V1 via places (38 nets change by net, 36 by place); listed as a fault of the command, GDS layer comparison stands in
make-signoff-3,signoff,0.067,,0.010,,0,10275,new machine empty build folder command 1.6d: slice SIGNOFF PASS 27 passed; top OPEN 27 passed (power and ir); revision B top OPEN 27 passed (frozen M1 listed as a fault of the command, power, ir); figures equal to make-signoff-2; top DRC draws --seed 2 and --seed 3 clean; own checks pass and reject their bad cases
make-signoff-4,signoff,0.067,,0.010,,0,10275,GDS without time stamps: slice SIGNOFF PASS 27 passed; top OPEN 27 passed (power and ir); revision B top OPEN 28 passed with the record check (frozen M1 tool row, power, ir); figures equal to make-signoff-3; own checks of both revisions pass and reject their bad cases
bridge-power-1,signoff,0.067,,0.010,,,,top --only timing power ir on the make-signoff-4 layout with the new locked limits: power 38.57 mW; drop 0.99% VDD 1.00% VSS; shift constraints with scan_en free reworked after constrained failed on false paths between clocks
bridge-eco-b-2,6_final,0.026,0.000,0.010,not reported,0,10275,revision B of the top from the finder's list on bridge-route-19: 18 spare gates; proved equal to the patched RTL; base layers unchanged; first try from the counters alone -86.7 ps; sign-off not run
bridge-eco-b-3,6_final,0.026,0.000,0.010,not reported,0,,revision B of the top on revision A laid out from the RTL of f4fb3be: 15 spare gates (13 and 2 buffers) against 31 before; proved equal to the patched RTL; base layers unchanged; five other syntheses proved offline with 17 to 21 gates; sign-off not run
slice-route-14,6_final,0.029,0.000,0.007,not reported,0,3739,RTL d1b21aa: hit on a good way beside a double-bit error; mesh line and RETRY starts (1119 pins); request start with both start bits; 20335 cells; utilization 52.3%; SLVT 4.8%
bridge-route-20,6_final,0.045,0.000,0.009,not reported,0,10633,RTL d1b21aa on slice-route-14: routing by tgt_die; cut messages dropped whole; beat pools at the header; credit loop t+4; epoch at every core reset; mesh starts and queues; 35412 cells; utilization 40.4%; own checks pass
bridge-route-21,6_final,0.050,0.000,0.008,not reported,0,10640,bridge-route-20 with at most 12 early port registers on one delay buffer (clock slew at TT); own checks of both revisions pass; revision B 14 spare gates setup +31.0 ps
make-signoff-5,signoff,0.048,,0.009,,0,10486,port defects mended (RTL d1b21aa): slice SIGNOFF PASS 27 passed; top OPEN 27 passed (mutants 25 of 30, ir 2.84% with the slices own power); revision B FAIL 27 passed on the same two (listed while it ran) and the frozen M1 tool row; own checks of both revisions pass and reject their bad cases
slice-route-15,6_final,0.045,0.000,0.010,not reported,0,3786,RTL c0f1981 (six request credits) and flow c877a19: root buffer left in place with a buffer at the clock pin; SRAM clock buffers sized to their leaf; 20512 cells; utilization 53.0%; SLVT 5.4%; hold buffers after the tree 278 (1580 on the same RTL with the root moved to the pin: utilization 56.3%)
bridge-route-22,6_final,0.041,0.000,0.009,not reported,0,10924,RTL c0f1981 on slice-route-15: data message credits freed at the header; read starts on a stale request bit; 36771 cells; utilization 41.5%; own checks pass; routed netlist proved equal to the RTL
bridge-eco-b-4,6_final,-0.002,,0.009,not reported,0,,revision B on bridge-route-22: 20 spare gates; flow setup -2.5 ps SS on the snoop line select path; equivalence NOT-EQUIVALENT on u_egress.u_credits.held[3][2:0] (witness incomplete); cells and base layers unchanged
make-signoff-6,signoff,0.037,,0.008,,0,10770,rate mends (RTL c0f1981) and clock tree change (flow c877a19): slice SIGNOFF PASS 27 passed; top OPEN 27 passed (mutants 24 of 30, ir 2.84%); revision B FAIL 25 passed (equiv and rtl on u_egress.u_credits.held[3][2:0]; mutants, ir, frozen M1 open)
bridge-mutants-1,mutants,,,,,,,mutant check alone on bridge-route-22 RTL with two_slice_miss_share (bench cdb67e3): 25 of 30 caught (83.3%); survivor 9 now caught
