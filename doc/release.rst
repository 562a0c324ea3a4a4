Kestrel-DBF releases
====================

Release 1.5 is the current hand-off. It mends one fault of the APB bridge as a metal-only change on release 1.4's routed layout. Release 1.4 adds one function, per-lane saturation flags, as a metal-only change through release 1.2's spare cells on release 1.3's routed layout. Release 1.3 adds fill to release 1.2's layout and changes no cell, net or function. Release 1.2 adds spare cells to release 1.1's layout and changes no function. Release 1.1 changes one rule of the specification and mends one fault that release 1.0.1's testbench found, as a functional ECO on release 1.0's final database. Release 1.0.1 was not made, and release 1.0 stands as the start of the ECO.

Release 1.5
-----------

In releases 1.0 to 1.4 the core reset clears the bridge's read data and error registers (``u_apb_if.core_rdata`` and ``core_error``), which the front end copies to ``apb_prdata`` and ``apb_pslverr`` when the core's acknowledge arrives. When ``core_rst_n`` falls while that acknowledge is already on its way through the pclk synchronizer, the front end sees the acknowledge before it sees the reset, and the transfer ends without pslverr and with zero data. Software then reads 0 from CTRL or STATUS as valid data, and takes an unmapped access or a trim access refused during BIST as a success. Release 1.5 leaves both registers without reset, so such a transfer ends with the core's answer (the Kestrel-DBF interface, section Ordering and collisions). No edge of the front end moves.

The RTL and bench changes are one patch on release 1.4's patched sources (``eco/release_1_5.patch``, applied by ``make eco5-src``). The testbench gains the core reset sweep of ``test=resets`` (Kestrel-DBF verification, section Release 1.5). ``eco/release_1_5.tcl`` makes the change on release 1.4's final database by connections alone. The 21 registers (``core_rdata[19:0]``, since bits 31 to 20 are constant, and ``core_error``) have their RESET_B pins moved from the core reset's buffer tree to the nearest tie-high net of a register that has no reset, at most 21.7 um away, with no tie net over the fanout limit of 8. No spare is used, so the spares' reach is release 1.4's. One buffer of the core reset's tree fed only read data registers, and it keeps its input and drives nothing. The nets are routed with every other net held and the fill is made again around them, as for release 1.4 (below). In the second routing round two held nets that the router could not keep clear of were routed again.

