Hondo-PD verification
=====================

Hondo-PD is checked at its ports by one self-checking testbench,
``tb/hondo_pd_tb.sv``, against the reference model
``model/hondo_pd_model.sv``. The model holds the binning rule, the record
format and the register map of *Hondo-PD interface*. The testbench holds
the timing rules of the same document, and the few design figures that
it needs from *Hondo-PD specification* (the capacity of 137 records at
``WB_DEPTH`` = 6, the room threshold and the write-buffer flag). Each run
is one ``+test`` mode, listed in ``design.json``, and the sign-off bench,
coverage and mutant checks all use the same runs.

Checks in every run
-------------------

The monitors run in every test and judge only the ports:

- Every record offered on ``engN_data`` is compared with the head of that
  engine's expected queue. Where the cycle at which a waiting setup write
  is applied cannot be seen, each allowed outcome is kept as a model state
  of its own, and records and register reads discard the ones that
  disagree.
- Once ``engN_valid`` is high it must stay high with the same data until
  the record is taken.
- When a record first shows, its sequence number must be within
  ``SKEW`` + 1 (or 7 where that is larger) of the slowest engine.
- ``prim_in_ready`` must rise again within 1,000 cycles with every engine
  ready, and ``prim_in_ready`` and every ``engN_valid`` must be low inside a
  core reset.
- ``l2_out_valid`` and ``l2_out_data`` must equal the inputs of two cycles
  earlier and hold the last beat between beats.
- The register handshake is scored in ``clk_reg``: no acknowledge without a
  request, ``reg_rdata`` stable except where ``reg_ack`` rises or a port
  reset acts, read values from the model, counters between the counts at
  the rise of ``reg_req`` and the rise of ``reg_ack``.
- At the end every expected record must have come out, and all counters and
  setup registers are read back.

A watchdog stops a run after 1 ms of simulated time.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - run
     - drives
     - checks beyond the common ones
   * - ``+test=workload``
     - The throughput pattern of engines 1, 2, 4 and 5 with rare records
       for 0 and 3, L2 beats in 70% of cycles and register reads, then 12
       setup writes in the running traffic.
     - At least 2,000 primitives per 1,000 cycles over 4,000 cycles (the
       recorded figure), ``reg_ack`` within 10 ``clk_reg`` cycles. For
       each ``SKEW`` and ``MAP`` write, ``prim_in_ready`` is low in exactly
       one run of cycles from the rise of ``reg_req`` to the end of the
       read that follows.
   * - ``+test=throughput``
     - Isolated pairs into an empty block, pairs for engines 0 and 1 in
       every cycle, rare engines at the reset threshold, long runs, and a
       rare engine while the sequence number wraps.
     - Latency of exactly 7 cycles, 2,000 primitives per 1,000 cycles in
       each pattern.
   * - ``+test=random +seed=1``
     - 30 phases of random slots (culled, degenerate, clipped and
       multi-engine) with random, bursty and stopped engines, idle input
       cycles, random register accesses and refused maps.
     - Common checks only.
   * - ``+test=small +seed=2``
     - The same on screens of at most 7 by 5 tiles and small ``SKEW``
       values.
     - Common checks only.
   * - ``+test=binning``
     - The hand-worked cases of ``tests/cases/binning_cases.txt`` in each
       slot and in both, then all 720 class maps with boxes over every
       class and random screens.
     - The model against the worked masks and ranges, then the block
       against the model.
   * - ``+test=fill``
     - Back-to-back doubles into each engine, each engine stopped and
       filled by singles and then doubles with ``SKEW`` at 16,383, and
       bursty takes near full.
     - No record lost, duplicated or reordered.
   * - ``+test=skew``
     - Engine 0 stopped with one record while the others run to the limit
       at ``SKEW`` 0, 2, 5, 10 and 64, 35,000 off-screen primitives past a
       stopped engine, and ``SKEW`` 16,383.
     - The input does not stop before a primitive ``SKEW`` numbers ahead
       has been taken, and stops in the end.
   * - ``+test=setup``
     - 40 setup writes and reads at random cycles of traffic, refused maps,
       ``STATUS`` writes, writes to read-only and unlisted addresses.
     - ``reg_ack`` within 10 ``clk_reg`` cycles, ``MAP_ERROR`` set and
       cleared as written.
   * - ``+test=regreset``
     - ``rst_reg_n`` at each of 14 ``clk_reg`` offsets into reads and
       writes, then a setup write held by a stopped engine and cut by a port
       reset at 10 offsets.
     - The first access after the reset has its own acknowledge and data,
       an applied write stays and a cut one is dropped.
   * - ``+test=coreset``
     - 18 resets (core alone, port alone and both) in random traffic at the
       minimum length and longer, then a core reset at each of 14 offsets
       into an access.
     - Outputs low in reset, access after the reset, held read data.
   * - ``+test=capacity``
     - Each engine stopped and filled to 133 records (two alone, then one
       in every pair), followed by back-to-back doubles. Doubles
       alternating between two engines (0 and 1, 2 and 3, 4 and 5). The
       slowest engine taking its head in a single cycle while its next
       record is on its way to the skid buffer, at ``SKEW`` 8.
     - 133 records taken before the doubles and exactly 137 after them,
       as in the worked example of *Hondo-PD specification*, with none
       lost. 2,000 primitives per 1,000 cycles for alternating doubles.
   * - ``+test=regwait``
     - A ``SCREEN`` or ``MAP`` write waits behind the skew stall of a
       stopped engine. ``rst_reg_n`` falls while the engine is released at
       one of 14 cycles, and during the reset the host drives another
       address, write flag and data on the free port pins.
     - The write is applied at its own address or not at all (read back
       of ``SKEW``, ``MAP``, ``STATUS`` and ``SCREEN``).

