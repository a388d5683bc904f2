Clock trees and scan order of run 86c5b30d5e24
==============================================

The netlist of run 86c5b30d5e24 was taken through the clock stage three times, changing only the flow, to bring the
trees within their limits and to cut the hold buffers of the first routing attempt (2026-12-20-first-route.rst).
Figures are at the slow corner with placement parasitics, as `make clock-check` reads them, where insertion is the
latest late-derated arrival at a register.

Scan ports
----------

The functional-mode budgets of scan_in and scan_out were set against core_clk. Ten of the sixteen chains belong to
the receive clocks and one to half_clk, so their ports became paths between unrelated clocks::

    [WARNING STA-1010] No common period was found between clocks core_clk and rx_fclk0.
    place: rx_fclk0 worst setup slack -1059.4 ps

Hold repair then put up to fourteen buffers on a scan input. Each port now takes 30% of the period of the clock
at its end of the chain, found through the netlist in constraints/func.sdc, and rx_fclk0 returned to +221 ps
placed.

Scan order and hold
-------------------

Stitching at placement orders each chain by location alone, so a shift path often joins flops on different leaves
of the tree. After the tree, flow/restitch.tcl keeps each chain's flops and ends but visits them leaf by leaf,
nearest first. Chain 3, for example, changed leaf 1,541 times before and visits 314 leaves after.

Clock trees
-----------

With the half_clk divider and mux placed where the logic pulled them, 87 um from the core_clk pin, the port's
weak driver and the divider's small flop gave 193 ps edges and took most of the half_clk insertion. The next run
placed the divider (as SDFHx4 SLVT), its inverters and the mux at the pin. The last one added a strong buffer at
the core_clk pin, gave the mux an inverter of its own, used ICGx2 SLVT gates (the tree builder delays the ungated
registers to match the gated branches) and drove each transmit lane's DDR flops from one leaf.

.. list-table::
   :header-rows: 1

   * - Run of the clock stage
     - core_clk latency (ps)
     - core_clk skew (ps)
     - core_clk insertion (ps)
     - half_clk insertion (ps)
     - Hold buffers
   * - First route, netlist of 07:38
     - 315 to 404
     - 89
     - 433.1
     - 469.5
     - 13,909
   * - Restitched chains, divider where placed
     - 302.2 to 343.7
     - 41.5
     - not checked
     - 547.7 (latest latency)
     - 3,340, 44 ps left at a scan input
   * - Divider and mux at the pin, scan budgets per clock
     - 291.5 to 352.7
     - 61.1
     - 377.3 (miss)
     - 422.3 (miss)
     - 3,898, none left
   * - Pin buffer, ICGx2, own mux inverter, transmit leaves
     - 228.9 to 291.8
     - 62.9
     - 312.8
     - 385.6
     - not run

The last run passes `make clock-check` (limits 80 ps, 350 ps and 420 ps). Its hold stage has not run, since it was
built beside the routing run of the third version.

Transmit window
---------------

The lane sheet missed at the slow corner, with 143.8 to 156.1 ps late and -120.9 to -132.2 ps early against the
120 ps window (all passed at the fast corner), and setup slack at the tx pins was -94.4 to -106.7 ps. The forwarded
clock leaves through an XOR of a rising-edge and a falling-edge flop. With tx_fclkN declared as -divide_by 1 of
half_clk, the timer took the latency of the falling edge through the rising-edge flop, whose QN can also fall, so a
data pin launched by the falling edge was compared with a clock edge launched about 83 ps earlier at the DDR flops
(the AO22 clock mux is slower falling, 106 ps, than rising, 67 ps). A `set_sense -type clock -positive` on the ports
changed nothing. Declared as `-edges {1 2 3}` of half_clk instead, which is the same waveform, each edge takes its
latency only from the matching half_clk edge, through its own flop. axil_aclk leaves through the same cell and is
declared the same way.

The rest came from the cells. A DDR flop at the end of its leaf's run of a scan chain drove a scan input up to
27 um away (7.5 fF against 2.3 fF on the clock's flop), some flops sat 12 to 14 um from their XOR, and synthesis put
the rising-edge flop on either XOR input. flow/tx_lanes.tcl makes the 19 pins of each lane alike: SLVT flops of
drive 2, XOR2x2 and BUFx2 outputs, the rising-edge flop on the same XOR input, the cells within 4 um, and a buffer
beside each DDR flop for its scan output. It holds the XORs and output buffers against repair.

.. list-table:: Worst transmit setup slack at SS over the four lanes, tree database of run 86c5b30d5e24
   :header-rows: 1

   * - Change
     - Setup slack (ps)
     - Lane sheet at SS, late and early (ps)
   * - None
     - -106.7
     - 156.1, -132.2
   * - Clocks by edges
     - -43.5
     - 145.3, -103.9
   * - Clocks by edges and tx_lanes.tcl
     - +14.8
     - 100.1, -94.9

These figures were taken with tx_lanes.tcl applied to the finished tree database. In the clock stage it runs after
the chains are restitched, and a first run there stopped in repair_design (RSZ-3006) because it also held the DDR
flops, whose scan inputs repair must be free to buffer. The flops are no longer held. The routing run of this
session was built before tx_lanes.tcl joined the clock stage.
