# Pistoia-HA

Pistoia-HA is the CXL home agent of the emulator interface chip. A design running in the emulator sends 64-byte
reads and full-line writes over four source-synchronous DDR receive lanes. The block looks each request up in a
16 KiB, 4-way, 64-set memory-side cache, merges requests to lines already in flight in a 128-entry MSHR file with
three merge slots an entry, fetches misses and writes back dirty victims over a 128-bit CXL.mem-style port, and
returns read data and completions over four DDR transmit lanes. It is one flat level in ASAP7 at 850 MHz with ten
SRAM macros, in a 3:1 strip between the emulator-link I/O slice (north) and the CXL controller (south).

![Routed layout](doc/images/routed.png)

**The design is not signed off.** `make signoff` from a clean checkout (run 22bcb021ba5c in runs/index.rst:
synthesis to detailed routing with the flow of a83340d, fill, GDS and views with that of a8208d8) routed the block
with no marker, wrote its GDS, and its full sign-off in modes func and shift at SS, TT and FF ended with `SIGNOFF
FAIL`: 14 checks passed, among them lvs, equiv, crossings, placement and grid; drc, rtl, routing, power, corners and
parasitics failed only on their pending rows, which found nothing left to hold open (the rows are gone); slack,
electrical, clocks, gatesim, ir, sdc, constrained and exceptions missed. Each miss stands in signoff/pending with
its figure, and runs/2026-12-20-first-signoff.rst gives the cause found for each. The constraint and bench misses
were mended and judged again on the same database; the timing, slew and clock misses need the flow changes of
2801c63 and bc4b839, which have been run through global routing (-20.3 ps at SS there) but not routed in detail, and
the IR drop has no fix yet. Figures that rest on the SRAM macros rest on typical-only models and are estimates.

The picture is the routed design of that run, drawn by `make image-routed` (signal layers M2 to M7 and the M8 and
M9 straps): the four lane FIFOs fill the two ends, the data macros stand from the south edge as two pairs, and the
tag, MSHR and merge macros sit in the gap between the pairs. doc/images/placed.png shows the placed cells of the
same run (`make image`).

Run 22bcb021ba5c is the RTL of 616babd, routed with the flow of a83340d. "Sign-off" below is its full `signoff
run` with the configuration of 4f6ee61; "rerun" is the timing, clock, constraint and gate-level checks judged
again on the same database with the constraints and bench of 115457f and d9c6a0f.

