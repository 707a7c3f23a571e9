DITSO-RGBIR interface
=====================

This is what you see at the ports and registers of ``ditso_rgbir``. The arithmetic, the stream timing and the frame
errors are in the DITSO-RGBIR specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 148.5 MHz (6.734 ns)
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 50 MHz, asynchronous to ``clk``. In release 1.3 it must run while both resets are asserted.
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset, active low
   * - ``s_axis_tdata``
     - in
     - 12
     - ``clk``
     - raw pixel, black level corrected
   * - ``s_axis_tvalid``
     - in
     - 1
     - ``clk``
     - beat valid; there is no ready
   * - ``s_axis_tuser``
     - in
     - 1
     - ``clk``
     - start of frame, on the first beat of a frame
   * - ``s_axis_tlast``
     - in
     - 1
     - ``clk``
     - end of line, on the last beat of each line
   * - ``m_axis_tdata``
     - out
     - 24
     - ``clk``
     - Bayer pixel in bits 11 to 0, IR estimate in bits 23 to 12
   * - ``m_axis_tvalid``
     - out
     - 1
     - ``clk``
     - beat valid; there is no ready
   * - ``m_axis_tuser``
     - out
     - 1
     - ``clk``
     - start of frame, on pixel (0, 0)
   * - ``m_axis_tlast``
     - out
     - 1
     - ``clk``
     - end of line
   * - ``apb_paddr``
     - in
     - 12
     - ``pclk``
     - byte address; bits 1 and 0 are ignored
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - ``pclk``
     - APB4 control
   * - ``apb_pwdata``
     - in
     - 32
     - ``pclk``
     - write data
   * - ``apb_pstrb``
     - in
     - 4
     - ``pclk``
     - write byte strobes
   * - ``apb_pprot``
     - in
     - 3
     - ``pclk``
     - ignored
   * - ``apb_prdata``
     - out
     - 32
     - ``pclk``
     - read data, 0 outside the access phase of a read
   * - ``apb_pready``
     - out
     - 1
     - ``pclk``
     - 1 out of reset, 0 while the APB side is in reset
   * - ``apb_pslverr``
     - out
     - 1
     - ``pclk``
     - error response, valid in the access phase
   * - ``bist_en``
     - in
     - 1
     - ``clk``
     - BIST takes the SRAM ports
   * - ``bist_men``
     - in
     - 6
     - ``clk``
     - one select bit for each line buffer (REG_H + 1 bits)
   * - ``bist_wen``, ``bist_ren``
     - in
     - 1 each
     - ``clk``
     - write and read request
   * - ``bist_addr``
     - in
     - 8
     - ``clk``
     - word address
   * - ``bist_din``
     - in
     - 64
     - ``clk``
     - write data
   * - ``bist_rsel``
     - in
     - 3
     - ``clk``
     - buffer whose read data ``bist_dout`` returns
   * - ``bist_dout``
     - out
     - 64
     - ``clk``
     - read data
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - 
     - scan shift enable, test mode (reset synchronizer bypass)
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8 each
     - both
     - scan chains; chain 7 is on ``pclk``

Register map
------------

The registers are 32 bits wide on the APB side. An access completes with no wait state. A write updates each byte lane
whose ``apb_pstrb`` bit is set. ``apb_prdata`` and ``apb_pslverr`` are registered from the setup phase, so the outcome
of an access is decided at the clock edge that ends its setup phase.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
     - Reset
   * - 0x000
     - ID
     - RO
     - [31:8] 0x444954, [7:0] REG_H
     - 0x44495405
   * - 0x004
     - CTRL
     - RW
     - [0] BYPASS
     - 0x00000000
   * - 0x008
     - WIDTH
     - RW
     - [10:0] pixels per line, even, 8 to 1280
     - 0x00000500
   * - 0x00C
     - HEIGHT
     - RW
     - [11:0] lines per frame, even, 8 to 4094
     - 0x000003C0
   * - 0x010
     - SLOPE_R
     - RW
     - [9:0] LO, [25:16] HI, unsigned Q0.10
     - 0x03FF0000
   * - 0x014
     - SLOPE_G
     - RW
     - as SLOPE_R
     - 0x03FF0000
   * - 0x018
     - SLOPE_B
     - RW
     - as SLOPE_R
     - 0x03FF0000
   * - 0x01C
     - COMMIT
     - WO
     - [0] COMMIT; reads 0
     - 0x00000000
   * - 0x020
     - STATUS
     - RO
     - [0] UPDATE_PENDING, [1] CORE_CONFIGURED, [2] FRAME_ACTIVE
     - 0x00000000
   * - 0x024
     - ERROR
     - W1C
     - [0] LINE_LENGTH, [1] SOF_IN_FRAME, [2] LINE_COUNT
     - 0x00000000
   * - 0x028
     - FRAME_COUNT
     - RO
     - [15:0] frames started since the core reset, wrapping
     - 0x00000000

