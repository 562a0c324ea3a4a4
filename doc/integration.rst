Kestrel-DBF integration notes
=============================

The gateway modulator places four ``kestrel_dbf`` macros in a column between the analysis bank (west) and the synthesis bank (east), for 32 beams. This page gives what the chip needs to place them and close timing, power and test around them. Port and register details are in the Kestrel-DBF interface, and the macro's outline, pins and grid in the Kestrel-DBF physical plan. Figures name the run that made them (see Kestrel-DBF runs).

Placement and abutment
----------------------

The die is 1,741.44 x 1,345.68 um. The macro is placed in R0 or MX only, since MY or R180 would swap the input and output edges.

============ ========== ======= ============================================================
edge         layer      pins    contents
============ ========== ======= ============================================================
west         Metal3     105     ``s_axis_tdata``, ``s_axis_tuser``, ``s_axis_tvalid``, from
                                y = 254.52 to 992.88 um
east         Metal3     105     ``m_axis_*``, at exactly the offsets and in the bit order of the
                                west pins
north        Metal2     227     clocks, resets, ``frame_sync``, APB, BIST and scan, from
                                x = 616.80 to 1,668.48 um
south        none       0
============ ========== ======= ============================================================

Because the east pins repeat the west offsets, a bus from the analysis bank to one instance continues straight through to the synthesis bank at the same height. The pin-order file of the hand-off views gives every pin's edge, order, layer and offset from the die's lower left corner.

With no pins on the south edge, instances stack north to south. The chip needs a routing channel above each instance for the 227 north-edge nets, which leave the macro on Metal2 and run east-west to the BIST controller, the APB bridge and the test logic. On two horizontal layers at about 0.5 um pitch these nets take about 57 um of tracks if every track is used. We suggest a channel of 120 um, which puts the instances 1,465.68 um apart in the column. This figure is an estimate and has not been checked by a chip-level route.

Halos and keep-outs
-------------------

The macro's standard-cell rows end 6.24 um inside its west and east edges and 7.56 um inside its south and north edges, so chip cells may abut the outline without a halo. The LEF abstract blocks Metal1 to Metal5 and TopMetal1 over the whole outline. TopMetal2 is left free for the chip's supply straps and for signals across the macro.

Antennas
--------

Release 1.2's LEF abstract gives each signal pin the antenna values of the net that the pin joins inside the macro, written from the final database by ``flow/lef_antenna.py``: the gate area behind an input (``ANTENNAGATEAREA`` under ``ANTENNAMODEL OXIDE1``), the diffusion of an output's driver and of any antenna diode on the net (``ANTENNADIFFAREA``), and the net's metal and cut area on each layer (``ANTENNAPARTIALMETALAREA``, ``ANTENNAPARTIALCUTAREA``). The metal and cut areas count every shape of the net on a layer, overlaps included, so they are upper bounds. The LEF abstracts of releases 1.0 and 1.1 carry no antenna values, so an antenna check of the chip that reads them counts no gate behind this macro's inputs.

In run 15, 134 inputs drive one delay cell of the hold repair (0.1092 um2 of gate) and 75 one buffer (0.1807 um2). ``clk_core``, ``pclk`` and ``test_mode`` have 1.4508, 2.9016 and 0.8905 um2. Three inputs (``s_axis_tuser[0]``, ``[2]`` and ``[3]``) also carry antenna diodes inside the macro, and the 14 inputs that no cell reads have no gate. Each of the 211 outputs is driven by a buffer with 0.7086 um2 of diffusion. Under the kit's cumulative ratio of 200 for a net without a diode, a gate of 0.1092 um2 allows about 21.8 um2 of metal, about 110 um of a 0.2 um wide wire, and a gate of 0.1807 um2 about 180 um, less the metal on the pin's layer that the LEF gives inside the macro. A longer chip wire into such a pin needs a diode beside the pin, which an antenna repair that reads these values can place. In a test top level with one instance and two Metal3 nets into macro inputs (``make lef-antenna-top``, run 15), OpenROAD's ``check_antennas`` finds the 400.4 um net at a cumulative ratio of 732.78 against 200, from the chip's wire and the pin's gate area alone, and passes the 20.4 um net. With release 1.1's kind of abstract, which has no antenna values, it finds neither. No antenna check of a real chip has been run with the values.

