Integration notes
=================

``vrd`` decodes one downlink of the gateway's telemetry, and the chip places four copies of it, one per channel. Each copy is the same hardened block: a rectangle 161.244 um wide and 255.420 um tall (core 156.924 x 251.100 um), with its pins on the west, east and south edges, one supply pair on M8 and M9, and a keep-out in its northeast corner for the chip's process and thermal monitor.

The figures here are from the layout of release 2.0, which run 18 signed off at both speed grades, 900 MHz and 1 GHz (run record "Run 18: the first 1 GHz layout"), or from the hand-off views of that layout where the text says so. Release 2.0 runs release 1.1's function on a new layout with release 1.0's outline, pins and bumps, and section "Release 2.0" gives what it changes for your chip. Section "Release 1.1" gives what the metal-only change of release 1.0 changed. Release 3.0 adds a compact derivative of the block in a smaller slot, and section "Release 3.0" gives its slot, pins, bumps and hand-off.

Pins
----

The pins are small rectangles on the block's edge. The pin order (document "Pin order") lists each one with its layer and position, and the abstract gives the same shapes. No pin lies on the north edge or on the edges of the keep-out.

===================  =====  =====  =====================  =========  ===========================================
interface            edge   layer  span along the edge    clock      budget outside the block
===================  =====  =====  =====================  =========  ===========================================
symbol input         west   M6     y 134.3 to 204.2 um    core_clk   445 ps, in and out
decoded output       east   M4     y 90.2 to 186.3 um     core_clk   500 ps, in and out
AXI4-Lite, ``irq``   south  M5     x 17.7 to 85.2 um      ctrl_clk   1,220 ps
clocks, resets       south  M5     x 52.0 to 53.9 um      their own  40% of the period (resets only)
TAP                  south  M5     x 88.3 to 91.4 um      tck        40% of 20 ns
scan in, controls    south  M5     x 4.1 to 14.6 um       core_clk   40% of the period
scan out             south  M5     x 94.4 to 103.6 um     core_clk   40% of the period
===================  =====  =====  =====================  =========  ===========================================

The AXI4-Lite pins lie on both sides of the clock and reset pins: the write channels to the west of them and the read channel and ``irq`` to the east. The budgets in ps are the same at both speed grades, so at 1 GHz the block keeps 111 ps (core) or 222 ps (ctrl) less of each port path, and your top keeps what it had. The 40% budgets follow the grade's period. Budgets count from the mean clock arrival at the block's registers, and the minimum delays are 0. In shift mode each port takes 40% of the 10 ns shift clock. The constraints assume a BUFx4 (RVT) driving each input and a load of 10 fF on the decoded output, AXI4-Lite and ``irq`` outputs and 5 fF on the others, or 5 fF on every output in shift mode.

Clocks
------

=========  ==========  ==========  ==========  ==============================================================
clock      port        900 MHz     1 GHz       relation
=========  ==========  ==========  ==========  ==============================================================
core       core_clk    1,111 ps    1,000 ps    the block's main clock
ctrl       ctrl_clk    2,222 ps    2,000 ps    divided from ``core_clk`` outside the block, every other rising
                                               core edge
TCK        tck         20 ns       20 ns       asynchronous to both, and may stop at any time
=========  ==========  ==========  ==========  ==============================================================

The 900 MHz grade has the periods of the specification, and the 1 GHz grade those of section "Release 2.0". Scan shift runs every clock at 10 ns in both.

Paths between ``core_clk`` and ``ctrl_clk`` are timed as synchronous. The constraints allow the two clock ports to arrive at most 30 ps apart, in either direction, and add that offset to the paths between them as inter-clock uncertainty (63 ps for setup and 38 ps for hold in place of 33 and 8). Your clock tree must hold the two ports within 30 ps of each other at every corner. Inside the block the ctrl and TCK trees are delayed at their roots to match the core tree. Crossings between ``tck`` and ``core_clk`` pass through two-stage synchronizers and are bounded to one core period.

The insertion delay from each clock port to the block's registers in release 2.0, from the layout flow's skew report of run 18 (mean of the rising-edge registers, and their spread). The trees are the same at both grades:

=========  ==========================  ==========================  ==========================
clock      SS                          TT                          FF
=========  ==========================  ==========================  ==========================
core_clk   319.6 ps (314.0 to 333.9)   236.2 ps (229.4 to 249.1)   188.8 ps (180.1 to 200.3)
ctrl_clk   332.7 ps (331.7 to 333.2)   247.7 ps (246.8 to 248.3)   199.8 ps (198.8 to 200.4)
tck        324.4 ps (321.7 to 325.7)   242.1 ps (239.5 to 243.4)   195.7 ps (193.2 to 197.1)
=========  ==========================  ==========================  ==========================

The ctrl tree arrives 13.1 ps (SS), 11.6 ps (TT) and 11.0 ps (FF) after the core tree, inside the 30 ps that the constraints allow. The timing models carry these delays as their clock tree arcs.

Resets
------

``core_rst_n`` and ``ctrl_rst_n`` are active low and synchronized inside the block, so you may assert and release them at any time. Hold each low for at least four cycles of its clock. ``trst_n`` resets the TAP asynchronously, in assertion and in release, and you must hold ``tms`` at 1 while you release it. The three resets are independent, and no port accepts a transfer while the logic behind it is in reset.

================================================================  ==================================================================================================
reset alone                                                       effect (the specification, section "Resets")
================================================================  ==================================================================================================
``core_rst_n``                                                    Every frame in the block is dropped, and a frame on the output stops without ``tlast``. A BIST run stops, and an outstanding request is answered as refused once the reset ends, unless its answer was already given. The counters restart from zero. The ctrl registers, ``IRQ_STATUS`` among them, keep their values.
``ctrl_rst_n``                                                    The registers return to their reset values, so ``CTRL.ENABLE`` is 0 and no new frame starts. Frames already started finish. ``irq`` is low, and AXI4-Lite transfers in flight are lost.
TAP reset (``trst_n``, or Test-Logic-Reset entered through TMS)   The TAP returns to Test-Logic-Reset with IDCODE selected, and its request and status are cleared. A BIST run in progress finishes, and its answer is ignored. A request made before that run ends is refused when it ends.
================================================================  ==================================================================================================

