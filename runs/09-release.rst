Run 09: make signoff from an empty build folder, SIGNOFF PASS
=============================================================

Run 09 is one ``make signoff SIGNOFF_FLAGS=--record`` in a clean checkout of commit 3579814 with an empty build folder, pinned to 12 cores with the flow at 8 threads. It took 2 h 05 min from synthesis to the end of the own scripts. The sign-off passed all 29 applicable checks and every own script passed. ``runs/signoff.csv`` was written by this run.

Every stage up to extraction gave run 07's figures (the same netlist, tree windows and routed slacks), since the flow repeats exactly at a fixed thread count. The ECO stage differs, and it needed two rounds:

============ ============ ============ ======================================================
ECO round    setup, slow  hold, fast   misses in our extraction
============ ============ ============ ======================================================
before       -0.144       +0.016       3 setup endpoints, 25 slew, 16 capacitance, 3 fanout
1            +0.363       +0.043       2 SRAM inputs over their 0.6 ns slew limit at slow
                                       (``A_WEN`` and ``A_BIST_MEN``, by up to 0.01 ns)
2            +0.363       +0.051       none, round kept
============ ============ ============ ======================================================

Sign-off
--------

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 115 s
           slew/func/slow_1p08V_125C: 0 pins over; worst u_trim_table.g_lane[1].u_sram.u_mem/A_DIN[7] 0.5443 ns (at most 0.5952)
           capacitance/func/slow_1p08V_125C: 0 pins over; worst u_trim_table.g_lane[3].u_sram.u_mem/A_DOUT[9] 54.67 fF (at most 64)
   PASS  slack        39 of 39 items passed, 118 s
           setup/func/slow_1p08V_125C: 0.3629 ns (at least 0), u_align_buffer.g_lane[1].u_sram.u_mem/B_DOUT[0] to u_align_buffer.g_lane[1].b_data[0]$_DFF_P_/D
           hold/func/fast_1p32V_m40C: 0.050841 ns (at least 0), u_in_stage.beat_data[71]$_DFFE_PP_/Q to u_align_buffer.g_lane[2].u_sram.u_mem/A_DIN[23]
   PASS  clocks       16 of 16 items passed, 199 s
           slew/func/typ_1p20V_25C: 49.187 ps (at most 150), u_beam_regs.shadow_drift[82]$_DFFE_PN0P_/CLK; 0 of 3005 pins over
   PASS  ir           2 of 2 items passed, 549 s
           drop/VDD: 0.066167 % (at most 3), 0.794 mV at output15226 (1734.21, 978.852)
           drop/VSS: 0.0755 % (at most 3), 0.906 mV at clkpad_2_15503 (780.437, 862.142)
   PASS  drc          3 of 3 items passed, 1941 s
   SIGNOFF PASS kestrel_dbf: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The release run, ``signoff run signoff/kestrel_dbf.toml --release`` on the same build folder in a checkout of 2ff8c2d (which adds this run's ``runs/signoff.csv`` and documents), gave ``SIGNOFF PASS kestrel_dbf: 30 passed``, the record check included. A first release run had been started while this run's sign-off was still writing ``runs/signoff.csv``, and it failed the record check alone (setup 0.3629 against run 08's recorded 0.071734).

The worst setup path is now an SRAM read into its capture register. Among the other checks, all twelve bench runs passed on both netlists from four start states each, equivalence proved 3,005 registers, 203 outputs and 1,968 macro inputs, LVS compared 105,957 instances and 38,212 nets, and 29 of 30 mutants were caught, with three more proved equivalent. The two survivors are the two listed in the verification plan.

The own scripts ran on the final database with the hand-off SPEF:

============================ ================================================================================
script                       run 09
============================ ================================================================================
``make scan-shift``          pass, 3,005 flops on eight chains (seven of 420 or 421, one of 63)
``make clock-tree``          pass, insertion 2.270 ns at slow, skew 0.301 ns slow, 0.163 typical, 0.131 fast
``make idle-power``          pass, 4.6% of full load (2.051 mW against 44.924 mW at typical, limit 15%)
``make liberty-check``       pass, 0 of 614 arcs over at each corner, worst 0.032 ns at slow (bound 0.167 ns)
============================ ================================================================================

``make own-signoff-bad`` then ran on this build, and every bad input failed as it must.

ECO trials before the run
-------------------------

Run 07's ECO rounds moved one endpoint (``u_ramp.g_lane[2].ramp[15]``) between -0.17 and -0.03 ns. Its path ended in an ``sg13g2_xnor2_1`` driving 364 um of wire in 1.44 ns at slow. The repair had left it alone under a margin of 0.05 ns, and the gate has no larger size. Each round's rerouting of the nets around it then changed that stage by up to 0.26 ns.

The ECO was changed in two steps, each tried as a first round on run 07's routed database and extracted:

================================================ ================ ================ ========================
ECO setting                                      setup estimate   setup routed     other misses
================================================ ================ ================ ========================
run 07 (margin 0.05 ns)                          +0.06            +0.092           1 fanout
margin 0.2 ns, strong drivers on stages over     +0.25            +0.004           1 SRAM output at 70 fF
0.6 ns of paths within 0.2 ns (71cf498)
the same on paths within 0.5 ns, SRAM output     +0.37            +0.363           2 SRAM input slews
load read at four digits (3579814)
================================================ ================ ================ ========================

The first trial fixed the ramp path but not the APB read paths to ``u_apb_if.core_rdata``, which were at +0.30 ns in the estimate and therefore outside the window. They routed to +0.004 ns through stages of 0.5 to 1.4 ns. The wider window gave 29 stages a strong driver, and the estimate then matched the routed slack within 0.01 ns. The same trial showed that the trim SRAM output that had missed in run 07 was read at 0.06 pF with two digits, so it never fell inside the 10% margin. The ECO now reads that report at four digits (58.2 fF, buffered in round 1).

A first attempt at this run from commit 71cf498 was stopped during detailed routing, when the first trial had shown its window to be too narrow, and the run was started again empty at 3579814.

Before and after
----------------

=============================================== =================== ===================
item                                            run 07              run 09
=============================================== =================== ===================
sign-off verdict                                FAIL (2 checks)     PASS (29 checks)
ECO rounds                                      4                   2
setup at slow                                   -0.027 ns           +0.363 ns
hold at fast                                    +0.052 ns           +0.051 ns
worst load on an SRAM output                    64.08 fF            54.67 fF
clk_core skew, slow / typical / fast (own)      0.304 / 0.164 /     0.301 / 0.163 /
                                                0.133 ns            0.131 ns
clk_core insertion at slow (own)                2.275 ns            2.270 ns
clock-pin slew at typical                       49.2 ps             49.2 ps
static drop, VDD / VSS                          0.066 / 0.076%      0.066 / 0.076%
power on the workload                           85.26 mW            85.29 mW
idle power (own script)                         4.6%                4.6%
standard-cell area                              547,829 um2         548,553 um2
=============================================== =================== ===================

The tree stage is unchanged from run 07, so its estimates of the slow skew (0.270 ns on placement, 0.221 ns on global routes) are within 0.08 ns of the routed 0.301 ns. The layout is ``runs/09-layout.png`` (supply grid hidden), the clock nets ``runs/09-clock.png`` and the drop maps ``runs/09-drop-VDD.png`` and ``runs/09-drop-VSS.png``.

Not checked
-----------

The ECO's wider window was judged on one routed database. The strong drivers are placed beside the weak gate, which the 29 stages here allowed, and a stage whose gate sits far from a free row would get its buffer further away. The two SRAM input slews of round 1 were mended by the existing pin buffers in round 2, and no margin is kept on SRAM input slew before routing, so another layout may need that second round too.