The sign-off configuration ``signoff/kestrel_dbf_eco5.toml`` takes release 1.5's patched RTL and its synthesis netlist. Its frozen check starts from release 1.4's final database and holds ports, pins, pin order, outline, clock tree, placement, base layers and TopVia1. Its goals allow no cell added, removed, resized or moved, and 21 rerouted nets, derived from the stage's list as run on release 1.4's database: the 20 nets that the stage changes (7 nets of the core reset's tree, 11 tie-high nets and the 2 held nets) and one for the fill.

ECO
~~~

Run 23 made release 1.5 in a second build folder, on a release 1.4 whose final DEF and netlist equal those of run 23's ``make signoff`` byte for byte (its GDS differs only in the time stamps of its cells). Run 24 built all six releases again with one ``make signoff`` from an empty build folder, in 3 h 13 min, and gave every final DEF and netlist of run 23, every verdict and every recorded figure again. The figures are from run 23:

=============================== =========================================================================
item                            result
=============================== =========================================================================
cells                           none added, removed, resized or moved (frozen check, 8 items)
nets                            21 rerouted against the derived 21
masks                           Metal1 to Metal5 and Via1 to Via4 change with the rerouted nets, and
                                TopMetal1 with its fill; the base layers and TopVia1 do not
fill                            Metal1 to TopMetal1 made again within 15 um of the changed wires (717
                                shapes removed, 588 added, 435,813 as in release 1.4), the active fill as
                                in release 1.4; Metal2 at 35.29% by the stage's estimate
density rules                   OPEN on TopMetal2's global density alone, its row in
                                ``signoff/pending``; every other global and window rule passes
equivalence                     3,009 registers, their resets among them, and 203 outputs of the final
                                netlist proved equal to the patched RTL's synthesis
timing, sign-off                setup +0.333 ns at slow, from ``u_apb_if.ack_flag`` into a clock gate's
                                enable (release 1.4: +0.335 ns on the same path); hold +0.049 ns at fast
clock tree                      unchanged (frozen check); clk_core insertion 2.273 ns and skew 0.306 ns
                                at slow, 0.131 ns at fast (release 1.4: 2.272 and 0.305), clock-pin
                                slew 49.0 ps at typical
drop, power                     VDD 0.066%, VSS 0.071%, 85.42 mW on the workload (estimate, SRAMs at
                                typical only)
bench on the final netlist      24 of 24 runs of the sign-off's netlist simulation pass, with the
                                core reset sweep in ``test=resets``
sign-off verdict                SIGNOFF PASS, 29 checks passed; with the release bars 30
own scripts                     scan shift (3,009 flops in 8 chains), clock tree, idle power (4.6%),
                                the Liberty views against the sign-off's timing and against the timing
                                with fill, view-sta and the stricter antenna deck pass; the spares'
                                reach and the timing with fill miss (below)
=============================== =========================================================================

What the chip must update
~~~~~~~~~~~~~~~~~~~~~~~~~

The GDS, the netlist, the SPEF and Liberty views, from ``make eco5-final eco5-views``. The masks that change are Metal1 to Metal5 and Via1 to Via4, and TopMetal1, whose fill changes next to the rerouted nets: ten in all. Every base layer and TopVia1 stay as in release 1.4. The pins, the pin order, the outline, the port timing budgets, the clock tree, the scan chains and the spare cell file are release 1.4's. Software sees no change other than the mend: the register map and every APB timing stay as they are.

Open items of release 1.5
~~~~~~~~~~~~~~~~~~~~~~~~~

* Releases 1.0 to 1.4 carry the fault. Their sign-off runs pass on their own benches, whose ``test=resets`` cuts only writes, and their configurations say so in the reason of the read data crossing. The sweep fails on release 1.4's bridge (``make eco5-resetcut-bad``).
* The spares' reach and the timing with fill are release 1.4's misses, since the fix uses no spare and changes no register's data path: 210 registers beyond 130 um of a complete cluster, and no reach under fill (``eco5-spare-reach`` and ``eco5-fill-timing`` in ``signoff/pending``).
* Releases 1.4 and 1.5 share one slot for their sign-off, release-bar and density runs, so in run 25 those six runs followed one another for 1 h 50 min and ended the run, while memory stayed at 31,395 MB at most. A second slot for them has not been tried.
* Every open item of release 1.4 below still holds.

Release 1.4
-----------

The gateway sets its gains by beam, and until now clipping in a rotator showed up only as distortion downstream. Release 1.4 adds STATUS.SATURATED (bits 15:12), one sticky flag per rotator lane, set when a sample leaves the block with its I or Q part clipped and cleared by the core reset or by writing one to it (the Kestrel-DBF specification, section Saturation flags, and the interface notes, section Registers). It is made as it would be after the chip's base masks are ordered: no cell is added, removed, moved or resized, and every base layer stays as in release 1.3.

The RTL, model and bench changes are one patch on release 1.1's patched sources (``eco/release_1_4.patch``, applied by ``make eco4-src``). The RTL adds exactly four registers, ``u_beam_regs.saturated[3:0]``, on the free-running core clock. ``eco/release_1_4.tcl`` builds the same logic from spare cells on release 1.3's final database:

* Beside each rotator, the lane's clip term is made from nets that the rotator already has: the inverted high-side terms of I and Q, which ``eco/net_match.py`` finds by simulating release 1.3's netlist, and release 1.1's detectors of an output of -2048 before the -2047 rule, which hold for every rounded value up to -2047. ``rotated[0]`` tells -2047 apart, so ``clip = high_I | high_Q | (minimum_I & !rotated[0]) | (minimum_Q & !rotated[12])``. The whole term is made in one cluster: its mux2 makes the real low term, its inverter and and4 the imaginary one, and a nor2, an and2 and a nand2 join them, driven away by the cluster's own buffer.
* The clip term runs to its flag through spare repeaters at most 300 um apart, which keeps each wire under the antenna ratio at the next gate's input. A repeater is a buffer or an AND or OR gate with its inputs joined. A cluster with one spare in use no longer counts toward the reach of a later fix, so the stage takes the path that leaves the fewest registers beyond 130 um of a complete cluster, among the paths whose estimated delay lies within 0.25 ns of the fastest (``repeater_path`` in ``eco/release_1_4.tcl``). Twelve repeaters are buffers and six are gates.
* Each flag is a spare scan register beside the APB registers, on one of the free-running clock's two register leaves there, and reset by a net of the core reset's tree. A spare and4 takes the clip term with E8's valid, which a spare buffer beside ``u_out_stage.valid[7]`` copies, and an or2, a nor2, an inverter and an and2 make the set, hold and clear. One nor2 and one nor4 decode a STATUS write and a STATUS read as they execute, and a spare mux2 before each of ``u_apb_if.core_rdata[15:12]`` passes the flag while a STATUS read executes, when the old data is 0.
* Each flag joins a scan chain after a register on its own clock leaf, by rewiring that register's scan output. Shift-mode hold holds at fast with at least 0.21 ns on the new links.

Routing holds every other net exactly. ``eco/hold_nets.py`` writes a scratch DEF in which every routed net that the fix leaves alone is a special net with its wires as special wiring, ``eco/route_patch.tcl`` routes the fix's nets there (globally on Metal4 and Metal5 only, with jumpers against half the antenna ratio), and the routed nets are spliced back. The splice joins each pair of a net's collinear wires that meet end to end, because the database's wire ordering left one net in two pieces where four wires met at one point, and the extraction then lost part of it. A held net that the router cannot keep clear of is freed and routed again in the next round. The three SRAM input nets of release 1.3 that break the stricter antenna deck are among the routed nets. The metal fill is made again over the whole die by release 1.3's script, with the fix's nets under the wide guard (no fill within 1.5 um on their own layer and the layers beside it), and ``eco/fill_regions.py`` fails unless every difference from release 1.3's fill lies within 15 um of a changed wire. The active fill must come out equal to release 1.3's, and it does.

The sign-off configuration ``signoff/kestrel_dbf_eco4.toml`` takes release 1.4's patched RTL and its synthesis netlist, so that equivalence proves the patch. Its frozen check starts from release 1.3's final database and holds ports, pins, pin order, outline, placement, base layers and TopVia1, and the clock tree but for the four flag registers, which are new sinks. Its goals allow no cell added, removed, resized or moved, and 186 rerouted nets, derived in the record of run 21 from the stage as run on run 20's release 1.3: the 185 that the stage changes (77 new nets of the fix, 50 spare tie nets that give up inputs, 13 of them all, 48 nets that the fix joins, 7 other held nets that the router moved and the three antenna nets) and one for the fill.

ECO
~~~

Run 21 made release 1.4 on its own release 1.3, which is run 20's byte for byte, in one ``make signoff`` from an empty build folder. The figures are from that run:

=============================== =========================================================================
item                            result
=============================== =========================================================================
cells                           none added, removed, resized or moved (frozen check, 9 items)
nets                            186 rerouted against the derived 186: the stage's 185 and the fill
spares                          77 used in 21 clusters, 1,438 left free, 80 clusters complete
masks                           Metal1 to Metal5, Via1 to Via4 and TopMetal1 change; the base layers and
                                TopVia1 do not
fill                            Metal1 to TopMetal1 made again within 15 um of the fix's wires, 436,530
                                metal shapes and the active fill as in release 1.3; Metal2 at 35.30% by
                                the stage's estimate
density rules                   OPEN on TopMetal2's global density alone, its row in ``signoff/pending``; every other global and window rule passes, Metal2's global minimum among them
equivalence                     3,009 registers and 203 outputs of the final netlist proved equal to
                                the patched RTL's synthesis
timing, sign-off                setup +0.335 ns at slow, from ``u_apb_if.ack_flag`` into a clock gate's
                                enable (release 1.3: +0.363 ns on an SRAM read); hold +0.050 ns at fast
new paths (sign-off parasitics) flags' D pins +0.66 to +1.00 ns of setup at slow (lanes 3, 2, 1 and 0:
                                +0.848, +0.745, +0.655 and +1.004; run 20: +0.796, +0.752, +1.009 and
                                +1.278), read data registers +0.485 to +1.106 ns, the eight new scan
                                links +6.60 ns and more; at fast, hold +0.364 to +0.429 ns at the flags,
                                +0.310 to +0.411 ns at the read data registers and +0.210 to +0.356 ns
                                on the scan links, the same in both modes; in shift mode setup +32.1 ns
                                and more