The sign-off's antenna check reads the routed database and passes on every release, but it reads each SRAM as its abstract. As a probe, the kit's own antenna deck and a stricter copy of it were run once on release 1.3's GDS of run 16 (record of run 17). In the stricter copy, made as ``signoff help closing`` gives it, a diffusion protects a gate only where a layer up to the one being etched joins them. The kit's deck marks one net, the input ``bist_b_addr[0]``, at a cumulative ratio of 201.3 against 200. Inside the macro that net joins only the gate of a hold delay cell, and its driver is the chip's. The stricter copy marks the same net and three nets at SRAM inputs, at 221.4 and 232.7 on lane 1's alignment buffer SRAM (``A_BIST_DIN[5]`` and ``A_BIST_ADDR[4]``) and at 229.7 on lane 1's trim table SRAM (``B_ADDR[0]``). On those nets the SRAM's own metal behind the pin counts, and the driver joins only on Metal4 or a higher layer. OpenROAD's ``check_antennas`` does not add the metal that an SRAM's LEF gives behind a pin. At lane 1's ``A_ADDR[5]``, for example, it reports a Metal2 ratio of 26, while the SRAM's LEF gives that pin 13.27 um2 of Metal2, a ratio of 66 by itself. The same notes let a ratio of up to 220 stand under the stricter reading, which 229.7 and 232.7 exceed. A diode would be a base-layer change, so release 1.4 mends the three nets in metal. It routes them again with the fix's nets, globally on Metal4 and Metal5, and the stricter copy then finds none of them over the ratio. ``make antenna-strict`` runs the stricter copy on every build of release 1.4's GDS and fails on any gate inside the macro over the ratio. In run 18 it marks only ``bist_b_addr[0]`` (201.3), whose driver is the chip's, and ``make antenna-strict-bad`` shows it failing on release 1.3's GDS with the three SRAM nets. The chip's wire into ``bist_b_addr[0]`` must be protected within the chip, for example by a diode beside the pin. Releases 1.0 to 1.3 share the routes of the three SRAM nets, and ``make antenna-strict-1.0`` to ``make antenna-strict-1.3`` find them with the same ratios in each of their GDS files (run 25, listed in ``signoff/pending``), so a chip that uses one of those releases carries the three faults; release 1.4 or 1.5 has none.

Fill
----

Release 1.3 carries its own fill on Activ and on Metal1 to TopMetal1 inside the outline, and its GDS meets the kit's density rules by itself except TopMetal2's global minimum (Kestrel-DBF physical plan, section Fill). The metal fill is also in the database and the DEF as fill shapes. Releases 1.0 to 1.2 have no fill, so a chip that uses them must fill over the macro on the merged GDS, which the LEF abstract does not allow from the abstract alone.

The chip must not add fill inside the outline on Activ, GatPoly or Metal1 to TopMetal1. The LEF abstract blocks those metal layers over the whole outline, so a fill step that reads it leaves them alone. The chip fills TopMetal2 over the macro as it likes, since the macro has no TopMetal2 and its global density is the chip's (25% to 70%). Outside the outline the chip fills as usual. The macro's fill keeps its layer's keep-off from the die edge (0.43 um on Metal2, 0.5 um on Metal1 and Metal3 to Metal5, 3.0 um on TopMetal1, 1.5 um on Activ), so the chip's shapes at the edge meet the kit's spacing to fill.

