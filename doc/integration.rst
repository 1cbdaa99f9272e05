Integration notes
=================

These notes are for you if you place ``vrd`` in the gateway chip. The chip holds four copies, one per downlink, and each copy is the same hardened block.

Clocks
------

``core_clk`` runs at 900 MHz and ``ctrl_clk`` at 450 MHz. You divide ``ctrl_clk`` from ``core_clk`` outside the block, so that every other rising core edge coincides with a rising ctrl edge. Paths between the two are timed as synchronous, and the block's constraints allow an offset of at most 30 ps between the two clock ports, in either direction, as inter-clock uncertainty. Your clock tree must hold the two ports within that offset at every corner.

``tck`` is asynchronous to both and may be stopped at any time, also while ``trst_n`` is low.

Resets
------

``core_rst_n`` and ``ctrl_rst_n`` are synchronized inside the block, and may be asserted and released at any time. Hold each low for at least four cycles of its clock. The two resets are independent, and the specification lists what each does alone. A core reset drops the frames in the block, and a frame on the output stops without ``tlast``, so the frame processor must discard a partial frame when it sees the channel's core reset.

``trst_n`` resets the TAP asynchronously, in assertion and in release. Hold ``tms`` at 1 while you release it.

Ports and pins
--------------

The symbol input pins are on the west edge, the decoded output on the east edge below the keep-out, and AXI4-Lite, TAP, clocks, resets and scan on the south edge. The pin order is in ``doc/pin_order.rst``. No pin lies on the keep-out's edges.

===================  =================================  ==========================
interface            budget outside the block           driver and load assumed
===================  =================================  ==========================
symbol input         445 ps of 1,111 ps, in and out     BUFx4, 5 fF
decoded output       500 ps of 1,111 ps, in and out     BUFx4, 10 fF
AXI4-Lite, irq       1,220 ps of 2,222 ps               BUFx4, 10 fF
TAP, scan, resets    40% of their clock's period        BUFx4, 5 fF
===================  =================================  ==========================

Budgets count from the mean clock arrival at the block's registers.

Keep-out
--------

The northeast corner, 20% of the block's width by 25% of its height, holds the chip's process and thermal monitor. The block has no cells there and no routing on M1 to M7. Only its M8 and M9 power straps cross it.

Power
-----

The block has one supply pair, VDD and VSS, fed from bumps in one array at a 50 um pitch over the block with VDD and VSS alternating. M8 and M9 carry power only. The block's share of the static drop is 2.4% per rail at the power of four-pass redecoding with every engine busy, which is 3% at 1.25 times that power. The macros count 5 mW for each 256 x 128 and 3 mW for each 128 x 64 in that figure, and both numbers are estimates.

Test
----

Scan has 16 chains between ``scan_in[i]`` and ``scan_out[i]``, enabled by ``scan_en`` with ``test_mode`` high. In the routed layout of the frozen RTL (run 07), chains 0 to 12 hold 1,078 flip-flops and come out true, and chains 13 to 15 hold 1,077 and come out inverted. Chain 15 passes from core to ctrl to TCK flip-flops and back to core through three lockup latches, so every chain starts and ends on ``core_clk``. The layout flow writes each chain's order and parity next to the final DEF (``scan_chains.tsv``). Shift at 100 MHz, with ``trst_n`` held low so that the TAP's non-scan flip-flops stay known. Memory BIST is started and read through the TAP (BIST_CTRL and BIST_STATUS, specification section "Test access port and memory BIST"), with ``test_mode`` low and the core clock running at speed.

Hand-off views
--------------

You build the views with ``make handoff`` after ``make layout``. It reads the routed layout in ``build/flow/``, never reruns the layout, checks every view after it is written, and writes a view again only when the content of its inputs changes. The views are written to ``build/handoff/``.

===================================================  ===============================================================
file                                                 content
===================================================  ===============================================================
``vrd.gds``                                          the routed layout as the layout flow wrote it
``vrd.lef``                                          abstract with every port as a pin on its layer, and obstructions over the whole block on M1 to M9, which covers the keep-out
``vrd.v``                                            final netlist without fill, decap and tap cells
``vrd_SS.lib``, ``vrd_TT.lib``, ``vrd_FF.lib``       timing model of the functional mode at each corner
``vrd_SS.spef``, ``vrd_TT.spef``, ``vrd_FF.spef``    extracted parasitics of the routed layout
``func.sdc``, ``shift.sdc``, ``capture.sdc``,        constraints of the four modes as committed
``mbist.sdc``, ``common.tcl``
``MANIFEST``                                         SHA-256 of every view, the commit and whether the work tree was clean
===================================================  ===============================================================

Each timing model is written in a session that loads its corner alone, because with several corners loaded the fast model takes the slow clock-to-output delays and hides hold misses at the top. The models are written with the clocks propagated through the routed trees, so the arcs include the insertion delay inside the block. They are written from a copy of the constraints without ``set_driving_cell``, and your top supplies the real drivers. The setup and hold arcs include the block's 5% on-chip variation. The clock-to-output and clock-latency arcs do not, so keep your top's 5% cell derate on the block as on your own cells. Hold delays stand in their own timing groups, marked ``sdf_cond : "1'b1"``. ``test_mode`` and ``scan_en`` are held at 0, so they and the inputs that the block does not read have no arcs. To time shift, capture or memory BIST at the top, read ``vrd.v`` with the corner's SPEF and the mode's SDC.

The three SPEF files hold the same resistance and capacitance, because the platform's extraction rules have one model.

The GDS refers to ``fakeram_256x128`` (6 instances) and ``fakeregfile_128x64`` (3) without a layout of their own. Your GDS merge must supply them.

The mode SDCs read ``common.tcl`` from beside them and the sign-off command's port budget procedures (``sdc.tcl`` in its installation), so keep the five files together. You check the files with ``sha256sum -c --ignore-missing MANIFEST`` in ``build/handoff/``.