clock tree                      4 sinks added on the free-running clock's register leaves, clk_core
                                insertion 2.272 ns and skew 0.305 ns at slow (release 1.3: 2.270 and
                                0.301), clock-pin slew 49.0 ps at typical, port skew 0.160 ns at slow
drop, power                     VDD 0.066%, VSS 0.071%, 85.42 mW on the workload (estimate, SRAMs at
                                typical only)
antennas                        sign-off: 0 nets; stricter deck (``make antenna-strict``): only the port
                                net ``bist_b_addr[0]`` at 201.3, the chip's
scan                            chain 5 grows from 420 to 424 flops, every chain shifts (``make
                                scan-shift``)
sign-off verdict                SIGNOFF PASS, 29 checks passed; with the release bars 30
own scripts                     scan shift, clock tree, idle power, the Liberty views against the
                                sign-off's timing and against the timing with fill, view-sta and the
                                stricter antenna deck pass; the spares' reach and the timing with fill
                                miss (below)
=============================== =========================================================================

What the chip must update
~~~~~~~~~~~~~~~~~~~~~~~~~

The GDS, the netlist, the SPEF and Liberty views, the scan chain file and the spare cell file, from ``make eco4-final eco4-views``. The masks that change are Metal1 to Metal5 and Via1 to Via4, which carry the fix's wires and vias, and TopMetal1, whose fill changes next to them: ten in all. Every base layer and TopVia1 stay as in release 1.3. The pins, the pin order, the outline and the port timing budgets are release 1.3's, as the frozen check shows. The chip's register map gains STATUS[15:12], and its software clears a lane's flag by writing one to it. The four flags join scan chain 5, which grows from 420 to 424 flops, so the chip's test patterns change for that chain. The spare cell file marks the 77 spares that release 1.4 uses, and a later fix must pick from the free ones (the integration notes, section Spare cells).

Open items of release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~

