Run 17: release 1.1's layout timed at 1 GHz
============================================

Release 1.1's routed layout (``build/eco/final.def``, MD5 bdbd44bcd23a211e65181d13c3dafb9b, run 16) was timed with the 1 GHz grade's constraints and sign-off's own extraction, with no new layout. The configuration was ``signoff/vrd_1ghz.toml`` at commit 7eb8a66, pointed at that layout::

   signoff run signoff/vrd_1ghz.toml -j 8 --only slack -D layout=build/eco -D synth=build/eco/synth --out build/r17

The slack check failed at SS in func, capture and mbist, and passed at TT and FF and in shift::

   FAIL  slack   setup/func/SS: -0.081697 ns (at least 0), g_engine[1].u_engine.u_acs.metric[495]$_SDFFE_PP0P_/QN
                 to g_engine[1].u_engine.u_traceback.search_min4_metric[124]$_DFFE_PP_/D;
                 560 of 28424 endpoints miss, by 19 ns in all
   figures: period_ns=1 setup_slack_ns=-0.081697 hold_slack_ns=0.011993

=======  =================  ==================  ===============  ============
mode     SS setup / hold    TT setup / hold     FF setup / hold  SS failing
=======  =================  ==================  ===============  ============
func     -81.7 / +34.2      +150.5 / +21.1      +239.0 / +12.0   560, -19.0 ns
shift    +768.1 / +34.2     +850.7 / +21.1      +893.7 / +12.0   0
capture  -81.7 / +34.2      +150.5 / +21.1      +239.0 / +12.0   560, -19.0 ns
mbist    -81.7 / +34.2      +175.1 / +21.1      +265.9 / +12.0   557, -19.0 ns
=======  =================  ==================  ===============  ============

Hold is the same as at 900 MHz (+12.0 ps at FF), since the period moves no hold check. Every slack is in ps, from sign-off's report.

Failing endpoints by unit and interface
---------------------------------------

``scripts/endpoint_groups.py build/r17/timing --by register`` grouped sign-off's endpoint table of func at SS. Capture has the same 560 endpoints, and mbist the same less the three port endpoints, which are held there.

=====================================  ==========================  ======  ========  ========
from                                   to (register)               count   worst ps  total ps
=====================================  ==========================  ======  ========  ========
engine 1 ACS (``u_acs.metric``)        search ``min4_metric``      173     -81.7     -6,983
engine 0 ACS                           search ``min4_metric``      176     -71.0     -7,651
engine 0 ACS                           search ``min4_index``       29      -63.3     -922
engine 1 ACS                           search ``min4_index``       29      -53.6     -780
RS key equation                        ``evaluator``               8       -58.9     -283
RS key equation                        ``discrepancy``             8       -57.1     -259
RS key equation                        ``locator``                 3       -13.3     -29
input stage                            ``frames_in``               2       -58.7     -72
input stage                            ``len_errors``              3       -37.2     -67
engine 1 search, later stages          ``best_state``,             47      -46.0     -834
                                       ``min16``, ``job_state``
engine 0 search, later stages          the same                    47      -34.1     -748
RS Chien search                        Forney ``pending``,         3       -42.0     -81
                                       ``held_evaluator``
ACS metrics, engine control            ``u_acs.metric``            29      -30.5     -243
symbol input ports                     ``u_sym_in`` (``word``,     3       -16.5     -49
                                       ``depth``, ``ready``)
=====================================  ==========================  ======  ========  ========

Nothing else fails. The input stage's bank write enables reach the symbol banks with +19.8 ps, the decoded-bit store +41.9 ps and the decoded output ports +64.1 ps. The output ports keep +79.8 ps (``s_axis_sym_tready``), and every ctrl-domain path, the AXI4-Lite ports and ``irq`` keep more than +400 ps. Recovery from ``trst_n`` keeps 11.6 ns.

The worst path runs from an ACS metric register (124 ps clock to output) through the metric's add (a chain of full adders and majority gates, 480 ps) into the first compare stage of the best-state search (AO and OA gates, 425 ps with the wires), 1,029 ps from the clock edge against 947 ps available after uncertainty, pessimism removal and setup. Most of its cells are LVT, and the layout uses SLVT on 0.9% of its cells (run 14).

Closing step of each group
--------------------------

=================================  =====================================================================
group                              closing step
=================================  =====================================================================
ACS to search, both engines        synthesis and repair at the grade's clock with SLVT allowed, which
                                   swaps the adder and compare cells without moving them; each engine's
                                   area derived again from the 1 GHz netlist
search, later stages               the same, since their deficit is under half the first stage's
RS key equation, Chien to Forney   the same; the RS decoder's area derived again, held clear of engine 1
input stage (``frames_in``,        the same; these counters sit beside the ports, which stay at the
``len_errors``) and its ports      mean clock arrival that sign-off's clocks check holds
ACS metrics from engine control    the same
=================================  =====================================================================

No group needs an RTL change on this evidence: the worst deficit, 82 ps, is 8% of the path, and synthesis at the grade's clock ends 24 ps short by its own layout estimate, against 25 ps at 900 MHz, so the netlist is no harder to close than release 1.0's was. The first layout at the grade's clocks is the test of these steps.

What was not run
----------------

Only the slack check ran. The electrical, clocks, power and IR checks of this layout at 1 GHz were not run, since the layout is not a candidate for release 2.0.
