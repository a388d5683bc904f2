# Pistoia-HA

Pistoia-HA is the CXL home agent of the emulator interface chip. A design running in the emulator sends 64-byte
reads and full-line writes over four source-synchronous DDR receive lanes. The block looks each request up in a
16 KiB, 4-way, 64-set memory-side cache, merges requests to lines already in flight in a 128-entry MSHR file with
three merge slots an entry, fetches misses and writes back dirty victims over a 128-bit CXL.mem-style port, and
returns read data and completions over four DDR transmit lanes. It is one flat level in ASAP7 at 850 MHz with ten
SRAM macros, in a 3:1 strip between the emulator-link I/O slice (north) and the CXL controller (south).

![Routed layout](doc/images/routed.png)

**The design is not signed off.** The latest run, the eleventh (f16eccc238aa, a clean checkout of e536752 brought
to 5fabc8d during its ECO stage, with no stage key changed), builds the RTL in which a lane's reset epoch advances
only at a reset that finds the lane's core side out of reset. It reached the ECO's route, which ended with 468
markers in one window over data macro 2 (x 200 to 220 um, y 10 to 20 um, 330 of them on M6), on the nets between
the centre gap and the east pair's channel. The repair stage after it (flow/eco_drc.tcl) routed those nets again and
read 836 markers, and was stopped. That run has no Vt stage, GDS, views or full sign-off. `signoff run --only slack,clocks,electrical` on its ECO
database passed slack (setup +0.7 ps at SS, hold +5.9 ps at FF, both modes) and failed electrical (27 pins over the
slew limit at SS, worst 334.0 ps against 320) and clocks (core_clk port skew 60.0 ps at SS against 58.8, on
u_replay_queue.wake_held alone). Its record is
runs/2026-12-24-eleventh-run.rst. The last full sign-off, the ninth run's (clean checkout of b5d23f0, RTL of
3d48319), ended with `SIGNOFF FAIL` on slack (setup -8.0 ps at SS, hold -0.6 ps at FF), with 28 checks passed
(runs/2026-12-23-ninth-signoff.rst). The figures in the table below are those of earlier runs, each named. Figures
that rest on the SRAM macros rest on typical-only models and are estimates. Release 1.0 is not cut: the design is
not signed off from one unattended run of one commit.

The picture is the routed design of the ninth run (clean checkout of b5d23f0), drawn by `make image-routed` (signal layers M2 to M7 and the
M8 and M9 straps): the four lane FIFOs fill the two ends, the data macros stand from the south edge as two pairs,
and the tag, MSHR and merge macros sit in the gap between the pairs. doc/images/placed.png shows the placed cells
of run 22bcb021ba5c (`make image`).

Run 22bcb021ba5c is the RTL of 616babd. "Sign-off" below is the full `signoff run` of the flow of 55d8fde with the
constraints and configuration of b7bc6e2 (runs/2026-12-21-second-signoff.rst); "first sign-off" is that of the
flow of a83340d with the configuration of 4f6ee61 (runs/2026-12-20-first-signoff.rst); "fourth sign-off" is run
970bafc56195 with the flow of 0e2042c (runs/2026-12-21-fourth-signoff.rst); "fifth sign-off" is the clean checkout
of 08401bc (runs/2026-12-22-fifth-signoff.rst); "seventh sign-off" is the clean checkout of d6df8d9
(runs/2026-12-22-seventh-signoff.rst); "eighth sign-off" is the checkout of 9b14745 continued from its ECO stage
with 48bfe88 (runs/2026-12-22-eighth-signoff.rst); "ninth sign-off" is the clean checkout of b5d23f0, and "ninth,
Vt stage" the same build continued after its ECO stage with ad7df28 (runs/2026-12-23-ninth-signoff.rst).

