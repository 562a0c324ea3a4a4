Kestrel-DBF physical plan
=========================

``kestrel_dbf`` is one flat hard macro in IHP SG13G2. Eight two-port SRAMs cover 36% of the core and block Metal1 to Metal4, so the floorplan is built around them. Each lane's data runs east-west along a channel between two SRAMs, and north-south wiring uses a spine gap beside the SRAM rows. Signals use Metal2 to Metal5, the power grid uses Metal5 and TopMetal1, and TopMetal2 is left to the chip.

The flow is our own Yosys and OpenROAD Tcl in ``flow/``, one script per stage, run by make (``make synth floorplan scan pdn place cts route extract eco final views``). Every stage reads the previous stage's database from ``build/kestrel_dbf/`` and writes its own. ``flow/config.tcl`` holds the settings by stage. Figures below name the run that made them (see Kestrel-DBF runs).

Outline
-------

The core is sized so that the synthesized standard-cell area plus the SRAM area fills 53% of it, at 1.3:1 wide to tall. The floorplan script computes the size from the netlist and rounds it up to whole sites (0.48 um) and rows (3.78 um). At RTL freeze the size that this rule gave was fixed in ``core_size`` in the settings, and every later run uses that outline.

For example, run 01's synthesis gave 389,335 um2 of standard cells. With 832,683 um2 of SRAMs that makes 1,222,018 um2, and 1,222,018 / 0.53 = 2,305,694 um2. The height is the square root of that over 1.3 (1,331.8 um) and the width 1.3 times the height (1,731.3 um). Rounded up, they gave run 01's core of 1,731.36 x 1,334.34 um at 52.9%.

================================================== ==================================================
item                                               value
================================================== ==================================================
SRAMs (4 x 685.49 x 219.77, 4 x 419.95 x 136.97)   832,683 um2
core, frozen                                       1,728.96 x 1,330.56 um (3,602 sites by 352 rows),
                                                   2,300,485 um2
core origin                                        6.24 um (13 sites) and 7.56 um (2 rows) from the
                                                   die corner
die                                                1,741.44 x 1,345.68 um, 2,343,421 um2
utilization at the floorplan stage                 53.0% (run 04)
utilization of the final layout                    60.0% (run 09, 548,553 um2 of standard cells)
================================================== ==================================================

The die margin is set to 6 um and rounded up to whole sites and rows, which puts the core origin on the row and track grid, so the macro offsets below stay on it too.

The architecture estimated 480,000 um2 of cells. The first synthesis came out lower, so the die is smaller than the 1,795 x 1,380 um of that estimate, and the strips between the decks are about 100 um high instead of 130. Scan flops (49 to 64 um2 each), port buffers, electrical repair, the clock tree and the SRAM hold cells come on top of the 53%, and they take the final layout to 60%.

Decks and strips
----------------

From south to north the core holds the lower deck (lanes 0 and 1), the central strip, the upper deck (lanes 2 and 3) and the north strip. All heights are whole rows.

============== ============= ===============================================================
region         height (um)   contents
============== ============= ===============================================================
lower deck     567.00        lane 0 buffer and trim (MX), channel, lane 1 buffer and trim (R0)
central strip  98.28         input metadata, slot counters, commit logic, beam register bank,
                             the two root clock gates
upper deck     567.00        lane 2 buffer and trim (MX), channel, lane 3 buffer and trim (R0)
north strip    98.28         APB front end, BIST registers, ``frame_sync`` register
============== ============= ===============================================================

A deck is a buffer SRAM row of 223.02 um (59 rows for 219.77 um), a channel of 120.96 um (32 rows) and a second buffer SRAM row. The 196.56 um that the two decks leave of the core height is split into two strips of 26 rows. The SRAM pins all lie on one long edge, so lanes 0 and 2 are mirrored (MX) with their pins up, and lanes 1 and 3 are placed R0 with their pins down. Both buffer SRAMs of a deck then face the channel, which is 124.2 um from SRAM edge to SRAM edge. The trim SRAMs sit east of a 170.4 um spine gap and face the same channel, with their pin edge level with the buffer SRAM's.

The buffer SRAMs are flush with the core's west edge. The region east of the trim SRAMs is 453.2 um wide (the 1,728.96 um core less 855.84 um to the trim SRAMs and their width of 419.95 um) and holds each lane's phase logic, sine and cosine table and rotator at its channel's height, with the output registers along the east edge.

The SRAMs are placed by query. The floorplan script finds each one by its master name and by the lane number in its instance name (``u_align_buffer.g_lane[L].u_sram.u_mem`` and ``u_trim_table.g_lane[L].u_sram.u_mem``), and it stops if one is missing.

Keep-outs and blockages
-----------------------

Every SRAM has a hard placement blockage of 20 um on its pin side and 5 um on the other sides, so the channel keeps 84 um of rows (124.2 - 2 x 20 um) for the write fan-out, address registers, read capture registers and hold delay cells.

The spine gap beside the SRAM rows carries the clock trunk and the control wiring between the strips and the channels. West of the east region it is the only way north to south across a deck, and each deck band is crossed by about 270 nets (run 02). They are the BIST write bus on its way to the lower deck, the BIST read-back, the SRAM addresses and controls from the central strip, and the clocks and resets. At 80 um the spine had about 170 usable vertical tracks on Metal2 and Metal4 after the routing adjustments, and global routing overflowed there, so it was widened to 170 um (run 02). It has a soft blockage, which keeps global placement out and still lets repair buffers in. The two root clock gates (``u_path_gate`` and ``u_bank_gate``) are fixed in the central strip beside the spine.