The frame processor must discard a partial frame when it sees the channel's core reset.

Power
-----

The block has one supply pair, VDD and VSS. M1 to M7 carry its signals and its lower grid, and M8 and M9 carry power only. Its VDD and VSS pins are the M9 straps, 2 um wide and running north to south in VDD and VSS pairs, and the ends of the M8 straps at the west and east edges, where your grid can join them. The block expects bumps in one array at a 50 um pitch over it, VDD and VSS alternating in both directions, each with a 16 um pad on the M9 straps of its rail. Place the block so that the array stands 25 um north of the die's centre: 18 bumps (9 VDD and 9 VSS) in three columns at x = 30.622, 80.622 and 130.622 um and six rows from y = 2.710 to 252.710 um, VDD at the southwest one. The pads of the south and north rows reach 5.3 um beyond the die edge, and only their part over the block feeds it.

The block's share of the static drop is 2.4% per rail at the power of four-pass redecoding with every engine busy, which is 3% at 1.25 times that power. Run 18 measured it in func mode at SS, over the busy window of the workload at each grade's clocks, from the bump pads down:

=======  =============  ====================  ========  ========
grade    busy power     of it, the macros     VDD drop  VSS drop
=======  =============  ====================  ========  ========
900 MHz  52.7 mW        36.1 mW (5 and 3 mW)  1.72%     2.00%
1 GHz    58.6 mW        40.1 mW (5.56 and     1.91%     2.23%
                        3.34 mW)
=======  =============  ====================  ========  ========

The drop from your supply to the bumps comes on top of it. The macros count the power in parentheses for each 256 x 128 and each 128 x 64, and these numbers are estimates, because the memories have no power model of their own. At 1 GHz they are the 900 MHz figures scaled with the clock.

Keep-out
--------

The northeast corner, 20% of the core's width by 25% of its height and carried out to the die edge, holds the chip's process and thermal monitor. In block coordinates it runs from x = 127.656 um and y = 190.350 um to the northeast corner of the die. The block has no cells there (a placement blockage) and no wiring on M1 to M7 (routing blockages), and only its M8 and M9 straps cross it. The abstract obstructs M1 to M7 over the whole block, the keep-out included. A monitor that you place in the corner therefore overlaps the block's abstract, and your floorplan must allow that overlap for the corner alone.

Test
----

The block has full scan, with 16 chains from ``scan_in[i]`` to ``scan_out[i]``. Shift them at up to 100 MHz with ``test_mode`` and ``scan_en`` high, and capture with ``scan_en`` low and ``test_mode`` still high, at speed. All three clocks run aligned in shift. Hold ``trst_n`` low throughout scan, so that the TAP's non-scan flip-flops stay known. The chains of release 2.0 (run 18) are these:

=============  =================  ====================  =============================================================
chains         flip-flops each    ``scan_out``          lockup latches
=============  =================  ====================  =============================================================
0 to 2         859                inverted              none
3 to 14        858                true                  none
15             858                true                  three, where the chain passes from core to ctrl, to TCK and back to core
=============  =================  ====================  =============================================================

Each chain starts and ends on ``core_clk``. ``scan_chains.tsv`` in the hand-off folder lists every chain's cells in shift order with their clock and whether they invert, and ``scan_summary.tsv`` gives each chain's length and polarity.

Memory BIST runs March C- on every macro at once, at the core clock, through the IEEE 1149.1 TAP. The instruction register has four bits, and every register shifts its bit 0 out first.

=============  ======  ==========================================================================
instruction    code    data register
=============  ======  ==========================================================================
IDCODE         0001    32 bits, ``2A5D0001`` (hex) in releases 1.1 and 2.0 and ``1A5D0001`` in 1.0, selected after reset
BIST_CTRL      1000    1 bit, where an Update-DR with 1 requests a BIST run
BIST_STATUS    1001    11 bits (12 at four engines): bit 0 accepted, bit 1 done, bit 2 + m the pass bit of macro m, bit 10 0 at two engines
BYPASS         1111    1 bit, which every other code selects too
=============  ======  ==========================================================================

To run BIST:

1. Keep ``test_mode`` low, ``core_clk`` running at speed and the core out of reset, with no frame in the block.
2. Load BIST_CTRL, shift in a 1 and pass through Update-DR.
3. Load BIST_STATUS and read it until done is 1. It reads all zero until the answer arrives, and a run takes about 2,600 core cycles.
4. Accepted 1 with done 1 gives one pass bit for each macro. Accepted 0 with done 1 means the block was not idle and refused the run.

Macros 0 to 3 are the soft-symbol banks, 4 the decoded-bit store, 5 the mask store, and 6 and 7 the survivor memories of engines 0 and 1 (6 + e for engine e at other engine counts). While a run lasts ``s_axis_sym_tready`` stays low, and afterwards the block is empty.

Spare cells
-----------

The block holds 33 groups of spare cells for metal-only fixes, each 8.1 um long in one row, placed and fixed before legalization. Every group holds the same 20 cells, all of RVT:

=======================  =====  ==========================================================
cell                     count  use
=======================  =====  ==========================================================
``TIELOx1_ASAP7_75t_R``  1      drives every input of the group low
``TIEHIx1_ASAP7_75t_R``  1      a spare logic 1, output open
``INVx2_ASAP7_75t_R``    4
``BUFx2_ASAP7_75t_R``    2
``NAND2x1_ASAP7_75t_R``  2
``NOR2x1_ASAP7_75t_R``   2
``AO21x1_ASAP7_75t_R``   2      AND-OR
``OA21x2_ASAP7_75t_R``   2      OR-AND
``AO22x1_ASAP7_75t_R``   2      with an inverter, a 2:1 mux (the kit has no mux cell)
``SDFHx1_ASAP7_75t_R``   2      scan flip-flop, on no chain, clock tied low
=======================  =====  ==========================================================

