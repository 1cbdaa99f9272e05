Run 20: floorplan trials of the compact derivative
==================================================

Release 3.0 adds a compact derivative, ``vrd_compact``, laid out from release 2.0's netlist on a core of 143.856 x 230.040 um at 65% utilization. This run tried five floorplans and grids on that outline, each laid out from the netlist to GDS in its own build folder (``build/trials/``) with the scripts of commit 5855277 and the change named below, at 8 threads. Each was judged first by global-route overflow and placed timing at SS, then on the routed layout by the router's violations and by sign-off's routing, slack, power and IR checks (``signoff run signoff/vrd_compact.toml --only ... --out build/so-...``), which judge the derivative at 900 MHz.

The netlist is release 2.0's, synthesized at the 1 GHz grade's clocks, and the layout flow repairs it at those clocks as it does release 2.0's layout. The same netlist on the smaller core then keeps margin at 900 MHz, and the full outline and the derivative share one synthesis. At 900 MHz the netlist would have given 64.97% on this outline.

Outline and floorplan
---------------------

The flow's outline report for the netlist::

   scan flops (counted as scan twins)   13731
   standard-cell area (um2)             11237.039
   macro area (um2)                     8988.672
   core from this netlist at target (um) 143.802 x 230.040
   core (um)                            143.856 x 230.040
   keep-out in core (um)                31.428 x 62.910
   die (um)                             148.176 x 234.360
   utilization of the outline (%)       65.00

The floorplan keeps release 2.0's data flow on the new proportions. The two stacked banks take 168 um of the 230 um core, so engine 0 fills the band below them from the west edge (2.160 to 69.902 um by 2.160 to 64.200 um), and engine 1 stands under the north edge between the bank columns and the keep-out. The RS decoder sits on both stores, from 14 um east of the bank columns to the decoded-bit store's west edge, which leaves the column above the decoded-bit store to the output stage and the east pins. Unit areas are sized at a density of 0.7, against 0.6 on the full outline. The pins keep their edges, order and layers, respaced.

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - change from the floorplan above
     - overflow
     - placed WNS
     - routed
     - setup at SS
     - drop VDD / VSS
   * - A
     - VSS on the bump array's corners, no routed hold stage
     - 15 tracks
     - +8.5 ps
     - 0 violations
     - +139.1 ps
     - 1.82% / 1.59%
   * - B
     - A with the routed hold stage
     - 15 tracks
     - +8.5 ps
     - 0 violations
     - +139.2 ps
     - 1.82% / 1.59%
   * - C
     - B with VDD on the corners, as on the full outline
     - 15 tracks
     - +8.5 ps
     - 0 violations
     - not run
     - 1.35% / 2.37%
   * - D
     - B with the store arbitration in a region in the store channel
     - 16 tracks
     - -243.5 ps
     - 0 violations
     - not run
     - not run
   * - E
     - B with the output stage in a region above the decoded-bit store
     - 98 tracks
     - +16.5 ps
     - 0 violations
     - not run
     - not run

Setup and drop are sign-off's at 900 MHz. Placed WNS is the flow's after global placement at the 1 GHz grade's clocks, at which the layout is built, and the routed column is the router's count. Trial A's sign-off checks were placement, macros, grid, routing, slack, power and IR (``build/so-c1``); B's routing, slack, power and IR (``build/so-c2``); C's power and IR (``build/so-c3``). D and E were judged at global route alone.

Overflow
--------

.. image:: images/r20_units_trial_b.png
   :width: 32%
.. image:: images/r20_units_trial_d.png
   :width: 32%
.. image:: images/r20_units_trial_e.png
   :width: 32%

The pictures show trials B, D and E after global placement, each unit in its own colour (engines red and orange, RS decoder blue, input stage green, store arbitration cyan, output stage yellow, registers pink, spares white), with each gcell where global routing overflowed outlined in white. Trial B overflows on 15 gcell edges by one track each, in two places: eleven along the mask store's west edge at y = 62.7 to 81.5 um, and four on its east edge at x = 108.3 to 109.4 um, where its pins face the store channel. Release 2.0 overflows in the same two places, ten on the mask store's pin edge and nine on its west edge (19 tracks). About a third of the nets named there are the mask store's and the output stage's, and most of the rest are repair buffers' nets, which run from the stores' pins to the west or north. Of the four on the east edge, three lie over the store and one reaches 0.1 um past its edge into the channel, as two of release 2.0's do past its mask store's edge. No gcell farther inside the bank or store channel overflows.

