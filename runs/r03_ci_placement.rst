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

Worst paths
   The worst setup paths in func mode are the BIST collars' compares in the soft-symbol banks: the registered expected bit fans out to the 128 bits of the read data through a chain of inverters (fanout 24, 21 and 12) and ends in an AND tree into the fail flag. Next come the RS key equation (``u_rs.u_keyeq.locator`` into ``evaluator`` and ``discrepancy``, +43 ps) and the engines' ACS metrics into the first stage of the best-state search (+48 ps)::

      Startpoint: u_sym_store.g_bank[2].u_bank.u_collar.expected$_DFF_P_
      Endpoint: u_sym_store.g_bank[2].u_bank.u_collar.fail$_DFFE_PP_
         161.9  161.9 ^ .../expected$_DFF_P_/QN (SDFHx3_ASAP7_75t_R), fanout 24
         107.1  269.0 v rebuffer3514/Y (INVx2_ASAP7_75t_L), fanout 21
         123.5  392.5 ^ rebuffer3515/Y (INVx1_ASAP7_75t_R), fanout 12
         ...
        1031.6 data arrival time, 1048.5 data required time
          16.9 slack (MET)

   A registered first level of the compare in the collar would take this path out of the way; it is left for the next RTL change.
