# Hondo-PD

Hondo-PD is the screen-tile primitive distributor of a six-engine GPU. It
takes two screen-space primitives per cycle on a 512-bit valid/ready link,
bins each one into 32x32-pixel tiles, and writes a 128-bit tile-clipped
record into the FIFO of every shader engine whose tiles it touches. Each
engine owns one class of a fixed 3x2 checkerboard of tiles, so records
reach an engine in primitive order without reorder storage. A skew
throttle keeps the engines within a programmed distance of each other, and
a 512-bit L2 return bus passes through the block with a fixed latency of
two cycles. The block is one flat level in ASAP7, about 48,000 cells and
twelve `fakeregfile_128x64` SRAMs, built for 870 MHz and taken to 900 MHz
by a timing ECO on the routed database.

![the 870 MHz revision's final layout by unit, runs 14 and 15](runs/r14_units.png)

The picture is the final layout of the 870 MHz revision as a placement map
(`make unit-picture`, runs 14 and 15): the input stage and binning lanes in blues
along the north edge, the register port in purple at the north-east
corner, the six engine columns with their output stages in the darker
shade along the south edge, the twelve SRAMs in the band across the
middle, L2 stages A (red, west) and B (dark red, east), the skew throttle
in black and the pin groups as bars on the edges. runs/r10_release.rst
has the legend. The map differs from run 10's by round 7's buffer, and
round 8's map is byte for byte round 7's.

## Status

Both revisions are signed off. Runs 14 and 15 (runs/r14_port_buffer.rst,
runs/r15_ready_buffer.rst) added ECO rounds 7 and 8: a buffer beside the
pins of `prim_in_data[0]` and `eng2_ready`, whose nets had run 93.5 and
50.8 um into the block. The views now read every port within their
bounds, and the 900 MHz revision gained setup margin. In run 15, on the
inputs of commit 15c3abc, `make signoff` and `make signoff-900` each ran
with every step in the checkout. The command gave SIGNOFF PASS at both
clocks, with the lock among the groups. The layout scripts (`check-final`,
`scan-shift` and their `-900` forms) passed in the same runs, and so did
the RTL scripts: `xcheck`, `sim-depths` at every `WB_DEPTH` from 2 to 6,
and `formal` with the register-bridge proof. The figures below come from
run 15. Later commits change documents and comments only, and the stage
hashes are unchanged (`eco8` 6d0a69080450e8d0, `eco900` 7a3ee736f35da97e).

- **870 MHz** (signoff/hondo_pd.toml, variant `eco8`): **SIGNOFF PASS
  hondo_pd**, 29 groups pass with the lock, and every step of
  `make signoff` passes. Setup +19.1 ps at 1,149 ps, hold +5.6 ps.
- **900 MHz** (signoff/hondo_pd_900.toml, variant `eco900`, one
  threshold-voltage swap on the 870 MHz layout in one ECO round):
  **SIGNOFF PASS hondo_pd_900**, 30 groups pass with the lock and
  [frozen], and every step of `make signoff-900` passes. Setup +8.4 ps at
  1,111 ps with the limits' 34.5 ps of uncertainty, hold +5.6 ps.

Both also pass with the release bars (`make release-bars`, run 15).

The RTL is frozen at commit dc1afe4 (`WB_DEPTH` 6, outline 183.6 x
122.6 um). The layout is the placed and routed design of the base flow
taken through nine ECO rounds (runs/r04_eco.rst, runs/r05_eco2.rst,
runs/r06_eco5.rst, runs/r14_port_buffer.rst, runs/r15_ready_buffer.rst):
round 1 repair and a full new route; round 2 a split of the slow nets and
a full new route; round 3 one threshold-voltage swap at 1,149 ps for
setup; round 4 three swaps of slow nets' drivers; rounds 5 and 6 split the
last slow nets and repair hold with a route of the changed nets only
(`flow/eco_slew.tcl`), every other net held as fixed wiring; rounds 7 and
8 one port buffer each, routed the same way (`flow/eco_port.tcl`); the
900 MHz round one more swap at 1,111 ps.

| target | limit | 870 MHz (`eco8`) | 900 MHz (`eco900`) | source |
|---|---|---|---|---|
| `clk_core` setup at SS, `func` | slack >= 0 | +19.1 ps at 1,149 ps | +8.4 ps at 1,111 ps | sign-off, run 15 |
| hold, worst corner | slack >= 0 | +5.6 ps | +5.6 ps | sign-off, run 15 |
| die area | 22,505 to 22,506 um2 | 22,505.688 um2 | 22,505.688 um2 | sign-off, run 15 |
| port registers within the window | 5% of the period (built to 55 ps) | +37.3 ps (SS), +25.2 ps (FF) | the same tree: +37.3 ps, +25.2 ps | `check-final`, `check-final-900`, run 15 |
| clock-pin slew at TT | 60 ps | 39.1 ps | 39.1 ps | sign-off, run 15 |
| slew | 320 ps | no pin over at any corner | none over | sign-off, run 15 |
| detailed route | no violations | 0 (full route of round 2; 0 after the routes of rounds 5 to 8) | the same wires | runs 5, 6 and 13 to 15 |
| global route overflow | none | 0 on every layer (33.1% used), round 2 | the same wires | run 5 |
| DRC | none | clean in sign-off's 50 windows and in 4 more draws (run 15); 20 more on round 6's layout, which with sign-off's covered 98.8% of the rows' area (run 7) | clean in sign-off's 50 windows; 20 more draws on the layout before round 7 (run 10) | sign-off and draws at seeds 1 to 4, run 15; `drc-coverage`, run 7; `drc-coverage-900`, run 10 |
| LVS, equivalence, structure, crossings, routing, placement, grid, macros, parasitics | pass | pass | pass | sign-off, run 15 |
| RTL match, gate simulation | pass | pass | pass | sign-off, run 15 |
| changed cells, 900 MHz rounds | 5% of instances | | 1 swap in 1 round ([frozen] passes) | sign-off, run 15 |
| scan shift | every chain shifts | 16 chains, longest 767 flops, 14,007 bits | the same | `scan-shift`, `scan-shift-900`, run 15 |
| IR drop | 3% | 1.31% (9.18 mV) | 1.35% (9.45 mV) | sign-off, run 15 |
| power | reported | 72.0 mW, 53.2 mW of it in the SRAMs | 72.8 mW | sign-off, run 15 |
| throughput | 2000 primitives per kilocycle at any `WB_DEPTH` from 2 to 6 | 2000 (`+test=workload`); 2000 at each `WB_DEPTH` from 2 to 6 (`make sim-depths`) | | bench and `sim-depths`, run 15 |
| control outputs after reset | none unknown (four-state simulation) | none unknown (`make xcheck`) | | `xcheck`, run 15 |
| stall loop and register bridge | proved | the stall loop's proof, induction, drain and cover tasks at `WB_DEPTH` 2 and 6, the bridge's pdr proof and cover: all pass (`make formal`) | | `formal`, run 15 |
| latency, primitive in to record out | 11 cycles | 7 (`+test=throughput`) | | bench, run 15 |
| coverage | 90% of lines and branches | 100% and 100% | | sign-off, run 15 |
| mutants | 26 of 30, 14 of 20 | 30 of 30, 20 of 20; review draws at seeds 1 to 8: 28 to 30 of 30, 18 to 20 of 20 | | sign-off, run 15; review draws, runs 7 and 9 |
| cells | about 50,000 (limits plan 50,000) | 48,369 after synthesis, under sign-off's 75,000; 44,002 logic cells by sign-off's count | | sign-off's size group, run 15 |
| SLVT share | 28% of cells | 7.3% (4,324 of 59,504) | 7.3% (4,325) | `check-final`, `check-final-900`, run 15 |
| views against flat timing | every port within 1 ps at SS and FF, setup and hold; inputs under the SDC's BUFx2 within 6 ps | ideal input edges: every port within 0.13 ps; under BUFx2: every input within 2.2 ps, the most at `eng0_ready` (hold) | the same to 0.01 ps | `views-top`, `views-top-900`, run 15 |

Rounds 7 and 8 changed two cells and four nets, and the 900 MHz round now
needs one swap where it made two. Against run 13, setup moved from
+15.8 to +19.1 ps at 870 MHz and from +6.1 to +8.4 ps at 900 MHz, the
static IR drop from 1.32% to 1.31% at 870 MHz and from 1.36% to 1.35% at
900 MHz, and the layouts hold two cells more (59,504). Every other figure
of the table equals that of run 13, which rebuilt rounds 1 to 6 and the
900 MHz round from an empty build folder with the figures of runs 6, 8 and
10. Runs 6 and 8 first signed off the layouts before rounds 7 and 8
(commits 43bbaf4 and fd16f59). Rounds 7 and 8 and the 900 MHz round ran in
runs 14 and 15 on the rebuilt round 6, from committed files.

## Release 1.0

Release 1.0 is **not yet made**. A release is one commit from whose fresh
clone, with an empty build folder, every step is rebuilt and passes. Run 13
rebuilt rounds 1 to 6 and the 900 MHz round so; rounds 7 and 8 and the new
900 MHz round ran in runs 14 and 15 in the same build folder, from
committed files, and `make release` has not run as one target. Run 15 ran
each of its steps on the final layouts: `signoff`, `signoff-900`,
`release-bars`, `views`, `views-900`, `views-top`, `views-top-900`,
`views-bad`, `views-top-bad`, `pin-order-bad` and `unit-picture`, and
every step passed.

The hand-off of each revision is `make views` (870 MHz, build/views) or
`make views-900` (900 MHz, build/views_900), written from its final layout.
doc/integration.rst describes it for the top-level owner.

| file | contents |
|---|---|
| `hondo_pd.gds` | the final layout (the SRAMs are empty cells) |
| `hondo_pd.lef` | abstract: signal pins on the edges and layers of the pin-order file, VDD and VSS on M9, obstructions |
| `hondo_pd_SS_max.lib`, `hondo_pd_SS_min.lib` | timing view at SS with the late and the early clock-to-output arrivals |
| `hondo_pd_FF_max.lib`, `hondo_pd_FF_min.lib` | the same at FF |
| `hondo_pd.v` | netlist without fill, tap and decap cells |
| `hondo_pd.spef` | parasitics of the kit's one extraction rule set, for both corners |
| `hondo_pd_func.sdc`, `hondo_pd_shift.sdc` | constraints of each mode, standing alone, with the specified drivers, loads and derates |
| `hondo_pd.pins` | pin placement written from the layout |
| `clock_edge_SS.txt`, `clock_edge_FF.txt` | how much later the registers see each clock for a given edge at its pin than with the views' ideal edge |

Closed: `make signoff` and `make signoff-900` with every step (run 15):
the command at both clocks, the final checks, both scan shifts, the
four-state simulation, the throughput at every `WB_DEPTH` from 2 to 6 and
every proof. The limits file equals the specification's (the lock group,
run 15). The pin order of both abstracts and written pin files matches
flow/hondo_pd.pins (runs 10 and 13 to 15). Views with measured output
tables and input checks were written from both final layouts. With ideal
input edges every port is within 1 ps of flat timing at SS and FF, and
under the SDC's `BUFx2` every input is within 2.2 ps, inside the 6 ps
bound (run 15). Both sign-offs pass with the release bars, and every bad
input of the views' checks fails as it must (run 15), and so does every
bad input of the port round (run 14).