* Release 1.4 uses 77 spares in 21 of the 101 clusters, and a cluster with one spare in use no longer counts as complete. 210 of the 3,048 registers, latches and clock gates now lie beyond 130 um of a complete cluster, the farthest (``u_trim_table.trim_written``) at 305.5 um (run 21). The limit stays, and the miss stands in ``signoff/pending`` (``eco4-spare-reach``). Until run 20 the stage took the nearest free buffer for each repeater and a second cluster's mux for each imaginary low term, and used 72 spares in 25 clusters, which left 569 registers beyond, the farthest at 341.9 um. Any fix that uses a spare takes its cluster out of the count, so the reach of 130 um cannot hold for every register after one. The reach rests on the macro's tightest setup margin; against each register's own margin, a one-gate fix from its nearest complete cluster would keep setup at slow at 209 of the 210 by the sign-off's parasitics, all but ``u_apb_if.core_rdata[12]``, and at 206 with the fill joined to VSS (integration notes, section Spare cells; a scratch reading on runs 21 and 22).
* With release 1.4's fill joined to VSS, every timing, slew and clock tree check passes, but the tightest setup slack at slow is +0.096 ns (run 21; +0.079 ns in run 20), from ``u_apb_if.core_address[3]`` to ``core_rdata[12]`` through the fix's read mux (+0.485 ns without fill). The fill takes 0.39 ns from that path on release 1.3's nets of the register read mux, which had too much slack in release 1.2 to be guarded: release 1.3's guard took the nets of paths under 0.8 ns of setup slack. The fix's fill regeneration changes the fill only within 15 um of the fix's wires, so these nets keep release 1.3's fill. That leaves a later fix no reach under fill (``eco4-fill-timing``).
* Since run 20 the fill keeps off the long port nets (release 1.3, below), and the Liberty views lie within 2% of the period of the timing with the fill joined to VSS on all 622 arcs (``make eco4-liberty-fill``). In runs 18 and 19, before that guard, 11 arcs missed, by up to 0.329 ns at ``scan_out[0]``.
* The worst setup path of the sign-off moved from +0.363 to +0.335 ns, from ``u_apb_if.ack_flag`` into a clock gate's enable, since lane 3's flag now takes that register's output as its scan input.
* The fix's nets take the fill's wide guard, not the physical plan's 10 um on every layer, which would have taken about 6% of each layer.
* One ``make signoff`` from an empty build folder built all five releases in run 21 in 4 h 15 min (run 19: 4 h 31 min; run 20: 3 h 53 min) and gave every verdict above; run 22 did it again at the release's last commit in 4 h 32 min, with every final DEF and netlist, verdict and recorded figure equal and memory at 30.6 GB at most. The two early slots go to whichever waiting run looks first, so the order of the sign-off and density runs, and with it the run's length, moves from run to run: in run 22 release 1.3's sign-off took its slot last, and its release-bar run ended the run. Its memory peaked at 34.0 GB of the machine's 47, where it peaked at 41.8 GB in run 19 and 42.9 GB in run 20, before the own scripts' simulation builds took slots of a pool of two. That pool makes the own scripts end later: release 1.4's ended 8 minutes after the last slotted run.
* ``eco/net_match.py`` finds its nets by simulation alone; the sign-off's equivalence check proves the result.
* Every open item of release 1.3 above still holds, apart from the three antenna nets.

Release 1.3
-----------

Releases 1.1 and 1.2 carry no fill, so the kit's density rules fail on their GDS, and a chip that used them would have to fill over the macro on the merged GDS, adding capacitance that the macro's views do not count. Release 1.3 adds fill to release 1.2's routed layout on Activ and on Metal1 to TopMetal1, without moving a cell or changing a wire, so that the macro meets the density rules on its own GDS. TopMetal2 belongs to the chip and gets none. The rules, tiles, keep-outs, timing and the way a later metal-only fix regenerates the fill are derived in the Kestrel-DBF physical plan, section Fill.

There is no RTL change and no patch. ``eco/fill_guard.tcl`` finds the nets on the tightest paths, ``eco/fill.py`` finds each layer's fill in release 1.2's GDS, and ``eco/release_1_3.tcl`` adds the metal fill to release 1.2's final database as fill shapes. The GDS is release 1.2's with every layer's fill in its top cell. The sign-off configuration ``signoff/kestrel_dbf_eco3.toml`` takes release 1.1's RTL and synthesis netlist, and its frozen check starts from release 1.2's final database and holds ports, netlist, pins, pin order, outline, clock tree, placement, logic and every via layer. It does not hold the base layers. The database's are unchanged, but the active fill changes the Activ mask in the GDS.

Fill
~~~~

The fill of run 16, from ``build/kestrel_dbf_eco3/fill/fill.rpt``. The densities are the stage's own estimates, which count an SRAM's shapes as its mean density over its outline; the kit's deck gives the figures of the results table below.

=========== ============= ============== ================= ==========
layer       fill shapes   density before density after     lowest
                                                           800 um window
=========== ============= ============== ================= ==========
Activ       12,806        32.6%          37.4%             36.7%
Metal1      72,538        27.4%          37.3%             36.3%
Metal2      78,809        19.4%          35.3%             27.2%
Metal3      63,214        23.3%          38.2%             28.5%
Metal4      78,268        22.2%          44.1%             34.8%
Metal5      147,817       12.6%          53.1%             46.5%
TopMetal1   7,719         13.1%          32.2%             30.8%
=========== ============= ============== ================= ==========

Masks. The Activ mask and the Metal1 to TopMetal1 masks change. GatPoly, the implants, the wells, the contacts and every via mask stay as in release 1.2, and TopVia2 and TopMetal2 carry nothing of the macro's. The Metal4 estimate counts the SRAMs' Metal4 pins with their drawing, so it lies about two points over the deck's figure.

Run 16 made release 1.3 from an empty build folder, and run 17 made it again with the same database and figures:

=============================== =========================================================================
item                            result
=============================== =========================================================================
cells, nets                     none added, removed, resized or moved, and no net rerouted: the frozen
                                check passes its 13 items, and ``make fill-nets`` finds release 1.2's
                                nets and supply nets line for line
fill                            454,816 metal fill shapes in the database and the GDS, 12,806 active
                                fill shapes in the GDS