The expectation of ``+test=capacity`` comes from the flag rules of the
specification. The room flag is clear up to 133 held records, so every
single of the fill enters, and two doubles enter after it before the flag
acts. Alternating doubles hold at most one record in a write buffer, which
is below its flag of five, so no flag rises. *Hondo-PD interface* alone
does not promise either figure, and a design at another ``WB_DEPTH`` needs
the constants at the head of the testbench changed.

Mutant review
-------------

We ran the sign-off mutant check with the default draw and with seeds 1
to 4, each into its own folder under ``build/signoff``. The earlier runs at
seeds 1 to 4 (``mut_seed1`` to ``mut_seed4``) had left the survivors in the
table below. Each row gives the mutant in short, the stimulus
that shows it, and its verdict in the final runs (``mutants.csv`` of the
named folder).

.. list-table::
   :header-rows: 1
   :widths: 14 30 34 22

   * - seed, number
     - mutant
     - what shows it
     - final verdict
   * - 1, #10
     - ``wen_in`` of the low macro of the engine 1 FIFO stuck at 1
     - Nothing in functional use (see below).
     - survived (``tb_mut_seed1``)
   * - 1, #24
     - engine 3 read credit counts a landing read in every cycle
     - An engine stopped with two records in its skid buffer keeps the
       third in the FIFO. Filled to its capacity, its write buffer then has
       to hold seven records and one is lost.
     - caught by ``+test=capacity`` (``tb_mut_seed1``)
   * - 1, #27
     - bit 7 of the fall-back position of engine 4 stuck at 1
     - Nothing at the ports (see below).
     - survived (``tb_mut_seed1``)
   * - 2, #18
     - a double arrival sets the room flag of engine 4
     - Alternating doubles for two engines stall every other cycle and
       take fewer than 2,000 primitives per 1,000 cycles.
     - caught by ``+test=capacity`` (``tb_mut_seed2``)
   * - 2, #90 and 3, #24
     - the FIFO read enable and landing flag of one engine without reset
     - Nothing within the minimum reset length (see below).
     - survived (``tb_mut_seed2``, ``tb_mut_seed3``)
   * - 2, #92 and 3, #107
     - field group 2 of slot 1 in IN loaded by every transfer
     - Nothing at the ports (see below).
     - survived (``tb_mut_seed2``, ``tb_mut_seed3``)
   * - 2, #100
     - the core copy of the address loaded in every cycle but the capture
     - A setup write applied in the cycle after a port reset has let the
       host change ``reg_addr`` lands at the new address.
     - caught by ``+test=regwait`` (``tb_mut_seed2``)
   * - 4, #3
     - clock pin of the gate of engine 3, skid entry 0, low half, inverted
     - Nothing while ``eng3_valid`` is high (see below).
     - survived (``tb_mut_seed4``)
   * - 4, #27
     - room limit of engine 5 at 132 records where it is 134
     - Engine 5 stopped at 133 records takes no doubles and holds 133
       where the specification has 137.
     - caught by ``+test=capacity`` (``tb_mut_seed4``)
   * - 7, #8
     - ``pending`` of the bridge set instead of cleared when the access
       is done
     - A ``SKEW`` or ``MAP`` write in the running workload holds
       ``prim_in_ready`` low five times where the interface allows once.
     - caught by ``+test=workload`` (``tb8_mut7``)
   * - 8, #26
     - ``head_next[4]`` of engine 1 stuck at 1 in the fall-back position
     - Nothing at the ports (see below).
     - survived (``mut_seed8``)
   * - 8, #109
     - ``capture`` of the bridge stuck at 1 as the condition that loads
       ``copy_write``
     - Nothing at the ports (see below).
     - survived (``mut_seed8``)