Unused bits read 0 and ignore writes. A read of an address that is not listed, or a write to it or to a read-only
register (ID, STATUS, FRAME_COUNT), answers with ``apb_pslverr`` and changes nothing. ``apb_pprot`` is ignored.
WIDTH and HEIGHT store what is written. A frame with a size outside the limits above is not specified.

After an APB reset alone, FRAME_COUNT reads 0 until the core's next copy arrives, within ten ``pclk`` cycles.
STATUS.FRAME_ACTIVE is 1 while the frame control of the core is in Active, Tail or Abort. STATUS.CORE_CONFIGURED is
1 once the core has loaded a configuration since its last reset. An error event sets its ERROR bit three to four
``pclk`` cycles later, and a write of 1 clears it. Events are ignored while STATUS.CORE_CONFIGURED reads 0, so an
event just before a core reset can be lost. FRAME_COUNT reads 0 while STATUS.CORE_CONFIGURED reads 0. If an event and a clearing write fall in the same cycle, the bit
stays set.

Configuration update
--------------------

Software writes the working registers (CTRL, WIDTH, HEIGHT, SLOPE_R, SLOPE_G, SLOPE_B) and then writes 1 to
COMMIT.COMMIT with ``apb_pstrb[0]`` set:

1. The commit copies the working registers into the held bus and raises the update request. STATUS.UPDATE_PENDING
   reads 1 from the next cycle.
2. The core sees the request through a synchronizer and loads the held bus at its next start of frame. That frame
   and the ones after it run on the new configuration. The core then raises the acknowledge.
3. The APB side sees the acknowledge and drops the request, the core drops the acknowledge, and the APB side sees it
   drop. STATUS.UPDATE_PENDING reads 0 from then on.

The held bus does not change from the commit until the acknowledge has dropped. A write of 1 to COMMIT while
STATUS.UPDATE_PENDING is 1 answers with ``apb_pslverr`` and changes nothing. Writes to the working registers are
accepted at any time and do not change the held bus. A write of 0 to COMMIT.COMMIT, or with ``apb_pstrb[0]`` clear,
does nothing.