Open:

- The ready inputs `eng0_ready`, `eng1_ready` and `eng4_ready` run 33 to
  61 um from their pins to their input buffers. Under the SDC's `BUFx2`
  the views read `eng0_ready` 2.2 ps optimistic for hold. A trial buffer
  at their pins, as rounds 7 and 8 gave `prim_in_data[0]` and
  `eng2_ready`, cost `eng1_ready` and `eng4_ready` about 11 ps of setup at
  1,149 ps and gained `eng0_ready` nothing (run 15), so none was added.
- DRC ran on windows that cover 98.8% of the rows' area of the layouts
  before rounds 7 and 8 (21 draws each, runs 7 and 10), not on the whole
  die. The final layouts, two buffers and four nets apart from them, were
  checked in sign-off's own draw at each clock, and the 870 MHz layout in
  four more draws at seeds 1 to 4 (run 15).
- The views' other limits. Every arc assumes an ideal edge at the clock
  pins. A 40 ps edge there delays the registers by 11.8 ps at SS (base
  layout, run 11), which the top must add to its clock at the pin
  (`clock_edge_*.txt` in the views). At four times the SDC's loads the
  engine outputs read up to 1.7 ps off flat timing (`eng4_data[37]`, base
  layout, run 11), beyond the 1 ps bound, for a cause only partly traced.
  The views of run 10 read `scan_out` up to 15.8 ps early and must not be
  used. doc/integration.rst lists these limits with their figures.
