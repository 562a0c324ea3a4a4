Run 12: both releases from an empty build folder
================================================

Run 12 is one ``make signoff SIGNOFF_FLAGS=--record`` in a clean checkout of commit a765f94 with an empty build folder, pinned to 12 cores with the flow at 8 threads. It built release 1.0 to GDS and views, ran its sign-off and own scripts, then applied release 1.1 to that database and ran release 1.1's sign-off and own scripts. It took 3 h 25 min. Until now the two releases had only been run one after the other on kept build folders (runs 09 and 11).

Commit a765f94 differs from run 11's sources only in the testbench and the documents. ``test=resets`` now also releases ``presetn`` with ``test_mode`` low while the core is held in reset, and requires the first access phase to be taken at the third pclk edge (see Mutants below).

Results
-------

Every stage gave run 09's figures again, from the synthesis count (28,838 cells before the flow's buffering) and the clock tree's windows to the two ECO rounds (-0.144 ns before, +0.363 ns after, round 2 kept). The ECO of release 1.1 added the same 41 cells and rerouted the same 138 nets in 304 s. The sign-off rewrote ``runs/signoff.csv`` for both levels and the file came out unchanged, so all 40 recorded figures are those of runs 09 and 11.

================ ====================================== ======================================
level            verdict                                 checks
================ ====================================== ======================================
release 1.0      SIGNOFF OPEN                            26 pass; bench and coverage open on
                                                         ``test=bist``, as in run 10
release 1.1      SIGNOFF PASS                            29 pass
================ ====================================== ======================================

The clean checkout has no locked limits beside it, so the lock check was not applicable and the record check only wrote its figures. ``signoff run signoff/kestrel_dbf_eco1.toml --release`` was therefore run again on run 12's build folder from the project checkout (commit d23468e, which changes only a document). It compared the lock and the record and gave ``SIGNOFF PASS kestrel_dbf_eco1: 31 passed``, with the kit's extra DRC rules left out as at every release of over 10,000 cells.

=========================== ============================ ============================
figure                      runs 09 and 11               run 12
=========================== ============================ ============================
setup, slow                 +0.3629 ns                   +0.3629 ns
hold, fast                  +0.0508 ns                   +0.0508 ns
clk_core insertion, slow    2.270 ns                     2.270 ns
clk_core skew, slow         0.301 ns                     0.301 ns
idle power, release 1.1     4.6% (2.051 of 44.959 mW)    4.6% (2.051 of 44.959 mW)
static drop, VSS            0.076%                       0.076%
Liberty, worst arc at slow  0.032 ns of 0.167 ns         0.032 ns of 0.167 ns
=========================== ============================ ============================

Every own script passed on both levels: the scan shift of all eight chains, the clock tree at every mode and corner, the idle power, the Liberty check with 622 arcs a corner, and view-sta within 1 ps at every corner.

Mutants
-------

Both releases caught 30 of the 30 mutants over all modules (3 more proved equivalent) and 19 of 20 in control logic. Mutant 0, ``u_apb_reset.stage1`` stuck at 1, had survived every run until now. It releases the APB front end one pclk edge early, and the new section of ``test=resets`` fails on it:

.. code-block:: text

   BENCH FAIL at 106064.10 ns, cycle 12733: first transfer after presetn with test_mode 0:
     pready at pclk edge 2 with pslverr 1 and data 00000000, expected edge 3 with pslverr

The one survivor is ``u_apb_if.u_request_sync.stage1`` without reset. It only lets a request that is already high at the core's release edge cross one clk_core cycle earlier (Kestrel-DBF verification, section Known weaknesses).

Notes read in the reports
-------------------------

Two notes of the sign-off were read here for the first time, although the reports of runs 09 and 11 carry them too:

* The comparison of the final netlist with the RTL proves 2,777 of 3,157 register next states. The other 380 are the product registers of the four rotators, which rest on 64 random runs of 20,000 cycles with no difference. The comparison with the synthesized netlist is a full proof, and every bench run passes on both netlists.
* The DRC ran the kit's rules without the density rules, which the sign-off leaves out unless a configuration asks for them. The GDS has no fill on any layer.

Density
-------

The density rules were then run on release 1.1's GDS of this run, with a configuration that adds ``[decks] density = true`` to release 1.1's. Twelve rules fail:

.. code-block:: text

   FAIL  drc          3 of 15 items passed, 1850 s
           fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.'
           fail rule/M2Fil.h: 10 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio
                for any 800.0 x 800.0 µm2 chip area [%]: 25.00'
           fail rule/M5Fil.h: 12 of '5.18. M5Fil.h: Min. Metal5 and Metal5:filler coverage ratio
                for any 800.0 x 800.0 µm2 chip area [%]: 25.00'
           fail rule/TM1.c: 1 of '5.22. TM1.c: Min. global TopMetal1 density [%]: 25.00.'

The global minimums fail on Activ (32.5%), Metal1 to Metal5 (27.2%, 19.4%, 23.2%, 20.3% and 12.6% against 35%), TopMetal1 (13.1%) and TopMetal2 (0%, the chip's layer), and the 800 um window minimums on Metal2 to Metal5, down to 8.8% on Metal5. The figures are the deck's own, from its report database. The misses stand in ``signoff/pending``, and ``make signoff`` now ends with ``make density``. That target runs ``signoff/kestrel_dbf_eco1_density.toml``, which names the same database and GDS under a name of its own, so that the rows do not reach release 1.1's own sign-off. Run on this build it took 34 minutes and gave ``OPEN drc 3 of 15 items passed`` with each of the twelve rules on its row. The integration notes say what the chip must do about fill until the macro carries its own.

We did not add fill in this run. Fill on Metal2 to Metal5 inside the channels adds capacitance to the routed nets, so it needs its own extraction and a timing run, and the DRC with density takes about 30 minutes a release.

Not run
-------

Run 12 repeats runs 09 and 11 exactly, so the ECO's margin and strong drivers are still judged on one layout. No fill was generated, so the timing has no fill capacitance in it.
