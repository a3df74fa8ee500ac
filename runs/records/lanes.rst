First synthesis and the number of lanes
=======================================

The engine was synthesized at both allowed lane counts from the same RTL.

======================================== ========== =========
Figure                                   16 lanes   8 lanes
======================================== ========== =========
Yosys generic cells                      48,994     45,313
Flip-flops                               6,455      6,226
First ASAP7 map, before scan             41,385     37,971
Flow synthesis with scan flops           48,492     44,775
Network time and jet interval (cycles)   88         168
======================================== ========== =========

The lanes cost less than planned. Most of the engine is the four 12-entry
sorter lanes (about 22,000 generic cells: 48 entries of 40-bit keys, each with
a comparator and a two-way insert mux) and the 6,200 flip-flops. Both counts
lie well above the estimate of 27,000 cells and within the specification's
bound of 54,000 cells for synthesis.

We set ``LANES`` to 8, the value nearest 27,000. The jet interval of 168
cycles, measured by the workload runs of both benches, is within the limit of
253 cycles.

Still open: the engine is about 1.7 times its estimate, so the tagger comes to
about 370,000 cells instead of 230,000. A sorter that keeps one 12-entry list
fed by a four-way pre-sort, or that narrows the stored key, would be the first
place to save.
