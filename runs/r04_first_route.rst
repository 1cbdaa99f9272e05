Run 04: clock trees, routing and GDS
====================================

The placed design of run 03 was taken on through the clock trees, post-tree repair, global and detailed routing, antenna repair, fill and the GDS merge (8 threads, the hooks of commit d5e5480). It ran in a scratch folder whose macro placement script already had the two changes that commit d43a1cb made to ``flow/macros.tcl``; with the script as it stood at d5e5480, detailed routing stops with 1,488 memory pins off the M4 tracks (DRT-0073).

Clock trees
   The core tree (17,065 sinks) came out at a mean of 366 ps at SS with 25 ps between its earliest and latest register. The ctrl and TCK trees were delayed at their roots to the core mean, and the macros' clock pins sit within 11 ps of it. The skew report (``flow/clock_skew.tcl``) gives, at every corner::

      corner  ctrl_clk minus core  tck minus core
      SS      16.8 ps              16.1 ps
      TT      13.7 ps              14.5 ps
      FF      12.5 ps              14.1 ps

   Both stay inside the 30 ps core-ctrl offset that the constraints allow.

Hold
   After the tree and before repair, hold missed by 33.8 ps at SS (TNS -482 ps) and 28.7 ps at FF (TNS -2,705 ps, 2,960 endpoints), mostly on macro inputs and short scan paths. Repair with a 15 ps margin inserted 3,580 hold buffers and left the worst hold slack at +34.2 ps at SS and +14.9 ps at FF, with setup still met (+32.7 ps).

Routing
   The first global routes overflowed on 5,287 gcell edges (7,612 tracks). The router's rip-up and reroute brought that to 2 tracks on 2 edges, and detailed routing ended with no violation and no antenna violation. M5 is blocked along the macros' pin edges, so pins are entered on M4.

==========================  ==============  ================
figure                      after the tree  after routing
==========================  ==============  ================
setup worst slack (SS)      +32.7 ps        +16.4 ps
setup TNS                   0               0
hold worst slack            +14.9 ps (FF)   +9.95 ps
global-route overflow                       2 tracks
router violations                           0
cell and macro area                         24,494 um2 (54% of the core)
==========================  ==============  ================

These are the flow's own figures. Sign-off extracts its own parasitics and times every mode at each corner; the first sign-off items on a routed layout are in run 06. The whole sign-off run, the scan and BIST simulations on the routed netlist, DRC and LVS have not run.

Picture: ``images/r04_routed.png`` (``scripts/layout_images.tcl`` on ``final.def``).

Rerun from committed scripts
   ``make layout`` on a clean build folder at commit d43a1cb (macro pins on the M4 tracks) wrote ``final.odb``, ``final.def``, ``final.gds`` and ``final.v`` with no router violation; the flow's final report gives a worst setup slack of +25.9 ps and TNS 0, and the skew report gives ctrl and TCK minus core of +17.6 and +18.1 ps at SS, +15.4 and +16.4 ps at TT, +14.6 and +15.9 ps at FF.
