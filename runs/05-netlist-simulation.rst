Run 05: netlist simulation stalls at the first APB access
=========================================================

The netlists of run 04 were simulated again by the sign-off (1.6d), which ran only gatesim, power and ir. Every run still failed on both netlists, in the same way as in run 04.

.. code-block:: text

   OPEN  gatesim      0 of 24 items passed, 129 s
           fail synth/test=apb: fails from seed1, seed2, seed3, ones: BENCH FAIL at 2173.10 ns, cycle 261: APB transfer to 000 got no pready in 100 pclk cycles
   OPEN  power        0 of 1 items passed, 128 s
           error run: the workload test=workload fails on the final netlist: BENCH FAIL at 10773.10 ns, cycle 1293: APB transfer to 100 got no pready in 100 pclk cycles

Diagnosis
---------

We rebuilt the sign-off's testbench build from its own flattened netlist and cell models twice. The first build used its command line unchanged, and the second added ``--public-flat-rw``. We then printed the APB front end on every pclk edge in both. Both builds agree up to the setup phase of the first transfer. At 153.101 ns the bench raises ``apb_penable``, and the output of ``_38464_`` (``sg13g2_nand2_1``, inputs ``apb_psel`` and ``apb_penable``, the ``psel && penable`` term of ``access_phase`` in ``u_apb_if``) must fall. In the sign-off's build it stays high for the rest of the run. As a result ``u_apb_if.request`` and ``state[0]`` never load at the next pclk edge (163.101 ns), and no ``apb_pready`` follows. The final netlist has the same cell under the same name and fails the same way.

.. code-block:: text

   MON   153.111 pclk-    tb.psel=1 tb.penable=1 | dut.psel=1 penable=1 _38464_=1 _38467_=1 request.D=0 held_en=0 | state0=0 request=0 sync=00 pready=0
   MON   163.101 pclk+    tb.psel=1 tb.penable=1 | dut.psel=1 penable=1 _38464_=1 _38467_=1 request.D=0 held_en=0 | state0=0 request=0 sync=00 pready=0

This is a fault of the simulator and not a race in the netlist. The path has no clock gate, no derived clock and no shared time slot: the gate's inputs change half a pclk period before the flops sample them, and those flops are clocked by pclk (by its tree in the final netlist). In the C++ that Verilator 5.046 generates for the sign-off's build, the gate is evaluated only in the settle routine at time zero. The bench writes ``apb_psel`` and ``apb_penable`` only from its class through the virtual interface, and after such a write no region evaluates the gate again. The other inputs are loaded by flops directly, or are also written by module-level code, so they reach the design. The RTL passes with the same bench, and there ``access_phase`` is used only inside the pclk process.

Icarus Verilog 13 cannot compile the bench's classes, so we ran a directed APB test of our own (20 transfers: register reset values and read-back, an unmapped address, a STATUS write, two trims) on both netlists with the PDK's cell and SRAM models. Both pass. Tying the gate's second input low reproduces the sign-off's failure to the picosecond (2173.101 ns). Delaying Q by 100 ps in every flop and latch model changed no net at any sample clear of the clock edges, so the PDK models lost no bit behind the clock gates or the clock tree in that test.

Fix
---

The netlist and RTL stay as they are. The testbench now presents APB select and enable to the design from module-level code: it samples ``ports.apb_psel`` and ``ports.apb_penable`` into module variables 1 ns after each pclk edge, and the design's ports read those. A plain ``always @(ports.apb_psel)`` copy does not help, because it is not woken by the class's writes either. The transfers change both signals on the pclk falling edge, so the 1 ns lag stays half a period clear of the edge that samples them.

With that testbench the sign-off was run on run 04's netlists, layout and parasitics, with only the checks that read the testbench (``--only lock,design,bench,coverage,mutants,gatesim,power,ir``, out folder ``build/signoff/tbfix``):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  coverage     3 of 3 items passed, 257 s
   PASS  bench        16 of 16 items passed, 259 s
   PASS  power        4 of 4 items passed, 286 s
   PASS  gatesim      24 of 24 items passed, 287 s
   PASS  ir           2 of 2 items passed, 448 s
   PASS  mutants      2 of 2 items passed, 461 s
   drop/VDD  0.12242 % (at most 3), 1.47 mV at clkbuf_4_5__f__25352_ (1727.76, 336.927)
   drop/VSS  0.098333 % (at most 3), 1.18 mV at clkbuf_2_0_0__25351_ (702.96, 551.49)

=================================== ============== ============== ==================================
build (synthesized netlist)         test=apb       test=workload  all 12 runs
=================================== ============== ============== ==================================
sign-off's build, bench as it was   fail, 2173 ns  fail, 10773 ns 0 of 12
``--public-flat-rw``, bench as was  pass           pass           11 of 12 (resets fails)
sign-off's build, bench with copy   pass           pass           12 of 12, also on the final netlist
Icarus, directed APB test           pass           n/a            n/a
=================================== ============== ============== ==================================

The workload run on the final netlist gives 82.0 mW at typical (40.5 mW of it in the SRAMs, 12.2 mW in the clock network), from activity without cell delays, so glitch power is left out. The static drop of run 04's layout is 0.12% on VDD and 0.10% on VSS, fed at the assumed TopMetal2 crossings of the integration notes. The rows for gatesim, power and ir leave ``signoff/pending``.

Not checked
-----------

No newer Verilator was tried, and no minimal case was found that reproduces the fault outside this netlist, so nothing was reported upstream. The Icarus test covers APB accesses only, not stream traffic behind the gated clocks.

Test=resets
-----------

``make gate-bench`` failed test=resets on both netlists (two unexpected output beats, at cycles 7952 and 8328), while the RTL passed it. This too comes from the build and not from the netlist. The RTL built with the same flags fails it in the same two cycles, and ``--public-flat-rw`` alone is enough to make it fail. In that build the block sees a reset pin written through the virtual interface only at the simulator's next time step, which was the next falling clk_core edge, where the bench checks the outputs before the reset has cleared ``u_out_stage.m_axis_tvalid``. Compared bit by bit at every falling clk_core edge from cycle 7930 to the end of the run, the RTL and the synthesized netlist in that build agree on all 10,242 register bits, so no register differs between them.

The testbench now wakes the simulation 1 ps after every reset-pin edge. With it, both netlists pass all twelve runs in the public build, and the sign-off's own run on run 04's netlists (``--only lock,design,bench,coverage,mutants,gatesim``, out folder ``build/signoff/tbfix2``) passes bench 16 of 16, coverage, mutants and gatesim 24 of 24, test=resets included. With the sign-off's netlist simulation running, ``make gate-bench`` no longer stands in for it and is retired, and its row leaves ``signoff/pending``.

The RTL build with a random start state also showed that the SRAM wrappers' own pin checks (``bist_en_seen`` and ``access_seen``, which have no reset) stop at 4 ns from some random states. They are simulation checks only and not in the netlist. This is listed as a weakness of those checks and was not changed, since the RTL is frozen.