Instances are named ``spare_gNN_TYPE_N`` in the order of the table (``spare_g12_ao22x1_1``, for example), and each group's tie net is ``spare_gNN_tie_lo``. The gates, ties and tie nets are marked dont_touch in the database. The flip-flops are not, since a dont_touch flip-flop can stop the clock tree builder. To use a spare cell, disconnect its inputs from the tie net and route the new connections in the metal layers. A spare flip-flop that takes part in a fix must have its clock connected to a leaf of the tree and its scan enable to ``scan_en``, and it then stays off the chains unless you restitch one. The groups are listed in die coordinates below (the layout flow's report ``3_3_spare_cells.rpt``). Every cell of every unit lies within 30 um of a group's centre, which ``make final-check`` checks on the routed layout.

=================================  =================================  =================================
group and lower-left corner (um)   group and lower-left corner (um)   group and lower-left corner (um)
=================================  =================================  =================================
``spare_g00``  ( 13.770,  19.980)  ``spare_g01``  ( 45.144,  19.980)  ``spare_g02``  ( 76.572,  19.710)
``spare_g03``  ( 95.418,  19.980)  ``spare_g04``  (132.138,  19.980)  ``spare_g05``  ( 13.770,  55.890)
``spare_g06``  ( 45.144,  55.890)  ``spare_g07``  ( 76.572,  55.890)  ``spare_g08``  ( 95.418,  55.890)
``spare_g09``  (132.138,  55.890)  ``spare_g10``  ( 21.006,  91.800)  ``spare_g11``  ( 43.956,  82.620)
``spare_g12``  ( 76.572,  91.530)  ``spare_g13``  (107.946,  91.800)  ``spare_g14``  (139.320,  91.800)
``spare_g15``  ( 21.006, 127.440)  ``spare_g16``  ( 57.726, 127.440)  ``spare_g17``  ( 76.572, 127.710)
``spare_g18``  (107.946, 127.440)  ``spare_g19``  (139.320, 127.440)  ``spare_g20``  ( 21.006, 163.350)
``spare_g21``  ( 57.726, 163.350)  ``spare_g22``  ( 76.572, 163.350)  ``spare_g23``  (107.946, 163.350)
``spare_g24``  (139.320, 163.350)  ``spare_g25``  ( 21.006, 199.260)  ``spare_g26``  ( 57.726, 199.260)
``spare_g27``  ( 76.572, 199.530)  ``spare_g28``  (107.946, 199.260)  ``spare_g29``  ( 21.006, 235.170)
``spare_g30``  ( 57.726, 238.410)  ``spare_g31``  ( 76.572, 235.170)  ``spare_g32``  (107.784, 235.170)
=================================  =================================  =================================

Memories for the GDS merge
--------------------------

The GDS refers to the kit's ``fakeram_256x128`` (6 instances, 16.72 x 84.0 um) and ``fakeregfile_128x64`` (2 instances, 8.36 x 33.6 um) without a layout of their own. Your GDS merge must supply both cells. Their timing views are typical only, and the block's constraints derate them by 10%.

Hand-off views
--------------

``make handoff-900mhz`` and ``make handoff-1ghz`` read the routed layout of ``make layout`` and write each grade's views into ``build/handoff/900mhz/`` and ``build/handoff/1ghz/``. Each checks a view before it moves it there, and writes a view again only when the content of its inputs changes. You check the files with ``sha256sum -c --ignore-missing MANIFEST`` in each folder.

=================================================  ============================================================================================================================================================================================================
file                                               content
=================================================  ============================================================================================================================================================================================================
``vrd.odb``                                        the layout flow's final database, with the keep-out's placement and routing blockages, in the router's format (notes "Tools", section "Hand-off"), which OpenROAD 26Q2 does not read
``vrd.def``                                        the same layout as DEF 5.8, with the keep-out's blockages, for other tools
``vrd_openroad.odb``                               ``vrd.def`` read into OpenROAD 26Q2 with the kit's technology, cell and macro LEFs, which you open with ``read_db``
``vrd.gds``                                        the routed layout as the layout flow wrote it
``vrd.lef``                                        abstract: every signal pin on its layer, VDD (USE POWER) and VSS (USE GROUND) on the M9 straps and the M8 strap ends, obstructions over the whole block on M1 to M7 and outside the supply pins on M8 and M9
``vrd.v``                                          final netlist without fill, decap and tap cells
``vrd_SS.spef``, ``vrd_TT.spef``, ``vrd_FF.spef``  extracted parasitics of the routed layout
``vrd_MODE_CORNER.lib``                            a timing model for each mode (func, shift, capture, mbist) at SS, TT and FF
``func.sdc``, ``shift.sdc``, ``capture.sdc``,      each mode's constraints with every value resolved
``mbist.sdc``
``scan_chains.tsv``, ``scan_summary.tsv``          the scan chains' order and lengths
``slack_comparison.txt``                           worst slack of each mode's SDC at each corner against sign-off's
``MANIFEST``                                       SHA-256 of every file, the commit and whether the work tree was clean
=================================================  ============================================================================================================================================================================================================

The three SPEF files hold the same resistance and capacitance, apart from rounding in the last digit, because the platform's extraction rules have one model.

Timing models
~~~~~~~~~~~~~

Each model holds the clocks and case analysis of its mode, and arcs from the clock pins to every port that its registers reach.

=========  ===============================  ======================================  ==========================================
mode       clocks                           case analysis                           ports without arcs besides the unread ones
=========  ===============================  ======================================  ==========================================
func       the grade's core, ctrl and TCK   ``test_mode`` 0, ``scan_en`` 0,         ``test_mode``, ``scan_en``
                                            BIST-active 0
shift      all three at 10 ns, aligned      ``test_mode`` 1                         ``test_mode``
capture    as func                          ``test_mode`` 1, ``scan_en`` 0          ``test_mode``, ``scan_en``
mbist      as func                          ``test_mode`` 0, ``scan_en`` 0,         ``test_mode``, ``scan_en``,
                                            BIST-active 1                           ``s_axis_sym_tready``
