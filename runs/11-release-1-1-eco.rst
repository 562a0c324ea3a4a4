Run 11: release 1.1 as a functional ECO on release 1.0's database
=================================================================

Run 11 applies release 1.1 to run 09's final database: the rotator saturates to -2047 and +2047, and ``u_bist_if.enable_2`` loses its reset so that the BIST_EN pins fall at the first clk_core edge of a core reset. The second change mends the fault that ``test=bist`` found in run 10. The RTL, model and test changes are ``eco/release_1_1.patch``, applied to a copy of the sources, and the layout change is ``eco/release_1_1.tcl`` (``make eco1-final eco1-views``), run at commit 0b0b426.

The change
----------

The old saturation gives 0x800 both for a saturated low value and for a rounded value of exactly -2048, and the new rule gives 0x801 for both. No other code changes, so each of the eight cones (I and Q of four lanes) keeps its cells and gets a detector of 0x800 on its output register's D nets, which sets bit 0:

  ``d0 = rotated[0] | (rotated[11] & !rotated[10] & ... & !rotated[1])``

That takes two nor4, a nor2, an and4 and an or2 per cone. The script finds the cones by tracing each ``m_axis_tdata`` bit from its port through the output buffer to the east output register. ``u_bist_if.enable_2`` gets an ``sg13g2_tiehi`` cell on its reset pin, which is what synthesis gives a register without reset.

.. code-block:: text

   eco1: u_bist_if.enable_2$_DFF_PN0_ RESET_B tied high by eco1_bist_enable_tie
   eco1: 41 cells added
   eco1: 482 fill cells taken out
   eco1: 54 fill cells replaced by 40, 428 put back
   eco1: 138 nets to route again
   eco1: detailed route              408 s
   eco1: 0 router violations

Every other cell stays locked while the legalizer places the new cells in the fill sites freed around each changed register. The frozen check does not count fill, so it sees 41 cells added and none removed or moved. The router took 7 minutes for the 138 nets whose pins changed, and it rerouted 26 neighbouring nets as well to clear its own markers. Among them are two clk_core leaf nets and one gated clock net, whose wires moved while the tree's cells and sinks did not. The clock figures moved by 0.1 ps at most (latency 2.0034 ns against 2.0033 ns).

=================== ===========================================================================
figure              value
=================== ===========================================================================
cells added         41: 40 in the saturation cones and one tie cell (frozen check)
cells removed       0, and 54 fill cells replaced by 40 (ECO log)
cells moved         0
nets rerouted       164: 41 new nets, 97 nets with new or lost pins (eleven D nets and the old
                    bit 0 net of each cone, and the old reset net), and 26 that the router moved
standard-cell area  548,981 um2, 428 um2 more than run 09
=================== ===========================================================================

The first attempt started the incremental global route after the edits. It then left the 41 new nets without wires, while the detailed router reported no violation. The sign-off's parasitics check found them (``41 of 38031 loaded nets have no or partial parasitics``). The global route now starts before any edit, and the stage fails on a changed net without wires.

Timing
------

Sign-off slack in ns, functional mode:

=============== ============== ============== ==============
corner          check          release 1.0    release 1.1
=============== ============== ============== ==============
slow            setup          +0.3629        +0.3629
slow            hold           +0.0922        +0.0922
fast            setup          +2.9765        +2.9764
fast            hold           +0.0508        +0.0508
=============== ============== ============== ==============

The new logic ends at the east output registers, whose paths from the E7 sums had over 3.5 ns of slack at slow, so the worst paths are those of release 1.0. No ECO round was needed, since our extraction of the patched layout showed no miss.

Sign-off
--------

``signoff run signoff/kestrel_dbf_eco1.toml --release`` on the ECO's build:

.. code-block:: text

   PASS  bench        16 of 16 items passed
   PASS  gatesim      24 of 24 items passed, 373 s
   PASS  frozen       6 of 6 items passed, 374 s
   PASS  equiv        6 of 6 items passed, 177 s
   PASS  slack        39 of 39 items passed, 175 s
   PASS  mutants      2 of 2 items passed, 648 s
           note: survivor 0 (all): rtl/dbf_reset_sync.v:12: u_apb_reset.stage1 stuck at 1
           note: survivor 96 (control): rtl/dbf_sync.v:12: u_apb_if.u_request_sync.stage1 is never reset
   PASS  drc          3 of 3 items passed, 1050 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS kestrel_dbf_eco1: 31 passed; not applicable: rebuilt, levels, faults

The equivalence check proved all 3,005 registers' next states and all 203 outputs of the ECO's netlist equal to the patched RTL's synthesis. The first whole run, with ``--record``, had passed every check but frozen, which failed on the list of 54 replaced fill cells given under ``except``: the check does not count fill, so no name matched. That run wrote release 1.1's rows of ``runs/signoff.csv``, and its DRC passed the 862 rules with the kit's extra ones on the same GDS. The drop is 0.066% on VDD and 0.076% on VSS and the power 85.33 mW (release 1.0: 85.29 mW), both estimates.

Release 1.0 in this run is run 10's build and verdict (SIGNOFF OPEN on ``test=bist``). The patched bench passes every run on the patched RTL and on both netlists of release 1.1, and ``test=bist`` now passes. ``test=delays`` ends with a directed section that reaches every saturation edge on I and Q of every lane and checks the specification's example (``I = Q = -2048`` at ``a = 128`` gives ``Q' = -2047``).

Own scripts
-----------

Every own script passed on the ECO's database and views (``make eco1-own-signoff`` in parts):

================= ==========================================================================
script            result
================= ==========================================================================
scan shift        8 chains shifted through, as in release 1.0
clock tree        clk_core insertion 2.270 ns and skew 0.301 ns at slow, as in release 1.0
idle power        4.6% of full load (2.051 mW idle against 44.959 mW)
Liberty check     622 arcs at each corner, worst 0.032 ns at slow; clock tree paths within
                  0.1 ps
view-sta          12 figures within 0.05 ps of the release run's sign-off
================= ==========================================================================

The idle-power script first failed here, because it ran release 1.0's bench on the ECO's netlist, whose saturated samples the old bench rejects (``expected (-1222,-2048)``, got ``-2047``). It now takes the bench of the design that the database was built from (``CHECK_DESIGN_JSON``). ``make own-signoff-bad`` with the ECO's database and views failed on every bad input, as on release 1.0's in run 10.

Layout
------

The layout is run 09's. ``runs/11-eco-cells.png`` shows the ten new cells of lane 0 near the east edge (highlighted), and ``runs/11-layout.png`` the whole macro.

Not run
-------

``make signoff``, which now builds both releases one after the other, has not been run whole from an empty build folder. Run 11 ran the ECO's make targets and the sign-off on run 09's build, whose release 1.0 stages were up to date. The router's rerouting of neighbouring nets was accepted, not prevented. Holding those wires would need the changed nets routed in a separate session and spliced into the database.