density rules                   OPEN on TopMetal2's global density alone, its row in ``signoff/pending``; every other global and window rule passes (Activ 37.4%, Metal2 35.3%, TopMetal1 32.2%)
timing, sign-off                release 1.2's parasitics and slack: setup +0.363 ns at slow, hold
                                +0.050 ns at fast
timing, fill joined to VSS      setup +0.362 ns at slow, hold +0.044 ns at fast, clk_core insertion
                                2.342 ns and skew 0.337 ns at slow (``make fill-timing``)
spares' reach under fill        131.4 um against the farthest register's 125.2 um
sign-off verdict                SIGNOFF OPEN, 28 checks pass and goals is open on ``nets_rerouted`` alone, the ``tool:`` row; drc, lvs and routing pass with the fill. With the release bars, under which nothing may be open, it fails on that row alone (29 checks pass)
own scripts                     every one passes on every release, ``make fill-timing`` and ``make fill-nets`` among them, and every bad input fails as it must
=============================== =========================================================================

Run 20 made release 1.3 again with one change to the fill: it also keeps off the 131 nets between a port and its register that are routed 200 um or longer, on their wires on Metal4 and above (the Kestrel-DBF physical plan, section Fill), because in run 19 the Liberty views missed the timing with fill on 13 arcs at such ports. Every cell, net and wire is as before, and so are the sign-off's figures, since its extraction reads no fill. The fill is 440,492 metal shapes and the same 12,806 active ones; the density rules fail on TopMetal2's global density alone (Metal2 35.3%, TopMetal1 31.5%). With the fill joined to VSS, setup is +0.361 ns at slow and hold +0.045 ns at fast, clk_core insertion 2.312 ns and skew 0.315 ns at slow, and the spares' reach 130.8 um. The Liberty views lie within 2% of the period of that timing on all 622 arcs, the largest difference 0.158 ns at ``scan_out[1]`` at slow (``make eco3-liberty-fill``). The sign-off gives SIGNOFF PASS, with the release bars too, and every own script passes. A chip that took release 1.3's GDS before run 20 takes it again; every other view is unchanged.

What the chip must update
~~~~~~~~~~~~~~~~~~~~~~~~~

Only the GDS. The database's DEF now lists the metal fill, and ``make eco3-views`` writes the LEF, Liberty, SPEF, netlist, SDC, pin-order, scan and spare cell files again from it: every view equals release 1.2's, the SPEF files apart from their date line (run 16). The pins, the pin order, the outline and the clock tree are release 1.2's, as the frozen check shows. The chip must not fill inside the outline on Activ to TopMetal1, and it fills TopMetal2 over the macro as it likes (the integration notes, section Fill). The hand-off SPEF and Liberty views leave the fill out, because the extraction reads no fill from the database, so the chip should allow for the bound that ``make fill-timing`` gives.

Open items of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~

* TopMetal2's global density is 0% against the kit's 25%, because TopMetal2 is the chip's layer (``kestrel_dbf_eco3_density`` in ``signoff/pending``).
* The sign-off's timing leaves the fill out. Its extraction of release 1.3's database, fill shapes included, gives release 1.2's parasitics at every corner, so the sign-off's slack, the hand-off SPEF and the Liberty views are release 1.2's. ``make fill-timing`` stands in with the fill joined to VSS, which bounds what floating fill adds, and the row ``fill-timing`` in ``signoff/pending`` says so.
* The sign-off's frozen comparison counts the database's fill as one rerouted net, although the start and final DEFs' nets and supply nets are equal line for line (``make fill-nets``). Since run 18 the ``nets_rerouted`` goal counts it, derived as 1, and release 1.3's sign-off gives SIGNOFF PASS, with the release bars too (runs 18 and 19).
* The added capacitance is bounded, not extracted as floating fill, since no extraction here models floating metal.
* One ``make signoff`` from an empty build folder took 3 h 41 min for four releases in run 17, and 4 h 31 min and 3 h 53 min for five in runs 19 and 20 (release 1.4, above).
* The Liberty views are release 1.2's, without fill. Against the timing with the fill joined to VSS they are early by up to 0.158 ns on an output arc and 0.039 ns on the clock insertion at slow (run 20), within the 2% bound; the chip should keep that margin (the integration notes, section Fill). Before run 20's port guard they missed on 13 arcs, by up to 0.362 ns (run 19).
* Under a stricter reading of the kit's antenna rule, three nets into SRAM inputs reach cumulative ratios of 221.4 to 232.7 against 200 inside release 1.3's GDS, where the sign-off's antenna check passes (the probe of run 17 and ``make antenna-strict-1.3`` in run 25; the integration notes, section Antennas). The miss stands in ``signoff/pending``, and release 1.4 mends it.
* Every open item of release 1.2 below still holds, apart from the fill.

Release 1.2
-----------

Releases 1.0 and 1.1 carry no spare cells, so a fault found after the chip's base masks are made could only be mended with new base layers. Release 1.2 adds 101 clusters of spare gates, a spare register and their ties to release 1.1's routed layout, spread so that every register lies within 130 um of a complete cluster, the distance that a one-gate fix can add in new wire within the tightest setup margin of the block (0.363 ns at slow). A later fix can then change metal and vias alone. The mix, count, placement and reach are derived in the Kestrel-DBF physical plan, section Spare cells, and the integration notes describe the spare cell file and how a metal-only fix uses it.

