Run 06: clock tree by region, extracted layer capacitance
=========================================================

Run 04 missed the clk_core skew target after routing (0.951 ns at slow against 0.6 ns) and had one clock pin at 157 ps against 150 ps at typical. Its tree was the tree builder's per-net trees under the two root gates, balanced by hand with branch buffers, and with leaf buffers moved to their registers after the build. The moves put 580 to 660 um of wire behind small buffers one level up, and the tree-stage estimate (0.656 ns) was 0.3 ns short of the routed skew.

Run 06 is the flow of commit 5db6778 on run 04's placement (the placement stage gives the same database, since the new layer capacitance only enters global-route estimates there), taken through the tree, global and detailed routing and extraction. It stopped before antenna repair and the ECO, because its purpose was the tree and the estimate. The release run that follows repeats it from an empty build folder.

Cause and fix
-------------

The tree is now designed for the floorplan (``flow/cts.tcl``, section Clock tree of the physical plan). Every clock source gets one ``sg13g2_buf_16`` for each SRAM-bounded region that holds its sinks, the register-level gates hang on feed buffers straight from their parent source, and the tree builder adds only local trees below the region drivers. The early branches are then padded from the top down until every region's arrival window is centred on the latest one.

Two faults of the estimate came to light on the way. The script's own nets were signal nets to the timer, so they were estimated with the platform's signal wire (2.07 ohm/um, about Metal2) instead of Metal4 and Metal5, and the router did not keep them on the clock layers either. They are now marked as clock nets. And the platform gives Metal5 half the capacitance that extraction finds (0.086 against 0.163 fF/um nominal). A fit of capacitance per um against routed length on 198 nets of run 04 gave 0.142, 0.170, 0.155 and 0.163 fF/um on Metal2 to Metal5, and ``flow/layer_rc.tcl`` now sets those, scaled by 1.12 and 0.88 toward the slow and fast corners like the extraction, in every stage. The same fit explains most of run 04's setup gap: timing run 04's saved global route with the fitted values gave -1.83 ns where its extraction gave -1.74 ns and the route stage had seen -0.51 ns.

The same run moved the Metal5 global-routing adjustment from 0.15 to 0.05. In run 04 the 37 GCells over capacity were at the east end of the upper deck channel, which about 400 nets leave for the spine, and 16 Metal5 tracks per GCell instead of 14 clear them at the first global route.

.. code-block:: text

   cts: 113 region drivers, 147 structure buffers, 35 register-level gates
   cts: after balancing on -placement, sinks from 1.828 to 2.098 ns, skew 0.270 ns
   cts: after balancing on -global_routing, sinks from 2.046 to 2.266 ns, skew 0.221 ns
   cts: 265 hold cells
   Total          1205536        293359           24.33%             0 /  0 /  0
   [INFO DRT-0199]   Number of violations = 0.
   clock-tree: func slow clk_core, 3011 sinks (37 clock gates), insertion 2.375 ns at u_bist_if.bist_b_dout[11]$_DFFE_PN0P_/CLK, earliest 1.975 ns at u_beam_regs.shadow_offset[106]$_DFFE_PN0P_/CLK, skew 0.400 ns
   clock-tree: func slow clk_core, 32 SRAM clock pins from 2.099 to 2.136 ns

Before and after
----------------

============================================= ================= =================
item (slow corner unless named)               run 04            run 06
============================================= ================= =================
clk_core skew, extracted, slow                0.951 ns          0.400 ns
clk_core skew, extracted, typical             0.733 ns          0.218 ns
clk_core skew, extracted, fast                0.586 ns          0.139 ns
clk_core insertion delay, extracted           2.410 ns          2.375 ns
worst clock-pin slew at typical               157 ps (1)        86 ps (2)
skew estimated at the tree stage              0.656 ns          0.270 ns (0.221 on global routes)
tree-stage estimate short of the routed skew  0.295 ns          0.130 ns (0.179)
padding buffers in the tree                   n/a               137
overflow at the first global route            37                0
setup, route stage's own estimate             -0.51 ns          -0.50 ns
setup, extracted, before the ECO              -1.743 ns         -0.110 ns (4 endpoints)
hold at fast, extracted, before the ECO       -0.12 ns          +0.019 ns
============================================= ================= =================

(1) Sign-off's clocks check. (2) Highest slew over every pin that the timer marks as a clock pin, on the routed database with the typical SPEF, read by a scratch script. The release run's clocks check is the figure that counts.

Skew, insertion and SRAM arrivals come from ``make clock-tree`` (``scripts/clock_tree.tcl``) run on the detailed-route database with this run's extracted SPEF. Setup after routing no longer depends on which ECO round came last: the route stage now sees Metal5 at its real capacitance, and its repair leaves 0.11 ns for the ECO instead of 1.74 ns.

Not checked
-----------

The tree-stage estimate is still 0.13 ns short of the routed skew (0.18 ns on global routes), more than the 0.1 ns we aimed at. Region by region, the latest arrival on global routes and after extraction differ by -0.05 ns on average with a spread of 0.04 ns over the 113 region drivers, but two regions sit at the ends: the E1 input registers in the west of the upper deck channel came 0.14 ns earlier than estimated, and the BIST read-back registers in the north strip next to the spine 0.12 ns later, where the north strip's wiring is densest. Those two set the routed skew. A balancing pass on extracted parasitics in the ECO stage would take them out, and was not needed for the target. Run 06 had no antenna repair, ECO, final database or sign-off run; those are in the release run. The 137 padding buffers toggle on the free-running branch too, and their share of idle power is measured there.
