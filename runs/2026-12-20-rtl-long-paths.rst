Long core_clk paths in the RTL
==============================

Run 86c5b30d5e24 placed the RTL of the grant-path change (c7b7f6a, unchanged up to 15be711) at -408.8 ps on
core_clk. Its worst paths were not the grant. They ended at the way queue entries (-408.8 ps), the write completion
queue (-397.5 ps), the P3 outcome (-368.4 ps), the host read queue behind ``host_req_ready`` (-346.5 ps), the P1
tag compare (-315.4 ps), the lane FIFO beat select (-307.5 ps) and the replay queue's ready bits (-295.9 ps). The
placement flow runs no timing repair, so each of these is set by logic depth, by a register fanning out through
chains of small buffers, or by a wire across the strip.

Every change keeps the cycle behaviour of the RTL, so the bench passes unchanged and the pipeline keeps its
timing. The fixes fall into four kinds:

- Late terms are registered a cycle early from the values that load the registers they replace: the frame
  engine's first-beat arrival, the P1 set compares, the P2 bypass selects, the decoded ways of P3's tag write,
  one-hot FIFO beat selects, one-hot response bus sources and answer counts, and the lane epochs.
- Registers with a wide fanout get copies with one load each: busy, the P3 job and tag write, the line state
  written by P3, the lane enables, the way mask and the half_clk phase.
- Queues whose push waited for a late pop became rings (completions, host reads), and the way queues and the
  completion count form every outcome before the late removal or reservation chooses one.
- Don't-care values are left free: the MSHR row to write is chosen by the kind of operation alone, and the host
  request payload loads through a clock gate.

Yosys merged every register copy whose keep attribute sat on the signal. The eleven local core resets of 0e76c8d
were one flop driving the whole core, and the first copies of this work were merged back into their originals.
The keep now sits on the processes, of the originals as well as the copies, and the netlist of 9537e17 on holds
each reset and each copy as its own flop.

.. list-table:: Worst setup slack on core_clk at SS, ideal clocks, placed
   :header-rows: 1

   * - Run
     - RTL
     - WNS (ps)
     - Worst path
   * - 86c5b30d5e24
     - c7b7f6a to 15be711
     - -408.8
     - P3 job to a way queue entry
   * - 39bb5d06339f
     - 491117a
     - -392.9
     - answer count to the frame bits
   * - b401f524223f
     - 77f4d20
     - -432.1
     - P3 job set, through its fanout, to a way queue entry
   * - 3ef9c78950b0
     - 023e2d8
     - -267.5
     - P3 job copy, merged with p3, to a way queue entry
   * - dc3188cae6cb
     - 9537e17
     - -253.7
     - P3 line state, through the line state write data fanout, to P3
   * - 1196b637f30d
     - 21c660c
     - -252.8
     - way queue state through the read start to a way queue entry
   * - f77e4be335ec
     - cecc02d
     - -231.8
     - half_clk phase, through six buffer levels, to the frame engine
   * - 6d0cc75d2d3f
     - cd4d471
     - -452.8
     - way queue state through the read start and two buffer trees to a way queue entry

The last run cleared the frame engine and brought the grant into P0 to -27.6 ps, but its placement of the beat
scheduler gave -452.8 ps on the way queue entries, -412.8 ps on the replay wake and -411.3 ps on the FIFO beat
selects, against -217.6, -14.0 and -184.0 ps one run earlier with no change there. The read start, write pick and
way queue update of the data array are the open paths. The late removal still fans out to every entry bit of a way
queue through two or three buffer levels after the read start and victim pick.

Slack moved by up to 300 ps between placements of nearly the same netlist: the way queue path went from -408.8 to
-94.6 ps between the first two runs with no change of its own. The transmit forwarded clocks stay at -151 to -167 ps in every run. That is the
ideal-clock analysis of a forwarded clock: the data path counts the DDR flop, the XOR and the output buffer, about
200 ps, while txN_fclk, which leaves through the same cells, is taken at its ideal edge. The receive clocks show
-572 to -1,062 ps from ``scan_in`` pins, which the constraints time on core_clk, into the first flops of scan
chains on rx_fclk0 to rx_fclk3. Neither is an RTL path.

Not checked here: clock trees, routing, hold, coverage, mutants and gate-level simulation.
