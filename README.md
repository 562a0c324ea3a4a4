# Kestrel-DBF

Kestrel-DBF is the eight-beam subband delay aligner of the gateway modulator. It delays each beam by 0 to 3 whole frames in SRAM and rotates every subband by a per-beam linear phase ramp with a per-subband trim, at four samples per cycle (480 Msamples/s at 120 MHz). It is hardened as one flat macro, `kestrel_dbf`, in IHP SG13G2 with eight two-port SRAMs, and four instances stack in a column between the analysis and synthesis banks.

![routed layout](runs/03-final.png)

**Status: not signed off.** The RTL, testbench and flow are complete at full size, and one whole sign-off run has been made on a routed layout (run 03). That run gives SIGNOFF FAIL: setup, hold, slew, clock slew, three Metal5 shorts, LVS (standard-cell rails drawn across the SRAMs) and the RTL comparison (retimed table registers) are open, each with its cause in `runs/03-first-signoff.rst` and a row in `signoff/pending`. The RTL has changed once since that layout (the APB access is copied into clk_core before decoding), so the next layout run starts from synthesis. The RTL is not frozen yet.

## Targets

Figures name the run that made them (records in `runs/`). Run 03 is the layout of the RTL at commit d33cbf4 with the back-end scripts of the commit that records it; the testbench figures are from commit 4022bfe and later.

| target (specification) | measured | where | status |
|---|---|---|---|
| 120 MHz, setup met at slow in every mode | -2.68 ns, 79 endpoints (APB read path through the crossing bound) | run 03, sign-off slack | open: RTL fixed since, layout not rerun |
| hold met at slow and fast in every mode | -0.19 ns slow, -0.12 ns fast, 24 to 35 SRAM data inputs | run 03, sign-off slack | open |
| clk_core insertion delay at most 2.7 ns at slow | 2.221 ns (3.786 ns on the first tree, run 02) | run 03, `make clock-tree` with extracted parasitics | met |
| clk_core skew at most 0.6 ns, SRAM clock pins included | 0.714 ns at slow, 0.475 typical, 0.324 fast | run 03, `make clock-tree` | open: the active bank behind one register-level gate arrives last |
| latency at most 9 cycles plus the frame delay, equal in every instance | 8 cycles in every run; equal over four instances | bench, `make array-sim` | met |
| throughput 480 Msamples/s | 480.19 | bench `test=workload` | met |
| idle standard-cell power at most 15% of full load | 5.0% (2.03 mW idle, 41.08 mW full load, typical) | run 03, `make idle-power` with extracted parasitics | met |
| static IR drop within 3% per rail | 0.10% VDD, 0.08% VSS, fed over all TopMetal1 stripes | run 03, sign-off ir | passes, but not yet fed at the chip's TopMetal2 crossings |
| Liberty views within 2% of the period of the macro's STA | 520, 427 and 326 of 614 arcs over 167 ps at slow, typical and fast; worst 1.60 ns | run 03, `make liberty-check` | open, cause not yet found |
| 53% starting utilization, 1.3:1 | 52.9%, core 1731.36 x 1334.34 um | run 01 floorplan | met |
| about 32,000 cells (size check 96,000) | 29,117 synthesized | run 03, sign-off size | met |
| DRC and LVS clean | DRC: M1.b 139,082, M1.e 12,500, M2.d 42, M3.d 12; LVS: rails across the SRAMs, one short | run 03 | open: rows now cut and pins lengthened, not yet rerun |

## Using the repository

The test command, which CI runs through `.ci/run`, is

    make test

It runs the model and generator checks, the four-state and four-instance simulations, the flow through placement with the floorplan, scan and constraint checks, `signoff run --early` on the placed database, and the sign-off command's lock, design, bench, coverage and mutant checks.

| target | what it builds or checks |
|---|---|
| `make synth`, `floorplan`, `scan`, `pdn`, `place` | flow stages, each from the previous stage's database under `build/kestrel_dbf/` |
| `make cts`, `route`, `final` | clock tree, routing and the final database and GDS |
| `make views` | hand-off views: GDS, LEF abstract, Liberty at slow, typical and fast, netlist, SPEF, SDC and the pin-order file |
| `make signoff` | every stage from a clean checkout to GDS, the whole sign-off run and the own scripts |
| `make bench` | the testbench on the RTL through the sign-off command |
| `make own-tests`, `make own-signoff` | the project's own checks (see `doc/verification.rst`) |

`build/` is a scratch folder and is never committed. Stages rerun when the content of their inputs changes.

## Tools

The project needs the machine's `signoff` command (the sign-off; only SIGNOFF PASS is signed off), Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 and GNU make, with the IHP SG13G2 PDK in `$PDK_ROOT` and the OpenROAD flow scripts' IHP platform files in `$FLOW_HOME`.

## Documents

| document | contents |
|---|---|
| `doc/spec.rst` | the specification: function, arithmetic, pipeline, commit, BIST, resets, clocks |
| `doc/interface.rst` | ports, registers and the outcome of every collision |
| `doc/floorplan.rst` | outline, decks, pins, power grid and clock plan with their derivations |
| `doc/design_review.rst` | faults found in the plan, their fixes and the runs that cover them |
| `doc/verification.rst` | the model, the testbench runs and the own scripts, with results |
| `runs/` | one table of flow runs and a record of each run that decided something |
