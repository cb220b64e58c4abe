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
twelve `fakeregfile_128x64` SRAMs, built for 870 MHz with a 900 MHz timing
ECO to follow.

![run 4, the first ECO round, routed](runs/r04_eco.png)

## Status

The design is **not signed off**. The RTL is frozen at commit dc1afe4
(`WB_DEPTH` 6, outline 183.6 x 122.6 um). Run 4, the first scripted ECO
round on run 3's routed layout (`make eco`), reached a GDS, and
`make signoff SIGNOFF_ARGS=--record` ran end to end on it at commit
af24f63: SIGNOFF FAIL, with 24 groups passed and one miss left, slew
(32 pins over 320 ps at SS on seven long nets, worst 449 ps). The other
three failed groups (drc, slack, clocks) and record failed only on pending
rows that nothing failed under any more; those rows are gone. Setup
(+18.3 ps) and hold (+5.3 ps at FF) are met, DRC is clean in the 50
windows that the deck ran, and the project's own checks and the scan
shift passed. Round 2 (`make eco2`, `flow/eco_round.tcl`) splits the slow
nets and routes the block again; it was running when these figures were
written. The 900 MHz rounds have not run. Every known miss stands in
signoff/pending.

| target | limit | measured | source |
|---|---|---|---|
| `clk_core` setup at SS, `func` | 1,149 ps, slack >= 0 | +18.3 ps (`eng2_ready` to the throttle); run 3: -19.5 ps | run 4 sign-off |
| hold at SS / FF | slack >= 0 | +5.3 ps at FF (sign-off's worst of its corners); run 3: -12.3 ps at FF | run 4 sign-off |
| port registers within the window | 5% of the period, built to 55 ps | +43.4 ps (SS), +23.5 ps (FF) | run 4, `check-final` |
| clock-pin slew at TT | 60 ps | met (sign-off clocks); the moved sink has 22.9 ps at SS | run 4 |
| slew | 320 ps at SS | 32 pins over on 7 nets, worst 449 ps; 29 at TT, 30 at FF (run 3: 101, worst 416 ps) | run 4 sign-off |
| detailed route | no violations | 0 | run 4 |
| global route overflow | none | 0 on every layer | run 4 |
| DRC | none | clean in 50 of 247 windows (run 3: 174 `M6.W.2`, 18 `V7.M7.EN.1` at the via stacks) | run 4 sign-off |
| LVS, equivalence, structure, crossings, routing, placement, grid, macros | pass | pass | run 4 sign-off |
| RTL match, gate simulation, power, IR | pass | pass | run 4 sign-off |
| port buffers | a buffer at each port | met (scan ports buffered after stitching) | run 4 sign-off |
| scan shift | every chain shifts | 16 chains, longest 767 flops, 14,007 bits | run 4, `scan-shift` |
| IR drop | 3% | 1.28% (8.99 mV) | run 4 sign-off |
| power | reported | 72.0 mW, 53.2 mW of it in the SRAMs | run 4 sign-off |
| throughput | 2000 primitives per kilocycle | 2000 (`+test=workload`); 2000 at `WB_DEPTH` 2 and 6 (`make sim-depths`) | bench |
| latency, primitive in to record out | 11 cycles | 7 (`+test=throughput`) | bench |
| coverage | 90% of lines and branches | 100% and 100% | run 4 sign-off |
| mutants | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | run 4 sign-off |
| cells | about 50,000 | 48,369 after synthesis; 44,002 logic cells on the layout by sign-off's count | run 4 sign-off |
| outline | 3:2 at 52% | 183.6 x 122.6 um die; utilization 58.2% after repair | run 4 |
| SLVT share | 28% of cells | 7.3% | run 4, `check-final` |
| 900 MHz ECO | three rounds, 5% of instances | not run (`make eco900`, `make signoff-900` written) | |

Layout figures are from run 4 (runs/r04_eco.rst): the flow of commit
33f5133 for the ECO, judged by `make signoff` at commit af24f63, whose
figures are in runs/signoff.csv. Function figures (bench, coverage,
mutants) come from the same sign-off run. CI (`.ci/run` from a fresh clone
of 9a9c082 with an empty HOME) passed in 12 min.

Closed at 870 MHz on run 4: setup, hold, clock-pin slew, port-register
window, DRC in the windows that the deck ran, LVS, equivalence, RTL match,
gate simulation, power, IR, structure, crossings, the bench, coverage,
mutants and the scan shift. The stall loop is proved free of overflow at
`WB_DEPTH` 2 and 6 and in order on two engine columns, and the register
bridge is proved against resets of either side.

Open:

- Slew (run 4): 32 pins on seven nets, long nets whose extracted slew is
  about twice the estimate that the repair judged them by. Round 2
  (`make eco2`) puts a buffer halfway to the slow pins of every net with
  a pin over 280 ps; its route had not finished.
- `make check-final-bad` on run 4's layout: the SLVT, skew, 8,000-buffer
  utilization and `fixed_period` cases fail as they must, and a cut scan
  chain fails the shift simulation (422 of 14,007 bits wrong); the
  `cell_bloat` case (3,000 buffers) does not fail the utilization check
  (64.4% under 70%), a listed miss kept as the target's last case, so the
  target ends in an error. `make views` has run on run 2's layout only.
- The 900 MHz rounds have not run on the 870 MHz revision's final
  database. `make eco900` is round 1: threshold-voltage swaps on the
  routed layout, timed with the constraints resolved at 1,111 ps. A trial
  of it on run 4's layout (variant `eco900trial`, by hand) read +2.3 ps
  setup and +5.3 ps hold before and swapped two cells to SLVT, for
  +6.8 ps setup and +5.3 ps hold after a new extraction.
  `make eco-vt-bad` runs the same round with size-ups instead of swaps,
  and its check stops it as it must (`FLW-0056`, `place10902` from
  `BUFx3` to `BUFx4f`).
- The limits file plans 100,000 cells where the requirements give about
  50,000; sign-off's size group passes with that figure as a note.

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
| `make eco900`, `signoff-900`, `views-900` | the first 900 MHz round on round 2's layout: threshold-voltage swaps only (`flow/eco_vt.tcl`), with the SDC resolved at 1,111 ps (`flow/eco_sdc.tcl`), no new route; its sign-off with signoff/hondo_pd_900.toml and the final checks; its hand-off views under build/views_900 |
| `make views` | LEF abstract, Liberty at SS and FF, netlist, SDC, GDS and SPEF of the ECO's layout under build/views |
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
- runs/runs.rst: the table of runs, with a record of each.