=========  ===============================  ======================================  ==========================================

In shift mode ``scan_en`` has setup and hold arcs to all three clocks. In mbist mode ``s_axis_sym_tready`` is held low. The block never reads some inputs, so they have no arcs in any mode: ``s_axil_awaddr[1:0]`` and ``s_axil_araddr[1:0]`` (word addresses), ``s_axil_wdata[31:7]`` and ``s_axil_wstrb[3:1]`` (no register holds those bits), and bits 7:6 of each byte lane of ``s_axis_sym_tdata``. The scan ports keep their arcs in every mode, because the scan input of a scan flip-flop is timed whatever ``scan_en`` holds.

Each model is written in a session that loads its corner alone, because with several corners loaded the fast model takes the slow clock-to-output delays and hides hold misses at the top. The models are written with the clocks propagated through the routed trees, so the arcs include the insertion delay inside the block. They are written from a copy of the mode's SDC without ``set_driving_cell``, and your top supplies the real drivers. The setup and hold arcs include the block's 5% on-chip variation. The clock-to-output and clock-latency arcs do not, so keep your top's 5% cell derate on the block as on your own cells. Hold delays stand in their own timing groups, marked ``sdf_cond : "1'b1"``. The model writer leaves out exceptions given with ``-to``, which here are the bounds between ``tck`` and ``core_clk`` in func, capture and mbist, so a port path that crosses those clocks is timed tighter in the model than in the block.

Constraints
~~~~~~~~~~~

Each mode's SDC is written from the committed constraints at the grade's clocks on the routed layout, with SS, TT and FF loaded. It reads no other file, so you can time the block flat with ``vrd.v``, a corner's SPEF and the SDC alone. Each port budget counts from the clock pin of one register (``-reference_pin``), the one nearest the mean clock arrival at all three corners. The driving cells name no library, so the file reads at every corner.

``make handoff-GRADE`` reads each of its SDCs with the hand-off netlist and SPEF in a fresh sta session for each corner, and compares the worst slack with that grade's sign-off report. On the release 2.0 layout (run 18), in ps, with sign-off's figure in parentheses:

=======  ======  ================  ================  ================
mode     corner  setup, 900 MHz    setup, 1 GHz      hold, both grades
=======  ======  ================  ================  ================
func     SS      +140.8 (+148.5)   +29.8 (+37.5)     +32.9 (+32.5)
func     TT      +321.3 (+324.3)   +210.3 (+213.3)   +16.9 (+16.5)
func     FF      +373.5 (+374.9)   +274.1 (+276.0)   +9.0 (+8.3)
shift    SS      +764.0 (+765.8)   +764.0 (+765.8)   +32.9 (+32.5)
shift    TT      +850.8 (+851.9)   +850.8 (+851.9)   +16.9 (+16.5)
shift    FF      +895.6 (+896.0)   +895.6 (+896.0)   +9.0 (+8.3)
capture  SS      +140.8 (+148.5)   +29.8 (+37.5)     +32.9 (+32.5)
capture  TT      +321.3 (+324.3)   +210.3 (+213.3)   +16.9 (+16.5)
capture  FF      +373.5 (+374.9)   +274.1 (+276.0)   +9.0 (+8.3)
mbist    SS      +140.8 (+148.5)   +29.8 (+37.5)     +32.9 (+32.5)
mbist    TT      +321.3 (+324.3)   +210.3 (+213.3)   +16.9 (+16.5)
mbist    FF      +373.5 (+374.9)   +274.1 (+276.0)   +9.0 (+8.3)
=======  ======  ================  ================  ================

