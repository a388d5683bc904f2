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

The lane sheet still misses at the slow corner, with 143.8 to 156.1 ps late and -120.9 to -132.2 ps early against
the 120 ps window (all pass at the fast corner), and sign-off's timing will see the same. The forwarded clock leaves
through an XOR of a rising-edge and a falling-edge flop, and the timer takes the latency of the tx_fclk falling edge
through the rising-edge flop, whose QN can also fall. A data pin launched by the falling edge is thus compared with a
clock edge launched by the rising edge, about 83 ps earlier at the DDR flops, because the AO22 clock mux is slower
falling (106 ps) than rising (67 ps). The data's own falling-edge flop also drives 7.5 fF against 2.3 fF on the
clock's. A `set_sense -type clock -positive` on the tx_fclk ports changed nothing. This stays open.