The central and north strips west of the spine hold no cells (hard blockages). Over an SRAM row there is no vertical track at all, so a cell placed there that talks to the other deck, or to the north strip, gets a net straight across the SRAM in placement and a detour through the spine in routing. Without these blockages the placer put the BIST read-back multiplexers, the BIST write fan-out and the address logic of both decks there, under the BIST pins and the SRAM address pins, which then sat about 350 um west of the spine. In trial routes between runs 02 and 03, which are not recorded as runs, global routing then overflowed over the upper deck (1,852 after the tree, 1,521 of it vertical on Metal4). With the blockages and the BIST pins moved next to the spine, the nets that cross the lane 3 SRAM row west of the spine fell from 129 to 5 in those trials, and run 03's global route ended with an overflow of 52.

Pins
----

West and east pins use Metal3 and the north pins Metal2. Each pin is 0.8 um long, so that it meets the minimum metal area of M2.d and M3.d even where the wire that reaches it is short. The east pins have the same offsets and bit order as the west pins, so four instances stack in a column between the analysis and synthesis banks. No pin is on the south edge.

===================================== ====== ===============================================
ports                                 edge   place
===================================== ====== ===============================================
``s_axis_tdata[23:0]`` (lane 0)       west   lower half of the lower deck channel
``s_axis_tdata[47:24]`` (lane 1)      west   upper half of the lower deck channel
``s_axis_tdata[71:48]`` (lane 2)      west   lower half of the upper deck channel
``s_axis_tdata[95:72]`` (lane 3)      west   upper half of the upper deck channel
``s_axis_tvalid``, ``s_axis_tuser``   west   middle half of the central strip
``m_axis_*``                          east   same offsets as the matching ``s_axis_*`` pin
``clk_core``                          north  above the spine centre
``core_rst_n``, ``frame_sync``        north  10 to 20 um east of the spine centre
``bist_*``                            north  from 80 um west of the spine to 8 um short
                                             of its centre
``pclk``, ``presetn``, ``apb_*``      north  from 60 um east of the spine centre, over 40%
                                             of the core width
``scan_*``, ``test_mode``             north  over 100 um, from 40 um east of the APB pins
===================================== ====== ===============================================

Within a half channel the lane's 24 pins are spread over the middle 80% of the rows between the halos, at a track pair or wider. Bit ``24l + k`` always comes before bit ``24l + k + 1`` going north.

Power grid
----------

Standard cells take their supply from Metal1 rails (0.44 um) along every row. The rows under each SRAM and its 5 um side halo are cut away, so the rails stop short of the SRAMs. In run 03 the rails ran straight across them, which LVS reported as about 260,000 faults at the SRAM edges. TopMetal1 stripes (4 um wide, a VDD and VSS pair every 60 um) run north-south across the whole block and are joined to the rails by stacked vias. The TopMetal1 stripes are the block's supply pins, and the chip joins them from its TopMetal2.

The SRAM supply pins (``VDD!``, ``VDDARRAY!`` and ``VSS!``) are upright Metal4 bars, and the periphery ``VDD!`` bars cover only the 47 um next to the pin edge. A macro grid therefore lays Metal5 straps (2 um, a pair every 15 um) east-west across each SRAM, which cross every bar and join the TopMetal1 stripes above. ``VDD!`` and ``VDDARRAY!`` both go to VDD. Metal5 is kept out of the standard-cell area, where it stays free for east-west signals.

Clocks
------

``clk_core`` enters above the spine, and its trunk runs down the spine to the two root gates in the central strip. The path gate clocks stages E2 to E8, and the bank gate the beam register bank. Synthesis adds register-level gates (``sg13g2_slgcp_1``) for the other enabled banks of four flops or more, and every gate's SCE pin is tied to ``scan_en`` so that shift mode opens it. The tree must meet the specification's insertion delay target at the slow corner and its skew target, with every clk_core sink counted, the SRAM clock pins included. ``pclk`` stays in the north strip.

Scan
----

Synthesis maps to plain flops, and the scan stage swaps each one for its scan twin (``sg13g2_dfrbpq_1`` to ``sg13g2_sdfrbpq_1``, for example) before the power grid is built. After global placement eight chains are stitched by location in horizontal bands of 40 um. Chain 7 holds the pclk flops and chains 0 to 6 share the clk_core flops equally, so no chain mixes clocks. A chain that would end on a synchronizer's first stage starts with it instead. Each chain's last flop drives ``scan_out`` through the buffer that held the port low in the RTL.

Placement
---------

Global placement is timing-driven, at a target density of 0.62 with one site of padding on each side of a cell. The chains are stitched next. The tie cells are then split so that each one sits near its loads, since a single tie cell otherwise drives every constant pin of the SRAMs and every flop without a reset. Port buffers and electrical repair follow, then legalization, a short setup repair and a second legalization.

The flow reads ``constraints/func.sdc`` but leaves ``scan_en`` free. Under case analysis the scan enable net is a constant, and repair would leave its 3,000 loads on one driver. Left free, it is buffered like any other net, and timing also sees the shift paths. Sign-off still holds ``scan_en`` by case analysis in each mode.

The placed design is timed at the slow corner with ideal clocks, 5% derates, the clock uncertainty, the scan flops and every clock gate. Hold is reported at the fast corner, and it is repaired only after the clock tree is built.