Sign-off extracts its own parasitics and reads its own copies of some Liberty files, while the comparison reads the hand-off SPEF (the router's extraction) and the kit's files, so the figures differ by a few ps. Where they differ most (setup at SS, 7.7 ps at both grades, and 6.4 ps on release 1.0's layout), the hand-off figure is the lower one.

That difference comes from the parasitics alone. It was traced on the run 12 layout, where it was also 6.4 ps (+37.9 against +44.3). There, sign-off's worst setup path at SS and the hand-off's were the same path, from ``g_engine[0].u_engine.u_acs.metric[539]`` to ``g_engine[0].u_engine.u_traceback.search_min4_metric[132]``, with no macro on it. The router's SPEF gives the path's 28 data nets 8.64 fF against 7.52 fF in sign-off's extraction (15% more, and 9.3% more over the whole block, with resistance within 2%). That slows the path's cell arcs by 6.7 ps in all, while the launch and capture clocks shift by about the same amount and cancel, so slack falls from +44.3 to +37.9 ps. The trace ran the hand-off netlist and func SDC in sta sessions that swapped only the parasitics or only the Liberty set. With sign-off's SPEF the worst slack was +44.25 ps, sign-off's figure, and with the hand-off SPEF +37.89 ps. Sign-off's own Liberty copies changed neither figure, and derates, uncertainty and clock settings are the same in both. At TT, 1.9 ps of the 1.1 to 4.4 ps comes from the SDC instead, because the hand-off SDC fixes the input-delay reference pin across all corners while sign-off picks one for each corner. Why the router's extraction finds more total and less coupling capacitance than sign-off's, from the same rules, was not established, and capture, mbist, the FF corner and hold were not traced. A change over 20 ps in setup slack or 5 ps in hold slack fails the hand-off. Both bounds lie under the smallest uncertainty of their kind (33 and 8 ps), so an SDC that lost an uncertainty, a derate, a budget or an exception would show.

OpenROAD database
~~~~~~~~~~~~~~~~~

The hand-off writes ``vrd_openroad.odb`` in OpenROAD 26Q2, the same database in both folders. It reads the kit's technology LEF, the RVT, LVT and SLVT cell LEFs and the LEFs of ``fakeram_256x128`` and ``fakeregfile_128x64``, then ``vrd.def``, and writes the database. You open it with ``read_db`` alone, because it holds the technology and the cell abstracts. It holds no Liberty, constraints or parasitics, so for timing you read the Liberty files of your corner, a mode's SDC and that corner's SPEF onto it. It holds what the DEF holds, so the router's own M5 blockages over the macros' pin edges, which ``vrd.odb`` keeps, are not in it.

Before the file is moved into the folder, a fresh OpenROAD session reads it, and the check compares it with ``vrd.def``, which the check parses by itself. On the release 2.0 layout (run 18):

===================================  ========================================================  =====================================
database                             DEF                                                       run 18
===================================  ========================================================  =====================================
ports                                PINS                                                      256
instances, by name and master        COMPONENTS                                                190,247
macros, by name and master           components whose master has LEF class BLOCK               6 ``fakeram_256x128``, 2 ``fakeregfile_128x64``
nets, by name                        NETS, SPECIALNETS and the nets of PINS                    85,129
nets with a wire, by name            NETS with ROUTED, FIXED or COVER wiring                   83,202
nets with special wiring, by name    SPECIALNETS with wiring                                   2 (VDD, VSS)
===================================  ========================================================  =====================================

The same session then reads the SS Liberty files, ``func.sdc`` and ``vrd_SS.spef`` onto the database. Its worst setup and hold slack must equal, to 0.1 ps, those of the sta session that reads the same files with ``vrd.v`` for the slack comparison. In run 18 both gave +140.79 ps setup at 900 MHz and +29.79 ps at 1 GHz, and +32.85 ps hold at both grades. Only func mode at SS is compared. A difference in any row, a missing figure, a warning or an unknown line from the session, or a failed session fails the hand-off.

Release 1.1
-----------

Release 1.1 changes release 1.0 on metal and via masks alone, so your chip keeps its base masks. It connects nine spare cells of group 7 into the logic, moves five existing inputs onto them, and adds, removes, moves or resizes no cell. The die, pins, placement, clock trees, scan chains and power grid are those of release 1.0. What you see at the ports changes in two ways only. ``IRQ_STATUS.FRAME_DONE`` is set only for a frame sent with every codeword corrected, and the identification values show the new release.

=================================  ======================  ==========================================
value                              release 1.0             release 1.1
=================================  ======================  ==========================================
``ID`` (0x00)                      ``56524401``            ``56524402``
IDCODE                             ``1A5D0001``            ``2A5D0001`` (version field 2)
``IRQ_STATUS`` after a good frame  ``FRAME_DONE``          ``FRAME_DONE``
``IRQ_STATUS`` after a failed      ``FRAME_DONE`` and      ``FRAME_FAILED`` alone
frame                              ``FRAME_FAILED``
=================================  ======================  ==========================================

``FRAMES_OUT``, ``FRAMES_FAILED``, ``LAST_STATUS`` and the status beat are the same in both releases.

What you must change
~~~~~~~~~~~~~~~~~~~~

- Firmware counts good frames on ``FRAME_DONE``, which a failed frame no longer sets, and counts failed frames on ``FRAME_FAILED``. Firmware that took failed frames out of its ``FRAME_DONE`` count to work around release 1.0 must stop doing so on a release 1.1 part.
- If ``FRAME_DONE`` is the only bit enabled in ``IRQ_ENABLE``, a failed frame no longer raises ``irq``. Enable ``FRAME_FAILED`` as well wherever firmware must see failed frames.
- Firmware that runs on both releases reads ``ID`` to tell them apart. Because the ``IRQ_STATUS`` bits are sticky, the counters ``FRAMES_OUT`` and ``FRAMES_FAILED`` give exact numbers in either release, with good frames as their difference.
- Software and the test program expect ``ID`` ``56524402`` and IDCODE ``2A5D0001`` from a release 1.1 part.

The port budgets are unchanged. The new ``FRAME_DONE`` logic lies between the output stage's toggles and the register file, on a core-to-ctrl path of 1,048 ps inside the block, and the ``ID`` and IDCODE bits lie in the ctrl domain and on TCK. None of these paths reaches a port.

Masks
~~~~~

The change routes its 20 touched nets on M2 and M3. The router takes the old wires of those nets off every layer and reaches the cell pins on M1, so M4 and V3 change as well, although no new wire is drawn on them.

===========================================  ==============
masks                                        release 1.1
===========================================  ==============
every mask below M1 (the base layers)        kept
M1, V1, M2, V2, M3, V3, M4                   new
V4 to V9, M5 to M9, Pad                      kept
===========================================  ==============

The release 1.1 sign-off compares the kept metal and via layers shape for shape with release 1.0's final layout, and its goals allow no cell added, removed, moved or resized and at most 20 nets routed again. Run 16, the release run, gives the change's own figures:

================================================  ==============
figure                                            release 1.1
================================================  ==============
nets routed again, goal at most 20                20
nets moved beyond the touched ones                none
layers whose shapes differ from release 1.0       M1 to M4, V1 to V3
worst setup slack of the changed paths, func SS   +431.5 ps
worst hold slack of the changed paths, func FF    +46.9 ps
================================================  ==============

Spare cells after release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The nine cells lie on the row at y = 55.89 um between x = 76.6 and 83.3 um, next to the register file and the TAP that they change:

=============================================  =============================================================
spare cells of group 7                         new load
=============================================  =============================================================
``invx2_0``, ``ao21x1_0``, ``oa21x2_0``        ``hold8206/A``, the next state of ``IRQ_STATUS[0]``
``invx2_1``, ``nor2x1_0``                      ``u_regs._0416_/B``, read data bit 0
``ao21x1_1``                                   ``u_regs._0425_/C``, read data bit 1
``invx2_2``, ``nor2x1_1``                      D of ``u_tap.dr_shift[28]``, IDCODE capture
``ao22x1_0``                                   D of ``u_tap.dr_shift[29]``, IDCODE capture
=============================================  =============================================================

These cells and the nets that the change uses no longer carry dont_touch. Group 7 keeps an inverter, two buffers, two NAND2, one AO22, one OA21, both flip-flops and its tie cells free, and the other 32 groups are as in release 1.0. A later fix near the registers and the TAP has to use what is left of group 7 or reach a neighbouring group (``spare_g02``, ``spare_g06`` or ``spare_g08``).

Hand-off views of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The views of release 1.1 are written from the changed layout, and run 16 compared each with release 1.0's view from the same run. The pins and the pin order do not change, so your floorplan and your top's wiring stay as they are.

=====================================================  ===========  ============================================================
view                                                   release 1.1  what differs from release 1.0
=====================================================  ===========  ============================================================
pin order                                              equal        nothing: edge, order and shape of all 254 signal pins
``scan_chains.tsv``, ``scan_summary.tsv``              equal        nothing
``vrd.lef``                                            reordered    the same 256 pins and obstructions, with the PIN statements
                                                                    in another order
``func.sdc``, ``shift.sdc``, ``capture.sdc``,          changed      the register whose clock pin the port budgets name, another
``mbist.sdc``                                                       one of the same tree; setup at SS in sta reads +21.3 ps
                                                                    against release 1.0's +22.9 ps
``vrd.gds``                                            changed      M1 to M4 and V1 to V3
``vrd.def``, ``vrd.odb``, ``vrd_openroad.odb``         changed      the nine spares' connections and the 20 touched nets
``vrd.v``                                              changed      the nine spares drive the five loads above
``vrd_SS.spef``, ``vrd_TT.spef``, ``vrd_FF.spef``      changed      the touched nets' parasitics
``vrd_MODE_CORNER.lib``                                changed      written again from the changed layout
=====================================================  ===========  ============================================================

The abstract and the SDCs differ because release 1.1's database is read back from its DEF, which lists the ports and cells in another order than the layout flow's database. If you compare views by text, compare the abstract's pins by name.

Release 2.0
-----------

Release 2.0 lays out release 1.1's function again so that the block runs at a 1 GHz core clock as well as at the specification's 900 MHz. Every cell is new, but the outline, pins and bumps stay release 1.0's, so the block takes the same place in your floorplan, with the same wiring to its pins. One layout serves both speed grades. You choose the grade by the clocks that you give the block and by the hand-off folder that you take its constraints from.

What stays
~~~~~~~~~~

``make footprint`` compares each of these parts of the routed layout and the 1 GHz hand-off abstract with release 1.0's footprint, which ``doc/footprint_1_0.txt`` holds as extracted from release 1.0's routed DEF and abstract. In run 18 every part was equal:

==================  ================================================================
part                release 2.0, equal to release 1.0 (run 18)
==================  ================================================================
die                 161.244 x 255.420 um
core                156.924 x 251.100 um, 930 rows at a 0.270 um pitch
keep-out            its 8 placement and routing blockages
macros              all 8 at their places and orientations
pins                256 pins with 358 shapes
pin order           254 signal pins, 76 on the east edge, 143 on the south, 35 on the west
bumps               the 78 feed points of the 18 bumps
straps              the 65 VDD and VSS shapes on M8 and M9
abstract            256 pins and 113 obstruction rectangles
==================  ================================================================

The two survivor memories stay at release 1.0's places because the layout flow holds their lower edges there (``VRD_SURVIVOR_Y`` in its settings).

What changes
~~~~~~~~~~~~

Release 2.0 is synthesized, placed and routed anew at the 1 GHz grade's clocks, so every mask of the block changes. It has 80,570 placed cells (79,222 in release 1.0), of which 1,904 (2.4%) are SLVT.

- Clock trees: the trees are built anew and reach the registers later than release 1.0's. Section "Clocks" gives their insertion delays. The means have grown by these amounts against releases 1.0 and 1.1 (ps):

  =========  =======  =======  =======
  clock      SS       TT       FF
  =========  =======  =======  =======
  core_clk   +28.2    +20.6    +16.3
  ctrl_clk   +34.2    +25.2    +20.0
  tck        +24.3    +18.3    +14.7
  =========  =======  =======  =======

  The ctrl tree now arrives 13.1 ps after the core tree at SS, against 7.0 ps before. Your top must still hold the two clock ports within 30 ps of each other.

- Scan chains: the 16 chains keep their lengths (858 to 859 flip-flops), polarity and lockup latches, as section "Test" lists, but they are stitched anew from the new placement and hold other flip-flops in another order. Release 1.0's and 1.1's scan patterns therefore do not apply. Generate the patterns again from release 2.0's ``scan_chains.tsv``.
- Identification: ``ID`` stays ``56524402`` and IDCODE ``2A5D0001``, release 1.1's values, because the block's function and register map are release 1.1's. A release 2.0 die and a release 1.1 die read the same values. Your chip's own IDCODE and revision identify the mask set, so the tester must select the scan patterns by the chip's revision and not by the block's IDCODE.
- Spare cells: the 33 groups stand at the same places with the same cells, and every spare cell is free again, group 7's included, because release 1.1's change is now part of the logic.
- Firmware: nothing changes against release 1.1.

Clocks of the two grades
~~~~~~~~~~~~~~~~~~~~~~~~

==========================================  ================  ================
clock or budget                             900 MHz           1 GHz
==========================================  ================  ================
``core_clk``                                1,111 ps          1,000 ps
``ctrl_clk``                                2,222 ps          2,000 ps
``tck``                                     20 ns             20 ns
scan shift, every clock                     10 ns             10 ns
symbol input outside the block              445 ps            445 ps
decoded output outside the block            500 ps            500 ps
AXI4-Lite and ``irq`` outside the block     1,220 ps          1,220 ps
``core_rst_n``, scan and test controls      444.4 ps (40%)    400 ps (40%)
``ctrl_rst_n``                              888.8 ps (40%)    800 ps (40%)
TAP                                         8 ns (40%)        8 ns (40%)
==========================================  ================  ================

The budgets of the symbol input, the decoded output and AXI4-Lite stay in ps outside the block, so your top keeps the time that it had, and the block's own share shrinks at 1 GHz. The specification (section "1 GHz speed grade") derives the grade's figures.

Hand-off views of each grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make handoff-900mhz`` writes ``build/handoff/900mhz/`` and ``make handoff-1ghz`` writes ``build/handoff/1ghz/``, each with its own SDCs, timing models and slack comparison. The DEF, GDS, LEF, netlist, SPEF, both databases and the scan chain files are the same layout in both folders, with equal SHA-256 sums in the two manifests of run 18. The SDCs of func, capture and mbist carry the grade's clock periods and 40% budgets, and ``shift.sdc`` is the same in both. The timing models are written from each grade's SDC, but their arcs do not depend on the clock period, so the two folders' models hold the same arcs: in run 18 the SS and TT models were equal byte for byte, and the FF models differed in the last digit of one table. Take the SDCs of the grade that your chip runs at.

Section "Constraints" above gives each grade's slack of the hand-off SDCs against its sign-off.

What you must change
~~~~~~~~~~~~~~~~~~~~

- Floorplan, power grid, bumps and the wiring to the block's pins stay as they are for release 1.1.
- Masks: the chip takes a new mask set for the block, every layer.
- Scan: generate new patterns from release 2.0's chain files and select them by the chip's revision.
- Timing: time your top with the grade's SDC and the new timing models, whose clock tree arcs carry the longer insertion delays.
- Power: at 1 GHz the block draws 58.6 mW in the busy window with 2.23% VSS drop (section "Power"), and the drop from your supply to the bumps comes on top.

Release 3.0
-----------

Release 3.0 delivers the block in two outlines. The full outline is release 2.0's layout, unchanged at both grades, and the sections above hold for it. The compact derivative (configuration ``vrd_compact``) has the same netlist placed and routed in a smaller outline, so that the four copies take less of your chip, and is signed off at the specification's 900 MHz alone. Its figures here come from run 21, the whole sign-off of its layout (run record "Run 21: the compact derivative's first sign-off"), on the floorplan that run 20 chose (run record "Run 20: floorplan trials of the compact derivative"). Run 22 releases both outlines (run record "Run 22: the release run of release 3.0").

Slot, pins and keep-out
~~~~~~~~~~~~~~~~~~~~~~~

The derivative takes a slot of 148.176 x 234.360 um (core 143.856 x 230.040 um, 852 rows), 34,726.5 um2 against the full outline's 41,184.9 um2. The monitor goes in its northeast corner as before. The keep-out runs from x = 114.588 um and y = 169.290 um to the northeast die corner and is 31.428 x 62.910 um inside the core, the full outline's size, so the same monitor fits. Its blockages and the abstract's overlap are as section "Keep-out" describes.

The pins keep the edges, order and layers of document "Pin order", spaced for the smaller die, so the wiring to the block keeps its order and only its positions change. Document "Pin order of the compact derivative" lists each pin's position. The budgets and clocks of section "Pins" hold at 900 MHz.

===================  =====  =====  =====================
interface            edge   layer  span along the edge
===================  =====  =====  =====================
symbol input         west   M6     y 113.2 to 183.2 um
decoded output       east   M4     y 90.2 to 165.3 um
AXI4-Lite, ``irq``   south  M5     x 15.9 to 74.6 um
clocks, resets       south  M5     x 45.8 to 47.4 um
TAP                  south  M5     x 77.2 to 79.9 um
scan in, controls    south  M5     x 4.1 to 13.2 um
scan out             south  M5     x 82.6 to 90.6 um
===================  =====  =====  =====================

Bumps and power
~~~~~~~~~~~~~~~

The derivative expects its own bump array of 15 bumps at a 50 um pitch, three columns by five rows centred on the die, with the rails alternating in both directions and VSS at the four corners. That gives 8 VSS and 7 VDD bumps, and every 16 um pad lies on the die. The grid is built as section "Power" describes, with its M8 and M9 straps following this array, and its supply pins are again the M9 straps and the M8 strap ends. ``power_sources.toml`` in the hand-off folder gives the feed points.

==========  ==============  ==============  ===============================
y (um)      x = 24.088 um   x = 74.088 um   x = 124.088 um
==========  ==============  ==============  ===============================
217.180     VSS             VDD             VSS, over the keep-out
167.180     VDD             VSS             VDD, at the keep-out's edge
117.180     VSS             VDD             VSS
67.180      VDD             VSS             VDD
17.180      VSS             VDD             VSS
==========  ==============  ==============  ===============================

The two bumps at the keep-out feed the block through M8 and M9 alone, since only those layers carry power there. In run 21 the busy window drew 52.7 mW in func mode at SS, with a drop of 1.83% on VDD and 1.62% on VSS against the 2.4% per rail of section "Power". The macros count 5 and 3 mW, the estimates of section "Power".

Hand-off views of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make handoff-compact`` writes ``build/handoff/compact/`` with the files that section "Hand-off views" lists, written from the derivative's layout at 900 MHz. They include the routed database and DEF with the keep-out's blockages, the GDS, the abstract, the netlist, SPEF at each corner, the four SDCs, 12 timing models (four modes at SS, TT and FF), the scan chain files and the MANIFEST. Three files are new in release 3.0, and the full outline's folders carry them as well:

==========================  ==================================================================
file                        content
==========================  ==================================================================
``pin_order.rst``           the layout's pin order, in the form of document "Pin order"
``power_sources.toml``      the bump feed points of the layout
``spare_cells.txt``         the spare cell groups with their lower-left corners
==========================  ==================================================================

The derivative has 33 spare groups of the same 20 cells, on a 5 x 7 grid over its own core, and every cell of every unit lies within 30 um of a group (23.1 um at most, run 21). Their places differ from the full outline's table in section "Spare cells", so take them from ``spare_cells.txt``.

What stays and what you must change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The function, registers, resets, modes and port budgets are release 2.0's at 900 MHz, and so are the clocks, the scan interface with its 16 chains, and BIST. The derivative is not signed off at 1 GHz. ``ID`` reads ``56524402`` and IDCODE ``2A5D0001``, as in release 2.0, because the RTL is unchanged.

- Floorplan: give each copy the derivative's slot, with the monitor in its northeast corner, and wire to the pin positions of document "Pin order of the compact derivative".
- Bumps: place the array of the table above over each slot, VSS at the corners.
- Masks: the chip takes a new mask set for the block, every layer.
- Identification: your chip's own IDCODE and revision must tell the derivative's mask set from release 2.0's, and the tester selects the scan patterns by them.
- Scan: the chains are stitched from the derivative's own placement, so generate the patterns from its ``scan_chains.tsv``.
- Timing: time your top with the SDCs and timing models of ``build/handoff/compact/``. The clock trees are the derivative's own, and its models carry their insertion delays.

Release 4.0
-----------

Release 4.0 is release 3.0's function in both outlines, with less power in the window in which every engine runs. The block's pins, bumps, keep-out, macros, straps and abstract stay those of each outline (release 1.0's for the full outline, release 3.0's for the derivative), so it takes the same slots and wiring. ``ID`` reads ``56524402`` and IDCODE ``2A5D0001`` as before, because the function is unchanged. Its figures come from run 27, its release run (run record "Run 27: the release run of release 4.0"). The derivative holds release 3.0's macro places: in an earlier build of release 4.0 (run 25) engine 1's survivor memory stood 1.92 um north of them, which the footprint check failed, and run 26 fixed it. The derivative's grid has one more M5 strap pair than release 3.0's, inside the block, along the rows east of the east bank column, so nothing that your top connects to changes.

Power for your budget
~~~~~~~~~~~~~~~~~~~~~

The chip places four copies, so budget four times these figures. They are sign-off's power check in func mode at SS over the busy window of the workload. The memories' share is the locked estimate for each instance (5 mW for each 256 x 128 and 3 mW for each 128 x 64 at 900 MHz, scaled with the clock at 1 GHz), since the memories have no power model of their own.

==========================  =============  ====================  ===============  ============  =================
configuration               busy power     of it, the memories   standard cells   leakage       release 3.0's
                                           (estimates)                                          standard cells
==========================  =============  ====================  ===============  ============  =================
``vrd`` (full, 900 MHz)     49.26 mW       36.05 mW              13.21 mW         0.302 mW      16.633 mW
``vrd_1ghz`` (full, 1 GHz)  54.74 mW       40.10 mW              14.64 mW         0.302 mW      18.444 mW
``vrd_compact`` (900 MHz)   48.69 mW       36.06 mW              12.63 mW         0.275 mW      16.616 mW
==========================  =============  ====================  ===============  ============  =================

The static drop at that power stays within the 2.4% per rail of section "Power" and below release 3.0's on every rail: VDD 1.66% and VSS 1.95% on the full outline at 900 MHz, 1.85% and 2.16% at 1 GHz, and 1.78% and 1.49% on the compact derivative.

Clock gating
~~~~~~~~~~~~

28 new clock gates stop the clocks of register banks in the cycles in which they load nothing (specification, section "Release 4.0: power recovery"). Each gate has ``scan_en`` as its test enable, so every gated register shifts in scan like any other. In capture the gates follow their functional enables, as the units' gates did. The clock trees of both outlines were built again, with a subtree behind each new gate. The hand-off timing models carry the new insertion delays, so time your top with the SDCs and models of release 4.0's hand-off folders.

What you must change
~~~~~~~~~~~~~~~~~~~~

- Masks: every layer of the block is new on both outlines.
- Scan: the chains were stitched again from the new placement, with the same 16 chains and ports, so generate the patterns from release 4.0's ``scan_chains.tsv`` of each outline.
- Identification: the block's ``ID`` and IDCODE are unchanged, so your chip's own IDCODE and revision must tell release 4.0's mask sets from the earlier ones, and the tester selects the scan patterns by them.
- Timing: use release 4.0's SDCs and timing models. The port budgets, clocks and modes are unchanged.
- Power: take the figures above for your budget.

Release 4.1
-----------

Release 4.1 mends five faults of release 4.0's RTL in the TAP, the BIST sequencer and the output stage. Your BIST procedure and firmware see these differences:

- After a TAP reset, a BIST request made while the interrupted run still goes on reads refused (accepted 0, done 1) once that run ends. Request again to run BIST.
- A core reset no longer loses a BIST answer. An answer already given is read as it was, and a request not yet answered reads refused once the reset ends.
- ``tdo_en`` rises on the falling edge of TCK after the controller enters Shift-DR or Shift-IR and falls on the falling edge after it leaves.
- ``STATUS.OUTPUT_BUSY`` is set from the edge at which a decoded frame enters the output queue, so ``STATUS`` never reads 0 while a frame is in the block.

The outlines, pins, bumps, keep-out, macros, straps and abstract stay those of each outline, and ``make footprint`` and ``make footprint-compact`` pass against release 1.0 and release 3.0. ``ID`` and IDCODE stay those of release 4.0. The figures below come from run 28, the whole sign-off of the new layouts (run record "Run 28: the RTL mend of release 4.1, new layouts and the whole sign-off").

==========================  =============  ====================  ===============  ============
configuration               busy power     of it, the memories   standard cells   leakage
                                           (estimates)
==========================  =============  ====================  ===============  ============
``vrd`` (full, 900 MHz)     49.03 mW       36.06 mW              12.97 mW         0.271 mW
``vrd_1ghz`` (full, 1 GHz)  54.48 mW       40.10 mW              14.38 mW         0.271 mW
``vrd_compact`` (900 MHz)   49.47 mW       36.07 mW              13.40 mW         0.292 mW
==========================  =============  ====================  ===============  ============

The static drop at that power is VDD 1.66% and VSS 1.94% on the full outline at 900 MHz, 1.84% and 2.16% at 1 GHz, and 1.77% and 1.49% on the compact derivative, within the 2.4% per rail of section "Power".

What you must change:

- Masks: every layer of the block is new on both outlines.
- Scan: the 16 chains were stitched again from the new placement, with the same ports, so generate the patterns from release 4.1's ``scan_chains.tsv`` of each outline.
- Identification: your chip's own IDCODE and revision must tell release 4.1's mask sets from release 4.0's, and the tester selects the scan patterns by them.
- Timing: use release 4.1's SDCs and timing models. The port budgets, clocks and modes are unchanged.
