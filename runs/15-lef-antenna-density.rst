Run 15: antenna values in release 1.2's LEF abstract, and the density rules on its GDS
======================================================================================

Run 15 worked on run 14's build folder of release 1.2 at commit d367c51 and changed no database. It rebuilt release 1.2's views with a new step that gives the LEF abstract's signal pins their antenna values, ran release 1.2's own scripts on the rebuilt views, and ran the kit's density rules on release 1.2's GDS, which runs 13 and 14 had left out.

Antenna values
--------------

OpenROAD's ``write_abstract_lef``, which writes the LEF abstract of every release, gives the pins no antenna values. An antenna check of the chip that reads such a LEF counts no gate behind this macro's inputs and no diffusion behind its outputs, so a long chip wire into an input can break the kit's ratio in the chip's GDS while the chip's own check passes. The cell and SRAM LEFs carry these values for each of their pins, and a hard macro's LEF is expected to carry them too.

``flow/lef_antenna.py`` reads the final database and, for each signal pin, the net that the pin joins inside the macro. It writes the sum of the cell pins' gate areas (``ANTENNAGATEAREA`` under ``ANTENNAMODEL OXIDE1``), the sum of their diffusion areas, that is the output driver and any antenna diode (``ANTENNADIFFAREA``), and the metal and cut area of the net's pin, wires and vias on each layer (``ANTENNAPARTIALMETALAREA``, ``ANTENNAPARTIALCUTAREA``). Overlapping shapes are each counted, so the metal and cut areas are upper bounds. The script then reads the written LEF back with the technology LEF and fails unless every pin's gate and diffusion area come back as written. ``make eco2-views`` runs it after the three corners' views sessions. Releases 1.0's and 1.1's views are made as before, without it.

The step's lines on run 14's database::

   lef-antenna: 212 input pins with their gate area, largest 2.9016 um2 at pclk
   lef-antenna: 14 input pins that no cell reads, with no gate area: apb_paddr[0] apb_paddr[1] apb_pwdata[20] ...
   lef-antenna: 211 output pins with their diffusion area, largest 0.7086 um2 at apb_prdata[0]
   lef-antenna: wrote build/kestrel_dbf_eco2/views/kestrel_dbf.lef, and read back 437 signal pins with the values written

The nets behind the pins, counted on the same database:

================================================ ===== ================
cells on the pin's net inside the macro           pins  gate or diffusion
================================================ ===== ================
output buffer ``sg13g2_buf_1``                    211   0.7086 um2
hold delay cell ``sg13g2_dlygate4sd3_1``          133   0.1092 um2
the same with two antenna diodes                  1     0.1092 um2, 4.0308 um2 of diffusion
input buffer ``sg13g2_buf_1``                     73    0.1807 um2
the same with one antenna diode                   2     0.1807 um2, 2.0154 um2 of diffusion
clock buffers ``sg13g2_buf_16`` (clk_core, pclk) 2     1.4508 and 2.9016 um2
``test_mode``: a mux2, a nand2b and a nor2        1     0.8905 um2
no cell (unread inputs)                           14    none
================================================ ===== ================

Under the kit's cumulative ratio of 200 for a net without a diode, 0.1092 um2 of gate allows about 21.8 um2 of metal, about 110 um of a 0.2 um wide wire, less the metal that the LEF gives on the pin's layer inside the macro. The integration notes now say this, and that the chip places the diodes that its wires need.

To see a chip's check read the values, ``make lef-antenna-top`` places one instance in a test top level (``tests/cases/lef_antenna_top.def``) with a 400.4 um and a 20.4 um Metal3 net into ``s_axis_tdata[0]`` and ``[1]``, and runs OpenROAD's ``check_antennas`` on each net. With release 1.2's abstract it found the long net and passed the short one::

   Net: long_in
     Pin:   u_macro/s_axis_tdata[0] (kestrel_dbf)
       Layer: Metal3
         Cumulative area ratio:  732.78
         Required ratio:  200.00 (Cumulative area) (VIOLATED)
   lef-antenna-top: 1 violating nets: long_in

With the abstract that has no antenna values it found neither (``lef-antenna-top: 0 violating nets``), which is the fault that the step removes. The ratio is the chip's wire alone over the pin's gate area (80.08 / 0.1092); OpenROAD's check does not add the partial metal areas of the macro's pin. No antenna check of a real chip has been run with the new LEF.

