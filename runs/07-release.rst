Run 07: make signoff from an empty build folder
================================================

Run 07 is one ``make signoff SIGNOFF_FLAGS=--record`` in a clean checkout of commit d8fdbae with an empty build folder. The checkout was moved to d4a492c while the flow was routing, before the sign-off step began. The commits between the two change only the testbench's documentation, the own checks (``make gate-bench`` retired) and the documents, and no flow script. An earlier attempt from commit 2511c66 was stopped in its second ECO round, because the first round left a net over the fanout limit through its antenna diodes, and the flow was started again empty with the fix of d8fdbae.

Every stage ran as in run 06 up to detailed routing and gave the same figures (the flow repeats exactly at 8 threads). The ECO stage then ran all four rounds:

============ ============ ============ ========================================================
ECO round    setup, slow  hold, fast   misses in our extraction
============ ============ ============ ========================================================
before       -0.144       +0.016       3 setup endpoints, 25 slew, 16 capacitance, 3 fanout
1            +0.092       +0.026       1 fanout (5 antenna diodes that the round's own antenna
                                       repair added on a net with 5 loads)
2            -0.172       +0.052       1 setup endpoint (``u_ramp.g_lane[2].ramp[15]``)
3            -0.030       +0.052       the same endpoint
4            -0.027       +0.052       the same endpoint, round kept
============ ============ ============ ========================================================

Sign-off
--------

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 97 s
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_trim_table.g_lane[2].u_sram.u_mem/B_DOUT[11] 64.08 fF (at most 64)
           fail capacitance/shift/slow_1p08V_125C: 1 pins over; worst u_trim_table.g_lane[2].u_sram.u_mem/B_DOUT[11] 64.08 fF (at most 64)
   FAIL  slack        38 of 39 items passed, 98 s
           fail setup/func/slow_1p08V_125C: -0.027442 ns (at least 0), u_ramp.g_lane[3].group[0]$_DFF_P_/Q to u_ramp.g_lane[2].ramp[15]$_DFF_P_/D; 1 of 6741 endpoints miss, by 0.02744 ns in all
   PASS  clocks       16 of 16 items passed, 213 s
   PASS  gatesim      24 of 24 items passed, 327 s
   PASS  power        4 of 4 items passed, 346 s
   PASS  ir           2 of 2 items passed, 577 s
   PASS  lvs          11 of 11 items passed, 710 s
   PASS  drc          3 of 3 items passed, 1813 s
   SIGNOFF FAIL kestrel_dbf (not signed off): 27 passed; failed: slack, electrical; not applicable: frozen, rebuilt, levels, faults, record

Every other check passed, among them equivalence, crossings, the clocks (slew at most 49.2 ps at typical, port skew at most 0.163 ns), the netlist simulation of all twelve bench runs on both netlists, power (85.3 mW on the workload, 40.5 mW of it in the SRAMs and 15.5 mW in the clock network), the static drop (0.066% on VDD, 0.076% on VSS), DRC (862 rules) and LVS. ``runs/signoff.csv`` was written by this run.

The own scripts then ran on the final database with the hand-off SPEF (``make own-signoff``):

============================ ===========================================================================
script                       run 07
============================ ===========================================================================
``make scan-shift``          pass, eight chains (seven of 420 or 421 flops and one of 63)
``make clock-tree``          pass, insertion 2.275 ns at slow, skew 0.304 ns slow, 0.164 typical, 0.133 fast
``make idle-power``          pass, 4.6% of full load (limit 15%)
``make liberty-check``       fail at slow: clock-to-output of ``bist_b_dout[5]`` is 2.594 ns in the view and
                             2.788 ns in the macro's STA, 0.194 ns apart against 0.167 ns (2% of the period);
                             typical and fast within the bound
============================ ===========================================================================

Two misses remain. The setup miss is the one endpoint that the last three ECO rounds moved between -0.17 and -0.03 ns, since each round's rerouting lengthened its path again. The capacitance miss is an SRAM output pin that our extraction read at 60 fF, inside the 64 fF limit, so no round buffered it, while the sign-off's extraction read 64.08 fF.

Fix
---

``flow/eco.tcl`` now treats an SRAM output within 10% of its capacitance limit as over it. One more round of the ECO script (round 5) on run 07's kept database is run 08.

Not checked
-----------

The Liberty check's miss came from the check itself, which looked the view's output tables up without the output pin's own capacitance. The record of run 08 has the cause and the corrected figures. The skew of 0.304 ns here is measured on the hand-off SPEF after the ECO rounds, where run 06 read 0.400 ns on the detailed route before antenna repair and the ECO; the tree-stage estimates (0.270 ns on placement, 0.221 ns on global routes) are within 0.1 ns of this figure.
