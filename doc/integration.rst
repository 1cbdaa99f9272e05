Integration notes
=================

``vrd`` decodes one downlink of the gateway's telemetry, and the chip places four copies of it, one per channel. Each copy is the same hardened block: a rectangle 161.244 um wide and 255.420 um tall (core 156.924 x 251.100 um), with its pins on the west, east and south edges, one supply pair on M8 and M9, and a keep-out in its northeast corner for the chip's process and thermal monitor.

The figures here are from the layout of release 1.0, with its spare cells, which run 14 signed off (run record "Run 14: spare cells") and the release run rebuilt and signed off again (release notes, release 1.0, section "Sign-off figures"), or from ``make handoff`` on that layout where the text says so. Release 1.1 is a metal-only change of that layout, and section "Release 1.1" gives what it changes for your chip.

Pins
----

The pins are small rectangles on the block's edge. The pin order (document "Pin order") lists each one with its layer and position, and the abstract gives the same shapes. No pin lies on the north edge or on the edges of the keep-out.

===================  =====  =====  =====================  =========  ===========================================
interface            edge   layer  span along the edge    clock      budget outside the block
===================  =====  =====  =====================  =========  ===========================================
symbol input         west   M6     y 134.3 to 204.2 um    core_clk   445 ps of 1,111 ps, in and out
decoded output       east   M4     y 90.2 to 186.3 um     core_clk   500 ps of 1,111 ps, in and out
AXI4-Lite, ``irq``   south  M5     x 17.7 to 85.2 um      ctrl_clk   1,220 ps of 2,222 ps
clocks, resets       south  M5     x 52.0 to 53.9 um      their own  40% of the period (resets only)
TAP                  south  M5     x 88.3 to 91.4 um      tck        40% of 20 ns
scan in, controls    south  M5     x 4.1 to 14.6 um       core_clk   40% of the period
scan out             south  M5     x 94.4 to 103.6 um     core_clk   40% of the period
===================  =====  =====  =====================  =========  ===========================================

The AXI4-Lite pins lie on both sides of the clock and reset pins: the write channels to the west of them and the read channel and ``irq`` to the east. Budgets count from the mean clock arrival at the block's registers, and the minimum delays are 0. In shift mode each port takes 40% of the 10 ns shift clock. The constraints assume a BUFx4 (RVT) driving each input and a load of 10 fF on the decoded output, AXI4-Lite and ``irq`` outputs and 5 fF on the others, or 5 fF on every output in shift mode.

Clocks
------

=========  ==========  ===========  ==========================================================================
clock      port        period       relation
=========  ==========  ===========  ==========================================================================
core       core_clk    1,111 ps     the block's main clock
ctrl       ctrl_clk    2,222 ps     divided from ``core_clk`` outside the block, every other rising core edge
TCK        tck         20 ns        asynchronous to both, and may stop at any time
=========  ==========  ===========  ==========================================================================

Paths between ``core_clk`` and ``ctrl_clk`` are timed as synchronous. The constraints allow the two clock ports to arrive at most 30 ps apart, in either direction, and add that offset to the paths between them as inter-clock uncertainty (63 ps for setup and 38 ps for hold in place of 33 and 8). Your clock tree must hold the two ports within 30 ps of each other at every corner. Inside the block the ctrl and TCK trees are delayed at their roots to match the core tree. Crossings between ``tck`` and ``core_clk`` pass through two-stage synchronizers and are bounded to one core period.

The insertion delay from each clock port to the block's registers, from the skew report of run 14 (mean of the rising-edge registers, and their spread):

=========  ==========================  ==========================  ==========================
clock      SS                          TT                          FF
=========  ==========================  ==========================  ==========================
core_clk   291.4 ps (278.1 to 311.5)   215.6 ps (205.5 to 227.2)   172.5 ps (163.8 to 182.2)
ctrl_clk   298.5 ps (297.7 to 299.4)   222.5 ps (221.8 to 223.4)   179.8 ps (179.1 to 180.6)
tck        300.1 ps (297.2 to 300.6)   223.8 ps (221.3 to 224.3)   181.0 ps (178.5 to 181.4)
=========  ==========================  ==========================  ==========================

The ctrl tree arrives 7.0 ps (SS), 7.0 ps (TT) and 7.3 ps (FF) after the core tree, inside the 30 ps that the constraints allow. The timing models carry these delays as their clock tree arcs.

Resets
------

``core_rst_n`` and ``ctrl_rst_n`` are active low and synchronized inside the block, so you may assert and release them at any time. Hold each low for at least four cycles of its clock. ``trst_n`` resets the TAP asynchronously, in assertion and in release, and you must hold ``tms`` at 1 while you release it. The three resets are independent, and no port accepts a transfer while the logic behind it is in reset.