The bad input, ``make lef-antenna-bad``, gives the step release 1.2's abstract with the pin ``m_axis_tdata[0]`` taken out, and the step failed as it must::

   lef-antenna: FAIL, 1 signal pins of the database are not in build/checks/lef_antenna_bad.lef, first m_axis_tdata[0]

The rebuilt views were compared with run 14's. The LEF differs only in the added antenna lines, the three SPEF files only in their date line, and the Liberty, netlist, SDC, pin-order, scan chain and spare cell files are equal. ``make eco2-own-signoff`` then passed on them with run 14's figures: 3,005 of 3,005 scan flops on the chains and the 101 spare registers on none, insertion 2.270 ns and skew 0.301 ns at slow, idle power 4.6%, 622 Liberty arcs at each corner within bounds, view-sta within 1 ps at every corner, and the spares' reach. Each of release 1.2's bad inputs failed as it must, ``make lef-antenna-bad`` included. ``make lef-antenna-top`` was added after that run and was run on its own on the same views. The sign-off of release 1.2 reads the database, the GDS and the synthesis netlist, none of which changed. ``signoff run signoff/kestrel_dbf_eco2.toml --release`` was run again on this build from commit 943fe7b, whose sign-off configuration and pending list for the level equal those of the final commit of this run, and gave::

   PASS  frozen       8 of 8 items passed, 348 s
   PASS  drc          3 of 3 items passed, 922 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS kestrel_dbf_eco2: 31 passed; not applicable: rebuilt, levels, faults

Density rules on release 1.2's GDS
----------------------------------

``signoff/kestrel_dbf_eco2_density.toml`` names release 1.2's database and GDS with the density rules on, as release 1.1's density configuration does. Its first run, before the misses were listed, took 32 minutes and failed on the same twelve rules as release 1.1's GDS in run 12::

   FAIL  drc          3 of 15 items passed, 1942 s

The figures, from the deck's report database, moved by at most 0.2 points, since the spares add cells to Activ and Metal1 and the tie nets some Metal2 and Metal3:

============ ======================== ======================== ================================
rule         release 1.1 (run 12)     release 1.2 (run 15)     limit
============ ======================== ======================== ================================
AFil.g       32.5%                    32.6%                    at least 35% of the die
M1.j         27.2%                    27.4%                    at least 35%
M2.j         19.4%                    19.4%                    at least 35%
M3.j         23.2%                    23.3%                    at least 35%
M4.j         20.3%                    20.3%                    at least 35%
M5.j         12.6%                    12.6%                    at least 35%
M2Fil.h      10 windows, 13.6%        10 windows, 13.6%        at least 25% in an 800 um window
M3Fil.h      7 windows, 18.0%         7 windows, 18.1%         at least 25%
M4Fil.h      8 windows, 11.2%         8 windows, 11.3%         at least 25%
M5Fil.h      12 windows, 8.8%         12 windows, 8.8%         at least 25%
TM1.c        13.1%                    13.1%                    at least 25%
TM2.c        0%                       0%                       at least 25% (the chip's layer)
============ ======================== ======================== ================================

The twelve misses stand in ``signoff/pending`` under ``kestrel_dbf_eco2_density``, and ``make signoff`` now ends with ``make eco2-density``. Run through that target with the rows listed, it took 33 minutes and gave::

   OPEN  drc          3 of 15 items passed, 1993 s
   SIGNOFF PARTIAL kestrel_dbf_eco2_density (not signed off): 0 passed; open: drc; not run: ...

with each of the twelve rules on its row. ``--only drc`` leaves every other check out, so the verdict is PARTIAL, and the target exits 0.

Not run
-------

No fill was added, so the timing still has no fill capacitance in it. A fill of the macro's own would change its metal, its parasitics and its GDS, and so would be a release of its own with a new extraction and sign-off run. No real chip's antenna check or route has read the new LEF, only the test top level of ``make lef-antenna-top``. The whole ``make signoff`` was not run again from an empty build folder after these changes; its new steps (the antenna step inside ``make eco2-views`` and ``make eco2-density``) were run on run 14's build.
