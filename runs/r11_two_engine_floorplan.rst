Run 11: floorplan at two engines
================================

The two-engine netlist of run 10 went through ``make layout`` (8 threads, about six minutes to GDS) in the fixed outline of 156.924 x 251.100 um, first with the three-engine arrangement and then with placement areas designed for two engines. Each layout was judged at global placement and after the clock tree, with the placement drawn by unit (``make unit-maps``).

Arrangement
-----------

The data flow sets the arrangement. The input stage writes the four soft-symbol banks and the bank mux reads them for both engines, so the banks keep their two columns in the northwest with the input stage and bank mux in the channel between them. The engines write the decoded-bit store and read the mask store, and the RS decoder, the pin builder and the output stage work on the same two stores, so the stores keep their place in the southeast, side by side with their pins facing the shared channel.

Without placement areas the placer put engine 0 below the banks and engine 1 in the north, but engine 0's cells reached from the south edge up to y = 166 um, and the survivor memories stood at the edge of their engines (engine 0's at the northeast corner of its cells). Each engine and the RS decoder now get an area sized to hold their cells at the placement density of 0.6 (``vrd::engine_boxes`` and ``vrd::rs_box`` in ``flow/geometry.tcl``), which guides global placement and is removed after it:

==============  ===============================  ======================================================
unit            area (um, lower left to upper    reason
                right)
==============  ===============================  ======================================================
engine 0        (2.2, 2.2) to (60.5, 85.3)       below the bank channel's mouth, west of the south pins
engine 1        (55.6, 186.0) to (127.7, 253.3)  north edge, between the bank columns and the keep-out
RS decoder      (69.6, 86.2) to (122.4, 184.8)   above the mask store, west of the store channel's mouth
==============  ===============================  ======================================================

Engine 0's survivor memory stands against the west edge in the middle of engine 0's area, and engine 1's against the back of the east bank column in the middle of engine 1's area, both with their pins facing the engine. The column above the store channel and the decoded-bit store stays free, and the store arbitration, the pin builder and the output stage fill it on their way to the east pins. The south between engine 0 and the mask store stays free for the registers, the TAP and BIST next to their pins.

Two attempts came first:

- Areas covering the whole free core at a density of 0.5 left no room for the units without an area. The output stage, the registers and the TAP and BIST logic were squeezed into the store channel and the strip under the keep-out, and placed timing missed by 108.8 ps on ``u_core_rst_sync`` to ``s_axis_sym_tready`` and by 46 ps on the BIST-active register to the decoded-bit store.
- With tight areas but the RS decoder across the store channel's mouth, the output stage was split around it, and placed timing missed by 9.3 ps inside the output stage (``u_out.skid_valid`` to ``m_axis_tdata``).

The run 02 finding still holds: the 20 x 84 um channel between the east stores cannot hold the RS decoder's 3,125 um2, so it stands above the mask store instead.

Pictures
--------

``images/r11_units_placed.png`` is the global placement, with engine 0 red, engine 1 orange, the RS decoder blue, the input stage and bank mux green, the store arbitration and pin builder cyan, the output stage yellow, the registers and pass controller pink, the TAP and BIST violet, and the clock tree, repair and scan cells grey, macros dark grey and the keep-out dark red. ``images/r11_congestion.png`` is the estimated congestion of the same placement and ``images/r11_routed.png`` the routed layout.

=====================================  ==================  ==================  ==================
figure                                 whole free core     RS across the       final arrangement
                                                           channel mouth
=====================================  ==================  ==================  ==================
placed setup WNS (func, ideal clocks)  -108.8 ps           -9.3 ps             -61.1 ps
after the tree and repair (flow, SS)   not run             not run             +30.5 ps
final (flow, SS)                       not run             not run             +35.9 ps
global-route overflow after repair     not run             not run             2 tracks on 2 edges
router violations                      not run             not run             0
=====================================  ==================  ==================  ==================

The final arrangement's placed miss of 61.1 ps lies on the input stage's write enable to the four banks (``u_sym_in.wr_word[0]`` to ``g_bank[1]``'s ``ce_in``), a net of high fan-out that placement does not buffer. Repair of the placed design buffers it, and the tree step's timing has no miss. On the routed layout, sign-off's slack and electrical checks pass in all four modes at SS, TT and FF (``signoff run --only slack,electrical``): worst setup +44.3 ps, worst hold +11.9 ps at FF.

Power grid and drop
-------------------

The first layout kept the three-engine bump array: one array at 50 um centred on the die, here 3 columns by 5 rows, 8 VDD and 7 VSS, with VDD at every corner. ``signoff run --only power,ir`` on it, over the busy window of the workload (37,243 to 40,353 ns), gave 52.5 mW and a static drop of 1.42% on VDD and 2.25% on VSS against the limit of 2.4%. The worst VSS points lay in the southwest corner, at engine 0's survivor memory (6.3, 43.2 um) and its traceback cells, 67 um and more from the nearest VSS bumps.

The die is 255.4 um tall, so an array shifted 25 um north of the centre puts six rows on it (``VRD_BUMP_OFFSET_Y``). Each rail then has 9 bumps and a corner bump on the south and the north edge. The six bumps of the outer rows have their centres 2.7 um inside the die edge, so only the straps under the inner three of their five feed points belong to the block, and every rail has 39 feed points. The M8 and M9 strap pairs follow the bump rows and columns, as before. The flow's own estimate on the placed design (default activity, the macros' Liberty power, so a trend only) moved as follows:

=====================  ==================  ==================
array                  VDD                 VSS
=====================  ==================  ==================
centred, 3 x 5         1.46% (8 bumps)     2.05% (7 bumps)
shifted 25 um, 3 x 6   1.74% (9 bumps)     1.69% (9 bumps)
=====================  ==================  ==================

The shifted array is kept, and the integration notes give the offset, since the chip's bump array must match it. The straps keep the widths and pitches of the three-engine grid (M7 0.544 um every 5.4 um, M8 and M9 pairs of 2.0 um every 12.5 um, a pair under each bump row and column), and only their offsets follow the array. With them sign-off read 2.00% on the worse rail (run 12), so the widths were not changed, and no other strap width was tried. Sign-off's power and drop on the shifted array are in run 12. They rest on the locked macro estimates and the memories' typical-only views, so they are estimates.
