Run 10: release 1.0.1 candidate on run 09's layout, SIGNOFF OPEN
=================================================================

Run 10 renews release 1.0's views, testbench and documents without touching its layout. It ran in a checkout of commit ea390e1 on run 09's build folder. Only the views stage reran (``make views``), since its scripts changed, and every stage before it kept run 09's database. The sign-off then gave SIGNOFF OPEN, because a new directed case of ``test=bist`` fails on the frozen RTL, so release 1.0.1 was not made.

What changed
------------

* The views stage writes standalone SDCs, one per mode and corner, with every port delay at its computed offset. For example, the east-edge outputs at slow have ``-max 1.6464`` and ``-min -1.9032`` against the ideal edge, which is 3.75 ns and 0 ns against the mean clk_core arrival (2.1036 ns late, 1.9032 ns early).
* The Liberty check also compares the views' min and max clock tree paths.
* The testbench has directed sections for every collision outcome that had no run, inside ``test=commits``, ``test=resets`` and ``test=bist``, since the sign-off allows no more than 12 runs.

The failing case
----------------

The last step of ``test=bist`` asserts ``core_rst_n`` 0.5 ns after the clk_core edge at which a BIST write reaches buffer lane 2:

.. code-block:: text

   core_rst_n falls at 130452.465 ns in cycle 15661, after the edge at which a BIST write reached buffer lane 2
   [130460000] %Error: dbf_sram_2p_512x32.v:80: Assertion failed in kestrel_dbf_tb.dut.u_align_buffer.g_lane[2].u_sram: 'assert' failed.

``u_bist_if.enable_2`` drives the BIST_EN pins and is reset asynchronously, so BIST_EN falls with the reset, right after an edge at which BIST_MEN was high. The SRAM datasheet allows no access at the edges on either side of a BIST_EN change, and the specification says that the block always keeps that rule. The netlist simulation of the same run passes, because the SRAM wrapper's pin check exists only in the RTL. The RTL is frozen, so the fix went into release 1.1, and the case stands in ``signoff/pending`` with the coverage check, which is measured only on passing runs.

Sign-off
--------

.. code-block:: text

   OPEN  bench        15 of 16 items passed, 44 s
           fail run/test=bist: %Error: dbf_sram_2p_512x32.v:80: Assertion failed in kestrel_dbf_tb.dut.u_align_buffer.g_lane[2].u_sram: 'assert' failed.
   OPEN  coverage     1 of 2 items passed, 60 s
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  slack        39 of 39 items passed, 198 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF OPEN kestrel_dbf (not signed off): 28 passed; open: bench, coverage; not applicable: frozen, rebuilt, levels, faults

Every figure of the record is run 09's, since the layout and the workload run are unchanged (setup +0.363 ns, hold +0.051 ns, 85.29 mW).

Own scripts
-----------

Every own script passed on run 09's database and the rebuilt views (``make own-signoff``):

================= ==========================================================================
script            result
================= ==========================================================================
scan shift        8 chains shifted through on the netlist (7 x 420 or 421 flops on clk_core,
                  63 on pclk), no inversion
clock tree        clk_core insertion 2.270 ns and skew 0.301 ns at slow, as in run 09
idle power        4.6% of full load (2.051 mW idle)
Liberty check     622 arcs at each corner, 8 of them clock tree paths, which agree to
                  0.1 ps; worst arc 0.032 ns at slow (bound 0.167 ns)
view-sta          12 figures within 0.05 ps of the sign-off, 0 messages reading each SDC
================= ==========================================================================

View SDCs against the sign-off, worst slack in ns (``make view-sta``):

====== ======== ============ ================ =========== ===============
mode   corner   setup, view  setup, sign-off  hold, view  hold, sign-off
====== ======== ============ ================ =========== ===============
func   slow     0.3629       0.3629           0.0922      0.0922
func   typical  2.4103       2.4103           0.0794      0.0794
func   fast     2.9766       2.9765           0.0508      0.0508
shift  slow     17.5805      17.5806          0.0922      0.0922
shift  typical  20.0382      20.0382          0.0793      0.0793
shift  fast     21.4477      21.4476          0.0509      0.0509
====== ======== ============ ================ =========== ===============

The largest difference is 0.043 ps (shift setup at fast). ``make own-signoff-bad`` failed on every bad input, among them a slow view with the clk_core max clock tree path 3% late and a functional SDC whose east-edge output delay adds the clock arrival instead of subtracting it.

Not run
-------

``signoff run --release`` was not run on this build, since the open bench item fails it. The view SDCs were read by OpenSTA only.