After the core leaves reset it is not configured. The APB side then raises the request on its own, with the held
bus as it stands, and STATUS.UPDATE_PENDING reads 1 until the core has loaded it. The core loads the held bus only
at a start of frame at which it sees the request, the first time too, and drops every start of frame before that.
The held bus keeps the last committed configuration through a reset of either side alone, so after a core reset
alone the core loads that configuration again. It returns to the reset values when both reset ports are asserted
together for at least two ``pclk`` periods. The DITSO-RGBIR specification, section Resets, gives the rules of the
held bus reset for each release and bounds the time from reset to the first accepted start of frame.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Commit while an update is pending
     - ``apb_pslverr``; the held bus and the request do not change
   * - Working-register write and commit racing a start of frame
     - The core loads the held bus as it was at the commit that it serves. A working-register write that follows the
       commit waits for the next commit, and the next commit gets ``apb_pslverr`` until the first has been served.
       Whether a commit made in the cycles just before a start of frame is served by that frame or by the next one is
       free.
   * - Two commits before a start of frame
     - the second gets ``apb_pslverr``; the first is served
   * - Commit in the cycle in which the APB side raises the request itself after a core reset
     - ``apb_pslverr``, although STATUS.UPDATE_PENDING may still have read 0 in the cycle before
   * - A first beat with both ``s_axis_tuser`` and ``s_axis_tlast``
     - a start of frame (the configuration is loaded and FRAME_COUNT counts it), then LINE_LENGTH
   * - APB access while the core is in reset
     - served normally. STATUS.CORE_CONFIGURED and STATUS.FRAME_ACTIVE read 0 from three ``pclk`` cycles after the
       reset asserts and FRAME_COUNT reads 0 within eight. The APB side then raises the update request itself, so a
       commit gets ``apb_pslverr`` until the core has loaded the held bus at its first start of frame
   * - APB access while the APB side is in reset
     - ``apb_pready`` is 0 and no access completes
   * - Write to ERROR in the cycle an error event arrives
     - the bit stays set
   * - BIST while pixels stream
     - BIST has priority. When ``bist_en`` rises, the frame control goes to Abort with no error bit (also from Idle,
       so STATUS.FRAME_ACTIVE reads 1 during BIST), the line buffers serve BIST only, and the block accepts no start of
       frame until ``bist_en`` has fallen and Abort has ended. A start of frame in that time sets SOF_IN_FRAME
   * - Start of frame during generated lines
     - SOF_IN_FRAME is set and the beat and its frame are dropped; the generated lines continue. The dropped
       frame's later beats are ignored without LINE_COUNT until the tail ends
   * - Start of frame during a core reset, or after it while the core is not configured and does not yet see the
       update request
     - dropped, with no error bit and not counted in FRAME_COUNT
   * - ``presetn`` asserted a few ns after ``rst_n`` is released, or ``rst_n`` asserted just after ``presetn`` is
       released
     - In release 1.3 the held bus is kept, and the core loads the last committed configuration at its first accepted
       start of frame. In release 1.2 the held bus returns to the reset values if the second reset asserts within two
       ``pclk`` edges after the first is released
   * - Both reset ports asserted together for less than two ``pclk`` periods
     - In release 1.3 either the whole held bus returns to the reset values or none of it does, and none of it when no
       rising ``pclk`` edge falls inside the overlap
   * - APB reset alone while an update is pending
     - the request is cancelled and the held bus is kept. The core either loads the complete held bus, at a start of
       frame in the two ``clk`` cycles in which it still sees the request, or keeps its configuration
   * - BIST request during a core reset
     - dropped

BIST port
---------

While ``bist_en`` is 1, the BIST port owns the functional pins of every SRAM. The ports are registered at the block's
edge and again in the spine, so a request applies to the SRAMs two cycles after it is sampled.

.. list-table::
   :header-rows: 1

   * - Request
     - Effect
   * - ``bist_wen`` = 1
     - writes ``bist_din`` at ``bist_addr`` into every buffer whose ``bist_men`` bit is 1 (with ``bist_ren`` also 1, this
       is a write and no read)
   * - ``bist_ren`` = 1, ``bist_wen`` = 0
     - reads ``bist_addr`` from every buffer whose ``bist_men`` bit is 1, and returns buffer ``bist_rsel`` on
       ``bist_dout``
   * - neither
     - nothing

A read sampled at clock edge n returns its word on ``bist_dout`` after edge n + 5, and ``bist_dout`` holds it until the
next read returns. A read of a buffer whose ``bist_men`` bit is 0, or a ``bist_rsel`` of 6 or 7, returns 0.
``bist_dout`` is 0 from the second clock edge after ``bist_en`` is sampled low. ``bist_rsel`` is sampled with the
read request. BIST needs ``rst_n`` high. Bits 63 to 60 of every word are stored like the
others.

Output pin order
----------------

The ISP's input pins face the block's left edge. They are placed in this order, from the top of the output group
downwards, at an even pitch: ``m_axis_tvalid``, ``m_axis_tuser``, ``m_axis_tlast``, then ``m_axis_tdata[23]`` down
to ``m_axis_tdata[0]``.

Latency
-------

The latency from an input beat to its output beat is ``V * Lp + D`` cycles, with V = 3 and D = 33 at REG_H = 5:
5 cycles from the input port to the column step, 4 columns of look-ahead and 24 cycles of datapath.
