Run 03: first routed layout and whole sign-off run
==================================================

The RTL of commit d33cbf4 (BIST read-back folded per deck) was taken from synthesis to a routed database and GDS with the 170 um spine, a new clock tree and the global router's TopMetal1 setting, at 8 threads. ``signoff run signoff/kestrel_dbf.toml`` then ran on it in every mode and corner (``build/signoff/full``).

Flow figures
------------

================================== =========================================================
item                               figure
================================== =========================================================
global route overflow              52 (682 before the BIST fold, run 02)
clock tree at slow (own script)    clk_core insertion 2.221 ns, skew 0.714 ns; pclk 1.161 ns, 0.147 ns
hold cells                         422 at the tree, 501 in the final netlist (R8)
detailed route                     2,220,130 um, 252,006 vias, 3 Metal5 shorts left
cell area after repair             1,358,743 um2 with SRAMs, 59%
================================== =========================================================

.. image:: 03-final.png

Sign-off verdict
----------------

SIGNOFF FAIL (21 checks passed; rtl, structure, routing, drc, lvs, slack, clocks, electrical and record failed). Passed: lock, goals, design, size, bench, coverage, mutants (29 of 30, 19 of 20), gatesim (24 runs on both netlists), equiv, crossings, placement, macros, grid, antenna, parasitics, corners, power, ir, constrained, exceptions, sdc. Failed, with the causes found:

================= ========================================================= =====================================================
check             the tool's line                                           cause and fix
================= ========================================================= =====================================================
slack (setup)     -2.6825 ns, ``u_apb_if.held_address[2]`` to               The pclk-side held address ran through the whole
                  ``u_apb_if.core_rdata[1]``, 79 of 6764 endpoints          register decode and read mux under the crossing's
                                                                            8.33 ns bound, on buf_1 drivers with 1.3 ns slews.
                                                                            Fixed in the RTL since (commit 065f2e2): the access
                                                                            is copied into clk_core first. Post-route repair is
                                                                            also missing from the flow.
slack (hold)      -0.193 ns slow, -0.117 ns fast, ``u_in_stage.beat_data``  SRAM input hold after detailed routing. Needs a
                  to ``A_DIN`` of the buffer SRAMs, 24 to 35 endpoints      hold ECO on the routed database.
electrical        69 slew and 11 capacitance pins at slow, worst            The BIST broadcast nets to the SRAMs and two repair
                  ``A_BIST_ADDR[4]`` 2.056 ns against 0.595 ns              buffers are not repaired after routing.
clocks            clock-pin slew 254 ps at typical against 150 ps on 33     Leaf nets of the pclk tree drive too long a wire.
                  pins (``u_apb_if.ack_flag``)
routing           3 shorts on Metal5, nets net11125 and net11187 against    Pin access of two SRAM pins under the macro grid's
                  VDD and VSS over the lane 2 and 3 SRAMs                   Metal5 straps.
lvs               190,222 and 71,072 faults at the SRAMs' edges, "a wire    Standard-cell rows were not cut under the SRAMs, so
                  touches its inner Metal1"; one short with net11187        the Metal1 rails cross them. The floorplan must cut
                                                                            the rows at the macros before the grid.
rtl               96 of 3125 registers differ, 44 netlist registers         Synthesis moved the sine and cosine output registers
                  without partner (``u_sincos.direct_magnitude``)           back through the negation. Either keep the
                                                                            registers in place or list them under [[retimed]].
structure         12 constant outputs ``apb_prdata[31:20]``                 Reserved bits read as zero. Listed under [[allow]]
                                                                            with that reason.
================= ========================================================= =====================================================

The static drop passed at 0.10% (VDD) and 0.08% (VSS), but with the grid fed over every TopMetal1 stripe. The requirements call for feed points where the chip's TopMetal2 crosses the stripes, so ``[power] sources`` must be added before the figure means much.

The kit's DRC deck found M1.b (139,082 markers) and M1.e (12,500) in the main rules, and M2.d (42) and M3.d (12) in the extra rules. Of the first 20,000 M1.b markers, 4,132 lie inside the buffer SRAMs' outlines, where the rails cross them. The rest were not located, so whether the rails explain all of them is open.

The own scripts ran on this layout with the extracted parasitics of the hand-off views. Scan shift passed on all eight chains (7 of 422 flops on clk_core, 63 on pclk, none ending on a synchronizer's first stage). The clock tree met insertion (2.221 ns at slow) and missed skew (0.714 ns at slow, 0.475 ns typical, 0.324 ns fast), with the 344 flops of ``u_beam_regs.active_*`` behind a register-level gate under the bank gate arriving last. Idle power was 5.0% of full load (2.034 mW against 41.084 mW of standard cells at typical, SRAMs left out). The Liberty comparison failed: 520, 427 and 326 of 614 arcs at slow, typical and fast differ from the macro's own STA by more than 2% of the period, worst 1.60 ns at ``scan_out[6]``, and the cause is not yet found.

The sign-off run read the RTL as it was when each check started, and the APB change of commit 065f2e2 was made while it ran, so the ``rtl`` check may have seen either version. Its failing registers all lie in the sine and cosine tables, which that change does not touch.
