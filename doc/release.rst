Kestrel-DBF release 1.0
=======================

Release 1.0 hands ``kestrel_dbf`` to chip integration. The RTL is the one frozen at commit 065f2e2, and the layout is made by the back-end scripts of commit 3579814. Everything in the release is built by ``make signoff`` from the committed sources, with nothing taken from an earlier build.

Sign-off
--------

=============================== =========================================================================
item                            result
=============================== =========================================================================
run                             run 09, ``make signoff SIGNOFF_FLAGS=--record`` in a clean checkout of
                                3579814 with an empty build folder, on 2026-12-26
sign-off verdict                SIGNOFF PASS, 29 checks passed (frozen, rebuilt, levels, faults and
                                record not applicable)
release verdict                 SIGNOFF PASS with the release bars, 30 checks passed (the record check
                                included), on 2026-12-26
own scripts                     scan shift, clock tree, idle power and Liberty check pass, and each
                                fails on its bad inputs (``make own-signoff-bad`` on run 09)
=============================== =========================================================================

The release run is ``signoff run signoff/kestrel_dbf.toml --release`` on run 09's build folder, in a checkout of commit 2ff8c2d, which adds the integration notes and run 09's ``runs/signoff.csv`` to 3579814 and changes no source or script. A first release run, started while run 09's sign-off was still writing ``runs/signoff.csv``, failed its record check alone, since it compared run 09's setup slack (+0.363 ns) with run 08's recorded +0.072 ns.

The main figures of run 09 are setup +0.363 ns at slow, hold +0.051 ns at fast, clk_core insertion 2.270 ns and skew 0.301 ns at slow, clock-pin slew 49.2 ps at typical, 85.29 mW on the workload, a static drop of 0.066% on VDD and 0.076% on VSS, and 548,553 um2 of standard cells. The README lists each target against its figure, and the record of run 09 gives the run.

Views
-----

``make views`` and ``make final`` build the following from the final database. None of them is committed.

======================================== ======================================================================
file                                     contents
======================================== ======================================================================
``final/final.gds``                      layout with the kit's cell and SRAM layouts
``views/kestrel_dbf.lef``                LEF abstract with TopMetal1 supply pins and TopMetal2 left free
``views/kestrel_dbf_slow.lib``,          Liberty at each corner, each written with only that corner loaded
``_typical.lib``, ``_fast.lib``
``views/kestrel_dbf.v``                  final netlist with the scan chains
``views/kestrel_dbf_*.spef``             extracted parasitics at each corner
``views/kestrel_dbf_func.sdc``,          functional and shift constraints
``_shift.sdc``
``views/kestrel_dbf_pins.txt``           pin order
``views/kestrel_dbf_scan.txt``           scan chains
======================================== ======================================================================

The folders are under ``build/kestrel_dbf/``. The Kestrel-DBF integration notes say how the chip uses them.

Open items
----------

No sign-off item is open and ``signoff/pending`` has no row. These points remain outside the sign-off:

* The power (85.29 mW) and the static drop are estimates, because the SRAMs' power comes from their typical Liberty alone, which has scalar tables and no leakage.
* The drop assumes the chip's TopMetal2 lines every 100 um as the integration notes give them. A wider pitch must be analysed again.
* The column pitch of 1,465.68 um rests on an estimate of the routing channel for the 227 north-edge nets.
* Two mutants survive the testbench, and the SRAM wrappers' simulation-only pin checks have no reset (Kestrel-DBF verification, section Known weaknesses).

What was not run
----------------

No chip-level run places four instances with these views, so the stacking, the channel and the timing between instances rest on the macro's own figures. The SRAMs are black boxes in DRC and behavioural models in simulation. The cases that the testbench does not reach are listed in the Kestrel-DBF verification, section What was not run.