The hand-off SPEF and Liberty views of release 1.3 are release 1.2's and leave the fill out, because the extraction of the sign-off and of the views reads no fill from the database. ``make fill-timing`` bounds what the fill adds by timing the macro with its fill joined to VSS. In run 20 the bound takes the tightest setup slack at slow from 0.363 to 0.361 ns and the hold slack at fast from 0.050 to 0.045 ns, and the clk_core insertion at slow from 2.270 to 2.312 ns with its skew from 0.301 to 0.315 ns. Since run 20 the fill also keeps off every net of 200 um or more between a port and its register (Kestrel-DBF physical plan, section Fill), and every arc of the Liberty views of releases 1.3 to 1.5 lies within 2% of the period (0.167 ns) of the timing with the fill joined to VSS (``make eco3-liberty-fill``, ``make eco4-liberty-fill``, ``make eco5-liberty-fill``), as it does of the sign-off's timing. The views are early against the filled layout on every arc that differs most: the clock insertion by up to 0.039 ns at slow, and the outputs by up to 0.158 ns (release 1.3) and 0.157 ns (releases 1.4 and 1.5), all at ``scan_out[1]`` at slow (run 23). The chip should keep that margin where it times those ports or balances four instances against the views' insertion. In run 19, before the port guard, 13 of release 1.3's 622 arcs and 11 of release 1.4's lay beyond the bound, by up to 0.362 ns at ``scan_out[0]``.

Clocks
------

All four instances take ``clk_core`` from one chip-level tree, balanced at each instance's clock pin. The chip adds the macro's insertion delay from the Liberty view when it times the paths between banks and instances. The instances are identical, so their insertion delays are equal at each corner. ``pclk`` is asynchronous to ``clk_core`` and needs no balancing against it.

Insertion delay from the clock pin to the register and SRAM clock pins, with extracted parasitics, in run 09:

========== ========= ============ ============ ============
clock      corner    earliest     latest       skew
========== ========= ============ ============ ============
clk_core   slow      1.969 ns     2.270 ns     0.301 ns
clk_core   typical   1.281 ns     1.444 ns     0.163 ns
clk_core   fast      0.873 ns     1.004 ns     0.131 ns
pclk       slow      0.933 ns     1.002 ns     0.068 ns
pclk       typical   0.593 ns     0.648 ns     0.055 ns
pclk       fast      0.405 ns     0.440 ns     0.035 ns
========== ========= ============ ============ ============

The Liberty views carry the same tree as min and max clock tree paths on each clock pin, without the 5% derate, since the chip applies its own (for ``clk_core`` at slow, 1.790 to 2.076 ns on a rising edge). The Liberty check holds them to the macro's own STA. The 32 SRAM clock pins arrive from 2.081 to 2.123 ns at slow and from 0.923 to 0.959 ns at fast. The scan shift clock is 25 MHz on both clock pins, with ``scan_en`` and ``test_mode`` high, and the tree is the same in both modes.

Port timing
-----------

The Liberty views give each port's timing at the clock pin, so the insertion delay above is included. Setup and hold below are the worst bit of each bus, and a negative setup means that the data may arrive after the clock edge at the pin. The figures are those of the macro's own STA in run 09, which the views match within 0.032 ns.

================= ========= ============== ============== ============== ==============
port              clock     setup, slow    hold, slow     setup, fast    hold, fast
================= ========= ============== ============== ============== ==============
``s_axis_tdata``  clk_core  -0.629 ns      1.028 ns       -0.372 ns      0.529 ns
``s_axis_tuser``  clk_core  -0.186 ns      1.115 ns       -0.225 ns      0.508 ns
``s_axis_tvalid`` clk_core  0.904 ns       0.341 ns       0.215 ns       0.304 ns
``frame_sync``    clk_core  -1.152 ns      1.308 ns       -0.584 ns      0.637 ns
``bist_*`` inputs clk_core  -0.338 ns      1.371 ns       -0.280 ns      0.655 ns
``apb_*`` inputs  pclk      1.477 ns       0.309 ns       0.462 ns       0.182 ns
================= ========= ============== ============== ============== ==============

================= ========= =================== ===================
port              clock     clock to output,    clock to output,
                            slow, latest        fast, earliest
