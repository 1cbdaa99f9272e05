Run 06: first sign-off items on the routed layout
=================================================

``signoff run signoff/vrd.toml --only slack,electrical,clocks,routing,antenna,placement,macros,grid`` (4 jobs, beside other work) was run three times on routed layouts made with the post-tree and routing hooks. The layouts came from a scratch run whose macro placement script carried the two changes committed in d43a1cb (memory edges on the M4 track pitch, three tracks between stacked banks); before them detailed routing stopped with 1,488 memory pins off the M4 tracks (DRT-0073). No whole sign-off run has been made.

First run (70 min): 59 items passed, 9 failed::

   hold/shift/SS          -231.6 ps  u_tap.bist_req -> u_bist_req_sync.first_stage
   output_hold/shift/SS   -152.7 ps  u_tap.dr_shift[14] -> scan_out[15]
   hold/capture/FF          -9.8 ps  BIST collar -> survivor memory raddr_in (30 endpoints)
   hold/mbist/FF            -9.3 ps  same paths (25 endpoints)
   electrical port_buffers           scan_en reached logic with no buffer

The TCK tree had about 230 ps less insertion than the core tree, so shift-mode hold (all clocks at 10 ns, aligned) failed from TCK flops into core flops and ports. The post-tree hook now delays the TCK tree to the core mean as it does the ctrl tree, buffers ``scan_en`` and ``test_mode`` at their ports, and the flow repairs the macro-input hold paths with the test controls free of case analysis. A second run left one miss, -0.9 ps on five paths from ``u_mbist.pass[8]`` into ``u_tap.status[10]`` at FF in shift mode, hidden from repair by flow-only TCK hold exceptions; those were removed.

Third run (59 min): every item of the eight checks passes (antenna is not applicable: the kit has no antenna rules).

==========================  ===================  ===================
figure                      first run            third run
==========================  ===================  ===================
setup slack, SS             not recorded         +27.4 ps (func, capture, mbist)
hold slack                  -231.6 ps            +6.2 ps (FF, every mode)
shift setup, SS             not recorded         +748.9 ps
port skew                   not recorded         64.7 ps
clock slew                  not recorded         26.9 ps (limit 60)
core clock latency, SS      not recorded         383 ps
router violations           0                    0
utilization                 54.0%                54.0%
placed cells                not recorded         102,484
==========================  ===================  ===================

Skew of the ctrl and TCK trees against the core mean after routing, from ``flow/clock_skew.tcl`` with extracted wires: +16.6 and +15.7 ps at SS, +13.7 and +14.3 ps at TT, +12.6 and +14.1 ps at FF, inside the 30 ps allowed. Sign-off's own means give ctrl minus core of +12.7, +10.3 and +9.7 ps.

Not run on this layout: DRC, LVS, power, IR, crossings, gatesim, coverage, the whole run. The flow's final step deletes the routing obstructions, the keep-out's M1 to M7 blockage among them, so the final DEF does not record the keep-out; nothing is routed there, but the blockage should be kept.
