Engine placement
================

E1: 16 lanes, first placement
-----------------------------

The first placement of the full engine (commit c4c3856) reached::

    wns_ps       -33.2
    tns_ps       -519.7
    hold_wns_ps  4.9
    core_um      125.874 x 126.090
    utilization  53.0 %
    cells        50330

The worst paths ran from the network's token decode through the bias select
into the adder of the lane accumulators. The RTL was changed to load each
accumulator with its bias one cycle before the layer's first product, so the
accumulate stage is a plain add. The cone test's squares were kept as sum and
carry vectors with one carry chain in the compare.

E2: 8 lanes
-----------

With ``LANES`` at 8 and the changes above (commit 6677a66)::

    wns_ps       1.8
    tns_ps       0.0
    hold_wns_ps  4.9
    core_um      122.310 x 122.310
    utilization  52.6 %
    cells        45864
    slvt         3585 (7.8 %)

The worst path is the sorter insert: ``u_gather.g_lane[3].u_cone.key[7]`` to
``u_gather.g_lane[3].u_sorter.entry[411]``, 17 cells and 819 ps of arrival,
with a buffered select of fanout 26 at the end. The next is the MAC lanes'
operand select, where synthesis merged the equal per-lane control registers so
that one flop drives all lanes.

The floorplan check (``scripts/check_floorplan.tcl``) passed: utilization
52.6% against 54 +- 2, every macro in its planned orientation with its pins
facing the logic, halos of 2.16 um with no rows inside, 370 signal pins in the
east band, nothing above M6.

Not run: clock tree, routing, and the sign-off timing with parasitics. The
SLVT share fell from 14.6% after synthesis to 7.8% after placement; the cause
was not traced.

E3: 8 lanes, views for the top
------------------------------

The same RTL placed again after the typical Liberty corner was added to the
flow's libraries (which changes the synthesis stamp), and the engine's views
written at SS, TT and FF, each in its own session::

    wns_ps       5.9
    tns_ps       0.0
    hold_wns_ps  4.9
    utilization  52.6 %
    cells        45857

``signoff run signoff/engine.toml --early build/engine/placed.odb`` passed
lock, placement (taps), sdc, constrained and exceptions in both modes. Its
first attempt failed sdc: the SRAM derate also scaled the cells' setup and
hold checks (``-cell_check``), which eases the hold check by 15%, and the
configuration gave no budget for the engine's ports. The derate now applies to
the SRAMs' delays only, and ``signoff/engine.toml`` holds the port budgets of
the plan (533 ps in func).