==============  ==================================================================================================
reset alone     effect (the specification, section "Resets")
==============  ==================================================================================================
``core_rst_n``  Every frame in the block is dropped, and a frame on the output stops without ``tlast``. A BIST run stops. The counters restart from zero. The ctrl registers, ``IRQ_STATUS`` among them, keep their values.
``ctrl_rst_n``  The registers return to their reset values, so ``CTRL.ENABLE`` is 0 and no new frame starts. Frames already started finish. ``irq`` is low, and AXI4-Lite transfers in flight are lost.
``trst_n``      The TAP returns to Test-Logic-Reset with IDCODE selected, and its request and status are cleared. A BIST run in progress finishes, and its answer is ignored.
==============  ==================================================================================================

The frame processor must discard a partial frame when it sees the channel's core reset.

Power
-----

The block has one supply pair, VDD and VSS. M1 to M7 carry its signals and its lower grid, and M8 and M9 carry power only. Its VDD and VSS pins are the M9 straps, 2 um wide and running north to south in VDD and VSS pairs, and the ends of the M8 straps at the west and east edges, where your grid can join them. The block expects bumps in one array at a 50 um pitch over it, VDD and VSS alternating in both directions, each with a 16 um pad on the M9 straps of its rail. Place the block so that the array stands 25 um north of the die's centre: 18 bumps (9 VDD and 9 VSS) in three columns at x = 30.622, 80.622 and 130.622 um and six rows from y = 2.710 to 252.710 um, VDD at the southwest one. The pads of the south and north rows reach 5.3 um beyond the die edge, and only their part over the block feeds it.

The block's share of the static drop is 2.4% per rail at the power of four-pass redecoding with every engine busy, which is 3% at 1.25 times that power. Run 14 measured 1.71% on VDD and 2.00% on VSS at 52.3 mW (func mode, SS, over the busy window of the workload), from the bump pads down. The drop from your supply to the bumps comes on top of it. The macros count 5 mW for each 256 x 128 and 3 mW for each 128 x 64 in these figures (36.1 mW of macro power in run 14), and both numbers are estimates, because the memories have no power model of their own.

Keep-out
--------

The northeast corner, 20% of the core's width by 25% of its height and carried out to the die edge, holds the chip's process and thermal monitor. In block coordinates it runs from x = 127.656 um and y = 190.350 um to the northeast corner of the die. The block has no cells there (a placement blockage) and no wiring on M1 to M7 (routing blockages), and only its M8 and M9 straps cross it. The abstract obstructs M1 to M7 over the whole block, the keep-out included. A monitor that you place in the corner therefore overlaps the block's abstract, and your floorplan must allow that overlap for the corner alone.

Test
----

The block has full scan, with 16 chains from ``scan_in[i]`` to ``scan_out[i]``. Shift them at up to 100 MHz with ``test_mode`` and ``scan_en`` high, and capture with ``scan_en`` low and ``test_mode`` still high, at speed. All three clocks run aligned in shift. Hold ``trst_n`` low throughout scan, so that the TAP's non-scan flip-flops stay known. The chains of run 14 are these:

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
IDCODE         0001    32 bits, ``2A5D0001`` (hex) in release 1.1 and ``1A5D0001`` in 1.0, selected after reset
BIST_CTRL      1000    1 bit, where an Update-DR with 1 requests a BIST run
BIST_STATUS    1001    11 bits: bit 0 accepted, bit 1 done, bits 9:2 the pass bit of macros 0 to 7, bit 10 0
BYPASS         1111    1 bit, which every other code selects too
=============  ======  ==========================================================================

To run BIST:

1. Keep ``test_mode`` low, ``core_clk`` running at speed and the core out of reset, with no frame in the block.
2. Load BIST_CTRL, shift in a 1 and pass through Update-DR.
3. Load BIST_STATUS and read it until done is 1. It reads all zero until the answer arrives, and a run takes about 2,600 core cycles.
4. Accepted 1 with done 1 gives one pass bit for each macro. Accepted 0 with done 1 means the block was not idle and refused the run.

Macros 0 to 3 are the soft-symbol banks, 4 the decoded-bit store, 5 the mask store, and 6 and 7 the survivor memories of engines 0 and 1. While a run lasts ``s_axis_sym_tready`` stays low, and afterwards the block is empty.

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

``make handoff`` reads the routed layout of ``make layout`` and writes the views into ``build/handoff/``. It checks each view before it moves it there, and writes a view again only when the content of its inputs changes. You check the files with ``sha256sum -c --ignore-missing MANIFEST`` in that folder.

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
func       1,111 ps, 2,222 ps and 20 ns     ``test_mode`` 0, ``scan_en`` 0,         ``test_mode``, ``scan_en``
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

Each mode's SDC is written from the committed constraints on the routed layout, with SS, TT and FF loaded. It reads no other file, so you can time the block flat with ``vrd.v``, a corner's SPEF and the SDC alone. Each port budget counts from the clock pin of one register (``-reference_pin``), the one nearest the mean clock arrival at all three corners. The driving cells name no library, so the file reads at every corner.

``make handoff`` reads each SDC with the hand-off netlist and SPEF in a fresh sta session for each corner, and compares the worst slack with sign-off's figures for that mode in run 14. On the run 14 layout (ps):