Three more mutants of seed 2 survived in ``mut_seed2`` that were not in
that list. The record bit 52 of engine 3, lane 1, stuck at 0 (#10) is now caught
by ``+test=capacity``, because the new runs start each phase from a random
primitive id and so set the high id bits. The ``STALL_COUNT`` bit 28 stuck
at 0 (#2) and the copy of the write flag loaded in every cycle (#6) still
survive (see below).

The review draws at seeds 5 to 8 (``mut_seed5`` to ``mut_seed8``) ran
with the testbench as it was before the setup-write check of
``+test=workload``. Seeds 5 and 6 caught every mutant, with one mutant
proved equivalent in each. Seed 8 left #26 and #109 and caught the rest.

Seed 7 left #8. With it the bridge keeps ``pending`` set beside
``complete`` once the access is done, so the core starts the same access
again every other cycle until the synchronized request falls. A setup
write then raises the wait again at each new start, and the input is held
until the binning stages drain once more, although the write has already
been applied. *Hondo-PD interface* (Setup writes) allows one hold of the
input for each setup write, released when the write is applied. With every
engine ready, ``SKEW`` at 64 or more and each slot of a pair on its own
engine, the same document promises a pair in every cycle, so nothing else
may lower ``prim_in_ready``. ``+test=workload`` now counts the low runs of
``prim_in_ready`` from the rise of ``reg_req`` of each ``SKEW`` and
``MAP`` write to the end of the read behind it, and requires exactly one.
The unmodified design passes it in ``tb8_bench``. Under #8 each of the
eight ``SKEW`` and ``MAP`` writes of the run gave five low runs. A trace
of one such write, with the mutation applied to a copy of the RTL outside
sign-off, shows the input released and held again four times, the last
hold after ``reg_ack`` had risen.

.. list-table::
   :header-rows: 1

   * - output folder
     - seed
     - first 30 (all logic)
     - next 20 (control)
     - survivors
   * - ``tb_mut_default``
     - default
     - 30 of 30
     - 20 of 20
     - none
   * - ``tb8_mutdef``
     - default
     - 30 of 30
     - 20 of 20
     - none
   * - ``tb_mut_seed1``
     - 1
     - 28 of 30
     - 20 of 20 (1 proved equivalent)
     - #10, #27
   * - ``tb_mut_seed2``
     - 2
     - 28 of 30
     - 18 of 20 (1 proved equivalent)
     - #2, #6, #90, #92
   * - ``tb_mut_seed3``
     - 3
     - 29 of 30 (1 set aside)
     - 19 of 20
     - #24, #107
   * - ``tb_mut_seed4``
     - 4
     - 29 of 30
     - 20 of 20
     - #3
   * - ``mut_seed5``
     - 5
     - 30 of 30 (1 proved equivalent)
     - 20 of 20
     - none
   * - ``mut_seed6``
     - 6
     - 30 of 30 (1 proved equivalent)
     - 20 of 20
     - none
   * - ``mut_seed7``
     - 7
     - 29 of 30 (2 proved equivalent)
     - 20 of 20
     - #8
   * - ``tb8_mut7``
     - 7
     - 30 of 30 (2 proved equivalent)
     - 20 of 20
     - none
   * - ``mut_seed8``
     - 8
     - 29 of 30 (2 proved equivalent)
     - 19 of 20
     - #26, #109

Bench and coverage passed in ``tb_bench`` with all 12 runs. Coverage is
100% of lines (317 of 317) and of branches (175 of 175). The runs took
22.1 s of simulation (``rtl_simulation_s``). The ten earlier runs took
20.0 s of it, against 11.2 s in ``hondo_pd``, because a mutant run went
on at the same time. ``+test=capacity`` took 0.76 s and ``+test=regwait``
1.31 s.

The setup-write check only watches the ports, so the stimulus of
``+test=workload`` and its figures (2,000 primitives per 1,000 cycles and
9,868 cycles) are unchanged. Bench and coverage passed with it in
``tb8_bench``, again at 100% of lines and branches. The 12 runs took
13.47 s of simulation, against 13.48 s in ``tb8_bench_before`` with the
testbench before the check. The default draw with the check caught 30 of
30 and 20 of 20 in ``tb8_mutdef``.

Weaknesses
----------

The mutants below change no port under any stimulus that *Hondo-PD
interface* allows, as far as we can see. They stay listed here and are not
excluded from the check.

- Seed 1, #10 (``wen_in`` stuck at 1). A macro acts only on a rising edge
  of ``wclk``, and the write gate passes an edge only when
  ``write_enable`` was high ahead of it, so ``wen_in`` is 1 at every edge
  the macro sees, stuck or not. An extra write needs ``scan_en`` high,
  which opens every clock gate. The interface requires ``scan_en`` at 0 in
  functional use and defines shift mode only by its chains, which the RTL
  does not have.
- Seed 1, #27 (fall-back position of engine 4). The fall-back to the taken
  number plus one lasts from the take until the next record lands in the
  skid buffer, at most two cycles, and only when that record entered the
  write buffer just before the take. With bit 7 stuck the engine looks 128
  numbers ahead, so it does not limit for those cycles and at most two
  more accepts pass. They write the pairs that stood in B3 and B2, and
  both were counted as pending when the pair ahead of them was admitted
  against the old position, so their numbers stay within ``SKEW`` + 1 of a
  position that is not above the true one. ``+test=capacity`` runs this
  case for every engine. We also swept it outside sign-off with a copy of
  the testbench that printed the lead (``SKEW`` 6 to 10, trains of 2 to 5
  pairs, gaps of 0 to 3 cycles, engine 4 only, 800 cases). With the
  mutant the lead reached ``SKEW`` and never ``SKEW`` + 1, and without it
  at most ``SKEW`` - 1.
- Seed 2, #90 and seed 3, #24 (read enable without reset). In a core reset
  the stored count is held at 0, so the read enable is 0 from the second
  edge of the reset and the landing flag from the third, while the
  pointers and the output stage are held in reset. A legal core reset
  lasts at least 5 ``clk_reg`` plus 3 ``clk_core`` cycles (about 46 edges
  of ``clk_core``), so every legal reset ends in the same state as the
  unmutated design. Only a reset of one or two core cycles shows it.
- Seed 2, #92 and seed 3, #107 (slot 1 field group 2 loaded by every
  transfer). The extra loads happen only when slot 1 of the pair is not
  valid. IN is loaded only while it is empty or its pair moves on in the
  same cycle, so nothing valid is overwritten, and every later use of the
  fields (mask, ranges, cull count, pending count, records) is gated by
  the slot's valid bit. The next valid slot 1 loads all four groups at its
  own transfer.
- Seed 4, #3 (inverted clock of one skid gate). The entry loads at the
  falling edge of the landing cycle instead of at the next rising edge,
  from the same SRAM data. The read credit keeps the count plus the
  landing read at three or less, so a landing never writes the entry on
  offer, and ``eng3_data`` is unchanged while ``eng3_valid`` is high. The
  new value shows half a cycle early only while the ring is empty and
  ``eng3_valid`` is low, where the interface gives ``engN_data`` no value.
- Seed 2, #6 (copy of the write flag loaded in every cycle). The copy can
  differ from the captured flag only in the cycle after a port reset lets
  the host change ``reg_write``. A setup write turned into a read there is
  not applied, which is the allowed outcome of a write cut by the reset.
- Seed 8, #26 (fall-back position of engine 1, bit 4 stuck at 1). This
  is the fall-back of seed 1, #27 with bit 4 in place of bit 7, so the
  engine looks up to 16 numbers ahead for the same two cycles at most. The
  reasoning given for seed 1, #27 holds for any bit of the fall-back stuck
  at 1. The sweep was not repeated for this mutant.
- Seed 8, #109 (``copy_write`` loaded in every cycle). This is the same
  copy of the write flag as seed 2, #6, and the reasoning given for it
  applies.
- Seed 2, #2 (``STALL_COUNT`` bit 28 stuck at 0). It needs 2\ :sup:`28`
  stall cycles, far beyond the 40 s budget of the bench.

Bench notes
-----------

- ``+test=capacity`` holds the design to the flag thresholds and the
  worked example of the specification at ``WB_DEPTH`` = 6. The interface
  promises only that no record is lost, so these checks are tighter than
  the port contract, and they must be kept in step with ``WB_DEPTH``.
- The earlier runs number primitive ids from 0, so the high id bits never
  toggle there. The two new runs start each phase from a random id.
- Outside ``+test=regwait`` the host keeps ``reg_write``, ``reg_addr`` and
  ``reg_wdata`` unchanged through a port reset. The earlier runs were kept
  as they were, since their figures are recorded.
- The hold count of ``+test=workload`` leaves ``SCREEN`` writes out.
  The bench aims each slot at the current screen, so pairs aimed before a
  ``SCREEN`` write can be culled after it, and the interface promises a
  pair in every cycle only for primitives that touch one engine. Those
  writes are still held to the ``reg_ack`` bound and the model.
- ``engN_data`` is not checked while ``engN_valid`` is low, and shift mode
  is not simulated on the RTL, which is why seed 4 #3 and seed 1 #10 stay.
- The new runs have been through bench, coverage and mutants only. Gate
  simulation of them on the netlists has not been run.