Clock tree
----------

The clk_core tree is built by ``flow/cts.tcl`` in three layers. A trunk and one driver for each region are placed by the script, and OpenROAD's tree builder adds local trees below each region driver. The whole tree is then balanced on its own arrivals.

Trunk. A ``sg13g2_buf_16`` sits right under the clk_core pin and drives one wire down the spine to the root point in the central strip. There the trunk ends on three pins side by side: the path gate, the bank gate and a buffer for the free-running sinks (SRAM clock pins, synchronizers and the free-running register-level gates). Each root gate drives a single ``sg13g2_buf_16`` beside it, because ``sg13g2_slgcp_1`` comes only in size 1.

Regions. The core is cut into a grid by the SRAM edges, found by query. It has eight bands along the buffer SRAM rows and the channels and strips between them, and four columns (west SRAMs, spine, trim SRAMs, east region). The lower deck channel west of the spine, where the E1 input registers of lanes 0 and 1 sit, is one such region, and the east region level with the upper deck channel is another. Every clock source (the two root gates, the free-running buffer and each register-level gate) gets one ``sg13g2_buf_16`` for each region that holds its sinks, at their centroid inside that region. An SRAM clock pin counts in the channel that it faces. In run 06 that made 113 region drivers for 35 register-level gates and the three root sources. Because every region driver sits among its own sinks, no local tree has to cross an SRAM, and the builder never has to put a leaf far from its registers, which caused the slow edges of run 04.

Register-level gates. A gate's own tree adds its delay and a second buffer stage, about 0.6 ns at the slow corner. A gate is therefore not a leaf of its parent's local tree. It hangs on a feed buffer, eight gates at most, driven straight from the parent source's buffer, and a gate whose registers fall in more than one region drives a ``sg13g2_buf_16`` beside it before its region drivers.

Fanout. Liberty's fanout limit of 8 holds on every clock net. Where a source has more region drivers than that, repeaters take them eight at a time in order of height. A source in the spine or the east region, which are free from south to north, gets its repeaters level with their loads, so they act as a trunk along the spine. The local trees cluster the leaves by eight within 100 um, and the SRAM clock pins in pairs.

Balancing. After the build, the sinks below each region driver are timed at the slow corner, and buffers (``sg13g2_buf_8``, 0.105 ns each at slow with a buffer as load) are put ahead of the drivers until the middle of every driver's arrival window meets the latest one. The delay is shared out from the top. A node of the structure takes as many buffers as its whole subtree needs, less what its parent took. A gated register at the deepest point of the tree (root gate, feed, register-level gate, its buffer, region driver, four levels of local tree) arrives about 2.2 ns after the clock edge at slow. The free-running sinks, which pass no gate, get about 0.9 ns of such buffers at the free-running buffer and the rest at their repeaters and region drivers. The balancing runs first on placement estimates and then once more on global routes, which see the detours around the SRAMs and the layers that the router takes.

Estimates. Clock nets are timed with the Metal4 and Metal5 wire resistance and capacitance, and the router keeps every clock net, the script's own nets included, on those two layers. The platform gives Metal5 half the capacitance that extraction finds (0.086 against 0.163 fF/um), which put the estimate 0.3 ns off the routed skew in run 04. Every stage now takes each layer's capacitance from a fit to run 04's extracted layout, scaled toward the slow and fast corners like the extraction (``layer_rc`` in the settings).

================================================ =========== ============ ==========
clk_core at the slow corner (ns)                 earliest    latest       skew
================================================ =========== ============ ==========
tree stage, placement estimate (run 06)          1.828       2.098        0.270
tree stage, global-route estimate (run 06)       2.046       2.266        0.221
extracted after the ECO (run 09)                 1.969       2.270        0.301
================================================ =========== ============ ==========

Runs 07 and 09 gave the same figures as run 06 up to detailed routing, so their tree is run 06's. After the tree the functional constraints are read again with ``clock_tree_built`` set, so the port budgets count from the mean clock arrival at the registers. Setup is repaired first, then hold at the slow and fast corners, with the delay cells (``sg13g2_dlygate4sd1_1`` to ``sg13g2_dlygate4sd3_1``) freed for that step alone, then slew and a last setup pass.

Routing
-------

Signals use Metal2 to Metal5. The global router copies a macro's obstructions on the layer below its top routing layer onto the top layer itself. With Metal5 as the top layer it saw the SRAMs' Metal4 obstruction on Metal5 too and had no east-west capacity over any SRAM (run 02). The global router is therefore given TopMetal1 as its top layer with its capacity reduced to zero, which leaves Metal5 over the SRAMs to the east-west buses, and the detailed router stops at Metal5. The global routing adjustments are 0.65 on Metal2, 0.5 on Metal3, 0.15 on Metal4 and 0.05 on Metal5, which keeps Metal2 free for pin access. Clock nets are kept on Metal4 and Metal5, the layers that the tree was timed with.

Placement sees only straight wires, so the nets that detour through the spine come out longer after global routing than the placer and the repair steps assumed. Right after global routing the design is therefore buffered again, setup and hold are repaired on the routed parasitics, and each change is routed incrementally. In run 04 that repair saw a worst setup slack of -0.51 ns at slow where extraction of the same netlist gave -1.74 ns. Timing the saved global route with the extracted SPEF showed the gap to be in the parasitics and not in the netlist, and most of it on Metal5, whose platform capacitance is half of the extracted one. With the fitted layer capacitance the estimate of that netlist came to -1.83 ns. Nets with long detours still scatter by up to about 1.3 ns either way, so the ECO stage after routing remains.

