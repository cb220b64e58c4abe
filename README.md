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

![layout after the clock tree, run 2](runs/r02_route.png)

## Status

The design is **not signed off**. The RTL is frozen at commit dc1afe4
(`WB_DEPTH` 6, outline 183.6 x 122.6 um). The bench, coverage, mutants and
the stall-loop proofs pass. The layout has been taken through the clock
tree, a global route with no overflow and a detailed route with no
violations, and the flow's final report read it with extracted parasitics.
A sign-off run of the timing and layout groups on that layout gave
SIGNOFF FAIL on slack, clocks and electrical; each miss stands in
signoff/pending with its figure. Function and logic groups, power, IR, DRC
and LVS have not run on it.

| target | limit | measured | source |
|---|---|---|---|
| `clk_core` setup at SS, `func` | 1,149 ps, slack >= 0 | -8.1 ps routed and extracted (`eng5_data[72]`, one endpoint); -31.3 ps at global route | run 2 |
| hold at SS / FF | slack >= 0 | -16.1 / -40.5 ps routed (shift paths through L2 stage A) | run 2 |
| detailed route | no violations | 0 after five passes | run 2 |
| global route overflow | none | 0 on every layer | run 2 |
| port registers within the window | 5% of the period, built to 55 ps | 80.4 ps (SS), 63.8 ps (FF) on the routed layout: missed, L2 stage A gated nets have no leaf buffer | run 2 |
| throughput | 2000 primitives per kilocycle | 2000 (`+test=workload`); 2000 at `WB_DEPTH` 2 and 6 (`make sim-depths`) | bench |
| latency, primitive in to record out | 11 cycles | 7 (`+test=throughput`) | bench |
| coverage | 90% of lines and branches | 100% and 100% | signoff coverage |
| mutants | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | signoff mutants |
| cells | about 50,000 | 48,369 at `WB_DEPTH` 6 after synthesis | run 2 |
| outline | 3:2 at 52% | 183.6 x 122.6 um die, 51.9% | run 2 |
| SLVT share | 28% of cells | 13.5% after synthesis; not measured on a final netlist | run 2 |
| IR drop, DRC, LVS, power, equivalence | limits file | not run | |
| 900 MHz ECO | three rounds, 5% of instances | not started | |

Function figures come from `signoff run --only lock,design,bench,coverage,mutants`
at commit 91d5902; layout figures from runs/r02_route.rst (flow of commit
3fd8431 on the RTL of dc1afe4).

Closed: the bench (ten runs), coverage and mutants; the stall loop is
proved free of overflow at `WB_DEPTH` 2 and 6 and in order on two engine
columns; the register bridge is proved against resets of either side; the
CI flow reaches global placement with its floorplan, scan and constraint
checks, and each check fails on its bad input in tests/cases.

Open:

- Detailed route, fill, GDS and the full `signoff run` in both modes, with
  every miss listed in signoff/pending.
- The port-register window and the hold misses, both caused by the late
  clock of the L2 stage A flops (gated nets of 64 flops with no leaf buffer
  over the SRAM band), and the 8.1 ps setup miss on one engine output bit.
  The tree fix is untested; a scripted repair on the routed database follows
  it.
- The project's back-end scripts (`scripts/check_final.tcl` for SLVT share,
  port-register window at 1.149 and 1.111 ns and utilization, and the scan
  shift simulation `tests/scan_shift_tb.sv`) are written but have not run
  on a final layout.
- The hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) and the
  900 MHz ECO.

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
