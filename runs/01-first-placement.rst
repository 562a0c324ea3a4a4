Run 01: first synthesis and placement
=====================================

The first full-size RTL (commit 7683026, four rotator lanes) was synthesized and placed on the planned floorplan with ``make place`` at 8 threads.

Synthesis and the lane count
----------------------------

Yosys with the delay-oriented ABC script gave 29,309 cells, of which 8 are SRAMs, 3,017 are flip-flops and 38 are scan clock gates. The standard-cell area is 389,335 um2, 38% of it sequential. This is under the planned 32,000 cells and well inside the size check, which allows 1.5 times the locked ``cells`` of 64,000 (design review R9).

We kept ``LANES`` at 4. It is the only setting that reaches the specification's 480 Msamples/s at 120 MHz, and at 29,309 cells it is also the setting nearest to the 32,000-cell plan. Two and three lanes were not synthesized, because neither can meet the throughput goal.

===================== ============ =========================
LANES                 cells        result
===================== ============ =========================
4                     29,309       kept
2, 3                  not run      below 480 Msamples/s
===================== ============ =========================

Floorplan and placement
-----------------------

The outline follows from the synthesized area and 832,683 um2 of SRAMs at 53%: a core of 1731.36 x 1334.34 um (52.9%). The eight SRAMs are placed as planned, with lanes 0 and 2 mirrored (MX) facing lanes 1 and 3 (R0) across two deck channels of 124 um.

.. image:: 01-place.png

Placement at the slow corner with ideal clocks gave a worst setup slack of +0.296 ns and no negative endpoints, after a short repair that took the worst slack from -0.508 ns. Hold at the fast corner is -0.627 ns before any repair, which is expected at the SRAM inputs. The two worst paths were::

    u_trim_table.valid_e3 -> u_ramp.g_lane[3] table phase      +0.296 ns  (1.5 ns of it buffering valid_e3)
    u_bist_if.enable_1 -> u_ramp.g_lane[3].accumulator[18]     +0.313 ns  (2.5 ns of it buffering)

The cell density in the channels was measured on the placed database (cell area of instances centred in each strip, west of the spine, over the strip area):

=================================== ========== ==========
strip                               height um  density
=================================== ========== ==========
lower deck channel (lanes 0 and 1)  124        0.25
central strip                       105        0.24
upper deck channel (lanes 2 and 3)  124        0.30
north strip                         100        0.15
=================================== ========== ==========

This answers design review R10: with the phase logic east of the SRAMs and 20 um pin-side halos the deck channels are at 25 to 30% before the clock tree and hold cells.

What failed
-----------

A trial global route on this database (outside the flow) overflowed: 1,244 markers, 1,136 of them in tiles of zero capacity around the upper spine and the east ends of the lane 2 and 3 buffer SRAMs, with setup at -3.44 ns. The nets there are mainly the BIST write bus, the BIST read-back and the rotator input samples. A wider spine (160 um) made it worse (5,806 markers). The cause of zero capacity over the SRAMs is open and is the next run's subject.