- The limits file asks at least 34.5 ps of setup uncertainty at any
  period, where the requirements give 3% of the period (33.3 ps at
  1.111 ns). The 900 MHz revision is timed with 34.5 ps, so it meets both;
  the difference stands as a note in signoff/pending.
- `make check-final-bad`: every case fails as it must except the listed
  miss `cell_bloat` (3,000 buffers reach 64.4% utilization, under 70%), so
  the target ends in an error by design.
- Three hold endpoints stay under the ECO's own 8 ps margin (worst +5.6 ps
  at sign-off); sign-off's limit is 0.
- Mutant draws other than sign-off's (seeds 1 to 8) leave nine survivors
  that no stimulus allowed at the ports shows, as far as the reasoning in
  doc/verification.rst goes. They are listed there and stay in the draws.

Built with OpenROAD 26Q2 (OpenROAD-flow-scripts in `$FLOW_HOME` with its
ASAP7 platform), Yosys 0.69 with read_slang, Verilator 5.046, Icarus
Verilog 13.0, SymbiYosys 0.68 with Z3 4.13.3, KLayout 0.30.8 and signoff
1.6d. CI (`.ci/run` from a fresh clone with an empty HOME) passed on
d1b67b1 in 8.5 min and on 35c19e6 in 10.5 min (run 9), on f933479 in
9.7 min at its landing, on 2828079 in 10.3 min beside the release
rebuild (run 10), on cff394a in 13.6 min beside the release rebuild
(run 11), on 8b5f641 in 9.0 min (run 13), and on 15c3abc in 11.0 min
beside the 900 MHz sign-off (run 15).