| Target (Pistoia-HA requirements) | Limit | Measured | Run, commit |
| --- | --- | --- | --- |
| Setup at SS, core_clk, placed | about -59 ps at most | -34.5 ps (met) | 22bcb021ba5c, flow of a83340d |
| Setup at SS, other clocks, placed | about -59 ps at most | rx_fclk2, rx_fclk3, axil_aclk +203.7 to +330.0 ps; half_clk -72.3, rx_fclk0 -143.5, rx_fclk1 -43.8 ps on scan inputs into a falling-edge first flop, and tx_fclk0-3 -90.5 to -100.6 ps at the tx pins, both with ideal clocks (miss) | same |
| Setup after routing, func, SS | no negative slack | -24.0 ps, 4 endpoints (sign-off); -84.3 ps, 6 endpoints, on a scan input once the scan budgets count from the mean arrival (rerun) (miss) | sign-off and rerun of 22bcb021ba5c |
| Hold after routing, func | no negative slack | -22.0 ps at FF, 17 endpoints; -1.7 ps at SS (rerun) (miss) | rerun |
| Setup and hold after routing, shift | no negative slack | hold -407 ps at SS, 142 endpoints, removal -334 ps, and output hold -78.4 ps at FF (rst_n to axil_wready), from the half_clk test leg (miss); setup met | rerun |
| Slew and load | Liberty limits | 1,959 pins over 320 ps at SS, worst 509 ps; one load 24.06 fF over 23.04 fF at FF (miss) | sign-off |
| core_clk skew and insertion | 80 ps, 350 ps | 84.9 ps and 355.1 ps at SS with the extracted wires (miss); 74.3 and 250.7 ps at FF | `make clock-check` on the routed database of 22bcb021ba5c, checks of 586a246 |
| half_clk insertion from the core_clk pin | 420 ps | 375.5 ps at SS (met) | same |
| Sign-off clock checks | lock limits | receive capture flops 152 to 175 ps from the mean arrival (limit 125); half_clk divider 235 ps (limit 58.8); clock slew 149 ps at TT (limit 60) (miss) | sign-off |
| Receive lanes: capture skew, insertion, spread | 20, 200, 100 ps | 7.3 to 9.4, 77.0 to 92.5, 16.5 to 19.3 ps at SS (met; met at FF) | `make lane-sheet` on the routed database of 22bcb021ba5c, checks of 586a246 |
| Transmit pins against tx_fclk | 120 ps | -87.3 to +103.6 ps at SS, -51.9 to +63.1 ps at FF (met) | same |
| Routing | no overflow, no marker | 0 overflow, 0 markers, 0 antenna violations; sign-off routing passed | 22bcb021ba5c, sign-off |
| DRC and LVS | clean | drc passed on 84 of 420 windows (48,516 markers in 20 rules that stock blocks break too are not judged); lvs passed, metal traced to the cells' pins with the macros as black boxes | sign-off |
| Hand-off views | GDS, LEF, Liberty for each mode and corner, netlist, SPEF, SDC | all written for the routed database of 22bcb021ba5c: GDS, LEF and the func Liberty views by `make signoff`; the shift Liberty views, the SPEF of each corner, both SDCs and the netlist by flow/views.tcl with the constraints of bc4b839, each in a session of its own corner | 22bcb021ba5c |
| Static IR drop | 3% per rail | 3.04% on VDD and 3.06% on VSS at a tag macro (miss; estimate, typical-only macros) | sign-off |
| Power | none | 51.3 mW (estimate, typical-only macros) | sign-off |
| SLVT share of cells | 35% | 5.2% placed, 9.4% final (met) | `make util-check` on the routed database of 22bcb021ba5c |
| Starting utilization | 53% | 53.5% placed, 56.1% final | same |
| Cells | about 50,000 (ceiling 100,000) | 75,719 after synthesis at FIFO depth 6 (75,709 in sign-off's count) | 22bcb021ba5c |
| Gate-level simulation | every bench test | passed on the synthesized and routed netlists (rerun); failed in the sign-off on a bench fault, mended in d9c6a0f | rerun |
| Scan shift through all 16 chains | every chain | passed | `make -C tests/scan check` on the routed netlist of 22bcb021ba5c |
| Four-state reset, control outputs after reset | none unknown | none unknown on the RTL and on the routed netlist (passed); on the netlist 11 of the 16 scan_out bits stay unknown, each behind a chain-end flop without reset, and scan_out carries nothing in functional mode | `make -C tests/xstate check netlist` on the routed netlist of 22bcb021ba5c |
| Receive rate, write-heavy phase | 50.6 Gb/s | 51.05 Gb/s (met) | sign-off goals, 4f6ee61 |
| Transmit rate, read-hit phase | 53.8 Gb/s | 54.42 Gb/s (met) | same |
| Hit, merge and miss counters against the reference model | equal | equal in every phase (met) | bench test=workload, sign-off |
| Read-hit latency | 10 core cycles | RTL assertion holds in every run | bench test=latency, sign-off |
| Mutants | 26 of 30, 14 of 20 in control | passed, 2 survivors listed below | sign-off, 4f6ee61 |
| Coverage of lines and branches | 90% | passed (100% and 100% on 9586a08) | sign-off |

The outline that 53% starting utilization yields, from the floorplan of run 22bcb021ba5c: core 341.874 x 113.940
um, die 344.034 x 116.100 um, die_area_um2 = 39,942 (sign-off of the routed database).

**RTL freeze.** The RTL is frozen at commit 616babd, the RTL of run 22bcb021ba5c: its first full sign-off and the
project's own checks found no miss that calls for an RTL change (the misses lie in the flow, the constraints, the
bench and the power grid). A later RTL change needs a reason from a report, a review or a failing test.

## Using the repository

