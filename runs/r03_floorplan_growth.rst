r03: core too small for the growth after synthesis
==================================================

The floorplan sizes the core from the scan netlist: its area times a growth factor for what the flow
still adds must fill 46% of the core less the macros. The first placement used a factor of 1.10 and
read 47.3% at global placement, before the clock tree and hold buffers::

    check_floorplan: utilization 47.3% now, 49.0% with growth 1.03, target 46% +-3
    check_floorplan: FAIL utilization 49.0% is not 46% +-3

Cause
-----

At global placement the standard cells were made up as follows.

====================================  =======  ============
part                                  cells    area (um2)
====================================  =======  ============
scan netlist from synthesis           32,017   344,289
taps                                  10,617   13,284
repair buffers of timing placement    6,302    30,455
spares (three clusters in two)        1,225    11,386
====================================  =======  ============

The factor of 1.10 had room for repair and the tree but not for the spares, and the spare script
doubled whole clusters once one set fell short of 2%, which gave 3.9% of the instances. The core width
was also worked out before the height was snapped to the macro row rule, which lost another 1%.

Fix
---

- The growth factor is 1.14, for repair buffers, spares, tree and hold buffers together.
- The width follows from the snapped height.
- Every spare cluster holds one of each kind, and further gates are added in turn up to 2% of the
  instances (1,020 spares, 2.06%).
- The check allows for the tree and hold buffers still to come after placement (1.03).

======================  ===============  ===============
                        r03              r04
======================  ===============  ===============
core (um)               2876.4 x 954.7   2921.5 x 954.7
spares                  1,908 (3.88%)    1,020 (2.06%)
utilization, global     47.3%            45.2%
utilization, projected  49.0% (fail)     46.5% (pass)
======================  ===============  ===============
