Engine clock tree and global route
==================================

E4 built the engine's clock tree on the placed database of E3. The SRAM clock
pins were taken off the clock net before the tree and hung on the register
tree after it, so the macros do not form a tree of their own. Clock wires are
estimated on M5. Setup was repaired at SS after the tree, with the flow SDC
read again (``scan_en`` free), and hold in a separate session at FF. From
``build/engine/reports/cts_summary.txt`` and ``hold_summary.txt``::

    corner           slow
    wns_ps           10.1
    tns_ps           0.0
    latency_ps       223.7 mean, 213.4 to 243.3
    skew_ps          29.9
    clock_slew_ps    51.1 at clkbuf_0_u_network.input_clk/A
    clock_buffers    387
    corner           fast
    hold_wns_ps      9.9
    latency_ps       143.0 mean, 137.4 to 157.2
    skew_ps          19.9

The clock slew of 51 ps at SS is within the 60 ps that ASAP7 allows at TT.

E5 routed the engine globally with no overflow. Setup fell to -30.4 ps
(TNS -6.4 ns) with the routed wire estimates and was repaired back to +5.3 ps::

    corner           slow
    wns_ps           5.3
    hold_wns_ps      14.0
    overflow         0 (0 horizontal, 0 vertical)

Detailed routing was still running when this record was written: the first
pass left 14,390 violations, and the first optimization pass had brought them
to 10,744 at 30%. Its outcome, the GDS, and the sign-off timing with extracted
parasitics are open.
