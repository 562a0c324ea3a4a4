Kestrel-DBF integration notes
=============================

The gateway modulator places four ``kestrel_dbf`` macros in a column between the analysis bank (west) and the synthesis bank (east), for 32 beams. This page says what the chip must do around them. Port and register details are in the interface description, and the macro's outline, pins and grid in the physical plan.

Placement and abutment
----------------------

The macro has no pins on its south edge, so instances stack north to south with their west and east edges aligned. The west input pins and the east output pins use the same bit order and the same offsets along the edge, so a bus from the analysis bank to one instance continues straight through to the synthesis bank at the same height. The macro is placed in R0 or MX only. MY or R180 would swap the input and output edges.

Clocks
------

All four instances take ``clk_core`` from one chip-level tree, balanced to each instance's clock pin. The macro's own insertion delay at the slow corner is at most 2.7 ns by specification, and it is the same in every instance because the instances are identical. The chip balances the four pins and adds the macro's insertion delay from the Liberty view when it times the paths between banks and instances. ``pclk`` is asynchronous to ``clk_core`` and needs no balancing against it.

The scan shift clock is 25 MHz on both clock pins, with ``scan_en`` and ``test_mode`` high.

Resets
------

``core_rst_n`` and ``presetn`` may be asserted at any time and released at any time. Each must be held low for at least 4 pclk cycles with both clocks running. The core ignores input beats in the two clk_core cycles after ``core_rst_n`` rises and then waits for a sof beat, so the four instances can come out of reset at different times and still align on the first common sof.

Frame sync
----------

``frame_sync`` is shared by the four instances. A chip-wide update lands in frame ``n`` of every instance when the pulse comes after the last sof beat of frame ``n-1`` and no later than the first sof beat of frame ``n`` over all four instances, and only while every instance has CTRL.SYNC_READY set. The analysis bank staggers the sofs of the instances by at most a few cycles, so the window is nearly a whole frame. The four-instance simulation (``make array-sim``) checks a pulse inside that window, and shows that a pulse inside the sof spread commits one instance a frame later.

Latency
-------

Every output beat leaves exactly 8 clk_core cycles after its input beat, with data from the programmed number of frames earlier. The latency does not depend on the instance, its reset history or its pclk phase, so beams stay aligned across the array.

BIST controller
---------------

The chip's BIST controller drives the north-edge ``bist_*`` bus on clk_core. After raising ``bist_en`` it waits two cycles before its first access, and it makes its last access one cycle before lowering ``bist_en``. Read data appears four cycles after the request. Traffic on the input port is ignored while BIST runs and for two cycles after, and the stream and trims must be set up again afterwards, as after a reset.

Power
-----

The macro's supply pins are its TopMetal1 stripes (VDD and VSS). The chip joins them from TopMetal2, which the macro leaves free, and the static drop inside the macro is counted against the chip's budget for the macro level. TopMetal2 spacing over the macro follows the kit's TM2.bR rule like any other TopMetal2 on the chip.

The static drop is analysed with the macro fed only where we expect the chip's TopMetal2 to cross the stripes. We assume east-west TopMetal2 lines over the macro, a VDD and a VSS line every 100 um, with VDD at y = 50 + 100k um and VSS at y = 100 + 100k um in macro coordinates. That gives 364 VDD and 377 VSS feed points on the 28 VDD and 29 VSS stripes. ``make power-sources`` writes them into ``signoff/kestrel_dbf.power.toml`` from the power grid database. A chip grid with a wider line pitch than 100 um must be checked again with its own feed points.

With those feed points and the activity of the testbench's workload run, the sign-off's static analysis of run 08 gives a worst drop of 0.79 mV (0.066%) on VDD, at an output buffer on the east edge, and 0.91 mV (0.076%) on VSS, at a clock buffer at the spine's west edge, against 3%. The worst points are short Metal1 rail stubs fed from one side, at the core's east edge beyond the last stripe of a net and along the SRAM halos, and not the stripes themselves. ``make drop-maps`` draws both rails from the sign-off's results (``runs/08-drop-VDD.png`` and ``runs/08-drop-VSS.png``).

Hand-off views
--------------

``make views`` writes, under ``build/kestrel_dbf/views/``: the GDS, the LEF abstract, Liberty at the slow, typical and fast corners, the final netlist, SPEF at each corner, the SDC of each mode, and the pin-order file (edge and order of every pin). None of them is committed, since make rebuilds them from the committed sources.