================= ========= =================== ===================
``m_axis_tdata``  clk_core  3.144 ns            1.021 ns
``m_axis_tuser``  clk_core  2.328 ns            0.994 ns
``m_axis_tvalid`` clk_core  3.249 ns            1.337 ns
``bist_*_dout``   clk_core  3.601 ns            1.068 ns
``apb_prdata``,   pclk      1.840 ns            0.540 ns
``apb_pready``,
``apb_pslverr``
================= ========= =================== ===================

The output figures are at the 15 fF load of the constraints. The specification budgets the chip's paths around these ports (3.3 ns of input delay on the west edge), and the macro's sign-off meets those budgets.

Resets
------

``core_rst_n`` and ``presetn`` may be asserted at any time and released at any time, in either order. Each must be held low for at least 4 pclk cycles with both clocks running. The core ignores input beats in the two clk_core cycles after ``core_rst_n`` rises and then waits for a sof beat, so the four instances can come out of reset at different times and still align on the first common sof.

An APB transfer that a core reset cuts ends with pslverr and zero read data, or with the core's own answer when its acknowledge was already on its way (Kestrel-DBF interface, section Ordering and collisions). In releases 1.0 to 1.4 such a transfer can end without pslverr and with zero read data, so the chip's software must not trust an APB access that overlaps a core reset of those releases (Kestrel-DBF releases, section Release 1.5).

Frame sync
----------

``frame_sync`` is shared by the four instances. A chip-wide update lands in frame ``n`` of every instance when the pulse comes after the last sof beat of frame ``n-1`` and no later than the first sof beat of frame ``n`` over all four instances, and only while every instance has CTRL.SYNC_READY set. The analysis bank staggers the sofs of the instances by at most a few cycles, so the window is nearly a whole frame. The four-instance simulation (``make array-sim``) checks a pulse inside that window, and shows that a pulse inside the sof spread commits one instance a frame later.

Latency
-------

Every output beat leaves exactly 8 clk_core cycles after its input beat, with data from the programmed number of frames earlier. The latency does not depend on the instance, its reset history or its pclk phase, so beams stay aligned across the array.

BIST controller
---------------

The chip's BIST controller drives the north-edge ``bist_*`` bus on clk_core. After raising ``bist_en`` it waits two cycles before its first access, and it makes its last access one cycle before lowering ``bist_en``. Read data appears four cycles after the request. Traffic on the input port is ignored while BIST runs and for two cycles after, and the stream and trims must be set up again afterwards, as after a reset. With release 1.0, the controller must not make an access in the cycle before the chip asserts ``core_rst_n`` during BIST, because the BIST_EN pins then fall right after an edge with an access. Release 1.1 holds BIST_EN through the first edge of the reset and has no such rule.

Scan
----

The macro has eight scan chains, ``scan_in[i]`` to ``scan_out[i]``, shifted with ``scan_en`` and ``test_mode`` high. Seven chains hold 420 or 421 flops on clk_core and chain 7 holds the 63 pclk flops (run 09). In release 1.4 the four saturation flags join chain 5, which then holds 424 (runs 18 and 21). No chain inverts. The scan chain file of the hand-off views gives each chain's length, ports, clock and first and last flop, traced in the final database.

Release 1.2 adds 101 spare registers (``sg13g2_sdfrbpq_1``, named ``spare_*_reg``), which stand outside the eight chains until a fix uses one: their SCE and SCD pins are tied low and their clock pins are tied. The chain lengths above are unchanged, and the chip's test patterns need no change for release 1.2.

Spare cells
-----------