You need the tools installed on this machine: the `signoff` command (the project's sign-off), Yosys with
read_slang, OpenROAD, Verilator, Icarus Verilog, SymbiYosys, KLayout, Python 3, and rumur for the protocol models.
The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`. Builds go to `build/`, which may be a link to a
scratch disk.

| command | what it does |
| --- | --- |
| `make ci` | the test command: bench, coverage and mutants through `signoff`, the four-state reset and pointer-code checks, the flow through placement, the early sign-off and the floorplan check |
| `make place` | synthesis, floorplan, power grid and placement at 850 MHz |
| `make cts route eco gds` | the clock trees, routing, the ECO stage on the routed block and the GDS |
| `make views` | the hand-off views: LEF, Liberty for each mode and corner, netlist, SPEF for each corner, SDC for each mode |
| `make image`, `make image-routed` | pictures of the placed cells and of the routed layers |
| `make signoff` | every result from a clean checkout, then the full sign-off and the project's own checks |
| `make model` | the two Murphi models (outside CI, about ten minutes) |
| `make bench-all`, `make bench-depths` | every bench run, and the workload at FIFO depths 6 and 16 |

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

- Detailed routing of run 22bcb021ba5c took 3 hours 43 minutes on 12 threads (peak 37.8 GB) to end with no
  marker: the first three iterations left 38,158, 6,658 and 5,066 markers, most of them on M1 to M4 where the cells'
  pins are reached. A whole `make signoff` therefore takes about five hours, and its sign-off run 72 minutes more.
- The fixes of 2801c63 and bc4b839 (half_clk test leg, receive capture branches, divider position, repair margins,
  clock leaves, hold margin) have been run through the clock trees and global routing only, not routed in detail
  (runs/2026-12-21-flow-fixes.rst): setup at global route ends at -20.3 ps at SS with a 15 ps repair margin, where
  the first run reached +4.5 ps with none, and the 15 ps hold margin took 4,606 hold buffers against 2,565 at 5 ps.
  The static IR drop (3.04% and 3.06%) has no fix yet.
- ECO on the routed block (flow/eco.tcl) does not work yet: with 1,947 and with 204 changed cells its detailed
  route took the whole block again and passed 40 GB in its first iteration, and both trials were stopped. The
  stage reports what it would change and passes the routed database on unchanged, so every repair must come from
  the stages before routing for now.
- At placement, with ideal clocks, the scan inputs into the falling-edge first flops of chains on half_clk,
  rx_fclk0 and rx_fclk1 and the transmit pins miss by up to 143.5 ps. Both are met after the tree, where the trees'
  latency counts. Functional register paths of half_clk and the receive clocks were not reported apart at placement.
- Each data pair faces its macro pins into its 15 um channel, so the nets between the channel and the centre gap
  cross the inner data macro on M6, the only horizontal layer over it. Global routing converges only with M6 at its
  full capacity.
- The mutant check passes on commit 9586a08 with two survivors that no check of the specified behaviour at the pins
  can catch. The blocked flag of way 1's job queue raised by any queued hit read, not only by one that waits for an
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
- The `hazards` and `ordering` runs start a write and its racing reads together, so their reads are granted 25 to
  45 ns before the write, and the one-grant races that the review table names for R4 and R13 are probably not
  reached there. The `races` run reaches the six model counterexamples by sweeping the spacing at the pins, but the
  grant spacing itself is never seen.
- The pipeline model does not follow the RTL's replay queue (age bits with wake-up bits) and has no resets or
  epochs; a lost wake-up in the RTL scheme has not been model-checked. The `hazards` run sweeps the host's take of a
  write-back across the replay of a read of that line, which catches a pushed entry that misses its wake-up. Livelock
  is not checked by either model.
- The per-lane count of outstanding requests is not checked against overflow; it relies on the sender's credits.
- The own timing checks (lane sheet and clock check) timed pin loads alone on routed databases until 586a246,
  since extract_parasitics keeps its results in the database; their earlier routed figures, among them four
  identical receive lanes, are void. The guard that now stops them when the timer lacks the wires is seen
  failing by `make parasitics-bad` (81,773 of 81,773 drivers without wires on the routed database).
- The scan ports' functional-mode budgets (30% of the period, from the mean clock arrival) are the project's own
  choice, since the specification gives tester budgets for scan shift only; with them a scan input into a
  falling-edge receive capture flop misses setup by 84.3 ps on run 22bcb021ba5c.
- The block does not check host_rsp_last against its own count of response beats; a controller that sets it on
  another beat is outside the interface.
