Run 5: ECO rounds 2 to 4 at 870 MHz, and the first 900 MHz round
===================================================================

Run 4's layout (the first ECO round) met timing and DRC, and left 32 slow pins on seven long
nets (runs/r04_eco.rst). This run is four more rounds on it, each with its own flow variant and
database:

- round 2, ``make eco2`` (``flow/eco_round.tcl``, commit 9a9c082): every load pin over 280 ps of
  extracted slew split behind a buffer, repair, and a full route of the block;
- round 3, ``make eco3`` (``flow/eco_vt.tcl`` and ``flow/eco_vt_apply.tcl``): threshold-voltage
  swaps at 1,149 ps, with no change to placement or wires;
- round 4, ``make eco4`` (``flow/eco_slew_swap.tcl`` and ``flow/eco_vt_apply.tcl``): the drivers
  of the nets with a pin over 320 ps swapped to SLVT, the 870 MHz revision's final layout;
- the first 900 MHz round, ``make eco900``: the swap round at 1,111 ps on the 870 MHz final
  layout, with the constraints resolved at that period by ``flow/eco_sdc.tcl``. It ran first on
  round 3's layout and then again on round 4's; the figures below say which.

.. image:: r05_eco2.png

The picture is round 3's final database (``6_final.def`` of the variant ``eco3``), drawn by
``scripts/layout_png.py`` at 600 pixels; rounds 3, 4 and the 900 MHz round keep the wires of
round 2 and change only cell flavours.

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
apply step (``FAIL swap``). On the two-step version, at commit 8986f15, both stopped as they
must::

    [ERROR FLW-0056] place10902 went from BUFx3_ASAP7_75t_L to BUFx4f_ASAP7_75t_L, not a swap of flavour
    FAIL swap: place10902 from BUFx3_ASAP7_75t_L to BUFx4f_ASAP7_75t_L is not a swap of flavour

Round 4: the slow nets' drivers to SLVT
---------------------------------------

The driver probe (below, under the slew round) showed that a swap of the drivers alone brings
two of the three pins under the limit, so round 4 makes those swaps as a round of its own, on
round 3's layout, with the apply step of round 3::

    ECO slow input_stage.slot_store[1].field_group[2].stored[40]$_DFF_P_/SI 327.0 ps, driven by scan_in_12__port_buffer (BUFx4_ASAP7_75t_L)
    ECO slow l2_pipe.data_group[1].stage_b_data[9]$_DFF_P_/D 351.4 ps, driven by place9620 (BUFx3_ASAP7_75t_L)
    ECO slow l2_pipe.data_group[5].stage_b_data[2]$_DFF_P_/D 328.4 ps, driven by place9865 (BUFx3_ASAP7_75t_L)
    ECO cells: 3 swapped, 60091 wired nets kept
    ECO after
    worst slack max 14.07
    worst slack min 3.97
    max slew violation count 1
    l2_pipe.data_group[1].stage_b_data[9]$_DFF_P_/D  320.00  335.35  -15.35 (VIOLATED)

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

Sign-off of the 900 MHz round
-----------------------------