| Target (Pistoia-HA requirements) | Limit | Measured | Run, commit |
| --- | --- | --- | --- |
| Setup at SS, core_clk, placed | about -59 ps at most | -34.5 ps (met) | 22bcb021ba5c, flow of a83340d |
| Setup at SS, other clocks, placed | about -59 ps at most | rx_fclk2, rx_fclk3, axil_aclk +203.7 to +330.0 ps; half_clk -72.3, rx_fclk0 -143.5, rx_fclk1 -43.8 ps on scan inputs into a falling-edge first flop, and tx_fclk0-3 -90.5 to -100.6 ps at the tx pins, both with ideal clocks (miss) | same |
| Setup after routing, func, SS | no negative slack | ninth sign-off -8.0 ps, 2 endpoints, u_response.busy_copy[0] into u_tag_pipe.p0[3], on the wires of the ECO's own route (miss; -20.3 ps before the ECO); ninth, Vt stage: met in `signoff run --only slack` (+16.6 ps at SS; 11 cells to SLVT, no wire changed); eighth sign-off +11.5 ps after the ECO (met; -21.3 ps on the routed block before it); seventh sign-off -4.7 ps, 7 endpoints, data array response source into the fill buffers' beat data (miss); -19.9 ps, 2 endpoints, u_tag_pipe.p2 to p3 (miss); fifth sign-off -14.3 ps, 12 endpoints, data array victim way into the eviction buffers; fourth sign-off -46.0 ps, 50 endpoints, data array response source into the fill buffers' response data; first sign-off -24.0 ps, and -84.3 ps on a scan input once the scan budgets counted from the mean arrival | sign-off |
| Hold after routing, func | no negative slack | ninth sign-off -0.6 ps at FF on one endpoint, scan_in[4] into g_rx[3].u_fifo.data_beat_out[41]/SI (miss), met at SS and TT; the same after the Vt stage (miss); eighth sign-off met at SS, TT and FF (+4.6 ps at worst over both modes); seventh sign-off met at SS, TT and FF; -22.2 ps at FF, 81 endpoints; -9.1 ps at TT, 2 endpoints (miss); fifth sign-off -56.5 ps at FF (335 endpoints), -47.0 ps at TT (36), -30.0 ps at SS (8); fourth sign-off -57.7 ps at FF (339 endpoints), -48.3 ps at TT (35), -31.2 ps at SS (9) | sign-off |
| Setup and hold after routing, shift | no negative slack | ninth sign-off hold -0.6 ps at FF on the same scan input (miss), setup met; eighth sign-off met at SS, TT and FF; seventh sign-off hold -15.1 ps at FF, 8 endpoints, response store beat data into transmit lane 3's DDR flops (miss); hold -26.3 ps at FF, 80 endpoints, worst rx2_rst_n into its lane's reset synchronizer (miss); fifth sign-off hold -56.5 ps at FF (353 endpoints); fourth sign-off hold -57.7 ps at FF (348 endpoints); setup, removal and output hold met; first sign-off -407 ps from the half_clk test leg | sign-off |
| Slew and load | Liberty limits | ninth sign-off met at every corner; eighth sign-off 2 pins over the slew limit at SS, scan enable buffer inputs at 325.4 and 321.0 ps (miss), loads met; seventh sign-off 1 pin over the slew limit at SS (323.8 ps) and 1 over the load limit (25.9 fF) (miss); 216 pins over 320 ps at SS, worst 427 ps; 7 at TT, worst 329.7 ps; loads met (miss; fifth sign-off 156 pins at SS, worst 552.2 ps, and 1 pin over the load limit; fourth sign-off 167 pins at SS, worst 536.7 ps, none on scan enable, and 1 to 2 pins over the load limit; first sign-off 1,959 pins, worst 509 ps) | sign-off |
| core_clk skew and insertion | 80 ps, 350 ps | ninth sign-off 94.9 ps (miss) and 349.4 ps (met) at SS, 76.6 and 245.9 ps at FF (met); eighth sign-off 113.4 ps and 368.3 ps at SS (miss), 98.2 and 268.0 ps at FF; seventh sign-off 126.8 ps and 389.4 ps at SS (miss), 111.1 and 285.0 ps at FF; 82.3 ps and 354.2 ps at SS with the extracted wires (miss); 74.2 and 252.2 ps at FF; fifth sign-off 119.4 ps and 401.7 ps at SS (miss), 102.1 and 286.6 ps at FF; fourth sign-off 120.2 ps and 401.9 ps at SS (miss), 103.1 and 286.7 ps at FF | `make clock-check` on the routed database of the sign-off run |
| half_clk insertion from the core_clk pin | 420 ps | ninth sign-off 356.9 ps at SS (met); eighth sign-off 345.3 ps at SS (met); seventh sign-off 381.0 ps at SS (met); 378.8 ps at SS (met); 374.9 ps in the fourth sign-off, 376.1 ps in the fifth | same |
| Sign-off clock checks | lock limits | ninth sign-off: all met; core_clk port skew 57.8 ps at SS (limit 58.8), clock slew 43.3 ps at worst; eighth sign-off: core_clk port skew 77.1 ps at SS (limit 58.8) on 24 of 337 host port registers (miss); clock slew, capture windows, divider and test leg met; seventh sign-off: clock slew 62.1 ps at TT on 2 pins (miss), every capture window, the divider and the test leg met; lane 1's capture flops up to 126.1 ps from rx_fclk1's mean arrival (limit 125; lanes 0, 2 and 3 met); clock slew up to 199.4 ps at TT on 210 fill-buffer leaf pins (limit 60); divider met (miss); fourth sign-off: every capture window met, clock slew up to 199.0 ps at TT on 44 pins (miss); fifth sign-off the same, 195.6 ps on 44 pins (miss) | sign-off |
| Receive lanes: capture skew, insertion, spread | 20, 200, 100 ps | ninth sign-off 3.3 to 5.8, 141.6 to 157.1 ps at SS (met; doc/lane_sheet.rst, clean checkout of b5d23f0); eighth sign-off 4.5 to 5.7, 144.6 to 156.4 ps at SS (met; doc/lane_sheet.rst, checkout at 48bfe88); seventh sign-off 3.8 to 6.4, 146.1 to 158.6, 13.5 to 17.7 ps at SS (met; doc/lane_sheet.rst, clean checkout of d6df8d9); 5.1 to 7.7, 121.3 to 138.4, 13.6 to 17.5 ps at SS (met; met at FF); fourth sign-off 3.8 to 6.2, 145.2 to 158.0, 11.6 to 16.0 ps (met); fifth sign-off 3.4 to 6.2, 145.4 to 157.8 ps (met; doc/lane_sheet.rst, clean checkout of 08401bc) | `make lane-sheet` on the routed database of the sign-off run |
| Transmit pins against tx_fclk | 120 ps | ninth sign-off -83.6 to +94.3 ps at SS, -50.0 to +59.0 ps at FF (met); eighth sign-off -81.9 to +91.8 ps at SS, -49.6 to +58.0 ps at FF (met); seventh sign-off -88.2 to +98.7 ps at SS (met); -90.3 to +106.8 ps at SS, -55.5 to +68.8 ps at FF (met); fourth sign-off -89.4 to +99.6 ps at SS (met) | same |
| Routing | no overflow, no marker | ninth sign-off 0 overflow, 0 markers after eight iterations (54 min at 14 threads), and 0 after the ECO's route of every net (85 min) (met); eighth sign-off 0 overflow, 0 markers after nine iterations (1 h 03 min at 14 threads), and 0 after the ECO's route of every net (73 min) (met); seventh sign-off 314 markers at the iteration cap after 3 h 06 min at 14 threads, all over data macro 1 (fail); 0 overflow, 0 markers after seven iterations of detailed routing (3 h 24 min at 14 threads); sign-off routing passed; fourth and fifth sign-off 0 markers in 3 h 25 min each, sign-off routing passed | sign-off |
| DRC and LVS | clean | ninth sign-off both passed; eighth sign-off both passed (drc on 84 of 420 windows, 69,093 markers in 21 rules that stock blocks break too not judged); seventh sign-off drc failed (11 judged markers over data macro 1) and lvs failed (21 shorts there); drc passed on 84 of 420 windows (73,638 markers in 20 rules that stock blocks break too are not judged); lvs passed, metal traced to the cells' pins with the macros as black boxes; both passed in the fourth sign-off (69,542 unjudged markers) | sign-off, fourth sign-off |
| Hand-off views | GDS, LEF, Liberty for each mode and corner, netlist, SPEF, SDC | eighth sign-off: all written by `make signoff` in its build, and read back by `make read-views` in fresh sessions (passed: LEF and GDS sizes equal the die, 611 signal pins equal the netlist's ports; OpenSTA with the netlist, SPEF and SDC of each corner and mode read setup +11.5 ps at SS and hold +6.0 ps at FF in func); all written by `make signoff` itself in the third run, each in a session of its own, and read back by `make read-views` (passed); the Liberty models have no arcs for the AXI4-Lite and transmit pins | third run, d17fad5 |
| Static IR drop | 3% per rail | ninth sign-off 2.06% (met; estimate, typical-only macros); eighth sign-off 2.06% (met; estimate, typical-only macros); 1.85% on VDD and 1.73% on VSS (met; estimate, typical-only macros); first sign-off 3.04% and 3.06%; not computed in the fourth sign-off (open supply pins); fifth sign-off 1.85% and 1.73% (met, estimate) | sign-off |
| Power | none | ninth sign-off 51.7 mW (estimate); eighth sign-off 51.7 mW; 51.4 mW (estimates, typical-only macros) | sign-off |
| SLVT share of cells | 35% | ninth sign-off 6.2% placed, 9.7% final (met); eighth sign-off 6.2% placed, 9.7% final (met); 5.2% placed, 9.4% final (met) | `make util-check` on the routed database of the sign-off run |
| Starting utilization | 53% | ninth sign-off 53.7% placed, 58.3% final; eighth sign-off 53.7% placed, 58.2% final; 53.5% placed, 57.6% final | same |
| Cells | about 50,000 (ceiling 100,000) | 75,719 after synthesis at FIFO depth 6 (75,709 in sign-off's count); 75,652 with the RTL of 3d48319 | 22bcb021ba5c, 970bafc56195 |
| Gate-level simulation | every bench test | passed on the synthesized and routed netlists | sign-off |
| Scan shift through all 16 chains | every chain | ninth sign-off passed (152 s, inside `make signoff`); eighth sign-off passed (140 s, inside `make signoff`); seventh sign-off: stopped on the ICGx4 clock gate without a model (fail); passed with the model added, run by hand on its routed netlist; passed | `make -C tests/scan check` on the routed netlist of the sign-off run |
| Four-state reset, control outputs after reset | none unknown | ninth sign-off: passed on the RTL and on the routed netlist, scan_out read at the end of the core reset (9 bits unknown, each behind a chain end without reset); eighth sign-off: passed on the RTL; on the routed netlist every control output known, but scan_out[2] unknown at the end behind u_tag_pipe.p3[137], a chain-end flop with a synchronous reset, which the check fails (miss, not traced); seventh sign-off: stopped on the same missing model (fail); passed with it, run by hand; none unknown on the routed netlist (passed); 9 of the 16 scan_out bits stay unknown, each behind a chain-end flop without reset, and scan_out carries nothing in functional mode | `make -C tests/xstate netlist` on the routed netlist of the sign-off run |
| Receive rate, write-heavy phase | 50.6 Gb/s | 51.05 Gb/s (met) | sign-off goals |
| Transmit rate, read-hit phase | 53.8 Gb/s | 54.42 Gb/s (met) | same |
| Hit, merge and miss counters against the reference model | equal | equal in every phase (met) | bench test=workload, sign-off |
| Read-hit latency | 10 core cycles | RTL assertion holds in every run | bench test=latency, sign-off |
| Mutants | 26 of 30, 14 of 20 in control | passed, 3 survivors listed below; passed in the fourth sign-off with survivors 16 and 18 | sign-off, fourth sign-off |
| Coverage of lines and branches | 90% | passed (100% and 100% on 9586a08) | sign-off |

The outline that 53% starting utilization yields, from the floorplan of run 22bcb021ba5c: core 341.874 x 113.940
um, die 344.034 x 116.100 um, die_area_um2 = 39,942 (sign-off of the routed database).

**RTL.** The RTL is that of e536752. Its last change advances a lane's reset epoch only at a reset that finds the
lane's core side out of reset (Pistoia-HA specification, Resets); the `lane_reset` bench run pulses a lane's reset
four and eight times while its read waits for a fill and fails on the RTL before it. The bench, coverage and mutant
checks of sign-off pass on it, with two surviving mutants (Known weaknesses). No routed database with this RTL has
been signed off. A later RTL change needs a reason from a report, a review or a failing test.

## Using the repository

You need the tools installed on this machine: the `signoff` command (the project's sign-off), Yosys with
read_slang, OpenROAD, Verilator, Icarus Verilog, SymbiYosys, KLayout, Python 3, and rumur for the protocol models.
The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`. Builds go to `build/`, which may be a link to a
scratch disk.

| command | what it does |
| --- | --- |
| `make ci` | the test command: bench, coverage and mutants through `signoff`, every bench run again with the arbiter probe (`make bench-all`), the four-state reset and pointer-code checks, the flow through placement, then the early sign-off, the floorplan check, and placement and throughput goals judged on the placed database side by side (859 s in its last run, on a clean checkout of 4f331f0, within the 20 minutes aimed at; 1,495 s on 8e78958; the function checks are the longest part) |
| `make place` | synthesis, floorplan, power grid and placement at 850 MHz |
| `make cts route eco gds` | the clock trees, routing, the ECO stage on the routed block, the repair of the ECO route's markers, the threshold-voltage stage and the GDS |
| `make views` | the hand-off views: LEF, Liberty, SDC for each mode and corner, netlist, SPEF for each corner |
| `make image`, `make image-routed` | pictures of the placed cells and of the routed layers |
| `make signoff` | every result from a clean checkout, then the full sign-off and the project's own checks |
| `make model` | the two Murphi models (outside CI, about ten minutes) |
| `make bench-all`, `make bench-depths` | every bench run with the arbiter probe, and the workload at FIFO depths 6 and 16 |
| `make read-views` | reads each hand-off view back in a fresh session of the tool that takes it, and fails when an SDC view names another `-reference_pin` than sign-off used at the same corner (not yet run on a build) |

The design is placed flat, so no flat-timing script across a hierarchy is needed.

## Documents

- doc/specification.rst: the specification, with the floorplan, clocking, and the derived sizes and margins
- doc/interface.rst: ports, framing, credits, registers, and the outcome wherever requests meet
- doc/pipeline.rst: the tag pipeline, MSHR unit, replay queue, data array and response unit
- doc/models.rst: the protocol models and what they found
- doc/design_review.rst: the review findings with the test or run that covers each
- doc/integration.rst: notes for chip integration
- runs/index.rst: the table of runs, with a record of each run that decided something

## Known weaknesses

- The eleventh run's ECO route left 468 markers over the south end of data macro 2, on the nets between the centre
  gap and the east pair's channel (the eviction buffers' gated beat clocks, victim data and the read data of data
  macros 2 and 3), where M6 is the only horizontal layer. Routing the 49 nets again around the kept wires read 836
  markers, since their global routes pass through the same window; the global router counts the full M6 capacity
  over the macros (adjustment 0.0). The ninth run's ECO route of nearly the same design reached 0 markers
  (runs/2026-12-24-eleventh-run.rst).
- Detailed routing of the seventh run (d6df8d9) ended at its iteration cap with 314 markers over data macro 1,
  where the nets between the west pair's channel and the centre gap cross it on M6 alone, the only horizontal layer
  over it. The tags stood 3 um east of that macro, so those nets could drop to the lower layers only in that strip
  or below the tags. With the tag column 12 um away (4def6dc) the M6 demand over the macro fell from 84.6% to 75.6%
  of its free tracks (`make m6-demand`), and the eighth run routed clean in 1 h 03 min at 14 threads (peak
  39.8 GB). The crossing itself remains, at 75.6%, the fullest M6 over any macro
  (runs/2026-12-22-eighth-signoff.rst).
- A whole `make signoff` took about four hours on the machine of the ninth run and would take about eight on
  that of the tenth, whose synthesis, placement and routing ran 1.6 to 2.5 times as long (detailed routing
  2 h 19 min against 54 min); the tenth run was stopped at its ECO's route for that reason
  (runs/2026-12-23-tenth-run.rst). The ninth took 3 h 49 min, with about 20 minutes
  to the global routes, 54 minutes of detailed routing, about 90 minutes of ECO (85 of them its detailed route) and
  51 minutes of sign-off. Earlier runs took three to four hours of detailed routing alone. Since fe9e46f the
  routing stage's detailed route, whose wires only serve the ECO's timing, stops after two iterations: 91 minutes
  against 139 on the tenth run's global routes on the slower machine, with timing within 0.4 ps at FF and 0.9 ps
  at SS of the finished wires' for 80% of the endpoints under 40 ps (runs/2026-12-23-route-time-and-shift-gates.rst).
  On that machine a whole run would still take about seven hours.
- Setup on the routed block read -21.3 ps at SS in the eighth run before its ECO, after +12.8 ps on the global
  routes, and -20.3 ps in the ninth after +9.8 ps: the repair sessions on the global routes (route_setup.tcl) do not
  see all that the extracted wires add, and the ECO makes up the rest. The ECO's own full route then moved the ninth
  run back to -8.0 ps on 2 endpoints, which the threshold-voltage stage (flow/eco_vt.tcl) mends without routing.
- The core_clk tree misses its skew limit (80 ps at SS): 94.9 ps with insertion 349.4 ps (limit 350, met) on the
  ninth run's extracted wires, 113.4 and 368.3 ps on the eighth
  run's, 126.8 and 389.4 ps on the seventh's, 119.4 and 401.7 ps on the fifth's. The macros block M1 to M4 and only M6 crosses them east to west, so tree nets
  that cross a data macro column run round its north end, and the tree builder places its branch buffers by
  geometry alone: each ungated register sits twelve stages below the pin, behind a chain of delay buffers that
  balances it against the clock gates' H-trees, whose branch nets crossed the columns
  (runs/2026-12-22-tree-sides-and-slew-split.rst). 07b54f3 drives each gate's leaves from one buffer on each side
  of the columns: on the sixth run's placement, timed on the stored global routes, 86.4 ps and 365.3 ps (87.2 and
  363.1 ps after every routing session; 102.1 and 378.7 ps in a second trial of nearly the same tree), against
  110.2 and 388.1 ps for the sixth run's tree. It costs about 680 more hold buffers after the tree and 835 more on the global routes. Four ungated leaves
  in the channel between data macros 0 and 1 hang on a buffer about 100 um away along the north band, and that
  net's delay moved by some 50 ps between global routes of nearly the same tree (308 to 362 ps); trimming the tree
  builder's delay buffers on the estimate was left out for that reason. A trunk that enters each channel from the
  north band has not been built. Hold repaired on the estimate falls short where the routed clock arrives later;
  flow/route_hold.tcl repairs hold again on the stored global routes, which read the fourth run's hold misses
  within a few ps of the extracted wires.
- One net kept its slew miss on the global routes until adb097e: net3205, 24 loads of the repair buffer fanout3207
  (BUFx3) from x 85 to 227 um (552.2 ps extracted in the fifth run). flow/route_setup.tcl splits a net still over
  the limit by side of the data macro columns; the seventh and eighth runs routed the split.
- The ECO stage (flow/eco.tcl) repairs in sessions of one corner and mode each (setup and slew at SS, hold in func
  and in shift at FF, on extracted wires) and legalizes only the changed cells. Routing only the changed nets did
  not work on this block: with the other wires kept, the router took up the guides of every net beside them and read
  3.2 million markers in its first iteration, so since 48bfe88 it strips every signal wire and routes the block
  again from the guides (73 min in the eighth run, 0 markers). The repairs are timed on the wires that this route
  replaces: in the eighth run setup went from -21.3 to +11.5 ps and hold to +4.6 ps at worst, but two scan enable
  buffer inputs, repaired on the old wires, came out 1.0 and 5.4 ps over the slew limit (the scan enable tree is
  now kept on one side of the columns, and the ninth run met every slew limit); in the ninth, setup came out -8.0 ps
  at SS. Sign-off timed a scan input at -0.6 ps of hold at FF (scan_in[4] into
  g_rx[3].u_fifo.data_beat_out[41]/SI) that the flow's own FF session timed at +75.9 ps on its extracted wires: the
  input budget counts from a reference register's clock arrival, and the flow's session, which read the SDC before
  the extracted wires, took u_host_port.response_data[102] at 205.8 ps where sign-off took
  u_response.g_store[0].u_store.g_beat[1].beat_data[36] at 164.9 ps; read after them, the path read +18.9 ps, and
  the remaining 19.5 ps were not traced on that database. The ECO and Vt sessions, and since 01856d8 every session
  before routing, read the constraints after their wires. On the tenth run's routed block, sign-off's slack run and
  the flow's one-corner session agree in func to the tenth of a ps (setup -20.3 ps at SS; hold -9.9 ps at FF on the
  same 44 endpoints, TNS -145.0 ps), but not in shift: the kit's clock gate arcs carry the condition
  (ENA) + (!ENA * SE), under which OpenSTA in the flow timed no path through a gate with scan_en held at 1, so every
  register behind a clock gate went untimed in the flow's shift sessions (one shift miss read against sign-off's 44).
  Since fe9e46f the flow's Liberty copies drop that condition
  (runs/2026-12-23-route-time-and-shift-gates.rst). The ECO's hold sessions also take every path from an input
  port to a 30 ps margin with delay buffers (flow/port_hold.tcl, e401cf1); none of these changes has been through a
  whole run with sign-off.
- Port skew of core_clk: the ninth run met it by 1.0 ps (57.8 ps at SS, limit 58.8), and the trial of fe9e46f on
  the tenth run's global routes missed it at 67.7 ps after the ECO routed the clock nets again, with
  u_host_port.response_data[107] the worst (runs/2026-12-23-route-time-and-shift-gates.rst). On the eleventh run's
  routing stage wires every u_host_port register stood within 25.0 ps of the core_clk mean at SS (probe, not
  sign-off; runs/2026-12-24-eleventh-run.rst). After its ECO route sign-off read 60.0 ps at SS on one register,
  u_replay_queue.wake_held, not in the host port; that path was not traced.
- On the eighth run's routed netlist the four-state reset run ended with scan_out[2] unknown behind
  u_tag_pipe.p3[137], a chain-end flop with a synchronous reset. The flop takes its reset and holds 0 at the end of
  each core reset; five core cycles after release it loads an MSHR row tag bit from the MSHR register file macro,
  which is never written before it is read (the row's valid bit is 0, so the value is a don't-care; the RTL shows
  the same). The bench read scan_out 300 ns after release and now reads it at the end of the second core reset
  (8b4eaa3); a copy of the netlist with that flop's D tied to its own output still fails the check. A half_clk
  chain end with a synchronous reset would not be covered by that sample, since half_clk stops during the core
  reset; there is none today.
- The fourth run's scan enable leaf buffers (863fa5b) had open supply pins, which failed sign-off's grid check;
  d4b763b connects them and stops placement and finishing on any open supply pin.
- The timing models of the third and fourth runs were written with the ports' driving cell still applied (a zero
  input transition did not remove it), which adds 5.3 ps to core_clk's latency at a host-port register at FF.
  54ebee7 leaves the driving cell out of the model sessions.
- At placement, with ideal clocks, the scan inputs into the falling-edge first flops of chains on half_clk,
  rx_fclk0 and rx_fclk1 and the transmit pins miss by up to 143.5 ps. Both are met after the tree, where the trees'
  latency counts. Functional register paths of half_clk and the receive clocks were not reported apart at placement.
- The mutant check passed in CI on 3d48319 with two survivors, 16 and 18 below. Survivor 96 of the second
  sign-off, `read_take != '0` stuck at 1 in job_removed (ha_data_array.sv:462), wakes every replay entry in every
  cycle, so waiting entries take the grants ahead of the lanes. It is killed there: `merge_storm` now checks that
  a read hit is answered within 20 ns while five reads wait in the replay queue (over 1,000 ns with the mutation
  applied by hand). Applied by hand, it also failed the `workload` run of the earlier bench, so why the second
  sign-off's mutant simulation let it survive is not known. The two survivors survived on commit 9586a08 too, and
  no check of the specified behaviour at the pins can catch them. The blocked flag of way 1's job queue raised by any queued hit read, not only by one that waits for an
  older job of its line, gives way 1 that priority on the victim and write paths while one of its hit reads waits
  for the response bus. This only moves a victim or write beat between ways. In a sweep of 97 timings of two write
  allocations with dirty victims in ways 0 and 1 and hit reads of ways 0 to 2, it delayed one write's credit by one
  transmit beat in three of them and moved no read frame, and the specification gives neither an order nor a bound
  at the pins for those beats. The test-mode bypass stuck off for one lane's FIFO read pointer resets that pointer a
  cycle late in test mode, while the lane's core side is still in reset and reloads the pointer from the write
  pointer. A dropped request of lane 1 left on the arbiter's count of outstanding requests, which survived the run
  before, now fails the `lane_reset` run, which sweeps a reset of lane 1 across the grants of its read hits. The
  draw on 08f0ccb also left five survivors that the current draw does not include: a hit read that no longer starts
  at once in P3, which still meets the 10-cycle bound, entry 5 of the replay queue toggling its ready bit, and three
  in the host port that change payload pins only while host_req_valid is low. The FIFO settle count that survived on
  0358d42 now fails the `core_reset` run, which starts one lane's clock after the reset is released.
- The `hazards` and `ordering` runs grant their racing reads 25 to 45 ns before the write, and the arbiter probe
  counts no R4 race one or two cycles apart in `hazards`. The `grant_races` run puts the races of R4 and R13 one and
  two grants apart in both orders and fails when a pair is not met at both spacings. The probe that logs the
  grants is bound into ha_arbiter, so only `make bench-run` and `make bench-all` build it in, and `make ci` runs
  `make bench-all`. The sign-off builds the bench of design.json without the probe, and there the spacing is not
  judged (the run says so).
- Two RTL faults were found after the freeze at 616babd and are fixed in 3d48319, the RTL of the fourth run.
  The rotation in ha_arbiter compared signed two-bit casts, so after a grant of lane 3 it served lanes 2, 1 and 0 in
  that order, and `grant_races` failed on it in `make bench-all`. A stale entry's removal from the replay queue after a
  lane reset freed a slot without waking the queue, so a younger read of the same line from another lane could wait
  until unrelated traffic arrived. The `lane_reset` run's sweep of six stale reads hung at 2 of 40 reset timings.
  Both runs pass with the fixes. The sign-off's bench has no probe and saw neither fault, and the pipeline model has
  no lane resets.
- The pipeline model follows the RTL's replay queue (age bits with wake-up bits) and fails on a lost wake-up. With
  the wake of entries in flight removed it gives a counterexample in 21 s. Removing only the wake of a freed slot
  gives none, because every request that frees a slot also starts a beat job or a fill whose end wakes the queue.
  The model has no lane resets, no host read queue limit and no pseudo-LRU, and since its runs were split to stay
  under five minutes, four requests with three or more outstanding at once (the sequence behind R10) are no longer
  reached. Livelock is not checked by either model.
- An assertion in ha_arbiter fails any run in which a lane's count of outstanding requests passes 256 (one request
  for each requester tag) or wraps below zero, so every bench run of the sign-off checks it. With the bound lowered
  to 20 in a copy of the RTL, the `workload` run stops on it. The probe of `make bench-all` also prints each
  lane's peak (131 in `merge_storm`).
- The own timing checks (lane sheet and clock check) timed pin loads alone on routed databases until 586a246,
  since extract_parasitics keeps its results in the database; their earlier routed figures, among them four
  identical receive lanes, are void. The guard that now stops them when the timer lacks the wires is seen
  failing by `make parasitics-bad` (81,773 of 81,773 drivers without wires on the routed database).
- The scan ports' functional-mode budgets are the project's own choice, since the specification gives tester
  budgets for scan shift only: 30% of the period for scan_out and, since b7bc6e2, 10% for scan_in, both from the
  mean clock arrival. With 30% a scan input into a falling-edge receive capture flop, half a period and about
  300 um from the test pins, missed setup by 84.3 ps on run 22bcb021ba5c; scan_in carries nothing in functional
  mode, where scan_en is held low. The flow's stages before b7bc6e2 repaired to the 30% budget.
- The block does not check host_rsp_last against its own count of response beats; a controller that sets it on
  another beat is outside the interface.
