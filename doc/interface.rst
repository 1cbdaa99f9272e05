Veery-VRD interface
===================

This page lists what you see at the ports and registers of ``vrd``, fully enough to verify the block from. The behaviour behind it (code, frame format, passes, BIST) is in the specification. The page describes the function of release 1.1, which release 2.0 keeps in both its speed grades. Section "Changes in release 1.1" gives what release 1.0 showed instead.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 28 8 10 54

   * - port
     - dir
     - clock
     - function
   * - ``core_clk``
     - in
     -
     - core clock, 900 MHz, or 1 GHz in the 1 GHz grade
   * - ``core_rst_n``
     - in
     - core
     - core reset, active low, synchronized inside; hold it low for at least 4 core cycles
   * - ``ctrl_clk``
     - in
     -
     - register clock, half the core clock (450 MHz, or 500 MHz in the 1 GHz grade), divided from ``core_clk`` with rising edges aligned to every other core edge
   * - ``ctrl_rst_n``
     - in
     - ctrl
     - register reset, active low, synchronized inside; hold it low for at least 4 ctrl cycles
   * - ``s_axis_sym_tdata[31:0]``
     - in
     - core
     - four soft pairs, pair k of the beat in byte lane k: bits 5:3 the G1 symbol, 2:0 the G2 symbol (inverted, as transmitted), 7:6 ignored
   * - ``s_axis_sym_tvalid``, ``s_axis_sym_tready``, ``s_axis_sym_tlast``
     - in, out, in
     - core
     - AXI4-Stream handshake; ``tlast`` on beat N/4 of each frame
   * - ``m_axis_dec_tdata[63:0]``
     - out
     - core
     - eight bytes of the transfer frame, the first in bits 7:0; or the status beat
   * - ``m_axis_dec_tkeep[7:0]``
     - out
     - core
     - valid bytes; all set except on the last data beat
   * - ``m_axis_dec_tvalid``, ``m_axis_dec_tready``
     - out, in
     - core
     - AXI4-Stream handshake; data holds while ``tvalid`` is high and ``tready`` low
   * - ``m_axis_dec_tlast``, ``m_axis_dec_tuser``
     - out
     - core
     - both high on the status beat, which ends every frame
   * - ``s_axil_*``
     - 
     - ctrl
     - AXI4-Lite slave, 8-bit byte address, 32-bit data, one outstanding transfer per channel
   * - ``irq``
     - out
     - ctrl
     - high while any enabled bit of ``IRQ_STATUS`` is set
   * - ``tck``, ``tms``, ``tdi``, ``tdo``, ``tdo_en``, ``trst_n``
     - 
     - TCK
     - IEEE 1149.1 test access port; ``tdo`` and ``tdo_en`` change on the falling edge of ``tck``, and ``tdo_en`` is high from the falling edge after the controller enters Shift-DR or Shift-IR to the falling edge after it leaves
   * - ``test_mode``
     - in
     -
     - 1 in scan shift and capture; the macro wrappers return a copy of their write data
   * - ``scan_en``
     - in
     -
     - scan shift enable, also the test enable of every clock gate
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     -
     - the 16 scan chains; ``scan_out`` is low until the chains are stitched

Registers
---------

Registers are 32 bits wide at byte addresses. Address bits 1:0 are ignored. Unlisted bits read 0.

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 64

   * - address
     - name
     - access
     - fields
   * - 0x00
     - ``ID``
     - RO
     - ``56524402`` (hex)
   * - 0x04
     - ``CTRL``
     - RW
     - [0] ``ENABLE``, reset 0: start new frames; [3:1] ``DEPTH``, reset 5: interleave depth 1 to 5; [6:4] ``PASS_LIMIT``, reset 4: passes 1 to 4
   * - 0x08
     - ``STATUS``
     - RO
     - [0] ``INPUT_BUSY``: a frame is being received or a slot is full; [1] ``DECODING``: a frame's passes are running, the mask builds between them included; [2] ``OUTPUT_BUSY``: a frame is queued or being sent, from the edge at which it enters the output queue to its status beat; [3] ``BIST_ACTIVE``
   * - 0x0C
     - ``IRQ_STATUS``
     - W1C
     - [0] ``FRAME_DONE``: a frame was sent with every codeword corrected; [1] ``FRAME_FAILED``: a frame was sent with a codeword not corrected; [2] ``LEN_ERR``: a frame was discarded for its length
   * - 0x10
     - ``IRQ_ENABLE``
     - RW
     - [2:0], reset 0, one enable for each bit of ``IRQ_STATUS``
   * - 0x14
     - ``FRAMES_IN``
     - RO
     - frames accepted since the core reset, counted one core cycle after the frame's last beat is accepted
   * - 0x18
     - ``FRAMES_OUT``
     - RO
     - frames sent since the core reset
   * - 0x1C
     - ``FRAMES_FAILED``
     - RO
     - frames sent with a codeword not corrected
   * - 0x20
     - ``LEN_ERRORS``
     - RO
     - frames discarded for their length
   * - 0x24, 0x28
     - ``LAST_STATUS_LO``, ``LAST_STATUS_HI``
     - RO
     - bits 31:0 and 63:32 of the last status beat sent, reset 0