## Tools

The project needs the machine's `signoff` command (sign-off is its verdict
alone), OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`,
Yosys, OpenROAD, Verilator, Icarus Verilog, SymbiYosys with Z3, KLayout's
Python module (`$PYTHON_EXE`) and `jq`.

## Use

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run signoff/hondo_pd.toml --only lock,design,bench,coverage,mutants`
beside the flow through global placement with its checks, `signoff run
--early` on the placed database, and the bad-input cases that each check
must fail on.

Other targets:

| target | what it does |
|---|---|
| `make synth`, `floorplan`, `gplace`, `place` | flow stages, each rebuilt only when the content of its inputs changes |
| `make cts`, `grt`, `route`, `finish`, `gds` | later stages; `grt` writes build/flow/grt_timing.txt before the detailed route |
| `make eco` | one scripted round of repair on the routed database (`flow/eco.tcl`), with the supply via stacks built again, then the final report and GDS of the variant `eco` |
| `make eco2` | round 2 on round 1's layout (`flow/eco_round.tcl`): the slow nets split, repair, a full route, final report and GDS of the variant `eco2`; `make eco2-trial` stops it before the route |
| `make eco3` | round 3 on round 2's layout: threshold-voltage swaps at 1,149 ps, chosen by `flow/eco_vt.tcl` and made by `flow/eco_vt_apply.tcl`, no new route |
| `make eco4` | round 4 on round 3's layout: the drivers of nets with a pin over 320 ps swapped to SLVT (`flow/eco_slew_swap.tcl`, made by `flow/eco_vt_apply.tcl`) |
| `make eco5`, `eco6` | rounds 5 and 6 (`flow/eco_slew.tcl`): nets with a pin over 280 ps split behind buffers, hold repair, and a route of the changed nets only, with every other net held as fixed wiring |
| `make eco7`, `eco8` | rounds 7 and 8 (`flow/eco_port.tcl`): a buffer beside the pin of each input of the round's list (`prim_in_data[0]`, then `eng2_ready`), routed with every other net held (`flow/eco_route_changed.tcl`); round 8 is the 870 MHz revision's final layout |
| `make eco-port-bad` | the port round's checks on five bad inputs (missing or non-empty violation report, a net left without wires, a buffer asked within 0 um of its pin, an output port named), each of which must stop it |
| `make eco-slew-bad` | the slew and hold round's three checks (missing or non-empty violation report, a net left without wires) on bad inputs (`flow/eco_slew_bad.tcl`), each of which must stop it |
| `make eco-vt-bad` | the swap round's two checks on bad inputs, each of which must stop it |
| `make eco900`, `signoff-900`, `views-900` | the first 900 MHz round on the 870 MHz revision's final layout: threshold-voltage swaps only (`flow/eco_vt.tcl`), with the SDC resolved at 1,111 ps and the setup uncertainty of constraints/hondo_pd_func_900.sdc (`flow/eco_sdc.tcl`), no new route; its sign-off with signoff/hondo_pd_900.toml, the final checks and the scan shift (`scan-shift-900`); its hand-off views under build/views_900 |
| `make views` | the hand-off set of the 870 MHz revision under build/views: GDS, LEF abstract, Liberty at SS and FF with late (`_max`) and early (`_min`) clock-to-output arrivals (one corner a session, without the SDC's driving cells, loads and derates; output tables and input checks measured on the layout, `scripts/views_tables.py`), netlist, SPEF, an SDC for each mode that stands alone (`flow/views_sdc.tcl`), and the pin-order file written from the layout, checked against flow/hondo_pd.pins with the LEF (`scripts/check_pin_order.py`) |
| `make views-bad` | the views' driving-cell and load checks on bad inputs (the SDC's drivers kept, then its loads kept), each of which must stop it, and the SDC check on the functional SDC without its loads |
| `make views-top`, `views-top-900` | a top that holds the block as its late and early views alone, timed one corner a session against flat timing of the final database (`scripts/views_top.tcl`), with ideal input edges and again with the SDC's `BUFx2` on the inputs, and the two compared port by port for setup and hold (`scripts/views_top_compare.py`); they read the views as `make views` and `make views-900` left them |
| `make views-top-bad` | the comparison on four bad inputs: the FF session reads the SS views (must fail on the primitive inputs), the late view for early paths too (hold of the engine outputs), `write_timing_model`'s own view (setup of `scan_out`), and that view again at SS under the driver (setup of `l2_in_data`) |
| `make pin-order-bad`, `pin-order-cases` | the pin-order check on the written file of build/views with two bits swapped, and on a 14-pin case in tests/cases/pin_order, each bad input of which must fail |
| `make unit-picture`, `unit-picture-900` | a placement map of the final layout with each unit in its own colour, the SRAMs and the pin groups (`scripts/unit_map.tcl`, `scripts/unit_picture.py`) |
| `make -j2 drc-coverage` | sign-off's DRC on the final GDS at seeds 1 to 20, each with its own folder, and the share of the die and of the rows that their windows and sign-off's own cover (`scripts/drc_coverage.py`); `make drc-coverage-bad` gives it a failed report, on which it must stop |
| `make signoff`, `signoff-900` | the whole `signoff run` of that revision, then the project's own sign-off scripts: `check-final` and `scan-shift` (`-900` for the 900 MHz layout), `xcheck`, `sim-depths` and `formal`; every step runs and prints a verdict line, and any failure fails the target |
| `make release` | every step that a release is judged on, from one build folder: `signoff`, `signoff-900`, both sign-offs again with the release bars (`release-bars`), `views`, `views-900`, `views-top`, `views-top-900`, the views' bad inputs and `unit-picture`, each timed in the log and each run even when one before it fails |
| `make check-final`, `scan-shift` | own checks on the final layout (SLVT share, port-register window, utilization; scan shift through every chain) |
| `make report-placed` | worst paths after global placement |
| `make formal` | every proof and cover task: the stall loop at `WB_DEPTH` 2 and 6 (formal/stall.sby) and the register bridge (`make formal-bridge`, formal/hondo_reg_bridge.sby, abc pdr and z3) |
| `make sim-depths` | throughput simulation at each `WB_DEPTH` from 2 to 6 |
| `make xcheck` | four-state Icarus simulation of the control outputs after reset |
| `make verify-bad` | the same checks on broken copies, each of which must fail |

Builds go under `build/`.

## Documents

- doc/specification.rst: the design, its floorplan and clocking, with the
  main sizes and margins derived.
- doc/interface.rst: ports, formats, registers, handshakes and resets.
- doc/design_review.rst: the review findings and the tests that cover them.
- doc/integration.rst: what the top-level owner receives, and how to use it.
- runs/runs.rst: the table of runs, with a record of each.