The east end of each deck channel, where it meets the spine, is the narrowest place of the block. About 400 nets leave the upper deck channel there (142 on Metal3 and 260 on Metal5 in run 04), against about 390 tracks, because placement puts the buffers of deck-to-deck nets halfway along straight wires across the SRAM rows, and each such net then runs out of the channel, along the spine and back. With a Metal5 adjustment of 0.15, 37 GCells stayed one to three tracks over there (run 04), and the nets that found the mouth full stepped between GCell rows over the SRAMs, where no vertical track is left. At 0.05 a GCell at the mouth has 16 Metal5 tracks instead of 14, and the first global route has no overflow (run 06).

Overflow also has a cost in the later steps. An incremental global route on a design with overflow keeps ripping up the nets around those GCells, so diode insertion ahead of detailed routing did not finish. The rows are therefore filled with plain fill cells before detailed routing, and antenna diodes (``sg13g2_antennanp``) are added after it, followed by a second detailed route. That second part (``flow/route_antenna.tcl``) runs in a session of its own on the saved detailed route, because in the routing session the detailed router refused the diode step's guides as congested (DRT-0352). Decap cells are not used, since they break the Metal1 spacing rule M1.b next to the grid. ``make route`` fails unless the detailed router ends with no violation.

A net that the global router sends over an SRAM must leave it on Metal5 without crossing one of the macro grid's straps, since Metal4 is blocked inside the SRAM. In run 03 the first strap lay 4 um inside the pin edge, and three such nets ended in Metal5 shorts. The straps now start 11 um inside the edges (13 pairs from an offset of 12 um), which leaves the band along the pin edge free, and run 04 had no short.

Post-route ECO
--------------

Hold at the SRAM inputs is repaired on placement and global-route parasitics, and some of those inputs come out short again on extracted parasitics. A repair on extracted parasitics inside the routing session does not work, because ``extract_parasitics`` rewrites the router's patches into wires that the detailed router then refuses (DRT-1010, a non-orthogonal wire). The repair after routing is therefore an ECO stage of its own (``make eco``).

``flow/extract.tcl`` extracts the routed database one corner per session, with the via resistances of the technology LEF and the capacitance scaled by 12% toward the slow and fast corners, and times it. ``flow/eco.tcl`` reads those SPEF files and repairs slew, capacitance and fanout, then hold at both corners and setup with a margin of 0.2 ns, and gives slow stages a strong driver (below). It legalizes only the new and resized cells, routes the changed nets again, and gives nets that the router still marks a new global route that keeps Metal5 free along the SRAM pin edges. The result is extracted and timed once more. ``make eco`` runs up to four such rounds, each on the last round's SPEF, stops after a round with no miss, and keeps the round with the fewest misses.

A few repairs go beyond the stock steps:

* An SRAM input still over its slew limit gets a buffer right at the pin, and any other net over a limit gets a stronger driver.
* An SRAM output within 10% of its capacitance limit is treated as over it, because the sign-off's extraction read 64.08 fF on one where ours read 60 fF against 64 fF (run 07). The loads are read at four digits, since at two that pin (58.2 fF) never fell inside the margin.
* Antenna diodes count toward Liberty's fanout limit of 8, and repair_design leaves a net that is over the limit only through its diodes. Such a net keeps its diodes and drives its other loads through a buffer beside the driver (run 07).
* On a path within 0.5 ns of a miss, a stage slower than 0.6 ns at slow gets a strong buffer beside its driver, or a buffer driver is swapped for ``sg13g2_buf_8``. In run 07 a size-1 gate drove 364 um of wire to ``u_ramp.g_lane[2].ramp[15]``, and each round's rerouting moved that path's slack by up to 0.26 ns. Stages like it are sensitive to every reroute nearby. With a window of 0.2 ns a trial round routed to +0.004 ns on the APB read paths, and with 0.5 ns (29 stages) the routed slack of +0.363 ns matched the estimate within 0.01 ns. Run 09 needed two ECO rounds.

The final database, DEF and netlist come from ``flow/finish.tcl``, and ``flow/gds.py`` streams the DEF to GDS with the platform's KLayout technology, taking the standard cells and SRAMs from the kit's GDS.

Spare cells
-----------

Release 1.2 adds spare cells to release 1.1's routed layout, so that a fault found after the base masks are made can be mended in metal and vias alone. They go into free sites without moving a cell (``eco/release_1_2.tcl``, ``make eco2``), and the settings are in ``eco/config_1_2.tcl``.

Mix. Each cluster holds one of each kind below, chosen from the fixes this block is likely to need.

================ ======================== ==============================================================
kind             cell                     what it is for
================ ======================== ==============================================================
``nor4``         ``sg13g2_nor4_1``        a decoder on an output register's D nets, as in release 1.1,
``nor2``         ``sg13g2_nor2_1``        which took two nor4, a nor2, an and4 and an or2 for one
``and4``         ``sg13g2_and4_1``        saturation cone
``or2``          ``sg13g2_or2_1``
``and2``         ``sg13g2_and2_1``        an AND gate on a control enable (hold a write off, qualify a
                                          strobe)
``nand2``        ``sg13g2_nand2_1``       an inverted enable, or an AND with the inverter
``inv``          ``sg13g2_inv_2``         an inverted control; size 2 drives a net across the cluster's
                                          reach
