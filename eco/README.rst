Release 1.1 patch
=================

Release 1.1 is a metal-only change of release 1.0, made on the spare cells of the routed layout. It
changes what the register port and the TAP show, and nothing in the decoder:

* ``IRQ_STATUS.FRAME_DONE`` is raised only for a frame sent with every codeword corrected. A frame
  sent with a codeword not corrected raises ``FRAME_FAILED`` alone.
* ``ID`` reads ``56524402`` and the TAP's IDCODE reads ``2A5D0001`` (version field 2), so that
  software and the tester can tell the two releases apart.

``FRAMES_OUT``, ``FRAMES_FAILED``, ``LAST_STATUS`` and the status beat are as in release 1.0. The
reference model gives both releases (``Registers(release)`` in ``model/vrd_model.py``).

The patch is folded into ``rtl/``, ``tb/`` and ``design.json`` from commit 50ffa31 on, whose diff is the
patch applied unchanged, so the head describes and builds release 1.1's function. The patch stays here
as the record of the change that the ECO made on release 1.0's layout. Release 1.1 itself is rebuilt
from commit ea90fdf with ``make release-1.1``, which applied the patch to a copy of the tree there.

Contents
--------

====================  ====================================================  ============================================
file                  change                                                reason
====================  ====================================================  ============================================
``rtl/vrd_regs.sv``   ``ID`` value ``56524402``, and the ``FRAME_DONE``     the change request. The netlist edit of the
                      event masked while a ``FRAME_FAILED`` event is seen   ECO implements exactly this line.
``rtl/vrd_tap.sv``    IDCODE ``2A5D0001``                                   version field 2
``tb/vrd_tb.sv``      ``ID`` and IDCODE of 1.1, the expected                every run reads ``ID`` and IDCODE after
                      ``IRQ_STATUS`` of a sent frame, and the new run       reset and compares ``IRQ_STATUS`` with the
                      ``events``                                            frames it has sent
``tb/xcheck_tb.sv``   ``ID`` and IDCODE of 1.1                              the reset check reads both after reset
``tb/bist_tb.sv``     IDCODE of 1.1                                         the netlist BIST simulation reads IDCODE
                                                                            before its run
``design.json``       ``+test=events`` in place of ``+test=lenerr``         the new run
====================  ====================================================  ============================================

The sign-off bench takes at most twelve runs and release 1.0 uses all twelve. The ``events`` run
therefore starts with the sequence of ``lenerr``, unchanged, and then sends frames of the ``timing``
case: frame 0 (depth 1, clean, one pass) as the good frame and frame 5 (depth 1, codeword 0 failed
after four passes) as the failed one. No new case files are needed. The run checks, with
``IRQ_STATUS``, ``FRAMES_OUT``, ``FRAMES_FAILED`` and ``irq``:

* a failed frame alone, which raises ``FRAME_FAILED`` alone and leaves ``irq`` low while only
  ``FRAME_DONE`` is enabled
* a good frame alone, which raises ``FRAME_DONE`` alone
* a failed frame and then a good one, with and without a clear of ``IRQ_STATUS`` between them
* a core reset at a frame's status beat
* the ``ID`` and IDCODE reads, also in the first cycle after a ctrl reset and a TAP reset

For the core reset, the bench holds the frame's status beat at the port and asserts the reset from
three cycles before the edge that takes the beat to three cycles after it, with that edge on either
phase of ``ctrl_clk``. Depending on when the reset reaches the ctrl domain, the frame raises its bits
whole or raises none, and it raises none when the reset cuts the beat. Every other value fails the
run, and so does a sweep that never sees both outcomes. On the patched RTL the frame keeps its
bits when the reset is asserted two or more cycles after the edge that takes the beat, and one cycle
after it on one phase of ``ctrl_clk`` only.

The ECO stage
-------------

``tools/eco.mk`` and the ``flow/eco_*.tcl`` scripts stay for the next metal-only change. Its base is
release 4.1's routed layout of the full outline, whose final DEF checksum ``release_4_1.md5`` holds, and
its reference is the head's synthesis of the changed RTL. ``flow/eco_edit.tcl`` holds release 1.1's
edit, which the next change replaces with its own, and which runs as release 1.1's ECO at commit
ea90fdf. ``release_1_0.md5`` is the checksum that release 1.1's ECO checked, ``release_2_0.md5`` the
base of releases 2.0 and 3.0's full outline, and ``release_4_0.md5`` that of release 4.0.

The compact derivative has a base of its own. ``compact_4_1.md5`` holds the checksum of release 4.1's
final DEF in ``build/flow_compact/``, which ``make compact-base`` checks in every whole sign-off, and
``compact_3_0.md5`` and ``compact_4_0.md5`` those of releases 3.0 and 4.0. A metal-only change of the derivative starts from that DEF. ``tools/eco.mk`` reads
``build/flow/`` today, so such a change first needs its base and checksum pointed at the derivative's
folder.