The first ``make signoff-900 SIGNOFF_ARGS=--record``, at commit 8986f15, failed power and ir on
the configuration, not the layout: the workload bench ran clk_core at design.json's 1.149 ns.
signoff/hondo_pd_900.toml now names the workload with ``+period_ns=1.111``, which the bench
reads first; ``--only power,ir`` then passed (72.8 mW). The same run failed sdc on the setup
uncertainty (33.4 ps against the limits file's 34.5 ps), which stands in ``signoff/pending`` as
a limit that misstates the requirement (3% of the period). The second full run, with those two
changes in the working tree, wrote the ``hondo_pd_900`` rows of ``runs/signoff.csv``::

    PASS  frozen       6 of 6 items passed, 240 s
    OPEN  electrical   11 of 13 items passed, 181 s
            fail slew/func/SS: 3 pins over; worst l2_pipe.data_group[1].stage_b_data[9]$_DFF_P_/D 0.3514 ns (at most 0.32), l2_pipe.data_group[5].stage_b_data[2]$_DFF_P_/D 0.3284 ns (at most 0.32)
    OPEN  sdc          22 of 23 items passed, 843 s
            fail uncertainty/func: clk_core setup: 0.0334 ns (above 0 and at least 0.0345)
    figures: ... power_mw=72.832 period_ns=1.111 setup_slack_ns=0.007241 hold_slack_ns=0.003975 ...
    SIGNOFF OPEN hondo_pd_900 (not signed off): 27 passed; open: electrical, sdc; not applicable: antenna, rebuilt, levels, faults, record

``check-final-900`` (the same checks, timed with the round's 1,111 ps SDC) passed at both
corners, SLVT 4,323 of 59,468 cells (7.3%). ``make views`` and ``make views-900`` wrote the
hand-off views of both revisions (WC setup +16.0 and +7.2 ps, BC hold +4.0 ps in the timing
sessions). The scan shift simulation was not run on the 900 MHz netlist, whose swaps change
no connection.

Sign-off of round 4 (870 MHz) and of the 900 MHz round on it
-------------------------------------------------------------

Round 4's layout became the 870 MHz revision's final layout, and the 900 MHz round ran again on
it (the same two swaps, ``_61217_`` and ``_72519_``, +7.24 ps and one slow pin after its
extraction). Both sign-offs ran with ``--record`` at commit 2b3b8e8 with round 4's changes in the
working tree (committed next), and rewrote ``runs/signoff.csv``::

    870 MHz:
    OPEN  electrical   11 of 13 items passed, 129 s
            fail slew/func/SS: 1 pins over; worst l2_pipe.data_group[1].stage_b_data[9]$_DFF_P_/D 0.3353 ns (at most 0.32)
    figures: ... power_mw=71.996 period_ns=1.149 setup_slack_ns=0.015978 hold_slack_ns=0.003975 ...
    SIGNOFF OPEN hondo_pd (not signed off): 27 passed; open: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record
    slvt 4324 of 59468 cells, 7.3%
    SCAN PASS: 16 chains, longest 767 flops, 14007 bits checked

    900 MHz:
    OPEN  electrical   11 of 13 items passed, 213 s
    OPEN  sdc          22 of 23 items passed, 1060 s
    figures: ... power_mw=72.832 period_ns=1.111 setup_slack_ns=0.007241 hold_slack_ns=0.003975 ...
    SIGNOFF OPEN hondo_pd_900 (not signed off): 27 passed; open: electrical, sdc; not applicable: antenna, rebuilt, levels, faults, record
    slvt 4326 of 59468 cells, 7.3%

Against the 870 MHz final layout the 900 MHz round changed 2 of 59,468 cells, and [frozen]
passed. The check-final figures (port-register window +37.3 ps at WC, +25.3 ps at FF) did not
move, as no clock cell changed.

Own checks on bad inputs
------------------------

``make check-final-bad`` on round 3's layout::

    FAIL slvt: 38.2% of the cells are SLVT, above 28%                          (slvt_heavy)
    FAIL skew: l2_pipe.data_group\[0\].stage_a_data\[0\]$_DFF_P_ at WC is -287.3 ps from the mean, beyond 5% of 1111 ps
    FAIL utilization: 74.7% of the core, above 70%                             (cell_bloat_8000)
    FAIL period: clk_core has 1149.0 ps, not 1111                              (fixed_period)
    SCAN FAIL: 422 of 14007 bits wrong                                         (scan_chain_cut)
    utilization 64.4% of the core                                              (cell_bloat)
    cell_bloat passed, but must fail

Every case failed as it must except the listed miss ``cell_bloat``, so the target ended in an
error, as intended.

The slew round with a route of the changed nets
------------------------------------------------

``flow/eco_slew.tcl`` splits the pins still over 280 ps, as round 2 did, and routes only the
changed nets: an incremental global route, pin access for every pin, and a detailed route that,
on ``DRT-1231``, takes the wires off the named pin's net and runs again. A trial on round 2's
layout (variant ``ecoslewtrial``, eight threads, from 03:58 UTC) split 15 nets, added 15
buffers and routed 30 nets; the detailed router's first two iterations took 25 and 26 minutes
(1,701 and 1,370 violations), and the third stopped::

    [ERROR DRT-1231] Pin lane0.b1_payload_low\[49\]$_DFF_P_/D does not have access point
    [ERROR FLW-0059] detailed route, try 1: DRT-1231 on a pin that the log does not name or the block does not have: 'lane0.b1_payload_low[49]$_DFF_P_/D'

So pin access for every pin before the route did not prevent the stop, and the cause given in
runs/r04_eco.rst (pins of nets that keep their wires get no access point) is not confirmed. The
retry found the pin in the log but stripped the escapes that the database's names carry, and so
did not find it; the script now uses the name as logged. The round has not run since: at about
25 minutes an iteration it would not have ended, with the swap round and both sign-offs after
it, inside this run's time.

A probe in a separate session at SS on round 3's layout swapped the drivers of the slow nets to
SLVT in memory and read the slews again::

    input_stage.slot_store[1].field_group[2].stored[40]$_DFF_P_/SI 318.1
    l2_pipe.data_group[1].stage_b_data[9]$_DFF_P_/D 335.3
    l2_pipe.data_group[5].stage_b_data[2]$_DFF_P_/D 313.7

Two of the three pins would pass by a few picoseconds; the third needs a buffer. This was not
made a round.
