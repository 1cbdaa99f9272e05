Run 03: the CI steps on a clean checkout
========================================

``bash .ci/run`` ran on a fresh clone of commit e4e05fc with an empty HOME and CI=true, and ended with "5 passed, 0 failed" after 789 s. The reset check was added to the CI steps after this run.

======================================  ===========  =========================================================
step                                    time         result
======================================  ===========  =========================================================
sign-off lock, design, bench            48 s         design 14 of 14, bench 16 of 16 (lock not applicable in the clone)
synthesis and layout to placement       160 s        placement gate passed in func and capture
equivalence of the placed netlist       61 s         proved
sign-off early check                    446 s        sdc 40 of 40, constrained 33 of 33, exceptions 3 of 3, placement 2 of 2
floorplan check                         60 s         passed; its bad case fails with 24 faults
======================================  ===========  =========================================================

From the placement gate::

   Check (func): 0 unconstrained endpoints
   Check (func): setup WNS 0.0 ps, TNS 0.0 ps, worst slack 16.9 ps
   Check (func): SLVT 3.2% of 98324 cells
   Check (func): estimated static drop on VDD 1.30%
   Check (func): estimated static drop on VSS 1.81%
   Check (capture): setup WNS 0.0 ps, TNS 0.0 ps, worst slack 14.2 ps

The worst slack fell from +55.9 ps in run 02 to +16.9 ps, with a netlist of 700 more cells after the output-stage and RS fixes. The margin is small for the clock tree and routing that come next. The drop figures are the flow's own estimate with default activity, not sign-off's.

Scan: 16 chains of 1,073 to 1,074 flops, 17,175 scan flops, 23 non-scan flops in the TAP.
