run,date,level,stage reached,WNS ns,TNS ns,hold ns,overflow,DRC count,cell count,area um2,note
001,2026-12-22,ofp_flow,synthesis,0.03,,,,,25214,1398198,first synthesis; 2669 registers; WNS by the synthesis estimate of the layout; area with the four SRAMs
002,2026-12-22,ofp_flow,global placement,,,,,,27853,,halos without blockages and rows to the side edges: 179 cell centres in halos and 430 Metal1 supply pins; fixed in the floorplan
003,2026-12-22,ofp_flow,global placement,0.680,0.000,-0.325,,,27901,1452968,slow corner with ideal clocks; floorplan check passed; placed netlist equivalent to the RTL; area with the four SRAMs
004,2026-12-22,ofp_flow,floorplan check,,,,,,27901,,one SRAM rotated to R180 in a copy of the placed DEF: check exits 1
005,2026-12-22,ofp_top,synthesis,0.06,,,,,28015,8558648,first synthesis of the top; 5771 registers; WNS by the synthesis estimate of the layout; stand-in timing view of ofp_flow; area with the partitions and memories
006,2026-12-22,ofp_top,floorplan,,,,,,28015,,die 5019.84 x 2509.92 um from a partition of 1639.20 x 1171.80 um; channels 24.00 and 24.36 um; grid connected after four attempts; stand-in partition abstract
007,2026-12-22,ofp_top,global route,0.937,0.000,-0.411,0,,31579,590235,slow corner with ideal clocks; WNS at placement (1.042 after the global route); utilization 41.8% against 54%; junction without overflow; stand-in partition views; standard-cell area
008,2026-12-22,ofp_top,floorplan check,,,,,,31579,,u_flow2 unmirrored in a copy of the placed DEF: check exits 1
009,2026-12-22,ofp_flow,global route,0.701,0.000,,0,,27901,1452968,trial global route of run 003 outside the make flow; corridor mouth at 100% of capacity; area with the four SRAMs
010,2026-12-22,ofp_top,global route,1.104,0.000,-0.375,0,,31709,596230,partition's abstract and slow view from its clock tree; slow corner with ideal clocks; WNS at placement (1.294 after the global route); utilization 42.2% against 54%; junction without overflow; standard-cell area
011,2026-12-22,ofp_flow,clock tree,1.614,0.000,0.101,,,28267,1460817,SRAM clocks on a branch of their own off the clock port; repair with slow and fast libraries and 0.1 ns of hold margin; hold at fast; area with the four SRAMs
012,2026-12-22,ofp_flow,detailed route,1.640,0.000,0.059,2,0,28488,1462377,global route with 0.3 and 0.2 held back on Metal2 and Metal3 after 368 tracks over at 0.65 and 0.5; corridor mouth at 104%; 41 port diodes; extracted wires; hold at fast; cells without fill
013,2026-12-22,ofp_flow,global placement,1.167,0.000,,,,27798,1453900,core one row in from the bottom and top edges: abstract obstructions 0.63 um past the outline before; floorplan check passed; slow corner with ideal clocks
014,2026-12-22,ofp_flow,detailed route,1.567,0.000,0.128,2,0,28522,1462647,hold repaired again on extracted wires (34 buffers); sign-off slack electrical and clocks passed; WNS and hold from sign-off; cells without fill; area with the four SRAMs
015,2026-12-22,ofp_top,scan shift simulation,,,,,,,,12 chains and 16456 flops of the placed top with the routed partition in all four instances: every bit out after exactly its chain's length; partition alone 2 chains of 1335 and 1334; u_flow0 reset from the sequencer register in a copy: chains 4 and 5 fail; cut chain: trace fails
016,2026-12-22,ofp_top,reset simulation,,,,,,,,both resets for 8 ring_clk cycles from unknowns: 30 control outputs known from release to 14.6 us on RTL and on the placed top with routed partitions; tn_tvalid register forced unknown: fails
017,2026-12-22,ofp_top,flat timing,1.589,0.000,-0.573,,,,,placed top without parasitics and ideal clocks with the routed partition and its parasitics; setup met in every mode at both corners; hold misses at SRAM inputs only (fast -0.232); 6.5 ns period: setup -1.911
018,2026-12-22,ofp_flow,detailed route,1.648,0.000,0.133,2,0,28501,1462401,TopMetal1 straps at 37.8 um instead of 75.6: estimated drop 0.41% on VDD and 0.52% on VSS against 1.02% and 1.23% at 157 mW with a toggle rate of 0.1; extracted wires; cells without fill
019,2026-12-22,ofp_flow,sign-off,1.640,0.000,0.127,,0,28501,1462401,full sign-off: layout timing drc and lvs passed; bench does not build (no [[macro]] for the two-port SRAM); equiv and rtl fail for want of an [[inserted]] entry for scan; scan_mode unread; routed netlist proved equal to the RTL by the equivalence checker with scan_en at 0
020,2026-12-23,ofp_top,global route,1.255,0.000,-0.418,0,,24701,525360,HOT_PIXELS 32; partition's routed views; slow corner with ideal clocks; WNS at placement (1.230 after the global route); utilization 37.2% against 54%; standard-cell area
021,2026-12-23,ofp_top,clock tree,1.601,0.000,0.100,,,28355,,both corners loaded; memories on a branch of their own off the clock port; tree balanced against the partitions' clock latency from their views; top registers 2.08 to 2.18 ns at slow after routing; 4 hold buffers; hold at fast
022,2026-12-23,ofp_top,detailed route,1.771,0.000,0.112,7,66,28857,538349,328 partition diodes; overflow at global route cleared by the detailed router; 66 router markers all between event pins and the notch (sign-off's routing check: none); memory input hold 1.063 ns slow 0.450 fast; extracted wires; cells without fill; GDS merge renames the two-port memory's 35 cells that share names with the single-port memory's
023,2026-12-23,ofp_flow,sign-off,1.640,0.000,0.127,,0,28501,1462401,full sign-off on the layout of run 018: 27 checks passed; mutants 73.3% against 85%; record fails as the run was not recorded
024,2026-12-23,ofp_top,sign-off,1.786,0.000,0.104,,0,28857,538349,full sign-off recorded: 28 checks passed with drc and lvs; mutants 80% against 85%; levels fails on the partition's run; static drop 0.85% against 1.0%; 185.7 mW
025,2026-12-23,ofp_top,netlist checks,1.638,0.000,0.102,,,,,flat timing on the routed top and partitions with sign-off's parasitics after the script set clock_tree_built before reading the constraints (first run -0.329/-1.663 from port delays counted off the ideal edge); scan shift through 12 chains and four-state reset passed on the final netlists
026,2026-12-23,ofp_top,power-down simulation,,,,,,,,routed top and partitions in four states; partitions forced unknown from the fall of pw_ack to its rise; no unknown on top outputs or 5141 top flops while off; count slices and the first flow slice after the wake match the model; fails on scan_out bits 5 7 9 11 unknown for 944 cycles after the wake (chain ends at an unreset memory capture register); clamp bit 4 bypassed in a copy: 8458 unknown flop samples while off
027,2026-12-23,ofp_top,power-down simulation,1.101,0.000,0.105,,66,,,routed top with the scan outputs passed in scan_mode only and the top's chains ending on reset flops: no unknown on any top output or top flop with the supply off or after it returns; 8 of 8 tensors match the model
028,2026-12-23,ofp_flow,sign-off,1.640,0.000,0.127,,0,28501,1462401,recorded full sign-off from the frozen RTL: OPEN with 27 checks passed; mutants 73.3% against 85%; coverage 99.2% lines 95.7% branches; static drop 0.03% at 38.8 mW
029,2026-12-23,ofp_top ofp_flow,mutants,,,,,,,,tests for survivors: top 24 to 26 of 30 (control 18 of 20); partition 22 to 25 of 30 (control 17 of 20); seed 2 on the top 23 of 30; a scrub race run added
030,2026-12-23,ofp_top,sign-off,1.474,0.000,0.098,,0,29151,540377,recorded full sign-off from the frozen RTL: OPEN with 29 checks passed; levels open on the partition's run; mutants 86.7% (control 90%); drop 0.85% at 185.8 mW; first attempt failed port_buffers on scan_out[4] to [11], fixed in placement
031,2026-12-23,ofp_top,bench,,,,,,,,workload trace: merge busy in 12814 of 12824 cycles; results without flow retired at once (28d8fd3); 1000000-event window 7 refused; router buffers (b796494): none refused
032,2026-12-23,ofp_top,detailed route,1.505,0.000,0.134,0,0,110909,,notch event pins 0.25 um inside the outline (70067a8): router violations 66 to 0; 0.005 um inside gave 66 spacing faults
033,2026-12-23,ofp_top,sign-off,1.516,0.000,0.094,0,0,107224,741590,top from b796494 with 70067a8: layout and timing checks passed (21); drc lvs bench and levels not run; drop 0.93% against 1.0% at 196.9 mW; placed utilization 51.3% against 54%; flat timing +1.515/+0.094 ns; scan and four-state pass
034,2026-12-23,ofp_top ofp_flow,bench,,,,,,,,queues fault and scan-override tests (f44eb66); bench-long 1000000 events 0 refused 100.00; stalled stream 12851 refused fails; mutants partition 27/30 17/20 top 26/30 18/20 seed 2 26/30 19/20
036,2026-12-23,ofp_flow,sign-off,1.640,0.000,0.127,,0,28501,406616,recorded full sign-off at f44eb66 on the layout of run 028: SIGNOFF PASS with 29 checks; mutants 90% (27 of 30) and 85% control; coverage 99.6% lines 97.3% branches; drop 0.033%; 38.6 mW; die 1920815 um2
037,2026-12-23,ofp_top,sign-off,1.516,0.000,0.094,0,0,107224,741589,recorded full sign-off at 2c63835 on the layout of run 033: SIGNOFF PASS with 30 checks; levels on run 036; mutants 86.7% and 90% control; coverage 99.4% and 98.3%; drop 0.93% VSS against 1.0%; 196.0 mW; die 12599397 um2
035,2026-12-23,ofp_top ofp_flow,mutant proofs,,,,,,,,17 survivors of three draws at f44eb66: 5 equivalent under stated conditions; 10 change an output; 2 undecided (partition 8 and top 109); make mutant-proofs 15 passed 2 failed
038,2026-12-23,ofp_top ofp_flow,make signoff,1.516,0.000,0.094,0,0,107224,741589,make signoff from a clean clone of f36f2ff in 45 minutes: SIGNOFF PASS ofp_flow (30 checks) and ofp_top (31 checks with lock and record); scan four-state flat timing power-down floorplan checks and hand-off views pass; top utilization 51.3% missed (pending); same DEFs as runs 036 and 037
039,2026-12-23,ofp_top ofp_flow,hand-off views,,,,,,,,layouts of f36f2ff: scan chain table of 17840 flops read back; capture 16 patterns a clock 0 wrong of 42704 (partition) and 285440 a clock (top); swapped table fails; corner SPEF within 7.9 ps of sign-off's slack; nominal SPEF as slow fails by 77 ps
040,2026-12-23,ofp_top ofp_flow,mutant proofs,,,,,,,,proofs again on the current script after a path fix: results of run 035; make mutant-proofs 15 passed 2 failed (partition 8 and top 109 undecided)
041,2026-12-23,ofp_top ofp_flow,bench,,,,,,,,bench-latency-jump fails 952 cycles (even jump after a gap) and 87 (2^31-1 slices after a time-out); kit memory cores in every ordinary simulation; mutants top 26/30 18/20 seed 2 28/30 19/20 partition 27/30 18/20
042,2026-12-23,ofp_top,power-down simulation,,,,,,,,168 partition inputs checked low in the sequencer's windows; 0 samples not low; bypassed hold and clock-gate test enable cases fail
043,2026-12-23,ofp_top ofp_flow,make signoff,1.516,0.000,0.094,0,0,107224,741589,make signoff from a clean clone of 8348987 in 62 minutes: SIGNOFF PASS ofp_flow (30 checks) and ofp_top (31 checks); scan shift and capture; chain table; corner SPEF; power-down with partition inputs; fault and pin benches; flat timing pass; top utilization 51.3% and jump latency 952 cycles pending; DEFs of release 1.0
044,2026-12-23,ofp_top,ECO and sign-off,0.374,0.000,0.095,0,0,110603,761261,slice ECO on the routed top of 8348987: 10471 cells added 8070 removed 0 moved 0 resized; 23678 nets added removed or rewired (route step 14512); sign-off 30 passed and failed only the nets goal set from the route count; ECO checks pass; utilization 52.38% to 53.78% of rows; jump latency 32
045,2026-12-23,ofp_top ofp_flow ofp_top_eco,make signoff steps,0.374,0.000,0.095,0,0,110603,761261,clean clone of 36e0c42: SIGNOFF PASS ofp_flow (30) and ofp_top (31); ofp_top_eco 31 passed incl. frozen and 9 goals but FAIL on record (no committed ECO figures in that commit); released checks and ECO checks by hand in the same clone; released DEFs equal to a rebuild of 8348987; jump latency 32 (ECO) and 952 (released pending)
046,2026-12-24,ofp_top ofp_flow ofp_top_eco,make signoff,0.374,0.000,0.095,0,0,110603,761261,uninterrupted make signoff from a clean clone of 5228a9f in 197 minutes: SIGNOFF PASS ofp_flow (30) ofp_top (31) ofp_top_eco (32 incl. frozen 9 goals and record); released and ECO checks pass; DEFs equal to runs 043-045; top utilization 51.3% and released jump latency 952 pending; release 1.1
047,2026-12-24,ofp_top ofp_flow ofp_top_eco,make signoff,0.374,0.000,0.095,0,0,110603,761261,bench checks the reset release (ev_ready no sooner than the 1027th clk edge after rst_n) at 6f11d9f: top mutant 25 caught; make signoff in the project build on unchanged layouts: SIGNOFF PASS ofp_flow (30) ofp_top (31) ofp_top_eco (32) with figures identical to run 046; top first draw 26 of 30 by the design bench alone (86.7%); partition mutants 8 and 27 proved equivalent under 80-bit frames; proofs 17 passed 2 undecided; CI 14 passed on a1a3669
048,2026-12-24,ofp_top ofp_flow ofp_top_eco,make signoff,0.374,0.000,0.095,0,0,110603,761261,bench park run adds a partition load under a full router buffer of boundary copies; make bench-quiet-drain: router busy 16 cycles into the 128-cycle quiet time; spec states the values of an event in flight across a load; top mutant 109 decided (c) at its unit, and in the bench it makes ev_ready rise 16 cycles sooner after the load with every tensor unchanged; seed-2 mutant 14 proved (b) under AXI4-Stream by k-induction with invariants; proofs 19 passed 2 undecided; make signoff at 3042dd0 in the project build: SIGNOFF PASS ofp_flow (30) ofp_top (31) ofp_top_eco (32) with figures identical to run 047
049,2026-12-24,ofp_top,top implemented from the merged sources,1.059,0.000,0.103,6,0,108343,758388,slice change in rtl/ and tb/ from the lock; top from synthesis to GDS with unchanged flow scripts; utilization at placement 52.4% (within 54+-2) so ofp_top_utilization leaves pending; jump latency 32 meets the new goal; sign-off passed all but levels (stale partition report) and record (then recorded); project checks pass; bench-long 0 of 1000000 refused; mutant survivors unchanged (control draws renumbered 99/109->100/110 and seed-2 105->103); global route 6 tracks over on 5 edges and 0 router violations
050,2026-12-24,ofp_top ofp_flow,make signoff,1.059,0.000,0.103,6,0,108343,758388,make signoff from a clean clone of e0e0c5b in 162 minutes beside other jobs: SIGNOFF PASS ofp_flow (30) and ofp_top (31 incl. levels goals record) with nothing pending; every project check passes; partition DEF equal to release 1.0; top DEF equal to run 049; --record runs left runs/signoff.csv unchanged; release 2.0
051,2026-12-24,ofp_top ofp_flow,power breakdown,,,,,,,,release 2.0's power by group and unit from sign-off's instance table of run 050: partition 38.60 mW (memories 21.48 registers 11.04 clock 3.84 other 2.24); top's own 41.81 mW (registers 28.43 clock 10.44 other 1.99 memories 0.94); scrub about 0.21 reads a bank-cycle
052,2026-12-25,ofp_top ofp_flow,release 2.1 implemented and signed off,1.312,0.000,0.102,5,0,35253,756833,paced scrub; reads of the needed words; clock gates (20 a partition; 9 in the top) placed on their registers; power 28.90 mW partition and 157.01 mW top against 32.8 and 166.8; utilization at placement 50.4% and 52.3%; partition setup 1.279 hold 0.110; clock insertion +0.43 ns partition +0.29 ns top; signoff --record PASS at both levels after fixing the queue's memory reading and tn_tready's input buffer; bench-long 0 refused; CI 25 of 25
053,2026-12-25,ofp_top ofp_flow,make signoff,1.312,0.000,0.102,5,0,35253,756833,make signoff from a clean clone of 865f102 fast-forwarded to fc41b44 (top's recorded figures only) in 122 minutes: SIGNOFF PASS ofp_flow (29) and ofp_top (30 incl. levels goals record); power 28.905 and 157.01 mW; layouts byte-equal to run 052; make stopped on the partition's hand-off SPEF check (func slow setup 34.1 ps below sign-off against 20 ps); the other checks pass under make -k; release 2.1 not released
054,2026-12-25,ofp_top ofp_flow,hand-off check timed as sign-off,1.312,0.000,0.102,5,0,35253,756833,cause of run 053 miss: the layout tool times inputs of a gate carrying one signal as switching together (0.0166 ns on the first NAND2 of the u_normflow carry chain) and sign-off does not; check session now sources the tool layer setting that turns it off; all 15 mode/corner pairs within 1.3 ps; make signoff of f871fc2 in a clean clone exit 0 with SIGNOFF PASS at both levels and layouts byte-equal; second mutant draw on 2.1 sources 93.3/85.0 with new survivor 109 answered by bench-accesses-mutant-109
055,2026-12-25,ofp_top ofp_flow,make signoff,1.312,0.000,0.102,5,0,35253,756833,make signoff from a clean clone of 0096da1 in 181 minutes: SIGNOFF PASS ofp_flow (29) and ofp_top (30 incl. levels goals record); power 28.905 and 157.01 mW; layouts byte-equal to run 052; every project check passes incl. hand-off SPEF within 1.3 ps and bench-accesses-mutant-109; CI 26 of 26 on a fresh clone; bench-long 0 refused; mutant proofs 11 passed 1 undecided (top2-14-use); release 2.1
056,2026-12-25,ofp_top,sequencer mended and top implemented again,1.337,0.000,0.116,6,0,35276,758461,STATUS.RUN from the run state alone; bench-run-status passes and fails on release 2.1's sequencer; locked bench 16 of 16; top rebuilt from synthesis (partition byte-equal to 2.1); signoff --only figures recorded except power; clocks check figures for the integration guide; seed-2 draw 93.3/85.0 with the same survivors as run 054; new seed-1 survivor 101 proved by job top-101
057,2026-12-25,ofp_top ofp_flow,make signoff,1.337,0.000,0.116,6,0,35276,758461,make signoff from a clean clone of b52d51f in 72 minutes: SIGNOFF PASS ofp_flow (29) and ofp_top (30 incl. levels goals record); power 28.905 and 156.94 mW; every project check passes incl. bench-run-status and its old-sequencer input; CI 28 of 28; bench-long 0 refused; power recorded from the clone; release 2.2
058,2026-12-26,ofp_top ofp_flow,feeds 5.0 um apart and make signoff,1.099,0.000,0.120,4,0,35276,758172,TopMetal2 feed pairs 4.0 to 5.0 um apart for the kit's recommended TM2.bR (59 gaps on release 2.2 which the kit's shielded check misses); own deck in sign-off fails release 2.2's top with 59 markers and passes the new one; make signoff from a clean clone of 380befb in 69 minutes: SIGNOFF PASS ofp_flow and every project check; top failed record only (setup 1.099 against recorded 1.337); figures recorded; CI 29 of 29
059,2026-12-26,ofp_top ofp_flow,make signoff,1.099,0.000,0.120,4,0,35276,758172,make signoff from a clean clone of 2ac56d2 in 60 minutes: SIGNOFF PASS ofp_flow (29) and ofp_top (30 incl. levels goals record); own TopMetal2 deck passes at both levels; power 28.905 and 156.95 mW; every project check passes; layouts byte-equal to run 058; release 2.3
