Run 5: ECO rounds 2 and 3 at 870 MHz, and the first 900 MHz round
=====================================================================

Run 4's layout (the first ECO round) met timing and DRC, and left 32 slow pins on seven long
nets (runs/r04_eco.rst). This run is three more rounds on it, each with its own flow variant and
database:

- round 2, ``make eco2`` (``flow/eco_round.tcl``, commit 9a9c082): every load pin over 280 ps of
  extracted slew split behind a buffer, repair, and a full route of the block;
- round 3, ``make eco3`` (``flow/eco_vt.tcl`` and ``flow/eco_vt_apply.tcl``): threshold-voltage
  swaps at 1,149 ps, with no change to placement or wires;
- the first 900 MHz round, ``make eco900``: the same swap round at 1,111 ps on round 3's layout,
  with the constraints resolved at that period by ``flow/eco_sdc.tcl``.

.. image:: r05_eco2.png

The picture is round 3's final database (``6_final.def`` of the variant ``eco3``), drawn by
``scripts/layout_png.py`` at 600 pixels; round 3 has the wires of round 2.

Round 2: split and full route
-----------------------------

From 2026-12-25 02:02 to 03:57 UTC on eight threads. The split took the 30 nets that its trial
on run 4's layout had listed (runs/r04_eco.rst); hold repair added 73 cells::

    ECO split net9552: 1 of 1 loads, worst 448.7 ps, buffer at (95.3, 13.4) um
    ECO split nets: 30
    [INFO RSZ-0032] Inserted 34 hold buffers.
    ECO cells: 103 added, 0 resized, 0 removed
    max displacement           15.8 u
    ECO nets: 59988 wires removed

The global route had no overflow (33.11% of the derated resources, 673,338 um), and the
detailed route ended with no violations after four iterations in 100 minutes (peak 24.0 GB)::

    Total          2984025        987994           33.11%             0 /  0 /  0
    [INFO DRT-0199]   Number of violations = 24339.
    [INFO DRT-0199]   Number of violations = 4124.
    [INFO DRT-0199]   Number of violations = 2930.
    [INFO DRT-0199]   Number of violations = 122.
    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 565533 um.

Timed on its own extraction, the slow pins fell from 34 to 3, but the new route cost setup::

    ECO after
    tns max -119.44
    worst slack max -13.59
    worst slack min 3.97
    max slew violation count 3
    l2_pipe.data_group[1].stage_b_data[9]$_DFF_P_/D  320.00  351.36  -31.36 (VIOLATED)
    l2_pipe.data_group[5].stage_b_data[2]$_DFF_P_/D  320.00  328.35   -8.35 (VIOLATED)
    input_stage.slot_store[1].field_group[2].stored[40]$_DFF_P_/SI  320.00  327.03   -7.03 (VIOLATED)

The three pins are on long nets that were under the 280 ps split threshold on run 4's wires and
went over on the new ones. The setup miss was 38 endpoints, all ``eng1_data`` outputs behind
``column[1].slice.output_stage.read_select[0]``.

Round 3: threshold-voltage swaps at 1,149 ps
--------------------------------------------

A full route moves every wire, so this round changes only cells that keep their footprint. The
repair, limited to ``-sequence vt_swap``, chose one swap::

    [INFO RSZ-0094] Found 38 endpoints with setup violations.
           0* |  ... |  -13.586 |   -93705.5 |     -119.4 |     38 | eng1_data[123]
          39* |  ... |   14.071 |   -93691.9 |        0.0 |     38 | eng1_data[123]
    {column\[1\].slice.output_stage.read_select\[0\]$_SDFFE_PN1P_} SDFHx1_ASAP7_75t_SL

The first version of the round made the swap in the session that chose it, and wrote that
database. Sign-off read it at commit 1bde3d4 (not recorded) and failed lvs, routing and
parasitics on five nets, the nets of the swapped flop::

    fail opens: 5 of 60163 nets open: ... _12254_ (column[1].slice.output_stage.read_select[0]$_SDFFE_PN1P_/D on V1 at 42.309 12.537 um does not reach _74172_/Y) ...

The DEF showed ``_12254_`` with no wires left. In that session the swap had gone through the
global router's callback (the incremental route that the session starts, since without it the
swap stopped with a segmentation fault in ``GlobalRouter::addDirtyNet``), and the nets of the
swapped cell had lost their wires. In a plain ``read_db`` session the same ``swapMaster`` kept
all seven nets of the flop with their wires. So the round is now two steps: ``flow/eco_vt.tcl``
chooses the swaps and writes them to ``eco_swaps.txt`` without writing its database, and
``flow/eco_vt_apply.tcl`` makes them on a fresh copy in a plain session, fails if any net loses
its wires or the cell count changes, extracts and times the result::

    ECO cells: 1 swapped, 60091 wired nets kept
    ECO after
    tns max 0.00
    worst slack max 14.07
    worst slack min 3.97
    max slew violation count 3

``make eco-vt-bad`` runs both steps on bad inputs: size-ups in place of swaps must stop the
choice (``FLW-0056``, seen at commit 1bde3d4), and tests/cases/swap_not_flavour.txt must stop the
apply step (``FAIL swap``); see below for the run of the two-step version.

The first 900 MHz round
-----------------------

``make eco900`` on round 3's layout: the SDC resolved at 1,111 ps (setup uncertainty 33.4 ps),
then the same swap round. Two swaps::

    ECO before
    worst slack max -0.02
    worst slack min 3.97
    _61217_ OA222x2_ASAP7_75t_SL
    _72519_ NOR2x1_ASAP7_75t_SL
    ECO cells: 2 swapped, 60091 wired nets kept
    ECO after
    worst slack max 7.24
    worst slack min 3.97
    max slew violation count 3

Sign-off of round 3 (870 MHz)
-----------------------------

``make signoff SIGNOFF_ARGS=--record`` at commit 1bde3d4 with this run's Makefile and
configuration changes in the working tree (committed next), on round 3's layout; it wrote
``runs/signoff.csv``::

    OPEN  electrical   11 of 13 items passed, 202 s
            fail slew/func/SS: 3 pins over; worst l2_pipe.data_group[1].stage_b_data[9]$_DFF_P_/D 0.3514 ns (at most 0.32), l2_pipe.data_group[5].stage_b_data[2]$_DFF_P_/D 0.3284 ns (at most 0.32)
            fail slew/shift/SS: 3 pins over; (the same)
    figures: ... cell_area_um2=8859.3 wire_length_um=5.6553e+05 power_mw=71.996 period_ns=1.149 setup_slack_ns=0.015978 hold_slack_ns=0.003975 ...
    SIGNOFF OPEN hondo_pd (not signed off): 27 passed; open: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every group but electrical passed; the three slow pins are the only miss, and stand in
``signoff/pending``. Setup +16.0 ps, hold +4.0 ps. The project's checks in the same target::

    slvt 4321 of 59468 cells, 7.3%
    utilization 58.2% of the core
    clk_core WC: insertion 308.6 ps over 11503 registers, 3986 port registers, worst +37.3 ps (l2_pipe.data_group\[7\].stage_a_data\[34\]$_DFF_P_)
    clk_core BC: insertion 181.5 ps over 11503 registers, 3986 port registers, worst +25.3 ps (l2_pipe.stage_a_valid$_DFF_P_)
    SCAN PASS: 16 chains, longest 767 flops, 14007 bits checked
