Run 18: release 1.4, the saturation flags in metal
==================================================

Release 1.4 adds STATUS.SATURATED, one sticky flag per rotator lane, through release 1.2's spare cells on release 1.3's final database, so that no cell is added, removed, moved or resized and every base layer stays (Kestrel-DBF releases, section Release 1.4). The same stage routes again the three SRAM input nets that broke the stricter antenna deck, and makes the metal fill again around the new wires. Run 18 is the work on run 17's build folder that made release 1.4 and the sign-off runs below. No ``make signoff`` of all five releases was run.

Release 1.3's goal
------------------

The sign-off's frozen comparison keeps a layer's fill as one item beside its nets, so release 1.3's fill counts as one rerouted net while ``make fill-nets`` shows that no net changed. Release 1.3's ``nets_rerouted`` goal is now derived as 1, the fill, and its ``tool:`` row left ``signoff/pending``. ``signoff run signoff/kestrel_dbf_eco3.toml --release`` on run 17's build then gave::

    PASS  frozen       13 of 13 items passed, 376 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS kestrel_dbf_eco3: 31 passed; not applicable: rebuilt, levels, faults

Function
--------

The RTL patch adds four registers, ``u_beam_regs.saturated[3:0]``, and synthesizes to 28,989 cells (release 1.1's copy: 28,632) and 3,009 registers. On the patched RTL the bench passes its twelve runs, coverage is 100% of lines and branches, and 30 of 30 mutants are caught (19 of 20 in control logic). The directed saturation cases first ran as a thirteenth bench run, which the sign-off's design check refused (at most twelve), so they now run after ``test=apb`` from a fresh reset.

The layout stage
----------------

``eco/net_match.py`` simulates release 1.3's netlist on 10,788 vectors a lane and finds no net that computes a lane's clip flag, nor ``real_low`` or ``imag_low``, but finds the inverted ``real_high`` and ``imag_high`` of every lane, the output bit 11 as the rounded sign, and in the APB bridge the decode of address 0x004, ``execute`` and the register write, each inverted or true. Release 1.1's detectors of an output of -2048 (``eco1_lane*_minimum``) hold for every rounded value up to -2047, and ``rotated[0]`` tells -2047 apart, so the stage builds each lane's clip term from those. The equivalence check of the sign-off proves the result.

The first layouts failed in three ways, each read from the router's or the timer's report:

* Routed on Metal2 to Metal5, three long new nets broke the antenna ratio at the far gate (236 on Metal3 against 200), and the router's jumper repair did not take them: its global route read them under the ratio. Routed globally on Metal4 and Metal5 only, one net was left at 252 on a 400 um hop into a buffer. With repeaters at most 300 um apart none is left.
* With the clip term gated by E8's valid beside each rotator, the valid register's output ran to all four lanes and broke its capacitance limit (0.36 pF against 0.30), and lane 1 missed setup at slow by 1.164 ns through weak AND gates used as repeaters. Valid now joins each flag beside its register, through one spare buffer, and the repeaters are buffers wherever one lies in reach.
* A greedy choice of the flag clusters let the repeaters of one lane take the gates of another lane's flag cluster. The four flag clusters are now chosen first, and given to the lanes by the least sum of squared runs.

With those changes the stage routes the fix in two rounds. The first ends with 18 router violations, all against held nets, and the second, with those 12 nets freed, with none:

===================================== =============================================================
item                                  result
===================================== =============================================================
spares used                           72 in 25 clusters: 4 registers, 19 buffers (14 repeaters), 12 mux2,
                                      10 and2, 9 nor2, 5 or2, 4 and4, 4 nand2, 4 inverters, 1 nor4
nets changed                          189: 72 new, 54 spare tie nets that gave up inputs (11 of them
                                      all, which keep their tie cell and no wire), 48 that the fix joins,
                                      12 held nets freed, 3 antenna nets
router                                0 violations, 0 nets over the antenna ratio by its check
layers                                wires and vias on Metal1 to Metal5 and Via1 to Via4
fill                                  removed and added: Metal1 163 and 100, Metal2 813 and 686, Metal3
                                      2,605 and 1,829, Metal4 4,930 and 3,091, Metal5 5,090 and 4,215,
                                      TopMetal1 289 and 86, every one within 15 um of a changed wire;
                                      434,475 shapes and the active fill as in release 1.3
fill density (stage's estimate)       Metal1 37.27%, Metal2 35.30% (release 1.3: 35.33%), Metal3 37.79%,
                                      Metal4 43.32%, Metal5 52.09%, TopMetal1 31.61%
stage time                            about 8 min of routing, 5 min of fill
===================================== =============================================================

The flow's extraction of the layout without fill gives, at slow, the flags' D pins +0.75 to +1.28 ns of setup, the read data registers +0.46 to +1.11 ns, and at fast the new scan links +0.21 ns of hold or more and the flags' D pins +0.36 ns. The worst setup path of the macro moved from the SRAM read into lane 1's capture register (+0.363 ns) to ``u_apb_if.ack_flag`` into a clock gate's enable (+0.337 ns), whose output net now also feeds lane 3's flag as its scan input.

The physical plan asks that a fix's new wires be guarded from fill at 10 um on every layer. Release 1.4's new wiring is about 15 mm long, and such a guard would take about 6% of each layer's area, where Metal2 is 0.35 points above its minimum. The first fill kept release 1.3's guard alone, so fill lay as close to the new wires as its keep-off allows. With that fill joined to VSS (``make eco4-fill-timing``) the tightest setup slack at slow fell to +0.037 ns and two trim SRAM data pins (``A_DIN[4]`` of lanes 2 and 3) reached 0.60 ns of slew against their 0.60 ns limit, so the fix's nets now take the wide guard of release 1.3's script, 1.5 um on their own layer and the layers beside it. That changes the fill on Metal1 and TopMetal1 too, so ten masks change rather than nine.

Sign-off and own checks
-----------------------

The last build of the stage ran through the sign-off twice, with ``--record``, which wrote release 1.4's rows of ``runs/signoff.csv``, and with ``--release``. Two earlier builds ran it too: the first failed its goals on 11 removed cells, and the second passed with the same figures as the last but on a database without sequential marks (both below).

======================================= ====================================================================
check                                   result
======================================= ====================================================================
``signoff run ... --record``            SIGNOFF PASS, 30 checks; frozen: 0 cells added, removed, resized or
                                        moved, 190 nets rerouted against the derived 190
``signoff run ... --release``           SIGNOFF PASS, 31 checks, record 22 of 22
equivalence                             3,009 registers and 203 outputs proved equal to the patched RTL's
                                        synthesis
slack                                   setup +0.337 ns at slow (``u_apb_if.ack_flag`` to a clock gate's
                                        enable), hold +0.050 ns at fast
drop, power                             VDD 0.066%, VSS 0.071%, 85.42 mW
``make scan-shift``                     PASS, 3,009 flops on eight chains, chain 5 at 424
``make clock-tree``                     PASS, insertion 2.272 ns and skew 0.303 ns at slow
``make idle-power``                     PASS, 2.084 mW idle against 45.052 mW, 4.6%
``make liberty-check``                  PASS, 622 arcs at each corner, worst 0.032 ns at slow
``make eco4-view-sta``                  PASS, within 1 ps of the sign-off in both modes
``make antenna-strict``                 PASS, only the port net ``bist_b_addr[0]`` at 201.3
``make antenna-strict-bad``             fails as it must on release 1.3's GDS, three SRAM nets at 221.4 to
                                        232.7
``make spare-reach``                    FAIL, 569 of 3,048 registers beyond 130 um, the farthest 341.9 um
``make eco4-fill-timing``               FAIL on the reach alone: with the fill joined to VSS, setup +0.057
                                        ns at slow and hold +0.046 ns at fast, no slew or capacitance miss,
                                        clock tree PASS, and no reach left
``make eco4-liberty-fill``              FAIL, 11 of 622 arcs beyond 0.167 ns, the largest 0.329 ns at
                                        ``scan_out[0]`` at slow
density run                             OPEN on TopMetal2's global minimum alone, its row in ``signoff/pending``; every other rule passes, Metal2's global minimum among them
======================================= ====================================================================

Two faults of the stage showed only in these checks. The frozen comparison first counted 11 cells removed, the tie cells whose nets the stage had removed once every input had moved to the fix, so such a net now keeps its tie cell and no wire. The final database, read from DEF, had no master marked sequential, and ``make spare-reach`` then counted only the four flag registers and passed three of them short of the reach. The stage now marks every master with a clock pin, as linking a netlist does, and the reach check counts 3,048 registers, latches and clock gates.

``runs/18-patch.png`` is ``make eco4-pictures`` scaled to 560 x 420 with 16 colours: the fix's wires in black through the flag registers' row beside the APB registers, over Metal2 to Metal4 and their fill.

What failed or was not run
--------------------------

* No ``make signoff`` of all five releases was run, so its time and its memory peak are not measured. The density runs now wait for each other as well as for their sign-off runs, which has not been run either.
* The spares' reach, the timing with fill and the Liberty views against it miss, as listed in ``signoff/pending``.
* The checks ran on run 17's build folder, in which the stages of releases 1.0 to 1.3 had been built from commit 774435e and their views of release 1.3 again with the new spare cell file. No clean checkout built release 1.4 from an empty build folder.
* The own checks' bad inputs of releases 1.0 to 1.3 were not run again. ``make antenna-strict-bad`` ran once, on release 1.3's GDS, which release 1.4 does not change.