There is no RTL change and no patch. ``eco/release_1_2.tcl`` works on release 1.1's final database and finds the regions and free sites by query. Every start cell is locked while the spares are legalized into free sites, and only fill gives way. Only the spares' tie nets are new. The sign-off configuration ``signoff/kestrel_dbf_eco2.toml`` takes release 1.1's RTL and synthesis netlist, so its equivalence check shows that the spares change no function, and its frozen check starts from release 1.1's final database.

ECO
~~~

Run 13 made release 1.2 on run 12's database of release 1.1:

=============================== =========================================================================
item                            result
=============================== =========================================================================
cells                           1,515 added: 101 clusters of a nor4, nor2, and4, or2, and2, nand2, inv,
                                mux2, buf and scan register with three low ties for the gates and a low
                                and a high tie beside the register; none removed, resized or moved;
                                2,203 fill cells replaced by 1,223; 19,975 um2 of cells more
reach                           every register within 125.2 um of a complete cluster, against 130 um
nets rerouted                   940: the 505 new tie nets and 435 neighbouring nets that the detailed
                                router moved, 24 clk_core leaf nets among them; one neighbour broke the
                                antenna rule and passed when routed again
timing                          setup +0.363 ns at slow as in release 1.1, hold +0.050 ns at fast
                                (+0.051 in release 1.1); no ECO round was needed
power                           85.33 mW on the workload, the spares' leakage included (+0.24 uW)
release verdict                 SIGNOFF PASS with the release bars, 31 checks (frozen, goals and
                                record included), the kit's extra DRC rules left out as at every release
                                of over 10,000 cells
own scripts                     scan shift, clock tree, idle power, Liberty check, view-sta and the
                                spares' reach pass on the ECO's database and views
=============================== =========================================================================

Run 14 built all three releases with one ``make signoff`` from an empty build folder. Release 1.0 ended SIGNOFF OPEN on its two rows of ``signoff/pending``, releases 1.1 and 1.2 gave SIGNOFF PASS, and every own script passed on each of them. Release 1.2's stage gave run 13's layout, spare cell file and figures again, and the sign-off's ``--record`` rewrote ``runs/signoff.csv`` with no change. The checkout was fast-forwarded three times before the first step of release 1.2, and none of those commits changed an input of releases 1.0 and 1.1. ``--release`` on run 14's build gave SIGNOFF PASS with 31 checks, and gave it again after run 15 had rebuilt the views with the LEF's antenna values (``runs/14-clean-rebuild.rst``, ``runs/15-lef-antenna-density.rst``).

The first sign-off run of release 1.2 failed its frozen check on the 101 spare registers, which it counts as new flops in the clock tree and the logic, and its record check, since ``runs/signoff.csv`` had no row for the new level. The registers now stand under the frozen check's ``except`` with that reason, and a run with ``--record`` wrote the level's rows.


What the chip must update
~~~~~~~~~~~~~~~~~~~~~~~~~

The netlist, GDS, SPEF, Liberty and LEF views of release 1.2 replace those of release 1.1, and the spare cell file ``kestrel_dbf_spares.txt`` is new. The LEF abstract keeps release 1.1's outline, pins and obstructions and adds each signal pin's antenna values (gate, diffusion, and metal and cut area by layer), which release 1.1's LEF lacked, so that the chip's antenna check counts the gates and drivers behind the macro's pins (the integration notes, section Antennas). They were added in run 15, which rebuilt only the views of run 14's database; every other view came out as in run 14, apart from the SPEF's date line. They come from the ECO's database under ``build/kestrel_dbf_eco2/`` (``make eco2-final eco2-views``). The pins, the pin order, the outline and the clock tree (its cells, places and sinks) are release 1.1's, as the sign-off's frozen check shows, so the chip's floorplan, routing and clock balancing stay. The function is release 1.1's, so the chip's models and vectors stay. The 101 spare registers are outside the scan chains, whose lengths are unchanged.

Open items of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~

* The GDS carries no fill, as in release 1.1, and the kit's density rules fail on it as on release 1.1's, with figures within 0.2 points of them (run 15, ``make eco2-density``; the twelve rows of ``kestrel_dbf_eco2_density`` in ``signoff/pending``). Until the macro carries fill of its own, the chip must fill on the merged GDS, and the macro's timing has no fill capacitance in it (the integration notes, section Fill).
* No chip-level run places four instances with the views, so the column pitch in the integration notes is an estimate.
* The LEF's antenna values have been read by OpenROAD's antenna check in a test top level with one instance and two nets only (``make lef-antenna-top``). The macro has antenna diodes on three inputs only, so the chip places a diode beside each pin whose wire needs one.
* The view SDCs have been read by OpenSTA only (``make view-sta``).
* The detailed router rerouted 435 nets of release 1.1 beside the spares' tie nets, 24 clock leaf nets among them, which the ECO accepted rather than prevented; the timing and the clock tree checks were run on the result.
* No metal-only fix has been made with the spares, so their reach rests on the derivation in the Kestrel-DBF physical plan, section Spare cells, and not on a routed fix.
* The post-route ECO's strong drivers and its 0.5 ns window have been judged on one layout only, because runs 09 and 12 gave the same layout, which releases 1.1 and 1.2 keep (Kestrel-DBF verification, section What was not run).
* The comparison of the final netlist with the RTL rests on random cycles for the 380 rotator product registers, as in release 1.1.
* One mutant survives the testbench, and the SRAM wrappers' simulation-only pin checks have no reset (Kestrel-DBF verification, section Known weaknesses).
* The power and the static drop are estimates, as in the earlier releases.
* Three nets into SRAM inputs break the stricter antenna deck at 221.4 to 232.7 against 200, as in releases 1.0 and 1.1, where the sign-off's antenna check passes (``make antenna-strict-1.2``, run 25; listed in ``signoff/pending``, mended in release 1.4).
* Run 15 added the LEF antenna step (in ``make eco2-views``) and ``make eco2-density`` to ``make signoff`` on run 14's build. Run 16 then ran both from an empty build folder, with release 1.2's verdicts of run 14.

