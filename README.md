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

![run 6, the 870 MHz revision's final layout](runs/r06_eco5.png)

## Status

Both revisions are **signed off**. The **870 MHz** revision: `make signoff`
on the layout of the variant `eco6` gives **SIGNOFF PASS hondo_pd** (29
groups pass, the record's figures within 2% of runs/signoff.csv) at commit
43bbaf4, and the project's own final checks and the scan shift pass. Run 6
(commit f955b09's layout) had given the same with `--record`, and with the
release bars (`--release`). The **900 MHz** revision: `make signoff-900` on
the layout of the variant `eco900` gives **SIGNOFF PASS hondo_pd_900** (30
groups pass, [frozen] among them) at commit fd16f59, with its final checks
and scan shift passing (run 8). Its setup uncertainty is the limits file's
34.5 ps, which is more than the 3% of the period (33.3 ps) that the
requirements give. The RTL is frozen at commit dc1afe4 (`WB_DEPTH` 6,
outline 183.6 x 122.6 um).

- **870 MHz** (signoff/hondo_pd.toml, variant `eco6`): setup +15.8 ps,
  hold +5.6 ps, no pin over the 320 ps slew limit at any corner, DRC clean
  in the windows that the deck ran, LVS, equivalence and the rest pass.
- **900 MHz** (signoff/hondo_pd_900.toml, variant `eco900`, two
  threshold-voltage swaps on the 870 MHz layout in one ECO round): setup
  +6.1 ps at 1,111 ps with 34.5 ps of uncertainty, hold +5.6 ps, and the
  same groups pass.

The layout is the placed and routed design of run 3 (commit 7b62f25's
flow) taken through seven ECO rounds (runs/r04_eco.rst, runs/r05_eco2.rst,
runs/r06_eco5.rst): round 1 repair and a full new route; round 2 a split of
the slow nets and a full new route; round 3 one threshold-voltage swap at
1,149 ps for setup; round 4 three swaps of slow nets' drivers; rounds 5 and
6 split the last slow nets and repair hold with a route of the changed nets
only (`flow/eco_slew.tcl`), every other net held as fixed wiring; the
900 MHz round two more swaps at 1,111 ps.

| target | limit | 870 MHz (`eco6`) | 900 MHz (`eco900`) | source |
|---|---|---|---|---|
| `clk_core` setup at SS, `func` | slack >= 0 | +15.8 ps at 1,149 ps | +6.1 ps at 1,111 ps | sign-off, runs 6 and 8 |
| hold, worst corner | slack >= 0 | +5.6 ps | +5.6 ps | sign-off, run 6 |
| port registers within the window | 5% of the period (built to 55 ps) | +37.3 ps (SS), +25.2 ps (FF) | the same tree: +37.3 ps, +25.2 ps | `check-final`, `check-final-900`, run 6 |
| clock-pin slew at TT | 60 ps | 39.1 ps | 39.1 ps | sign-off, run 6 |
| slew | 320 ps | no pin over at any corner (run 5: 1 pin, 335 ps at SS) | none over | sign-off, run 6 |
| detailed route | no violations | 0 (full route of round 2; 0 after the routes of rounds 5 and 6) | the same wires | runs 5 and 6 |
| global route overflow | none | 0 on every layer (33.1% used), round 2 | the same wires | run 5 |
| DRC | none | clean in sign-off's 50 windows; clean in 20 more draws of 50, which with them cover 98.8% of the rows' area | clean in 50 windows | sign-off, run 6; `drc-coverage`, run 7 |
| LVS, equivalence, structure, crossings, routing, placement, grid, macros, parasitics | pass | pass | pass | sign-off, run 6 |
| RTL match, gate simulation | pass | pass | pass | sign-off, run 6 |
| changed cells, 900 MHz rounds | 5% of instances | | 2 swaps in 1 round ([frozen] passes) | sign-off, run 6 |
| scan shift | every chain shifts | 16 chains, longest 767 flops, 14,007 bits | the same | `scan-shift`, `scan-shift-900`, run 6 |
| IR drop | 3% | 1.32% (9.23 mV) | 1.36% (9.50 mV) | sign-off, run 6 |
| power | reported | 72.0 mW, 53.2 mW of it in the SRAMs | 72.8 mW | sign-off, run 6 |
| throughput | 2000 primitives per kilocycle | 2000 (`+test=workload`); 2000 at `WB_DEPTH` 2 and 6 (`make sim-depths`) | | bench |
| latency, primitive in to record out | 11 cycles | 7 (`+test=throughput`) | | bench |
| coverage | 90% of lines and branches | 100% and 100% | | sign-off |
| mutants | 26 of 30, 14 of 20 | 30 of 30, 20 of 20; review draws at seeds 1 to 8: 28 to 30 of 30, 18 to 20 of 20 | | sign-off; review draws, runs 7 and 9 |
| cells | about 50,000 | 48,369 after synthesis; 44,002 logic cells by sign-off's count (run 4) | | sign-off |
| SLVT share | 28% of cells | 7.3% (4,324 of 59,502) | 7.3% (4,326) | `check-final`, run 6 |

Figures come from run 6 (runs/r06_eco5.rst): the 870 MHz and 900 MHz
sign-offs of commit f955b09's layouts, with the two stale slew rows taken
out of signoff/pending (the commit that adds runs/r06_eco5.rst), both recorded in
runs/signoff.csv, and the final checks and scan shifts on the same
layouts. Function figures come from the same sign-off runs.
Run 7 (runs/r07_rebuild.rst) repeated both sign-offs on the same layouts
at commit 43bbaf4, with the two new bench runs, and gave the same setup,
hold, power and IR figures; its final checks and scan shifts passed.
Run 8 (runs/r08_eco900.rst) ran the 900 MHz round again with 34.5 ps of
setup uncertainty. It chose the same two swaps, and its sign-off at commit
fd16f59 gave setup +6.1 ps, with every other figure as in run 6, and
SIGNOFF PASS, also with the release bars; `--record` renewed the figure.
Run 9 (runs/r09_new_machine.rst) rebuilt from committed files on a new
machine with an empty build folder. Every stage that it reached matched
runs 3 to 6 (synthesis to round 2), but it could not reach the final layouts in
the time it had, so no sign-off has run at the commits since fd16f59.
Those commits change the bench, the views and the views' targets, and no
stage's inputs. CI (`.ci/run` from a fresh clone with an empty HOME)
passed on d1b67b1 in 8.5 min and on 35c19e6 in 10.5 min (run 9).

Closed at both clocks: every sign-off group, and the project's own checks
(SLVT share, utilization, port-register window) and the scan shift.
`make signoff` from a fresh clone of 4a788af with an empty build folder
ran end to end in 6 h 34 min on eight threads (run 7, 09:10 to 15:44 UTC),
through three full detailed routes, to **SIGNOFF PASS hondo_pd** (29
groups) with the final checks and the scan shift passing. Every stage's
DEF from the base flow to round 6 was identical to the one that these
figures come from, and so were the sign-off's setup, hold, power and IR
figures. `make signoff-900` followed in the same clone at 16:07 UTC with
SIGNOFF OPEN on the uncertainty alone, before run 8 raised it. The
stall loop is proved free of overflow at `WB_DEPTH` 2 and 6 and in order
on two engine columns, and the register bridge is proved against resets
of either side.

Open:

- The limits file asks at least 34.5 ps of setup uncertainty at any
  period, where the requirements give 3% of the period (33.3 ps at
  1.111 ns). The 900 MHz revision is timed with 34.5 ps, so it meets both;
  the difference stands as a note in signoff/pending.
- `make check-final-bad`: every case fails as it must except the listed
  miss `cell_bloat` (3,000 buffers reach 64.4% utilization, under 70%), so
  the target ends in an error by design.
- The limits file plans 100,000 cells where the requirements give about
  50,000; sign-off's size group passes with that figure as a note.
- Three hold endpoints stay under the ECO's own 8 ps margin (worst +5.6 ps
  at sign-off); sign-off's limit is 0.
- Mutant draws other than sign-off's (seeds 1 to 8) leave nine survivors
  that no stimulus allowed at the ports shows, as far as the reasoning in
  doc/verification.rst goes. They are listed there and stay in the draws.
  The two bench runs added for five others passed gate simulation on
  both netlists in run 7's sign-offs. The setup-write check added to
  `+test=workload` for seed 7's survivor (commit 2732cdd) has run in the
  RTL bench, coverage and mutant draws only, not in gate simulation.
- DRC ran on windows that cover 98.8% of the rows' area of the 870 MHz
  layout (21 draws, run 7), not on the whole die, and on one draw of 50
  windows of the 900 MHz layout.
- The hand-off views (`make views`, `make views-900`) are written from the
  final layouts under build/, which is not committed. They leave out the
  SDC's input driving cells and, since commit 35c19e6, its output loads,
  which `write_timing_model` had counted into every clock-to-output
  table. `scripts/check_views.py` stops the views targets if any delay of
  the FF view is not shorter than the SS view's. `make views-top` times a
  top that holds only the views against flat timing. On the base flow's
  layout (run 9) every port agreed within 2 ps beside its wire, where the
  views with the loads had read the outputs up to 27.8 ps late at SS.
  The views of the two signed-off layouts have not been written or
  compared since, because run 9 did not reach them.
- A view has one clock-to-output table for each edge, filled with the
  late arrival, which a top also takes for hold. At `eng*_data` the early
  arrival comes up to 305.6 ps sooner at SS (219.8 ps at FF, base layout,
  run 9), so hold at the top through the views is optimistic by that much
  at those outputs, and a top must time them with the flat database or
  its own margin.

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
| `make eco5`, `eco6` | rounds 5 and 6 (`flow/eco_slew.tcl`): nets with a pin over 280 ps split behind buffers, hold repair, and a route of the changed nets only, with every other net held as fixed wiring; round 6 is the 870 MHz revision's final layout |
| `make eco-slew-bad` | the slew and hold round's three checks (missing or non-empty violation report, a net left without wires) on bad inputs (`flow/eco_slew_bad.tcl`), each of which must stop it |
| `make eco-vt-bad` | the swap round's two checks on bad inputs, each of which must stop it |
| `make eco900`, `signoff-900`, `views-900` | the first 900 MHz round on the 870 MHz revision's final layout: threshold-voltage swaps only (`flow/eco_vt.tcl`), with the SDC resolved at 1,111 ps and the setup uncertainty of constraints/hondo_pd_func_900.sdc (`flow/eco_sdc.tcl`), no new route; its sign-off with signoff/hondo_pd_900.toml, the final checks and the scan shift (`scan-shift-900`); its hand-off views under build/views_900 |
| `make views` | the hand-off set of the 870 MHz revision under build/views: GDS, LEF abstract, Liberty at SS and FF with late (`_max`) and early (`_min`) clock-to-output arrivals (one corner a session, without the SDC's driving cells, loads and derates), netlist, SPEF, an SDC for each mode that stands alone (`flow/views_sdc.tcl`), and the pin-order file written from the layout, checked against flow/hondo_pd.pins with the LEF (`scripts/check_pin_order.py`) |
| `make views-bad` | the views' driving-cell and load checks on bad inputs (the SDC's drivers kept, then its loads kept), each of which must stop it, and the SDC check on the functional SDC without its loads |
| `make views-top`, `views-top-900` | a top that holds the block as its late and early views alone, timed one corner a session against flat timing of the final database (`scripts/views_top.tcl`), and the two compared port by port for setup and hold (`scripts/views_top_compare.py`); they read the views as `make views` and `make views-900` left them |
| `make views-top-bad` | the comparison on two bad inputs: the FF session reads the SS views, which must fail on the primitive inputs, and it reads the late view for early paths too, which must fail on the hold of the engine outputs |
| `make pin-order-bad`, `pin-order-cases` | the pin-order check on the written file of build/views with two bits swapped, and on a 14-pin case in tests/cases/pin_order, each bad input of which must fail |
| `make unit-picture`, `unit-picture-900` | a placement map of the final layout with each unit in its own colour, the SRAMs and the pin groups (`scripts/unit_map.tcl`, `scripts/unit_picture.py`) |
| `make -j2 drc-coverage` | sign-off's DRC on the final GDS at seeds 1 to 20, each with its own folder, and the share of the die and of the rows that their windows and sign-off's own cover (`scripts/drc_coverage.py`); `make drc-coverage-bad` gives it a failed report, on which it must stop |
| `make signoff` | the whole `signoff run`, then `check-final` and `scan-shift`; either failure fails it |
| `make check-final`, `scan-shift` | own checks on the final layout (SLVT share, port-register window, utilization; scan shift through every chain) |
| `make report-placed` | worst paths after global placement |
| `make formal` | stall-loop proofs at `WB_DEPTH` 2 and 6 |
| `make sim-depths` | throughput simulation at `WB_DEPTH` 2 and 6 |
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
