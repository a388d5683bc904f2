# Pistoia-HA

Pistoia-HA is the CXL home agent of the emulator interface chip. A design running in the emulator sends 64-byte
reads and full-line writes over four source-synchronous DDR receive lanes. The block looks each request up in a
16 KiB, 4-way, 64-set memory-side cache, merges requests to lines already in flight in a 128-entry MSHR file with
three merge slots an entry, fetches misses and writes back dirty victims over a 128-bit CXL.mem-style port, and
returns read data and completions over four DDR transmit lanes. It is one flat level in ASAP7 at 850 MHz with ten
SRAM macros, in a 3:1 strip between the emulator-link I/O slice (north) and the CXL controller (south).

![Placed layout](doc/images/placed.png)

**The design is not signed off.** No routed design has been through `signoff run` yet, so every layout, timing and
deck check is still open in signoff/pending, together with the project's own checks that miss. The table gives the
state of each target and the run that measured it. Figures that rest on the SRAM macros rest on typical-only models
and are estimates.

The picture is the placed design of run 86c5b30d5e24 (runs/index.rst), drawn by `make image`: the four lane FIFOs
fill the two ends, the data macros stand from the south edge as two pairs, and the tag, MSHR and merge macros sit in
the gap between the pairs.

| Target (Pistoia-HA requirements) | Limit | Measured | Run, commit |
| --- | --- | --- | --- |
| Setup at SS, core_clk | no negative slack | -408.8 ps placed, ideal clocks (miss) | 86c5b30d5e24, RTL of 071d14e with the grant-path edits then in progress |
| Setup at SS, half_clk, rx_fclk0-3, axil_aclk | no negative slack | +459, +204.5 to +206.3, +461 ps placed | 86c5b30d5e24 |
| Setup at SS, tx_fclk0-3 | no negative slack | -151.8 to -163.3 ps placed, ideal clocks (miss) | 86c5b30d5e24 |
| Setup and hold after routing, both modes, SS and FF | met | not measured: no routed design has been signed off | none |
| core_clk skew and insertion | 80 ps, 350 ps | 88.8 ps, 433.1 ps at SS (miss) | `make clock-check`, tree database of 08:16, RTL before 0e76c8d |
| half_clk insertion from the core_clk pin | 420 ps | 469.5 ps at SS (miss) | same |
| Receive lanes: capture skew, insertion, spread | 20, 200, 100 ps | 5.9 to 9.3, 78.4 to 104.6, 16.8 to 20.0 ps at SS (met) | `make lane-sheet`, same database, doc/lane_sheet.rst |
| Receive window margin (setup, hold) | positive | 271.4 to 292.5 ps, 249.0 to 271.8 ps at SS | same |
| Transmit pins against tx_fclk | 120 ps | up to 174.4 ps at SS (miss), 105.7 ps at FF | same |
| Static IR drop | 3% per rail | not measured | none |
| SLVT share of cells | 35% | 6.3% placed, 8.3% after the tree (met) | `make util-check`, same database |
| Starting utilization | 53% | 53.2% at floorplan, 54.5% placed | e4ab56936aa7, tree database of 08:16 |
| Cells | about 50,000 (ceiling 100,000) | 74,411 after synthesis at FIFO depth 6 | 86c5b30d5e24 |
| Receive rate, write-heavy phase | 50.6 Gb/s | 51.05 Gb/s (met) | bench test=workload, signoff goals, b550e50 |
| Transmit rate, read-hit phase | 53.8 Gb/s | 54.42 Gb/s (met) | same |
| Hit, merge and miss counters against the reference model | equal | equal in every phase (met) | bench test=workload, b550e50 |
| Read-hit latency | 10 core cycles | RTL assertion holds in every run; pin-level worst 17.84 ns against the 20 ns bound | bench test=latency, b550e50 |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 20 of 20 in control (passed), 2 survivors listed below | `signoff --only mutants` on 9586a08 |
| Coverage of lines and branches | 90% | passed | same |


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

- Placed core_clk slack is -408.8 ps at SS, against about -59 ps asked of the trial netlist. After the grant-path
  change the worst paths are the response unit's frame engine (-398 ps), the replay queue's wake update (-296 ps),
  the write pick (-259 ps) and line-buffer availability into the grant (-123 ps). Slack moved by 100 to 200 ps
  between placements of the same RTL.
- The clock trees miss core_clk insertion and skew and half_clk insertion at SS, and the transmit pins miss the
  120 ps window at SS, on the tree database measured so far.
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
- Gate-level simulation, equivalence, crossings, IR drop, DRC and LVS have not run.
