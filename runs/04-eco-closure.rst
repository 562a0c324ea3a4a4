Run 04: frozen outline, post-route ECO and second whole sign-off run
====================================================================

The RTL of commit 065f2e2 (APB access copied into clk_core) was taken from synthesis to GDS with the frozen core outline, the SRAM straps moved off the pin edges, the new clock-tree steps and the post-route ECO stage, at 8 threads. Synthesis kept the sine and cosine registers in place (``-nordff``).

Flow figures
------------

================================== =========================================================
item                               figure
================================== =========================================================
synthesis                          28,838 cells
core                               1,728.96 x 1,330.56 um, 53.0% at the floorplan
placement, slow, ideal clocks      setup +0.069 ns
clock tree, placement parasitics   setup +0.08 ns slow, hold +0.05 ns fast, 250 delay cells
clk_core skew at the tree stage    0.656 ns (own script, placement estimate; 0.789 ns before the early tap)
global route overflow              37 GCells (52 in run 03)
detailed route                     0 markers, 2,214,700 um of wire
antenna repair after routing       139 nets given diodes, 7 left, cleared in the ECO
delay cells in the final netlist   677 (561 after the routing stage, 116 added by the ECO)
================================== =========================================================

.. image:: 04-final.png

Metal5 shorts
-------------

The three Metal5 shorts of run 03 came from nets that the global router sent over an SRAM near its pin edge. Metal4 is blocked inside the SRAM, so such a net can only leave on Metal5, and the first macro-grid strap lay 4 um inside the edge. The straps now start 11 um inside both edges (13 pairs from an offset of 12 um). The detailed router ended with no marker, and the sign-off's routing check found no short.

Post-route ECO
--------------

Timed on extracted parasitics, the routed database missed setup by 1.74 ns at slow and hold by 0.12 ns at fast. Most of the setup loss sat on weak cells driving wires that detour through the spine (a ``sg13g2_buf_1`` at 1.98 ns, an ``sg13g2_o21ai_1`` at 1.76 ns on the path from ``u_in_stage.beat_user[7]`` to the buffer SRAMs' ``B_MEN``). ``make eco`` repairs on the extracted parasitics and routes the changed nets again, in rounds, while anything is left.

=========== ============== ============ ========== ============== ========================
database    setup slow     hold fast    slew/cap   nets rerouted  note
=========== ============== ============ ========== ============== ========================
route       -1.743 (23)    -0.120 (43)  43 / 19    n/a            fanout 9
round 1     -1.113 (15)    +0.013       4 / 0      1,105          105 delay cells, fanout 3
round 2     -0.064 (4)     -0.030 (1)   0 / 1      75             fanout 3
round 3     -0.282 (3)     +0.051       0 / 0      38
round 4     +0.038         +0.052       0 / 0      14             kept
=========== ============== ============ ========== ============== ========================

Slacks are in ns, with the failing endpoints in parentheses, each corner timed in its own session as the sign-off does. The third round made the ``B_MEN`` path worse: its repair saw the path met on placement estimates of the nets it had changed, and the routed wires came out longer. The fourth met everything, and the sign-off's own timing agreed with it to the picosecond (setup +0.038 ns, hold +0.052 ns). The Makefile therefore keeps the round with the fewest misses, which here was the last one.

The first ECO run put buffers on SRAM output pins as well as inputs, which left 13 trim read-data nets with two drivers. The sign-off's structure, equivalence and rtl checks all caught it, and the ECO now buffers only SRAM inputs. That run is not recorded further.

Netlist simulation
------------------

The sign-off's netlist simulation failed every run on both netlists at the first APB access, with the pclk side stuck in its idle state. Built from the same flattened netlist with ``--public-flat-rw`` and nothing else changed, test=apb and test=workload passed. We take this to be a fault of the simulator's optimized build, list gatesim as a ``tool:`` row, and run the bench on the netlists with ``scripts/gate_bench.sh`` instead. The power and drop checks read their activity from that same simulation and are listed with it, so the static drop of this layout is not known. On the synthesized netlist the stand-in passes 11 of 12 runs and fails test=resets (two unexpected output beats after a core reset in mid-traffic), with zero and with random initial state, while the RTL passes that run. The cause is not found, and a zero-delay race behind the clock gates has not been ruled out. The final netlist gives the same result: 11 of 12 runs pass and test=resets fails at the same cycle.

Clock tree after routing
------------------------

The leaf moves took the clock-pin slew from 254 ps on 33 pins to 157 ps on one pin (``u_ramp.g_lane[3].accumulator[5]``), still over the 150 ps limit. They also moved the long wires one level up. Buffers of the path gate's tree now drive 580 to 660 um of wire to the moved leaves, with 0.5 to 0.7 ns slews at typical on those buffer inputs (estimated on the typical SPEF), and the clk_core skew grew to 0.951 ns at slow against 0.714 ns in run 03. The insertion delay (2.410 ns) meets its limit. The next step is to move the parents of the moved leaves too, or to buffer those wires, and to judge it on extracted parasitics rather than at the tree stage, where the skew read 0.656 ns.

Sign-off verdict
----------------

``signoff run signoff/kestrel_dbf.toml --record`` (``build/signoff/full``) gave SIGNOFF FAIL with 25 checks passed. Only clocks failed (the slew pin above), and gatesim, power and ir were open under their ``tool:`` rows. The slew row was added to ``signoff/pending`` after the run. The figures went to ``runs/signoff.csv``.

=============== ==================================================================
check           result
=============== ==================================================================
slack           pass: setup +0.038 ns at slow, hold +0.052 ns at fast, every mode
electrical      pass: no slew, capacitance or fanout miss at any corner
clocks          fail: slew 157.37 ps at typical on 1 of 3,005 pins; port skew pass
routing, drc    pass: no marker, 862 KLayout rules, SRAMs as black boxes
lvs, antenna    pass
rtl, equiv      pass: every register matches the RTL and the synthesized netlist
gatesim         open (tool row): every run stalls at the first APB access
power, ir       open (tool row): no activity from the workload run
=============== ==================================================================

The own scripts on this layout with its extracted parasitics gave: every scan chain shifted correctly (seven of 420 or 421 flops and one of 63), clk_core insertion 2.410 ns and skew 0.951 ns at slow (a miss), idle standard-cell power 4.8% of full load (2.020 mW against 41.658 mW at typical, SRAMs left out), and the Liberty views within the bound at every corner (worst 0.143 ns at slow against 0.167 ns).