Release 1.2 carries 101 clusters of spare cells, so that a later fix can change metal and vias alone (``doc/floorplan.rst``, section Spare cells). The hand-off views include the spare cell file ``kestrel_dbf_spares.txt``, written by ``eco/spare_file.tcl`` from the final database. Each line gives a spare's instance name, cell, lower-left corner in um, orientation, cluster, kind, state (``free`` or ``used``) and the net on each input, which is a tie of its own cluster while the spare is free. Every cluster holds a ``nor4``, ``nor2``, ``and4``, ``or2``, ``and2``, ``nand2``, ``inv`` (size 2), ``mux2``, ``buf`` (size 4) and a scan register with asynchronous reset (``reg``), three low ties for the gates and a low and a high tie beside the register. Every input is on a tie of its own cluster, every output is open, and the spares and their tie nets are ``dont_touch``.

A metal-only fix is expected to go as follows. Pick the nearest cluster with the needed kind from the file, by the register or net that the fix touches. Every register of the macro lies within 130 um (Manhattan, centre to centre) of every cell of some cluster, and a fix that puts one spare gate ahead of a register's input within that distance adds at most 0.36 ns at slow, the tightest setup margin of the macro. Disconnect the spare's inputs from its tie nets, connect them and its output to the fix's nets, and leave the tie cells in place for the inputs that stay tied. A spare register keeps its tie on RESET_B until the fix needs the reset; its clock pin then joins the clk_core leaf net of the registers it works with, and its SCD and SCE pins can join a chain in metal. Route only the changed nets, and hold the base layers with a ``[frozen]`` check on ``base_layers``. The timing, power and views then come from the new database, as for release 1.2.

Release 1.4 used the file in this way for the saturation flags (Kestrel-DBF releases, section Release 1.4). ``eco/release_1_4.tcl`` reads release 1.3's spare cell file and picks every spare by query: for each lane the free cluster nearest to the rotator's clip nets, which the net finder gives with their drivers' places, and which makes the lane's whole clip term, four clusters beside the free-running clock's register leaves for the flags, given to the lanes so that the runs from the rotators are short, and repeaters every 300 um or less on the way between them. Because a cluster with one spare in use no longer counts toward the reach of a later fix, the repeaters follow the path that leaves the fewest registers beyond 130 um of a complete cluster, among those whose estimated delay lies within 0.25 ns of the fastest. The fix uses 77 spares in 21 clusters: 4 registers, 17 buffers, 11 and2, 9 nor2, 8 mux2, 8 inverters, 8 and4, 7 or2, 4 nand2 and one nor4. A tie net that gives every input to the fix keeps its tie cell and no wire. Only the fix's nets are routed, with every other net held as special wiring in a scratch session (``eco/hold_nets.py``, ``eco/route_patch.tcl``), and a held net that the router cannot keep clear of is freed and routed again in the next round (8 in run 21). Release 1.4's spare cell file marks the 77 spares as used, and 80 complete clusters are left for a later fix. ``make spare-reach`` gives the reach over them: 210 of the 3,048 registers, latches and clock gates lie beyond 130 um of a complete cluster, the farthest at 305.5 um (run 21), so a later fix near those registers must allow for the longer wire or take a spare from a cluster already in use. Their own margins mostly allow the longer wire: with the added delay t(d) of the physical plan (section Spare cells) at each register's distance to its nearest complete cluster, against that register's worst setup slack at slow, 209 of the 210 keep a positive margin by the sign-off's parasitics, all but ``u_apb_if.core_rdata[12]`` (+0.485 ns against 0.540 ns at 232.6 um), and 206 with the fill joined to VSS, where ``core_rdata[12]`` and ``[13]``, lane 1's flag and ``u_ramp.g_lane[3].ramp[19]`` fall short (read by a scratch script outside make on the final database of runs 21 and 22). ``make spare-reach`` lists them with their distances in ``build/checks/eco4/spare_reach_beyond.txt`` (run 21's list: ``runs/21-spare-reach-beyond.txt``).

Release 1.5 uses no spare: its change moves 21 reset pins to tie-high nets of registers that have no reset, and its spare cell file equals release 1.4's, with the same reach (Kestrel-DBF releases, section Release 1.5).

Power
-----