Release 1.1
-----------

Release 1.1 changes two things, and nothing else that is seen at the ports:

* The rotator's outputs saturate to -2047 and +2047, so the code -2048 (0x800) never leaves the macro. The synthesis bank can then negate or conjugate a sample without overflow, and saturation adds no bias toward negative values. Rounding half up, the latency, the pins, the outline, the clocks and every register stay as they were.
* The SRAMs' BIST_EN pins fall at the first clk_core edge after ``core_rst_n`` falls, instead of with the reset itself, while every MEN and BIST_MEN pin still falls with the reset. In release 1.0 a core reset that came right after a BIST access dropped BIST_EN after an edge at which BIST_MEN was high, which the SRAM datasheet does not allow. ``test=bist`` shows that fault (run 10), and it is the reason for this change.

The RTL, model and test changes are one patch, ``eco/release_1_1.patch``. Make applies it to a copy of the sources in ``build/kestrel_dbf_eco1/src``, which has its own ``design.json``, and the release's own synthesis script synthesizes the copy for the sign-off's equivalence check. The frozen RTL and release 1.0's back-end scripts are unchanged, so ``make`` still rebuilds release 1.0's database and sign-off as in run 09.

ECO
~~~

``eco/release_1_1.tcl`` works on release 1.0's final database. It traces each output bit from its port back to the east output register and takes the register's D net, which gives the eight saturation cones (I and Q of four lanes). The old logic gives 0x800 both for a saturated low value and for a rounded value of exactly -2048, and the new rule gives 0x801 in both cases, so each cone keeps its cells and gets a detector of 0x800 on the register's D nets that sets bit 0. The register ``u_bist_if.enable_2`` gets a tie-high cell on its reset pin. Every other cell is locked, the fill around each changed register is taken out, and the legalizer places the new cells in the freed sites. Fill that no new cell overlaps goes back under its own name, and the sites left beside the new cells get new fill. Only the nets whose pins changed are routed again.

Run 11 made release 1.1 on run 09's database:

=============================== =========================================================================
item                            result
=============================== =========================================================================
cells                           41 added (per saturation cone two nor4, a nor2, an and4 and an or2, and
                                one tie cell), none removed, resized or moved; 54 fill cells replaced
                                by 40
nets rerouted                   164: the 138 nets whose pins changed and 26 neighbouring nets that the
                                detailed router moved, two clk_core leaf nets among them
timing                          setup +0.363 ns at slow and hold +0.051 ns at fast, as in release 1.0;
                                no ECO round was needed
release verdict                 SIGNOFF PASS with the release bars, 31 checks (frozen, goals and
                                record included), every figure of the frozen check within the goals
                                of ``signoff/kestrel_dbf_eco1.toml``
own scripts                     scan shift, clock tree, idle power, Liberty check and view-sta pass on
                                the ECO's database and views
=============================== =========================================================================

The first sign-off run of release 1.1 failed only its frozen check, on a list of fill cells excepted by name, which the check does not count. With that list removed, the release run passed. Its DRC ran the kit's 590 main rules, since a release of over 10,000 cells leaves out the extra ones, and the first run had passed the 862 rules with the extra ones on the same GDS. The record of run 11 gives the figures.

``make signoff`` builds release 1.0, then release 1.1 and then release 1.2 from a clean checkout, with each sign-off run and the own scripts on each final database. Run 12 ran the sequence of the first two, as it then stood, from an empty build folder in 3 h 25 min. It gave every figure of runs 09 and 11 again. Release 1.0's run ended SIGNOFF OPEN on ``test=bist``, as in run 10, and release 1.1's release run on the same build gave SIGNOFF PASS with 31 checks (``runs/12-clean-rebuild.rst``).

What the chip must update
~~~~~~~~~~~~~~~~~~~~~~~~~

The netlist, GDS, SPEF and Liberty views of release 1.1 replace those of release 1.0. They come from the ECO's database under ``build/kestrel_dbf_eco1/`` (``make eco1-final eco1-views``). The pins, the pin order, the outline and the clock tree are those of release 1.0, as the sign-off's frozen check shows, so the chip's floorplan, routing and clock balancing stay. The saturation rule changes the values that reach the synthesis bank, so the chip's own models and vectors of the macro need the new rule.

Open items of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~