``mux2``         ``sg13g2_mux2_1``        a mux on a register's input (a hold, a bypass or a new source)
``reg``          ``sg13g2_sdfrbpq_1``     a register added to a pipeline or a control path, with its
                                          asynchronous reset; the design's own scan flop, so that a fix
                                          can also stitch it into a chain in metal
``buf``          ``sg13g2_buf_4``         a buffer for a long new net: 1.09 ns/pF at slow, so 1 mm of
                                          Metal3 (0.19 pF) adds about 0.2 ns
ties             ``sg13g2_tielo``,        the cluster's own ties (kinds ``tielo0`` to ``tielo3`` and
                 ``sg13g2_tiehi``         ``tiehi``), which a fix of release 1.1's kind also needs
================ ======================== ==============================================================

Size 1 serves the gates, since a fix drives a few pins near its cluster. The gates have 21 inputs, and Liberty's fanout limit of 8 gives them three low ties. The register has a low and a high tie of its own beside it. A cluster is 15 cells and 197.8 um2.

Connect. Every input is tied through a tie cell of its own cluster to a constant, so that no output can move: all gate inputs low (a NOR gives 1, an AND or OR gives 0, the mux passes its low A0), and on the register D, SCD, SCE and CLK low and RESET_B high (the reset inactive). The register's clock pin is tied and it is on no clock net, so the tree is unchanged. Outputs are open. After legalization each gate input is tied to the nearest low tie of its cluster that has room. Every spare and tie net is ``dont_touch`` in the database, and every spare takes its supply from the row's Metal1 rails like any other cell. Names give region, cluster and kind, ``spare_<region>_<cluster>_<kind>`` (``spare_channel_upper_trim_01_mux2``, for example), so that a script finds a cell by query.

Reach. A metal-only fix that puts a spare gate ahead of a register's D pin runs new wire from the old driver to the spare and back, twice the distance d to the cluster. At slow (Liberty ``sg13g2_stdcell_slow_1p08V_125C``, input slew 0.097 ns), ``sg13g2_and2_1`` takes 0.140 ns at 1 fF and 4.36 ns/pF more, a size-1 driver takes 4.33 ns/pF more, and Metal3 has 1.543 ohm/um and 0.170 fF/um, or 0.190 fF/um at slow (``layer_rc`` in the settings). The added delay is then

    t(d) = 0.140 + (4.33 + 4.36) x 0.190e-3 x d + 2 x 0.5 x 1.543e-3 x 0.190e-3 x d^2  ns  (d in um)
         = 0.140 + 1.651e-3 d + 2.93e-7 d^2

