# Pistoia-HA

Pistoia-HA is the CXL home agent of the emulator interface chip. A design running in the emulator sends 64-byte
reads and full-line writes over four source-synchronous DDR receive lanes. The block looks each request up in a
16 KiB, 4-way, 64-set memory-side cache, merges requests to lines already in flight in a 128-entry MSHR file with
three merge slots an entry, fetches misses and writes back dirty victims over a 128-bit CXL.mem-style port, and
returns read data and completions over four DDR transmit lanes. It is one flat level in ASAP7 at 850 MHz with ten
SRAM macros, in a 3:1 strip between the emulator-link I/O slice (north) and the CXL controller (south).

![Placed layout](doc/images/placed.png)

**The design is not signed off.** The whole flow with `make signoff` from a clean checkout of commit a83340d (run
22bcb021ba5c in runs/index.rst) routed the block with no detailed-routing marker and wrote its GDS, but its sign-off
run had not ended at the last landing, so no routed database has a sign-off verdict yet. Every layout, timing and deck check is still open in signoff/pending,
together with the project's own checks that have not run on a routed database. The table gives the state of each
target and the run that measured it. Figures that rest on the SRAM macros rest on typical-only models and are
estimates.

The picture is the placed design of that run, drawn by `make image`: the four lane FIFOs fill the two ends, the
data macros stand from the south edge as two pairs, and the tag, MSHR and merge macros sit in the gap between the
pairs.

| Target (Pistoia-HA requirements) | Limit | Measured | Run, commit |
| --- | --- | --- | --- |
| Setup at SS, core_clk, placed | about -59 ps at most | -34.5 ps (met) | 22bcb021ba5c, flow of a83340d |
| Setup at SS, other clocks, placed | about -59 ps at most | rx_fclk2, rx_fclk3, axil_aclk +203.7 to +330.0 ps; half_clk -72.3, rx_fclk0 -143.5, rx_fclk1 -43.8 ps on scan inputs into a falling-edge first flop, and tx_fclk0-3 -90.5 to -100.6 ps at the tx pins, both with ideal clocks (miss) | same |
| Setup at SS after the tree, and at global route after repair | no negative slack | +0.8 ps after the tree, +4.5 ps at global route (met, estimated parasitics) | same |
| Hold at FF after the tree | no negative slack | +5.0 ps, the margin, with 2,565 buffers | same |
| Setup and hold after routing, both modes, SS and FF | met | not measured: no routed design has been signed off | none |
| core_clk skew and insertion | 80 ps, 350 ps | 49.0 ps, 331.5 ps at SS (met) | `make clock-check` on the tree of 22bcb021ba5c, flow of b2d4101 (the same trees as a83340d) |
| half_clk insertion from the core_clk pin | 420 ps | 381.1 ps at SS (met) | same |
| Receive lanes: capture skew, insertion, spread | 20, 200, 100 ps | 6.7 to 9.8, 81.9 to 108.3, 18.1 to 21.1 ps at SS (met; met at FF) on a stand-in; on the routed database all four lanes read 2.4, 52.6 and 2.4 ps, not yet explained (open) | `make lane-sheet` on a stand-in final database from the global routes of 22bcb021ba5c, flow of b2d4101, and on the routed database of 22bcb021ba5c, flow of a83340d |
| Transmit pins against tx_fclk | 120 ps | latest 57.0 to 63.7 ps, earliest -56.0 to -59.2 ps at SS on the routed database (met); at most 94.8 ps on the stand-in | same |
| Routing | no overflow, no marker | 0 overflow after ten extra global iterations; 0 markers and 0 antenna violations after seven detailed iterations | 22bcb021ba5c, flow of a83340d |
| Static IR drop | 3% per rail | not measured | none |
| SLVT share of cells | 35% | 5.3% placed, 9.7% after the tree (met) | `make util-check`, tree of 22bcb021ba5c, flow of b2d4101 |
| Starting utilization | 53% | 53.5% placed, 55.8% after the tree | same |
| Cells | about 50,000 (ceiling 100,000) | 75,719 after synthesis at FIFO depth 6 | 22bcb021ba5c |
| Scan shift through all 16 chains | every chain | passed | `make -C tests/scan check` on the routed netlist of 22bcb021ba5c, flow of a83340d |
| Four-state reset, control outputs after reset | none unknown | none unknown on the RTL and on the routed netlist (passed); on the netlist 11 of the 16 scan_out bits stay unknown, each behind a chain-end flop without reset, and scan_out carries nothing in functional mode | `make -C tests/xstate check netlist` on the routed netlist of 22bcb021ba5c, routed with the flow of a83340d and finished with that of a8208d8 |
| Receive rate, write-heavy phase | 50.6 Gb/s | 51.05 Gb/s (met) | bench test=workload, signoff goals, 9586a08 |
| Transmit rate, read-hit phase | 53.8 Gb/s | 54.42 Gb/s (met) | same |
| Hit, merge and miss counters against the reference model | equal | equal in every phase (met) | bench test=workload, 9586a08 |
| Read-hit latency | 10 core cycles | RTL assertion holds in every run | bench test=latency, 9586a08 |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 20 of 20 in control (passed), 2 survivors listed below | `signoff --only mutants` on 9586a08 |
| Coverage of lines and branches | 90% | 100% and 100% (passed) | same |

The outline that 53% starting utilization yields, from the floorplan of run 22bcb021ba5c: core 341.874 x 113.940
um, die 344.034 x 116.100 um, die_area_um2 = 39,942 (`signoff --only placement` on the stand-in final database).

The RTL is not frozen: the routed design has not been timed, so it is not yet known whether a run calls for more
RTL change.

## Using the repository

You need the tools installed on this machine: the `signoff` command (the project's sign-off), Yosys with
read_slang, OpenROAD, Verilator, Icarus Verilog, SymbiYosys, KLayout, Python 3, and rumur for the protocol models.
The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`. Builds go to `build/`, which may be a link to a
scratch disk.

| command | what it does |
| --- | --- |
| `make ci` | the test command: bench, coverage and mutants through `signoff`, the four-state reset and pointer-code checks, the flow through placement, the early sign-off and the floorplan check |
| `make place` | synthesis, floorplan, power grid and placement at 850 MHz |
| `make cts route gds` | the clock trees, routing and the GDS |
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
  pins are reached. The fill, GDS, hand-off views and full sign-off of that database had not ended at the last
  landing, so no routed figure has been through `signoff run` yet.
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
- Gate-level simulation, the RTL comparison, IR drop, DRC and timing have not been judged on the routed database.
  In its sign-off run, cut short by the landing, lock, design, size, structure, crossings, antenna, placement, grid,
  equiv and lvs passed (their only failures were pending rows, now removed); nothing else had ended.
- On the routed database the lane sheet gives the same receive figures for all four lanes, unlike on the stand-in
  from global routes, and the cause has not been found.
- The block does not check host_rsp_last against its own count of response beats; a controller that sets it on
  another beat is outside the interface.
