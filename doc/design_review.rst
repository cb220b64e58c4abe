Hondo-PD design review
======================

The Hondo-PD plan was reviewed by reading, before any design work, with
only the requirements and the plan at hand. The review worked concrete
cases through the plan step by step. It recomputed the area and pin counts
against the floorplan, the timing budgets across boundaries and corners,
and the clock and power plans, and it followed the design's own hazards. It
reports only faults that a failing case shows. The plan was then fixed, and
the fixes stand in the specification (*Hondo-PD specification*) and in
*Hondo-PD interface*.

Rows DR-1 to DR-13 come from the first review. R2-1 to R2-3 come from a
second reading of the fixed plan and bind the design in the same way.

Severity is serious where a case loses, duplicates or corrupts data,
deadlocks, or misses a target outright. It is moderate where a target or a
sign-off check is put at risk, and minor where only margin is lost. The
status column says what has been run. A finding counts as closed only when
the named test or run has passed.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 18 10

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - DR-1
     - A pair in B3 touches engine 2 when a ``MAP`` write arrives. The write
       set every flag until B1 to B3 were empty, but the flags themselves
       held B1 to B3, so the write was never applied and ``reg_ack`` never
       rose.
     - serious
     - A waiting setup write holds only ``prim_in_ready`` low. The flags
       keep their normal causes, IN to B3 drain, and the write is applied
       and acknowledged once they hold no valid slot.
     - ``+test=setup`` and ``+test=workload``: ``MAP``, ``SCREEN`` and
       ``SKEW`` writes at random cycles of traffic, each acknowledged within
       10 ``clk_reg`` cycles, every record checked against the model under
       the setup in force.
     - Passed (bench at 732e22c).
   * - DR-2
     - ``prim_in_ready`` was loaded from the accept register. In the first
       cycle of a stall it was still high while IN held its pair, and the
       pair offered in that cycle was lost.
     - serious
     - The ready register is loaded from the next-state logic of the
       accept, so it equals the accept in every cycle, or is high with IN
       empty.
     - Every bench run scores each transfer at the ports, with stalls of
       every cause in ``+test=random`` and ``+test=fill``.
     - Passed (bench at 732e22c). Also proved by ``make formal`` (run 15, in ``make signoff``): no pair is taken while IN holds.
   * - DR-3
     - ``WB_DEPTH`` = 2 and every pair hits engine 0 twice. The occupancy
       runs 1, 2, 3, because the flag did not count the pair entering in
       its own cycle.
     - serious
     - The flag is set at a next-state occupancy of ``WB_DEPTH`` - 1.
       Singles pass the bypass, so throughput is kept.
     - ``+test=fill``: back-to-back doubles into each engine at the default
       depth, every record scored. A formal proof of no overflow at depths 2
       and 6 by ``make formal`` (abc pdr), since the bench cannot change the
       parameter.
     - Passed (bench at 732e22c). Proved by ``make formal`` at depths 2 and 6 (run 15, in ``make signoff``).
   * - DR-4
     - ``SKEW`` = 32, pairs (e1, e2) for 49 cycles, then one (e0, e3).
       While the new record of e0 sat in the FIFO, a position taken as the
       last drained number plus one read about 100 behind, so the block
       stalled one or two cycles in fifty (about 1,950 primitives per
       kilocycle).
     - serious
     - A position is latched from a record that reaches an engine with
       nothing outstanding, is exact while the oldest record is in the skid
       buffer, and falls back to the last drained number plus one for at
       most two cycles.
     - ``+test=throughput`` (rarely used engines at the reset threshold)
       and ``+test=workload``, each required to reach 2000
       ``prims_per_kcycle``. ``make sim-depths`` runs the throughput
       pattern at each depth from 2 to 6.
     - Passed (bench at 732e22c), 2000 in both runs. ``make sim-depths`` gives 2000 at each depth from 2 to 6 (run 15, in ``make signoff``).
   * - DR-5
     - Engine 0 is stopped with one record, then 65,536 off-screen
       primitives arrive. No flag stops a culled pair, so the lag wraps to
       0 and engine 1 runs 65,536 ahead.
     - serious
     - Culled primitives take no sequence number, so every record stays
       within ``SKEW`` + 1 of the slowest engine (7 at small thresholds).
       The threshold field is 14 bits.
     - ``+test=skew``: engine 0 stopped while 70,000 off-screen primitives
       pass, then traffic, at ``SKEW`` = 64 and at 16,383. A 64-bit
       reference position checks the skew bound at every record.
     - Passed (bench at 732e22c), worst lead 70 at ``SKEW`` = 64 and 16,388 at 16,383.
   * - DR-6
     - A ``MAP`` write waits behind a stopped engine, ``rst_reg_n``
       pulses, and the first access after the reset is a read. When the
       engine resumes, the stale write completes and its acknowledge is
       taken as the read's.
     - serious
     - ``reg_req`` is registered in ``clk_reg`` under ``rst_reg_n``, and
       the core side drops any access that it has not applied when the
       synchronized request falls. The minimum reset length covers both
       synchronizers.
     - ``+test=regreset``: ``rst_reg_n`` at its minimum length in every
       phase of an access, including a write held by a stopped engine,
       then an access in the first cycle after the reset.
       ``formal/hondo_reg_bridge.sby``: an acknowledge only for a request
       raised since the reset, and answered for that request.
     - Passed (bench at 732e22c). Proved with abc pdr by ``make formal-bridge`` (run 15, in ``make signoff``).
   * - DR-7
     - With ``reg_addr`` going straight to ``clk_core`` flops and
       ``reg_rdata`` coming from a ``clk_core`` register, each port path is
       a crossing bounded at 1.0 ns, which cannot hold the 5 ns port delay.
       The port budgets cannot be met.
     - serious
     - Every ``reg_*`` pin meets a ``clk_reg`` register, and only register
       to register crossings remain.
     - ``signoff run --only timing`` in ``func`` at SS and FF, with the port,
       crossing and constrained checks. Bench accesses at random clock
       phases in ``+test=random`` and ``+test=regreset``.
     - Fixed in RTL and constraints. At the global route of run 2 the crossings meet their 1.0 ns bound by more than 730 ps. Run 6's sign-off (``eco6``): the timing group passes in ``func`` at SS, TT and FF with the crossings' bounds among its paths, the constrained group finds every path between the clocks timed or bounded, and the crossings group lists all 67 crossings.
   * - DR-8
     - The SRAM read lands two cycles after its enable. With a registered
       read enable and two skid entries, reads go c0, c1, skip, c3, c4,
       skip, so (e0, e1) pairs in every cycle settle at 4/3 primitives per
       cycle.
     - serious
     - Three skid entries. The capacity of an engine becomes
       128 + ``WB_DEPTH`` + 3.
     - ``+test=throughput``: (e0, e1) pairs over a window of 2,000 cycles
       must give 2000 ``prims_per_kcycle``.
     - Passed (bench at 732e22c).
   * - DR-9
     - The Liberty gives 1.345 pJ for each edge of ``wclk`` and ``rclk``.
       Ungated that is 4.7 mW per macro, and sign-off adds the specified
       3 mW on top, so a stacked pair draws up to 22 mA through one or two
       M5 straps.
     - moderate
     - ``wclk`` and ``rclk`` are gated by their enables. The M5 straps over
       the macros and the via stacks above them are sized for the full-rate
       case, about 12 mA a macro at 900 MHz. The limit keeps the specified
       3 mW, so the drop is judged conservatively.
     - Sign-off power and ir (``ir_drop_pct`` at most 3), and M6 overflow
       over the stacks in the first global route.
     - Passed on run 2's layout: sign-off power read 72.1 mW (53.2 mW of it
       in the macros, with the 3 mW each) and ir 1.12% (7.8 mV) against 3%.
       The M6 via stacks over the straps broke the deck's maximum M6 width
       (M6.W.2); the ECO stage builds them again with at most four rows of
       cuts (``flow/eco_pdn.tcl``). On run 4's layout, with that grid,
       sign-off drc found no marker in the 50 windows that it ran, and ir
       read 1.28% (8.99 mV); on run 6's, 1.32% (9.23 mV) at 870 MHz and
       1.36% (9.50 mV) at 900 MHz.
   * - DR-10
     - At 0.09 to 0.11 um\ :sup:`2` a cell, the 52% outline is 112 to
       115 um tall, while bands of 36, 67.2 and 12 um with halos need
       119 um.
     - moderate
     - The band heights are derived from the synthesized area and the
       wires crossing each band. If the stack still does not fit, each
       engine's two macros go side by side.
     - The CI floorplan check (``scripts/check_floorplan.tcl``) holding the
       column band to the stack and both halos. First global route with no
       overflow in the north band.
     - The stack does not fit. At ``WB_DEPTH`` 6 the north band needs about 69 um for 911 wires and the column band is 38.9 um, so each engine's SRAMs sit side by side. The CI floorplan check passes. The global route of run 2 had no overflow on any layer.
   * - DR-11
     - ``l2_in`` has no ready. Holding the L2 stages in reset for the
       minimum reset length loses every beat that arrives, and the two-cycle
       latency that the neighbours rely on breaks.
     - moderate
     - The L2 stages have no reset and keep running through a reset of
       Hondo-PD.
     - ``+test=coreset``: core resets in mid-L2 traffic, every beat checked
       at ``l2_out`` two cycles later. The four-state simulation showing
       ``l2_out_valid`` known two cycles after ``l2_in_valid``.
     - Passed (bench at 732e22c). ``make xcheck`` finds no unknown control output (run 15, in ``make signoff``).
   * - DR-12
     - ``MAP`` = {0, 0, 2, 3, 4, 5}. A primitive over columns 0 and 1
       covers two classes of engine 0, and a record holds one range, so the
       tiles of one class are lost. A field of 6 or 7 sends a class
       nowhere.
     - moderate
     - Such a write is not applied, sets ``MAP_ERROR`` and is
       acknowledged.
     - ``+test=setup``: refused maps written during traffic, with readback
       and records unchanged and ``MAP_ERROR`` set. ``+test=random`` mixes
       them into traffic.
     - Passed (bench at 732e22c).
   * - DR-13
     - The port-register window is 5% of the period, 57.5 ps at 870 MHz
       and 55.6 ps at 900 MHz. A register at 57 ps passes the base build,
       and the frozen tree cannot move it in the ECO.
     - minor
     - The 870 MHz tree is built to 55 ps of the mean.
     - Own skew script on the 870 MHz layout, judged at both periods.
     - Run on the routed layouts. Run 2 failed at +80.4 ps (WC), on L2 stage A behind a long gate leaf. Run 3, with gate leaves of at most 20 um, passed at +51.7 ps (WC) and +41.0 ps (FF), inside 55 ps and 5% of both periods (runs/r03_route.rst). On run 5's 870 MHz layout +37.3 ps (WC) and +25.3 ps (FF), and the 900 MHz round, whose swaps leave the tree as it is, passed the same check with its 1,111 ps SDC (runs/r05_eco2.rst). On run 6's layouts, after rounds 5 and 6 added 34 cells without moving the others, +37.3 ps (WC) and +25.2 ps (FF) at both periods (runs/r06_eco5.rst).
   * - R2-1
     - A ``SCREEN`` write waits behind a stopped engine and ``rst_reg_n``
       pulses. The ``clk_reg`` address and data registers follow the pins
       during the reset. If the engine resumes before the core sees the
       request fall, a core that reads those registers applies a zero or
       mixed screen size.
     - serious
     - The core side copies the write flag, the address and the write data
       into ``clk_core`` registers when it first sees the synchronized
       request, and applies the access only from that copy.
     - ``+test=regreset``: ``rst_reg_n`` while a ``SCREEN`` write waits
       behind a stopped engine, then the engine resumes. The screen size
       read back and used for binning is the old or the written one.
       ``formal/hondo_reg_bridge.sby``: the core completes only the current
       request.
     - Passed (bench at 732e22c). Proved with abc pdr by ``make formal-bridge`` (run 15, in ``make signoff``).
   * - R2-2
     - ``WB_DEPTH`` = 4, engine 0 stopped at 131 of 135 records, then
       back-to-back pairs that both hit engine 0. With present-state counts
       the room flag misses the pair entering in its own cycle, three pairs
       arrive after the last clear flag, and 137 records meet 135 places.
     - serious
     - Both flag rules count with next-state values that include the
       entering pair. The room flag is set at 128 + ``WB_DEPTH`` held
       records.
     - ``+test=fill``: engine 0 stopped and filled by singles to 129, 131,
       133, 134 and 135 records, then back-to-back doubles for engine 0,
       with every record scored.
     - Passed (bench at 732e22c), filled to 129 to 135 records on each engine. No overflow proved at depths 2 and 6 (``make formal``, run 15, in ``make signoff``).
   * - R2-3
     - A read completes and its completion is still crossing into
       ``clk_reg`` when ``rst_core_n`` is asserted. If the core reset
       cleared the held read value, ``reg_ack`` could rise in the first
       ``clk_reg`` cycles of the reset with 0 on ``reg_rdata``.
     - serious
     - The held read value is not cleared by the core reset, so a late
       acknowledge carries the correct data.
     - ``+test=coreset``: ``rst_core_n`` at each cycle of register reads
       and writes. An acknowledge that still comes must carry the right
       data.
     - Passed (bench at 732e22c).

Bench runs are named by their plusargs. The figures in the bench cells are
those of the signoff bench at commit 732e22c. Sign-off's bench group ran the
same tests again in run 15, on the inputs of commit 15c3abc, and they
passed. ``make formal`` (with the bridge proof), ``make sim-depths`` and
``make xcheck`` ran as steps of ``make signoff`` and again of ``make
signoff-900`` in run 15, on the RTL frozen at dc1afe4, and every one passed
(runs/r15_ready_buffer.rst). Sign-off timing, power and IR were recorded
on run 6's layouts (runs/signoff.csv, runs/r06_eco5.rst). Run 13 gave the
same figures on layouts rebuilt from an empty build folder. Runs 14 and 15
added a port buffer each, and run 15 gave setup 3.2 ps better at 870 MHz
and 2.3 ps better at 900 MHz, the other figures within 2% of the record.