=======  ======  =======  ========  ======  ======  ========  ======
mode     corner  setup    sign-off  change  hold    sign-off  change
=======  ======  =======  ========  ======  ======  ========  ======
func     SS      +22.9    +29.3     -6.4    +34.1   +34.2     -0.1
func     TT      +260.9   +261.5    -0.6    +21.7   +21.1     +0.6
func     FF      +350.0   +350.0    +0.0    +13.1   +12.0     +1.1
shift    SS      +767.0   +768.1    -1.1    +34.1   +34.2     -0.1
shift    TT      +849.9   +850.7    -0.8    +21.7   +21.1     +0.6
shift    FF      +893.3   +893.7    -0.4    +13.1   +12.0     +1.1
capture  SS      +22.9    +29.3     -6.4    +34.1   +34.2     -0.1
capture  TT      +260.9   +261.5    -0.6    +21.7   +21.1     +0.6
capture  FF      +350.0   +350.0    +0.0    +13.1   +12.0     +1.1
mbist    SS      +22.9    +29.3     -6.4    +34.1   +34.2     -0.1
mbist    TT      +286.0   +286.1    -0.1    +21.7   +21.1     +0.6
mbist    FF      +377.4   +376.9    +0.5    +13.1   +12.0     +1.1
=======  ======  =======  ========  ======  ======  ========  ======

Sign-off extracts its own parasitics and reads its own copies of some Liberty files, while the comparison reads the hand-off SPEF (the router's extraction) and the kit's files, so the figures differ by a few ps. Where they differ most (setup at SS, 6.4 ps), the hand-off figure is the lower one.

That difference comes from the parasitics alone. It was traced on the run 12 layout, where it was also 6.4 ps (+37.9 against +44.3). There, sign-off's worst setup path at SS and the hand-off's were the same path, from ``g_engine[0].u_engine.u_acs.metric[539]`` to ``g_engine[0].u_engine.u_traceback.search_min4_metric[132]``, with no macro on it. The router's SPEF gives the path's 28 data nets 8.64 fF against 7.52 fF in sign-off's extraction (15% more, and 9.3% more over the whole block, with resistance within 2%). That slows the path's cell arcs by 6.7 ps in all, while the launch and capture clocks shift by about the same amount and cancel, so slack falls from +44.3 to +37.9 ps. The trace ran the hand-off netlist and func SDC in sta sessions that swapped only the parasitics or only the Liberty set. With sign-off's SPEF the worst slack was +44.25 ps, sign-off's figure, and with the hand-off SPEF +37.89 ps. Sign-off's own Liberty copies changed neither figure, and derates, uncertainty and clock settings are the same in both. At TT, 1.9 ps of the 1.1 to 4.4 ps comes from the SDC instead, because the hand-off SDC fixes the input-delay reference pin across all corners while sign-off picks one for each corner. Why the router's extraction finds more total and less coupling capacitance than sign-off's, from the same rules, was not established, and capture, mbist, the FF corner and hold were not traced. A change over 20 ps in setup slack or 5 ps in hold slack fails ``make handoff``. Both bounds lie under the smallest uncertainty of their kind (33 and 8 ps), so an SDC that lost an uncertainty, a derate, a budget or an exception would show.

OpenROAD database
~~~~~~~~~~~~~~~~~

``make handoff`` writes ``vrd_openroad.odb`` in OpenROAD 26Q2. It reads the kit's technology LEF, the RVT, LVT and SLVT cell LEFs and the LEFs of ``fakeram_256x128`` and ``fakeregfile_128x64``, then ``vrd.def``, and writes the database. You open it with ``read_db`` alone, because it holds the technology and the cell abstracts. It holds no Liberty, constraints or parasitics, so for timing you read the Liberty files of your corner, a mode's SDC and that corner's SPEF onto it. It holds what the DEF holds, so the router's own M5 blockages over the macros' pin edges, which ``vrd.odb`` keeps, are not in it.

Before the file is moved into the folder, a fresh OpenROAD session reads it, and the check compares it with ``vrd.def``, which the check parses by itself. On the run 14 layout:

===================================  ========================================================  =====================================
database                             DEF                                                       run 14
===================================  ========================================================  =====================================
ports                                PINS                                                      256
instances, by name and master        COMPONENTS                                                189,362
macros, by name and master           components whose master has LEF class BLOCK               6 ``fakeram_256x128``, 2 ``fakeregfile_128x64``
nets, by name                        NETS, SPECIALNETS and the nets of PINS                    83,303
nets with a wire, by name            NETS with ROUTED, FIXED or COVER wiring                   81,861
nets with special wiring, by name    SPECIALNETS with wiring                                   2 (VDD, VSS)
===================================  ========================================================  =====================================

The same session then reads the SS Liberty files, ``func.sdc`` and ``vrd_SS.spef`` onto the database. Its worst setup and hold slack must equal, to 0.1 ps, those of the sta session that reads the same files with ``vrd.v`` for the slack comparison. On the run 14 layout both give +22.93 ps setup and +34.08 ps hold. Only func mode at SS is compared. A difference in any row, a missing figure, a warning or an unknown line from the session, or a failed session fails ``make handoff``.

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
