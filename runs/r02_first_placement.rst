Run 02: floorplan and global placement of the full design
=========================================================

The first layouts took the synthesized netlist of run 01 through floorplan, macro placement, power grid, scan swap, global placement and scan stitching (``make place``, 8 threads).

Outline
   The outline script counts every flop as its scan twin: 14,076 um2 of standard cells and 9,270 um2 of macros at 54% of the core less the keep-out give a core of 168.6 x 269.7 um (1.6:1), not the 140 x 225 um that the plan estimated for 50,000 cells.

Symbol-input paths
   On an early netlist the input stage and the bank mux spread over the engine area, and placed timing missed by 71 ps on paths from ``s_axis_sym_tdata`` into the soft-symbol banks. A placement region now holds the input stage and the bank mux in the 20 um channel between the bank columns during global placement; it is removed afterwards, so later steps and sign-off never see it. The next run met timing with +55.9 ps in func and capture.

Power grid
   With the platform's strap widths, an early drop estimate on the placed design read about 3.0% on VDD and 3.6% on VSS against the locked 2.4%. Widening M6 and M7 straps to 0.544 um and the M8/M9 pairs to 2.0 um, aligned with one checkerboard bump array at 50 um, brought the estimate to 1.31% and 1.86%. The estimate uses default activity and the macros' Liberty power, not the locked 39 mW or the workload, so it shows a trend only. The 2.0 um straps have not been through a rule check.

Congestion
   The congestion view (``images/r01_congestion.png``, made by ``scripts/layout_images.tcl``) shows the macros and the keep-out as blocked and the logic at moderate demand, with no hot spot at the channel mouths. Global routing has not been run.

===================  =================  ==================
figure               first try          after the region
===================  =================  ==================
func WNS (SS)        -71 ps             +55.9 ps
capture WNS (SS)     not timed          +55.9 ps
TNS                  not recorded       0
unconstrained        0                  0
===================  =================  ==================

Open: the RS decoder (18,600 cells) does not fit the 20 x 84 um channel between the two east stores, where the plan put it, and lands around and below the keep-out. Engine 2's cells spread into engine 1's band. Neither costs timing at placement.
