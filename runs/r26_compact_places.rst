Run 26: the derivative's survivor memories at release 3.0's places
==================================================================

Run 25's release run failed one step: the compact derivative's footprint check found engine 1's survivor memory at y = 181.440 um, 1.92 um north of release 3.0's place, because ``flow/compact.mk`` left ``VRD_SURVIVOR_Y`` empty and the layout flow then put each survivor memory at the middle of its engine's area, which release 4.0's smaller engine 1 had moved. This run holds both survivor memories at release 3.0's lower edges, 16.176 and 179.520 um, and finds and fixes what that move broke in the derivative's layout. The full outline is not changed: its scripts and settings are those of run 25, and ``make layout-full`` rebuilt its final DEF with run 25's MD5 (04f0322fba57008f4737867675ebd849) from the head of this run.

Each trial was laid out by ``tools/pnr.mk`` at 8 threads into ``build/trials/NAME/flow_compact``, on the netlist of run 25 (``build/synth/vrd.v``, 68,064 cells), at the 1 GHz layout grade like every layout.

Trial t8: the memories alone
----------------------------

``VRD_SURVIVOR_Y = 16.176 179.520`` alone (given on make's command line). The overflow gate stopped detailed routing::

   overflow-gate: congestion.rpt: 11 tracks of overflow on 10 gcells, at most 19
   overflow-gate: congestion_post_recover_power.rpt: 8 tracks of overflow on 8 gcells, at most 19
   overflow-gate: FAIL: congestion_post_recover_power.rpt: gcell (29.070 195.510) to (29.640 196.080) reaches 9.810 um into the bank channel between u_sym_store.g_bank[1].u_bank.u_macro and u_sym_store.g_bank[3].u_bank.u_macro, more than 0.200 um past its pin edge

The gcell, one track over the router's adjusted capacity in the middle of the bank channel between banks 1 and 3, was in neither the first route's report nor the report after the design repair on the global routes. It came with the incremental route after the timing repair, which found 372 endpoints under the hold margin and inserted 1,014 hold buffers (the repair after the clock tree had inserted 1,201). That incremental route routes only the nets that the repair changed, around the routes of the others. The gcell's 13 nets were write-data bits to the write-bypass registers of all four banks, which share each bit and so stand in the channel by bit rather than by bank, two write-data registers' outputs with their hold buffers, a pair of hold buffers, four nets of the repair's rebuffering along the channel, the net of a slew-repair buffer that runs 84 um along it, a leaf of bank 2's gated clock and a scan-enable leaf. In the channel's stretch from y = 176 to 204 um, 138 of the 1,177 cells were hold buffers and 142 rebuffering cells.

A session that read t8's database after global routing and routed every net again with the flow's own arguments (``-congestion_iterations 30``) ended with 4 tracks on 4 gcells, none in a channel past a pin edge, and the gate passed that route. So the channel had room for the repair's buffers once their nets were negotiated with the rest.

Change 1: a second complete global route
----------------------------------------

``flow/grt_reroute.tcl``, the derivative's ``POST_GLOBAL_ROUTE_TCL`` under ``VRD_GRT_REROUTE = 1``, routes every net again once the repairs, threshold recovery and antenna repair on the global routes are done, re-estimates the parasitics and writes the guides. Detailed routing takes its routes from the database that the stage then saves. The gate judges the first global route and this second one, and the route log must hold exactly two final congestion tables that match the two reports. The gate was seen to fail on ``tests/cases/overflow_rerouted_bad``: a second route with t8's gcell inside the bank channel and a log whose second table disagrees, and the same case with the second table cut from the log. The full outline keeps its incremental route, which passed the gate in run 25 (9 and 7 tracks), so that its layout and sign-off stay run 25's.

Trial t9 (scripts of 8ab5ded and f8ba654) passed the gate with 11 tracks on the first route and 12 on the second, none in a channel, and routed with no violation. ``make footprint-compact`` passed all nine parts against release 3.0. Its whole sign-off with the record gave SIGNOFF PASS ``vrd_compact`` with 28 checks, 12.675 mW of standard-cell power, setup +142.8 ps at SS and hold +11.3 ps at FF, but a VSS drop of 1.6681%, above release 3.0's 1.6195%, so t9 missed release 4.0's target that the drop per rail is no higher than release 3.0's.

Change 2: an M5 pair at the east bank column
--------------------------------------------

t9's worst VSS point was a clock-tree buffer, ``clkbuf_3_4__f_core_clk`` at (58.158, 215.460), in the first row above engine 1's survivor memory and at the west end of a row that begins at the east bank column (x = 57.672 um). Release 3.0's worst VSS point lay at the same row ends, at (58.401, 228.960). The M5 straps stand at a 5.4 um pitch from the core's edge, so on the derivative the nearest pair lies 4.2 um (VDD) and 4.5 um (VSS) east of those rows' west ends, and the M1 and M2 rails run that far with no via. Along t9's row at y = 215.46 sign-off read 8.75 mV at the VSS strap (x = 62.2 um) and 10.5 mV at the row end, so the last 4.5 um of rail added 1.75 mV to the drop of that region.

``flow/pdn.tcl`` adds one more M5 pair where ``VRD_BANK_EDGE_STRAPS`` is 1, with its VDD strap two sites into the first row that begins east of the bank columns (x = 57.726 um on the derivative), over the whole core height like the other M5 straps. ``flow/compact.mk`` sets it. The straps are M5 only, so the footprint's M8 and M9 straps do not change.

Trial t10 (scripts of 4185507) passed the gate with 8 tracks on the first route and 14 on the second, three gcells reaching 0.144 um past the mask store's pin edge and none farther, and routed with no violation. The routed hold stage moved 4,362 cells up one threshold and took hold from +9.5 to +12.2 ps on its own extraction. Sign-off's ir check alone (``--only ir``, 10 minutes) read 1.7797% VDD at ``clkbuf_leaf_6_g_engine_0__u_engine__01830_`` (5.994, 9.450) and 1.4898% VSS at engine 0's survivor memory (6.340, 32.736), both below release 3.0's 1.8281% and 1.6195%. The same check on t9 gave t9's figures again (1.7716% and 1.6681%).

The committed layout
--------------------

``make layout-compact`` from 4185507 rebuilt t10's final DEF (MD5 d26d5244be246991f0bab19a8916d2ef, now in ``eco/compact_4_0.md5``). On it ``make signoff-run-compact SIGNOFF_FLAGS=--record SIGNOFF_JOBS=10`` gave ``SIGNOFF PASS vrd_compact: 28 passed`` (not applicable: frozen, antenna, rebuilt, levels, faults, record) and wrote the derivative's rows of ``runs/signoff.csv``. ``make handoff-compact``, ``make footprint-compact`` and ``make power-breakdown-vrd_compact`` then passed on it.

=======================================  ==================  ==================  ==================
figure                                   release 3.0         run 25              this run
=======================================  ==================  ==================  ==================
engine 1's survivor memory, lower edge   179.520 um          181.440 um          179.520 um
footprint against release 3.0            (reference)         macros fail         nine parts pass
standard-cell power                      16.616 mW           13.128 mW           12.632 mW (-24.0%)
leakage                                  0.344 mW            0.285 mW            0.275 mW
setup at SS                              +150.2 ps           +140.5 ps           +145.4 ps
hold at FF                               +17.0 ps            +12.1 ps            +11.4 ps
drop VDD / VSS                           1.8281% / 1.6195%   1.81% / 1.6190%     1.7797% / 1.4898%
placed cells, cell area                  83,247, 12,121 um2  77,122, 11,646 um2  76,503, 11,569 um2
hold buffers: port, shift, internal      4,387 in all        134, 2,000, 613     115, 1,578, 804
overflow, first and last route           18, 14 tracks       16, 15 tracks       8, 14 tracks
hand-off SDCs against sign-off           not compared here   8.3 / 0.6 ps        6.3 / 0.8 ps
=======================================  ==================  ==================  ==================

The groups of the standard-cell power are clock 2.336, sequential 5.109 and combinational 5.186 mW (run 25: 2.86, 5.12 and 5.15). The power fell by 0.50 mW from run 25 with the same netlist, most of it in the clock group (2.86 to 2.34 mW). The clock tree and the repairs differ from one placement to the next; why this tree draws less was not established. The last route's 14 tracks lie along the mask store's west and east edges and in the RS decoder's area at x = 108 to 111 um, y = 112 to 119 um; three gcells reach 0.144 um past the mask store's pin edge, as in release 3.0.

.. image:: images/r26_units_routed_compact.png
   :width: 45%

The routed derivative of this run by unit: engine 0 in the south-west, engine 1 on the north edge beside the east bank column, the RS decoder above the stores with its free band, and the symbol input stage in the bank channel.

Not run in this run: the derivative at 1 GHz, the scan and BIST simulations (run 27, the release run, runs them), and any trial of the full outline.