The macro's supply pins are its TopMetal1 stripes (VDD and VSS, 4 um wide, a pair every 60 um, north to south). The chip joins them from TopMetal2 straps running east to west, which the macro leaves free. Straps wider than 5 um that run in parallel for more than 50 um must be at least 5 um apart (the kit's rule TM2.bR), which the assumed straps below meet with 50 um between a VDD and a VSS line.

The static drop is analysed with the macro fed only where we expect the chip's TopMetal2 to cross the stripes. We assume a VDD and a VSS line every 100 um, with VDD at y = 50 + 100k um and VSS at y = 100 + 100k um in macro coordinates. That gives 364 VDD and 377 VSS feed points on the 28 VDD and 29 VSS stripes. ``make power-sources`` writes them into ``signoff/kestrel_dbf.power.toml`` from the power grid database. A chip grid with a wider line pitch than 100 um must be checked again with its own feed points.

With those feed points and the activity of the testbench's workload run, the sign-off's static analysis of run 09 gives a worst drop of 0.79 mV (0.066%) on VDD, at an output buffer on the east edge, and 0.91 mV (0.076%) on VSS, at a clock buffer at the spine's west edge, against 3%. The worst points are short Metal1 rail stubs fed from one side, at the core's east edge beyond the last stripe of a net and along the SRAM halos. The drop and the power of 85.29 mW are estimates, because the SRAMs' power comes from their typical Liberty alone, which has scalar tables and no leakage. ``make drop-maps`` draws both rails from the sign-off's results (``runs/09-drop-VDD.png`` and ``runs/09-drop-VSS.png``).

Hand-off views
--------------

``make eco2-final eco2-views`` writes release 1.2's views under ``build/kestrel_dbf_eco2/``, ``make eco1-final eco1-views`` release 1.1's under ``build/kestrel_dbf_eco1/``, and ``make views`` release 1.0's under ``build/kestrel_dbf/views/``, with the GDS beside the final database of each. None of them is committed, since make rebuilds them from the committed sources. Release 1.1 keeps release 1.0's pins, outline and clock tree, so only the netlist, GDS, SPEF and Liberty views change between them. Release 1.2 keeps release 1.1's, adds the spare cell file, and gives the LEF abstract's pins their antenna values (section Antennas).

======================================== ==============================================================
view                                     contents
======================================== ==============================================================
``final.gds``                            layout streamed with the kit's cell and SRAM layouts
``kestrel_dbf.lef``                      LEF abstract: outline, signal pins, TopMetal1 supply pins,
                                         obstructions on Metal1 to Metal5 and TopMetal1; from release
                                         1.2 on, the signal pins' antenna values
``kestrel_dbf_slow.lib``, ``_typical``,  Liberty at each corner, each written in a session with only
``_fast``                                that corner loaded
``kestrel_dbf.v``                        final netlist with the scan chains
``kestrel_dbf_slow.spef`` and others     extracted parasitics at each corner
``kestrel_dbf_func_slow.sdc``,           functional and shift constraints at each corner, with every
``kestrel_dbf_shift_slow.sdc`` and the   value resolved and the port delays at that corner's offset
same for ``_typical`` and ``_fast``
``kestrel_dbf_pins.txt``                 pin order: edge, order, layer and offset of every pin
``kestrel_dbf_scan.txt``                 scan chains: length, ports, clock, first and last flop
``kestrel_dbf_spares.txt``               release 1.2's spare cells (section Spare cells)
======================================== ==============================================================

Open items
----------

The instance pitch in the column rests on the channel estimate above, and no chip-level route or four-instance timing run has been made with the views, and no antenna check beyond the test top level above. The macro puts no antenna diode beside its input pins, apart from the three above, so the chip places those that its wires need. In releases 1.2 and 1.3, three nets into SRAM inputs inside the macro exceed the kit's antenna ratio under the stricter reading of section Antennas. Release 1.4 mends them in metal. The view SDCs have been read by OpenSTA only (``make view-sta``), which gives the macro's own worst slack from them within 1 ps.