The paths such a fix touches end on any register of the block. The tightest setup margin at slow in release 1.1 is 0.363 ns, on the buffer SRAM read paths (``u_align_buffer.g_lane[1].b_data[0]``), and no other path has less; the east output registers have 2.793 ns (``eco/path_margins.tcl`` on release 1.1's final database and slow SPEF). t(d) = 0.363 ns at d = 131 um, so the reach is 130 um: every register must lie within 130 um (Manhattan, centre to centre) of every cell of some complete cluster. Where the margin is wider, as at the output registers, a fix can go farther or take two gates.

Count. The customary share is 1% of the standard cells as spare gates. Ten gates a cluster give each region 1% of its cells over ten, rounded up: 47 clusters over the 22 regions that hold more than 100 cells. The reach needs more. The plan (``eco/spare_plan.py``) first covers every register within the reach by a greedy cover and then adds clusters to any region below its share. In run 13, 98 clusters came from the reach and 3 from the share, 101 in all: 1,010 spare gates, 2.7% of release 1.1's 37,884 standard cells, and 1,515 cells and 19,978 um2 with the ties (0.9% of the core). They took 3% of release 1.1's 655,675 um2 of fill. The reach, not the share, sets the count: the share alone would leave registers in the dense channels beyond it.

============ ======== =====================================================================
column       clusters regions (clusters)
============ ======== =====================================================================
east         49       lane0 7, channel_lower 7, lane1 7, central 3, lane2 10,
                      channel_upper 4, lane3 5, north 6
trim         25       lane0 2, channel_lower 4, lane1 2, central 3, lane2 3,
                      channel_upper 5, lane3 3, north 3
spine        13       2 in each SRAM band, 1 in each channel, 2 in the central strip, 1 north
west         14       channel_lower 7, channel_upper 7
============ ======== =====================================================================

Place. Regions are the grid of the SRAM edges, found by query: the eight bands (``lane0``, ``channel_lower``, ``lane1``, ``central``, ``lane2``, ``channel_upper``, ``lane3``, ``north``) by the four columns (``west``, ``spine``, ``trim``, ``east``). The east column holds the output registers, the rotators, the ramp and sine and cosine logic and the beam register bank; the north strip's trim and spine columns the APB interface and the register block; the spine column the BIST interface; the west column's channels the input stage, the write fan-out and the read capture registers. Each cluster's anchor lies on a run of free sites with 1.2 times the gates' and ties' area inside a window of 40 by 22.7 um around it, and the gates and ties are legalized there; their centres lie within 36 um of the anchor, so the cover radius for the gates is 94 um. The register needs a run of 16.8 um, which the dense channels lack within such a window, so it goes into the nearest free slot of such a run, and its cover radius is the reach less half its size (119.7 um).

The stage takes the fill out of each window and slot, locks every start cell, legalizes the spares into the freed sites, puts back the fill that no spare overlaps and fills the remaining gaps. It stops if a start cell moved. Only the tie nets are new. The incremental global route and the detailed router route them, and ``eco/reroutes.py`` compares every net of the start and final DEF, so that the router's reroutes of other nets are counted and the clock nets among them named.

``scripts/spare_reach.tcl`` (``make spare-reach``) reads the final database and fails if a cluster lacks a kind, if a spare is not ``dont_touch`` or placed, if an input is not on a tie of its own cluster at its level, if an output drives a net, or if a register lies beyond the reach of every complete cluster. ``make spare-reach-bad`` runs it on the same database with the east column's clusters left out and requires it to fail.

Scan. The spare registers are scan flops outside the eight chains, with SCE and SCD tied low, until a fix uses one. The scan figures count them apart: ``scripts/scan_shift.tcl`` requires every other scan flop on a chain and no spare on one.

Fill
----

Release 1.3 fills the macro's own layout, so that its GDS meets the kit's density rules by itself and the chip swaps the GDS alone. The fill is found from release 1.2's final layout and changes no cell, net or wire. The metal fill is added to the database as fill shapes and to the GDS on each layer's fill datatype (22). The sign-off's routing check traces the database's fill for shorts, and its drc and density decks read the GDS. The active fill goes into the GDS alone, because the database has no Activ layer. TopMetal2 belongs to the chip and gets none.

Rules. The kit's layout rules (IHP SG13G2 layout rules, sections 5.6, 5.9, 5.16 to 5.18, 5.22, 5.23, 5.25 and 5.26) bind the macro as follows. Windows are 800 x 800 um, stepped by 400 um.

============= ================ ================ ============================ ==================
layer         global density   window density   fill shape                   fill space
============= ================ ================ ============================ ==================
Activ         35% to 55%       25% to 65%       1.0 to 5.0 um wide           0.42 um; 0.42 to
                                                                             Activ, 1.1 to Cont
                                                                             and GatPoly, 1.0 to
                                                                             NWell edges
GatPoly       at least 15%     none             0.7 to 5.0 um wide           0.8 um
Metal1        35% to 60%       none             1.0 to 5.0 um wide           0.42 um, 0.42 to
                                                                             Metal1
Metal2 to     35% to 60%       25% to 75%       1.0 to 5.0 um wide           0.42 um, 0.42 to
Metal5                                                                       the same metal
TopMetal1     25% to 70%       none             5.0 to 10.0 um wide          3.0 um, 3.0 to
                                                                             TopMetal1
TopMetal2     25% to 70%       none             5.0 to 10.0 um wide          3.0 um
============= ================ ================ ============================ ==================

GatPoly already has 20.0% without fill (run 15), so it gets none, and the poly mask stays release 1.2's. The other layers are filled toward the middle of their range. Metal fill keeps at least 0.43 um from every other shape, which is the rule's 0.42 um on the 5 nm grid, and active fill keeps 0.6 um between its own tiles.

Tiles. Every layer's fill is square or oblong tiles on a grid that starts at the die's lower left corner. A tile goes where it fits whole in the room that the keep-outs leave, the largest size first. Each size is then tried again on its grid moved by half a pitch, and the oblong tiles lie along the layer's wires (upright on Metal2 and Metal4). Because the grid is fixed to the die, a change in one place changes the fill only there, and the same layout always gives the same fill.

=========== ============================================================ ===========================
layer       tiles (um), largest first                                    keep-off from drawn metal
=========== ============================================================ ===========================
Metal1,     4.5 x 4.5, 2.0 x 2.0, 3.0 x 1.0, 1.0 x 1.0                   0.5 um
Metal3,
Metal5
Metal2,     4.5 x 4.5, 2.0 x 2.0, 1.0 x 4.0, 1.0 x 2.0, 1.0 x 1.0         0.43 um on Metal2, 0.5 um on
Metal4                                                                   Metal4
TopMetal1   8.0 x 8.0, 5.0 x 5.0                                         3.0 um
Activ       3.4 x 3.4, 1.6 x 1.6                                         1.5 um from cell outlines
=========== ============================================================ ===========================

Metal2 needs the rule's own spacing, because the standard cells' pin stubs and the vertical routing leave it little room between the SRAMs. In a trial with the same tiles and guard, 0.43 um gave it half a point more than 0.5 um, and the fill reaches 35.3% against the 35% minimum.

Keep-outs. Fill stays off the following:

* Cells. Active fill lies only outside the cell outlines, filler cells included, so no device layer lies over a cell. It keeps 1.5 um from every outline, which covers the cells' NWell overhang of up to 0.39 um plus the 1.0 um to NWell edges, and the 1.1 um to the cells' GatPoly and contacts. The outlines of release 1.2 are fixed, so the active fill does not change in a later metal-only fix.
* SRAMs. Their own layout covers Metal1 to Metal4 at 37% to 47%, which already meets the density rules over them, and their LEF blocks those layers, so Metal1 to Metal4 fill keeps out of the SRAM outlines. Their layout has no Metal5 or TopMetal1, and the macro grid already runs Metal5 straps over them, so Metal5 and TopMetal1 fill covers them too. Without it the Metal5 windows over the buffer SRAM column would stay at 8.8%.
* Pins. Fill keeps 2 um from each signal pin on its layer (4 um on TopMetal1), so that the chip's wire can reach the pin at the edge, and every layer keeps its keep-off from the die edge, so that the chip's shapes at the edge meet the fill spacing rules.
* Wires and the supply grid. Every drawn shape, supply straps and rails included, keeps the layer's keep-off. The grid needs no more, because capacitance on a supply only adds decoupling.
* Nets on the tightest paths. ``eco/fill_guard.tcl`` times release 1.2 at slow on its view parasitics and guards the nets of every path with less than 0.8 ns of setup slack (``fill_guard_slack`` in ``eco/config_1_3.tcl``), 2,046 nets. Fill keeps 1.5 um from their wires on the wire's own layer and the layers above and below. The 28 nets of paths under 0.5 ns, the buffer SRAMs' read data among them, are guarded at 5 um on every layer. ``eco/fill_guard.py`` takes the wires from the database. The reason is in Timing below.
* Long port nets. The Liberty views are written from parasitics without fill, so fill on a long net between a port and its register moves the port's arc in the views, whatever the path's slack. In run 19, with only the two guards above, 13 of release 1.3's 622 arcs lay beyond 2% of the period (0.167 ns) from the timing with the fill joined to VSS, the largest 0.362 ns at ``scan_out[0]`` at slow. Each of those ports reaches its register by one unbuffered net of 451 to 1,164 um, driven by a register of the smallest size, and the fill added up to 52 fF to it (0.045 fF/um). ``eco/fill_guard_ports.py`` therefore guards every net between a port and its first cell past the port's buffers that is routed 200 um or longer (``fill_guard_port_length``), 131 nets in run 20. The length comes from the bound: of its 0.167 ns the clock arcs took 0.067 ns at slow in run 19, and the 0.100 ns left buys about 17 fF at the 5.7 kohm that ``scan_out[0]``'s register showed (0.295 ns for 52 fF), which the fill adds to about 390 um of wire; 200 um keeps about half of it. These nets get the wide guard on their wires on Metal4 and above only, where two thirds of their length runs: the same guard on their Metal2 and Metal3 wires took Metal2 from 35.33% to 34.71%, below its 35% minimum, in a trial in run 20, and on Metal4 and above it leaves Metal2 as it was.

Timing. Floating fill couples each wire to ground through its own capacitance, so fill joined to VSS bounds what it adds. ``make fill-timing`` joins the fill to VSS in a copy of the final database, extracts it with the flow's extraction at every corner and times it against the same database without fill, then runs the clock tree check on those parasitics. The sign-off's own extraction reads no fill from a database, so this check stands in for it (integration notes, section Fill). On nets that run at least 80% of 50 um or more on one layer, the fill adds this much capacitance at slow in run 20, with every guard above:

========== ===== ======================== ==========================
layer      nets  added, median (90%)      share of the net's own,
                                          median (90%)
========== ===== ======================== ==========================
Metal2     283   0.0098 (0.0205) fF/um    6.2% (14.5%)
Metal3     1,416 0.0114 (0.0277) fF/um    6.0% (18.5%)
Metal4     326   0.0159 (0.0372) fF/um    9.2% (30.4%)
Metal5     492   0.0064 (0.0277) fF/um    3.0% (22.9%)
========== ===== ======================== ==========================

Over every net the fill adds 7.4% (393.1 to 422.0 pF at slow). Without the port guard (run 16) it added 8.1% (424.8 pF).

A wire with fill on both sides and on the layers above and below gains up to a third of its capacitance, and a path loses the most where its wires are long and its drivers weak. In a trial on release 1.2's layout with fill at 0.5 um and no guard, the paths with 0.6 to 1.5 ns of setup slack at slow lost up to 0.36 ns, and the tightest slack fell from 0.363 to 0.233 ns, on the lane 0 buffer SRAM's B_MEN. Every target still held, but the spares' reach did not (below). In that trial every path with 0.8 ns or more kept at least 0.57 ns, so only the nets of paths under 0.8 ns are guarded. In a second trial with every such net guarded at 1.5 um on its own and the neighbouring layers, the buffer SRAM read path lost 10 ps (0.363 to 0.353 ns), so the nets under 0.5 ns get 5 um on every layer. With both guards the tightest path lost 1 ps in run 16, and with the port guard as well it loses 2 ps (run 20):

=============================== ================ ================ =============
check (run 20)                  without fill     with fill bound  limit
=============================== ================ ================ =============
setup slack at slow             +0.363 ns        +0.361 ns        0
setup slack at typical          +2.410 ns        +2.360 ns        0
setup slack at fast             +2.976 ns        +2.947 ns        0
hold slack at slow              +0.091 ns        +0.128 ns        0
hold slack at typical           +0.079 ns        +0.100 ns        0
hold slack at fast              +0.050 ns        +0.045 ns        0
clk_core insertion at slow      2.270 ns         2.312 ns         2.7 ns
clk_core skew at slow           0.301 ns         0.315 ns         0.6 ns
clk_core skew at fast           0.130 ns         0.125 ns         0.6 ns
=============================== ================ ================ =============

The slack figures are the flow's timing (``flow/extract.tcl``), which gives the sign-off's figures without fill. The port budgets are part of these paths. The clock nets are not guarded, because the tree has 0.43 ns of room under its insertion limit and 0.30 ns under its skew limit, and the fill moves it by 0.04 and 0.01 ns (run 20; 0.07 and 0.04 ns in run 16, before the port guard).

Spares' reach. The reach of 130 um (section Spare cells) rests on the tightest setup slack at slow and on Metal3's 0.190 fF/um. A metal-only fix removes the fill within 10 um of its new wires on every layer and fills that region again around them. With the fill taken out within 10 um of the guarded nets, the 149 of them that run mostly on Metal3 gain no capacitance that the extraction shows (0.0000 fF/um at the largest), so the new wire's capacitance is Metal3's own. The long port nets are left out of this measure, since their Metal3 wires are not guarded. With the tightest slack of 0.361 ns under fill, t(d) = 0.361 ns at d = 130.8 um, which is more than the farthest register's 125.2 um (run 20; 0.362 ns and 131.4 um in run 16). With the same fill found with no net guarded (``make fill-timing-bad``) the tightest setup slack at slow falls to 0.152 ns and the reach to 7.3 um. ``make fill-timing`` works this out on every run and fails when the reach falls short, and ``make fill-timing-bad`` requires it to fail on the same fill found with no net guarded.

Metal-only fixes. A later fix through the spares keeps the base layers exactly, active fill included, since the cell outlines do not move. It regenerates the metal fill around its own new wires only:

1. Take the fix's new nets into the guard at 10 um on every layer.
2. Find the fill of each layer again with ``eco/fill.py`` on the fixed layout. The grid is fixed to the die, so only tiles near the new wires change, and ``make fill-timing`` shows what changed.
3. Replace the database's fill shapes and the GDS's datatype 22 on the metal layers. The active fill (Activ, datatype 22) stays as it is.

Each layer's fill is also written to its own file (``build/kestrel_dbf_eco3/fill/LAYER.txt``, one rectangle a line in database units), so a fix can find the fill of a layer within a region without reading the GDS.

Release 1.4 is the first such fix, and it departs from step 1. Its new wiring is about 15 mm long, and the near guard on every layer would take about 6% of each layer's area, where Metal2 has 0.35 points above its minimum. Its nets take the wide guard instead (1.5 um on their own layer and the layers beside it), which keeps Metal2 at 35.30% by the stage's estimate. Without any guard on them, the fill joined to VSS took the tightest setup slack at slow to +0.037 ns (run 18). ``eco/fill_regions.py`` checks step 2 on every build: every fill shape that differs from release 1.3's lies within 15 um of a changed wire, and the active fill is release 1.3's.

Hand-off views
--------------

``make views`` writes the LEF abstract, the netlist, both modes' SDCs, a pin-order file, a scan file and, for each of the slow, typical and fast corners, a Liberty model and a SPEF file. Each corner runs in its own OpenROAD session with only that corner loaded, because with several corners loaded the model takes the slow clock-to-output at every corner. The models are written from the functional constraints without the driving cell on the clock ports, which would otherwise count into every arc. Parasitics come from the platform's single extraction rule set, with the capacitance scaled by 12% up at the slow corner and down at the fast one, as in the sign-off extraction, and the SPEF is read back before the model is written. Extraction alone does not annotate the timer, so without that read the models were timed with pin loads only, and their clock-to-output arcs came out up to 1.6 ns early at slow (run 03). The pin-order file gives each pin's edge, its place along that edge (west and east from south to north, north from west to east), its layer and its offset. A scan file (``kestrel_dbf_scan.txt``) gives each chain's length, ports, clock and first and last flop, traced in the final database, for the chip's test integration.

Budgets
-------

The port budgets are the specification's and count from the mean clock arrival at the registers (``at_mean_arrival``).

============================ ========= =========
path                         outside   inside
============================ ========= =========
``s_axis_*`` to E1           3.3 ns    4.78 ns
E8 to ``m_axis_*``           3.75 ns   4.33 ns
``frame_sync``               4.2 ns    3.88 ns
BIST and the other ports     4.15 ns   3.93 ns
APB (pclk, 20 ns)            10 ns     9.75 ns
============================ ========= =========

The inside budget is the period less the outside delay and the 0.25 ns setup uncertainty, for example 8.33 - 3.3 - 0.25 = 4.78 ns for the input.

Every internal path also carries 5% derate, early and late, on cells and nets. The buffer SRAM's read data comes 6.56 to 6.70 ns after its clock at the slow corner, so the capture registers must sit right beside the DOUT pins in the channel.

The kit has SRAM Liberty views at slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast (1.32 V, -55 C), so SRAM timing is taken from a view at every corner. The fast SRAM view is colder than the standard cells' fast corner (-40 C), because the kit offers none at -40 C.

The two clocks are asynchronous. Each crossing has a ``set_max_delay -ignore_clock_latency`` of one destination period and a hold false path, and both asynchronous resets are bounded to one clk_core period in the same way. The constraints are in ``constraints/func.sdc`` and ``constraints/shift.sdc``.

Checks
------

``scripts/check_floorplan.tcl`` holds the placed design and the settings to this plan and exits non-zero on a miss. It checks the utilization at the floorplan stage, core aspect, SRAM orientation, grid, overlap and core containment, deck channels and spine gap, keep-outs, pin edges and equal west and east offsets, lane pins within their channel, TopMetal1 supply pins and no TopMetal2, no Metal1 rail over an SRAM, every SRAM supply pin reaching the Metal5 straps, signal layers up to Metal5, and eight complete scan chains of one clock each. ``make check-floorplan-bad`` runs it on three known bad inputs (a settings file with a signal layer above Metal5, the lane 0 buffer SRAM turned to R0, and a Metal1 rail drawn across that SRAM) and requires it to fail on each.
