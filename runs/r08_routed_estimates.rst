r08: first routed layout slower than its estimates
==================================================

The first pass through the clock tree, global route and detailed route closed every stage on the
placement estimates, which take one layer's wire values. The routed block was then extracted with the
PDK's maximum-RC rules at the slow corner and minimum-RC rules at the fast corner::

    mode     corner  setup_wns  setup_tns   hold_wns   hold_tns
    func     slow       -0.514     -9.911      0.240      0.000
    func     fast        4.083      0.000      0.048      0.000

    -0.514 u_peak.axis -> u_peak.estimate
    -0.341 g_lane[6].u_lane.rotate_q[1] -> g_lane[6].u_lane.product_qc[22]
    75 failing endpoints, all in the divider step and the lane complex multiply

Cause
-----

- The clock tree latency at the slow corner came out at 3.7 ns on extracted wires against 2.4 ns on the
  estimates, and the launch and capture leaves of the failing paths differed by 0.37 ns.
- Data wires of the lane multiply and the divider carried about 0.2 ns more than estimated, so the
  placement's margin of 0.15 ns did not cover them.

Fix
---

- Every stage from the clock tree on estimates its wires from the maximum-RC extraction rules.
- After detailed routing, setup and hold are repaired once more on extracted wires and the changed
  nets are routed again.

=====================  ==========  ==========
                       r08         r09
=====================  ==========  ==========
func setup WNS, slow   -0.514 ns   +0.307 ns
func hold WNS, fast    +0.048 ns   +0.145 ns
clk latency, slow      2.4 ns      3.7 ns
router DRC markers     0           0
=====================  ==========  ==========

Sign-off was not run on this layout.