* The GDS carries no fill, and the sign-off's DRC leaves the kit's density rules out. The densities of the drawn layers are below the kit's minimums (Kestrel-DBF integration notes, section Fill). Run apart on run 12's GDS, twelve density rules fail (``make density``), and they stand in ``signoff/pending`` under ``kestrel_dbf_eco1_density``.
* The LEF abstract carries no antenna values, as release 1.0's, so an antenna check of the chip that reads it counts no gate behind the macro's inputs. Release 1.2's abstract has them.
* The comparison of the final netlist with the RTL rests on random cycles for the 380 rotator product registers. The comparison with the synthesized netlist is a full proof.
* The power and the static drop are estimates, as in release 1.0.
* Three nets into SRAM inputs break the stricter antenna deck at 221.4 to 232.7 against 200, as in release 1.0, where the sign-off's antenna check passes (``make antenna-strict-1.1``, run 25; listed in ``signoff/pending``, mended in release 1.4).

Release 1.0.1 (not made)
------------------------

Release 1.0.1 was to renew release 1.0's views, testbench and documents on the same layout. It was not made, because one of its new testbench runs fails on the frozen RTL. The work that it brought stays in the repository and applies to both releases:

* The hand-off SDCs stand alone. Each corner's views session writes ``kestrel_dbf_func_CORNER.sdc`` and ``kestrel_dbf_shift_CORNER.sdc`` with every value resolved to a number, with the port delays at their computed offset for that corner and every exception with its written reason. ``make view-sta`` times the hand-off views alone in OpenSTA and holds each mode's and corner's worst setup and hold slack to the sign-off's within 1 ps.
* The Liberty check also compares each view's minimum and maximum clock tree path of ``clk_core`` and ``pclk`` with the macro's own STA.
* The testbench has a directed case for every collision outcome that had none, and for the cases that it did not reach before (Kestrel-DBF verification).
* The interface and the specification state five outcomes that they had left open.

Run 10 checks this work on run 09's layout, with only the views rebuilt:

=============================== =========================================================================
item                            result
=============================== =========================================================================
sign-off verdict                SIGNOFF OPEN, 28 checks passed, open: bench and coverage
failing run                     ``test=bist``: a core reset 0.5 ns after an edge at which a BIST write
                                reaches an SRAM drops BIST_EN right after that access, which the SRAM
                                datasheet does not allow (``signoff/pending``)
own scripts                     scan shift, clock tree, idle power, Liberty check (622 arcs, the clock
                                tree paths within 0.1 ps) and view-sta (within 0.05 ps) pass, and each
                                fails on its bad inputs
=============================== =========================================================================

The coverage check is open with the bench, because it is measured only on passing runs. ``signoff run --release`` was not run on this build, since an open item fails it. The fix is part of release 1.1.

Release 1.0
-----------

Release 1.0 hands ``kestrel_dbf`` to chip integration. The RTL is the one frozen at commit 065f2e2, and the layout is made by the back-end scripts of commit 3579814. Everything in the release is built by ``make signoff`` from the committed sources, with nothing taken from an earlier build.

Sign-off
~~~~~~~~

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
~~~~~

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
``views/kestrel_dbf_func_slow.sdc``,     functional and shift constraints at each corner, standalone
``_shift_slow.sdc`` and the same at      since run 10 (run 09's views held copies of the constraints,
typical and fast                         which source a helper script of the build machine)
``views/kestrel_dbf_pins.txt``           pin order
``views/kestrel_dbf_scan.txt``           scan chains
======================================== ======================================================================

The folders are under ``build/kestrel_dbf/``. The Kestrel-DBF integration notes say how the chip uses them.

Open items
~~~~~~~~~~

At release 1.0 no sign-off item was open and ``signoff/pending`` had no row. These points remained outside the sign-off:

* The power (85.29 mW) and the static drop are estimates, because the SRAMs' power comes from their typical Liberty alone, which has scalar tables and no leakage.
* The drop assumes the chip's TopMetal2 lines every 100 um as the integration notes give them. A wider pitch must be analysed again.
* The column pitch of 1,465.68 um rests on an estimate of the routing channel for the 227 north-edge nets.
* Two mutants survived the testbench at release 1.0 (one since run 12), and the SRAM wrappers' simulation-only pin checks have no reset (Kestrel-DBF verification, section Known weaknesses).

The GDS breaks the kit's antenna rule on three nets into lane 1's SRAM inputs, ``A_BIST_DIN[5]`` and ``A_BIST_ADDR[4]`` of the alignment buffer SRAM at cumulative ratios of 221.4 and 232.7 and ``B_ADDR[0]`` of the trim table SRAM at 229.7, against 200. The sign-off's antenna check reads the SRAMs as abstracts and passes. A stricter copy of the kit's antenna deck shows them (``make antenna-strict-1.0``, run 25; listed in ``signoff/pending``). Releases 1.1 to 1.3 keep the three routes, and release 1.4 routes them again.

Run 10 then added ``test=bist``, which fails on the frozen RTL, so release 1.0's own sign-off has ended SIGNOFF OPEN since then, on that case and on the coverage check that it stops (the two rows of ``kestrel_dbf`` in ``signoff/pending``). Runs 12 and 14 rebuilt release 1.0 with run 09's figures and that verdict. Release 1.1 mends the fault.

What was not run
~~~~~~~~~~~~~~~~

No chip-level run places four instances with these views, so the stacking, the channel and the timing between instances rest on the macro's own figures. The SRAMs are black boxes in DRC and behavioural models in simulation. The cases that the testbench does not reach are listed in the Kestrel-DBF verification, section What was not run.