A write that would set ``DEPTH`` outside 1 to 5 or ``PASS_LIMIT`` outside 1 to 4 changes nothing and answers SLVERR. A write to a read-only or unmapped address changes nothing and answers SLVERR. A read of an unmapped address returns 0 with SLVERR. Bytes whose ``WSTRB`` bit is low keep their value. The counters, ``STATUS`` and ``LAST_STATUS`` belong to the core domain and restart at a core reset. ``CTRL``, ``IRQ_ENABLE`` and ``IRQ_STATUS`` belong to the ctrl domain and restart at a ctrl reset.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - requests
     - outcome
   * - AXI4-Lite write and read in the same cycle
     - Both complete. A read of the register being written returns the old value.
   * - Write address and write data
     - May arrive in either order or together. The write takes effect on the ctrl edge after both have arrived, the one that raises ``bvalid``.
   * - An event and a clearing write to ``IRQ_STATUS`` in the same cycle
     - The event's bit stays set.
   * - The frame-done and frame-failed events of one failed frame
     - Both reach the registers in the same ctrl cycle, and only ``FRAME_FAILED`` is set. The events of two frames never meet, because frames leave at least 29 output beats apart.
   * - ``CTRL`` written while frames are in the block
     - Each frame keeps the depth, pass limit and enable taken at its first beat. A first beat accepted on the edge at which the write takes effect, or earlier, takes the old value. Only frames whose first beat comes later see the new value.
   * - Input stage and engines on one soft-symbol bank
     - The input stage's write goes first. The engine's read waits a cycle. The order of reads among engines rotates, here and at the mask store, from the engine after the last winner. It decides which engine takes its first step first in a pass, and so shows in the latency (the specification's exact cycle counts), but the data sent does not depend on it.
   * - Engines, RS decoder, pin builder and output stage on the decoded-bit store
     - Fixed priority in that order. Only the output stage ever waits, because the pass controller runs the other three one after the other, as the next row explains. The output stage fills the gaps, so ``m_axis_dec_tvalid`` may drop between beats of a frame while a pass runs. The data sent does not depend on the order.
   * - Pin builder and engines on the decoded-bit store or the mask store
     - Cannot occur. An engine reports done only in the cycle in which its last word write is granted, the pass controller starts the RS decoder after every engine has reported done and a mask build only after the RS decoder has finished, and it starts the engines again only after the pin builder has reported done, which follows its last mask write. The pin builder therefore never requests while an engine does, and a grant to it while an engine requests is never exercised.
   * - BIST request through the TAP while a frame is in the block
     - Refused: BIST_STATUS reads accepted 0, done 1, pass 0. The traffic is not disturbed.
   * - BIST request while idle
     - Accepted: ``s_axis_sym_tready`` stays low until the run ends, then BIST_STATUS reads accepted 1, done 1 and the pass bit of each macro.
   * - A new BIST request before the last one was answered
     - It waits and is sent after the answer. BIST_STATUS reads 0 until its own answer.
   * - A BIST request after a TAP reset, while the interrupted run goes on
     - Refused when that run ends. The interrupted run's result is never read.
   * - A core reset while a BIST request is outstanding
     - A given answer keeps its value through the reset and is read. A request not yet answered is refused once the reset ends. The next request on an idle block starts a run.
   * - Symbol beats offered during a core reset
     - Not accepted: ``s_axis_sym_tready`` is low during reset and for two core cycles after ``core_rst_n`` rises.

Changes in release 1.1
----------------------

Release 1.1 changed the two identification values and one interrupt condition of release 1.0, and the tables above give release 1.1's. Ports, addresses, reset values, access types and every other field are the same in both releases. Release 2.0 keeps release 1.1's values.

.. list-table::
   :header-rows: 1
   :widths: 26 37 37

   * - item
     - release 1.0
     - release 1.1
   * - ``ID`` (0x00)
     - ``56524401``
     - ``56524402``
   * - IDCODE (TAP instruction 0001)
     - ``1A5D0001``, version field (bits 31:28) 1
     - ``2A5D0001``, version field 2
   * - ``IRQ_STATUS.FRAME_DONE``
     - set for every frame sent
     - set only for a frame sent with every codeword corrected
   * - ``IRQ_STATUS.FRAME_FAILED`` after a failed frame
     - set, together with ``FRAME_DONE``
     - set alone

``FRAMES_OUT``, ``FRAMES_FAILED``, ``LAST_STATUS`` and the status beat did not change, so you count good frames as ``FRAMES_OUT`` minus ``FRAMES_FAILED`` in either release. A testbench that checks ``IRQ_STATUS`` after a failed frame, or checks ``ID`` or IDCODE, must expect the value of the release it runs against.

Changes in release 4.1
----------------------

Release 4.1 changed four behaviours of release 4.0, and the tables above give release 4.1's. Ports, addresses, reset values, ``ID`` and IDCODE are the same in both releases.

.. list-table::
   :header-rows: 1
   :widths: 26 37 37

   * - item
     - release 4.0
     - release 4.1
   * - BIST request after a TAP reset, while the interrupted run goes on
     - answered with the interrupted run's result
     - refused when that run ends
   * - core reset just after a BIST answer, before the TAP takes it
     - the request can stay unanswered, or read a cleared value
     - the answer is read as it was given
   * - ``tdo_en``
     - changes on the rising edge of ``tck``
     - changes on the falling edge of ``tck``
   * - ``STATUS`` while a frame waits in the output queue
     - reads 0 for one core cycle
     - ``OUTPUT_BUSY`` reads 1
   * - BIST_STATUS at four engines
     - 11 bits, no pass bit for macro 9
     - 12 bits, a pass bit for every macro