Trial D drew the store arbitration into the channel between the stores. The overflow west of the mask store stayed, and three gcells at the channel's north end, by the decoded-bit store's pins, joined it. Global placement also ended at -243.5 ps before repair. Trial E held the output stage above the decoded-bit store, next to the east pins. The nets from the mask store to the output stage then had to cross the store channel, and global routing overflowed by 98 tracks over the mask store and in the channel's north half, nearly all on the mask store's nets. Neither change was kept.

Timing
------

Sign-off of trial B at 900 MHz, worst paths per mode and corner::

   setup/func/SS 0.13917 ns, u_rs.u_keyeq.auxiliary[39]$_DFFE_PP_/QN to u_rs.u_keyeq.locator[47]$_DFFE_PP_/D
   setup/func/TT 0.30392 ns, s_axis_sym_tvalid to u_sym_in.word[0]$_SDFFE_PP0P_/D
   hold/func/FF 0.016905 ns, u_out.m_axis_tdata[33]$_SDFFE_PP0P_/QN to u_out.m_axis_tdata[51]$_SDFFE_PP0P_/SI
   output_hold/func/FF 0.055481 ns, u_out.m_axis_tdata[0]$_SDFFE_PP0P_/QN to m_axis_dec_tdata[0]

Capture and mbist give the same setup and hold. Shift's hold is the same path. Trial A had the hold of the full outline's kind on a port path::

   hold/func/FF 0.007635 ns (at least 0), s_axil_wdata[3] to u_regs.w_data[3]$_DFFE_PP_/D

The flow repairs hold to 15 ps on the estimates before routing, and extraction takes part of that margin, most on port paths. Trial B adds the derivative's routed hold stage. After detailed routing it extracts the routed wires, repairs hold to the same 15 ps at FF and routes the changes. The stage found 55 endpoints under the margin and added 2,085 hold buffers, and the flow's extraction then read the worst hold at +17.4 ps. Sign-off's hold at FF rose from +7.6 ps to +16.9 ps, and its setup did not move. The stage is a setting of the derivative alone, since on the full outline it would change release 2.0's layout.

Power grid and bumps
--------------------

.. image:: images/r20_drop_vss_corners.png
   :width: 48%
.. image:: images/r20_drop_vdd_corners.png
   :width: 48%

The drop maps of sign-off's IR check at the busy power (52.6 mW, of it 36.1 mW the memories' locked estimates), VDD left and VSS right in each, from 0 (blue) to the 2.4% limit (red). Left is trial B with VSS on the corners, right trial C with VDD there. The grid is release 2.0's and the 3 x 5 array at 50 um is centred on the die. On an odd array the rail of the southwest bump takes all four corners and 8 bumps against 7, and the southwest corner, under engine 0 and below the banks, is the one farthest from the array's inner bumps. With VDD there (release 2.0's rule) VSS reached 2.37%, 14.9 mV at (4.5, 4.9) um, within the limit by 0.03 points. With VSS there the worst rail is VDD at 1.82%, 11.5 mV at engine 0's clock buffers at (5.3, 11.1) um, and VSS falls to 1.59%. The derivative takes VSS on the corners (``VRD_BUMP_CORNER_RAIL``). No strap was added or widened, because no part of either rail's map comes near the limit with that parity. The flow's own drop estimate at placement was not used to choose.

Result
------

Trial B is the derivative's floorplan. Its settings are those of ``flow/compact.mk``. Run 21's first whole sign-off of that layout then failed the crossing check on one scan chain, and the stitching changed (run 21), so the released layout is trial B's floorplan with the new chain order, not trial B's DEF. Not run on the trials: sign-off's DRC, LVS, antenna, electrical, clock and the function checks, which run 21 runs. Trials C, D and E were not timed by sign-off.
