# Hondo-PD

Hondo-PD is the screen-tile primitive distributor of a six-engine GPU. It
takes two screen-space primitives per cycle on a 512-bit valid/ready link,
bins each one into 32x32-pixel tiles, and writes a 128-bit tile-clipped
record into the FIFO of every shader engine whose tiles it touches. Each
engine owns one class of a fixed 3x2 checkerboard of tiles, so records
reach an engine in primitive order without reorder storage. A skew
throttle keeps the engines within a programmed distance of each other, and
a 512-bit L2 return bus passes through the block with a fixed latency of
two cycles. The block is one flat level in ASAP7, about 51,000 cells and
twelve `fakeregfile_128x64` SRAMs, built for 870 MHz with a 900 MHz timing
ECO to follow.

![placed layout](runs/01_trial_placement.png)

## Status

The design is **not signed off**. The RTL, the testbench, the stall-loop
proofs and the flow through placement are in place; the clock tree,
routing, GDS and the full sign-off run are the current work.

| target | limit | measured | run |
|---|---|---|---|
| `clk_core` setup at SS, `func` | 1,149 ps, slack >= 0 | -9.3 ps after detailed placement, ideal clocks (`WB_DEPTH` 4) | runs/01 |
| throughput | 2000 primitives per kilocycle | 2000 (`+test=workload`), 2000 at `WB_DEPTH` 2 and 6 (`make sim-depths`) | bench |
| latency, primitive in to record out | 11 cycles | 7 (`+test=throughput`) | bench |
| cells | about 50,000 | 51,211 at `WB_DEPTH` 6 | synthesis |
| outline | 3:2 at 52% | 184.6 x 123.1 um die | synthesis |
| SLVT share | 28% of cells | 13.0% after synthesis | synthesis |
| hold at FF, IR drop, DRC, LVS, power | limits file | not run yet | |
| 900 MHz ECO | three rounds, 5% of instances | not started | |

Figures come from commit 732e22c and the runs named in runs/runs.rst.

Closed: the bench passes (ten runs), coverage passes, mutants pass the bars
(28 of 30, 18 of 20; survivors listed in tb/pending), the stall loop is
proved free of overflow at `WB_DEPTH` 2 and 6, the register bridge is
proved against resets of either side, and the CI flow reaches global
placement with its floorplan, scan and constraint checks.

Open: clock tree, routing, GDS, the full sign-off run in both modes, the
project's back-end scripts (SLVT share, port-register window, scan shift
simulation) on a final layout, the hand-off views and the 900 MHz ECO.

## Tools

The project needs the machine's `signoff` command (sign-off is its verdict
alone), OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`,
Yosys, OpenROAD, Verilator, Icarus Verilog, SymbiYosys with Z3, KLayout's
Python module (`$PYTHON_EXE`) and `jq`.

## Use

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run signoff/hondo_pd.toml --only lock,design,bench`, the
flow through global placement with its checks, `signoff run --early` on
the placed database, and the bad-input cases that each check must fail on.

Other targets:

| target | what it does |
|---|---|
| `make synth`, `floorplan`, `gplace`, `place` | flow stages, each rebuilt only when the content of its inputs changes |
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
