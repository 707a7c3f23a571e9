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
     - APB clock, 50 MHz, asynchronous to ``clk``. From release 1.3 it must run while both resets are asserted, and
       from release 2.1 while ``presetn`` is asserted.
   * - ``presetn``
     - in
     - 1
     - ``pclk``
     - APB reset, active low, sampled by a synchronizer (2 ``pclk`` edges to assert and to release)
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

The registers are 32 bits wide on the APB side. An access completes with no wait state unless it meets the APB
reset. A write updates each byte lane whose ``apb_pstrb`` bit is set. ``apb_prdata`` and ``apb_pslverr`` are
registered, so the outcome of an access is decided at the clock edge that ends its setup phase, or, for an access
that meets the APB reset, at the last edge before ``apb_pready`` rises (section Requests that meet).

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

STATUS.FRAME_ACTIVE is 1 while the frame control of the core is in Active, Tail or Abort. STATUS.CORE_CONFIGURED is
1 once the core has loaded a configuration since its last reset. FRAME_COUNT reads 0 from the cycle after
STATUS.CORE_CONFIGURED first reads 0 until the core's first load. After an APB reset alone, FRAME_COUNT reads 0, can
then read the count from when the reset asserted, and reads the current count from 10 ``pclk`` cycles after the
release.

An error event sets its ERROR bit three to four ``pclk`` cycles after the second ``clk`` edge after the one that
samples the offending beat, or up to 10 ``pclk`` cycles after that edge when an event of the same bit came less than
5 ``pclk`` cycles before. A write of 1 clears the bit. If an event and a clearing write fall in the same cycle, the
bit stays set. Events are ignored while STATUS.CORE_CONFIGURED reads 0 and for one ``pclk`` cycle after it returns
to 1, so an event just before a core reset can be lost, and so is an event that reaches the APB side during an APB
reset.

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

After the core leaves reset it is not configured, and it asks for its first load. The APB side then raises the
request on its own, with the held bus as it stands, unless a commit has raised it already. The core loads the held
bus as soon as it sees the request, without a start of frame, and drops every start of frame before that.
STATUS.UPDATE_PENDING reads 1 while this handshake runs, up to 16 ``pclk`` cycles after the later release of the
resets, and a commit in that time gets ``apb_pslverr``. A request that stands when the core reset asserts stays
pending until the core has left reset, and the core then acknowledges it without a load and asks for the held bus as
it stands. STATUS.UPDATE_PENDING can read 0 for one cycle in between, and a commit in that cycle is loaded. A
configuration that you commit once nothing is pending, or while ``rst_n`` is asserted and nothing is pending, is
loaded at the first start of frame, or at once if the core is not yet configured. So configure the block and
commit, check that the commit answered without ``apb_pslverr``, and then start the sensor. The held bus keeps the
last committed configuration through a reset of either side alone, so after a core reset alone the core loads that
configuration again. It returns to the reset values when both reset ports are asserted together for at least two
``pclk`` periods. The DITSO-RGBIR specification, section Resets, gives the rules of the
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
   * - Commit that meets the request that the APB side raises itself after a core reset
     - A commit whose setup phase ends before the APB side raises its own request is served, and its request takes
       the place of the APB side's. A later one gets ``apb_pslverr`` until the core has loaded the held bus and
       STATUS.UPDATE_PENDING reads 0
   * - A first beat with both ``s_axis_tuser`` and ``s_axis_tlast``
     - a start of frame (the configuration is loaded and FRAME_COUNT counts it), then LINE_LENGTH
   * - APB access while the core is in reset
     - served normally. STATUS.CORE_CONFIGURED and STATUS.FRAME_ACTIVE read 0 from three ``pclk`` cycles after the
       reset asserts and FRAME_COUNT reads 0 within eight. A commit made while no update is pending is served, and the
       core loads it once it has left reset. Until then STATUS.UPDATE_PENDING reads 1 and a further commit gets
       ``apb_pslverr``
   * - APB access while the APB side is in reset
     - ``apb_pready`` is 0 and no access completes
   * - APB access that meets the APB reset: in its access phase when the reset takes effect, set up while the APB
       side is in reset, or set up after ``presetn`` rises but before ``apb_pready`` does
     - ``apb_pready`` is 0 until the reset has ended, and the access then completes at the first edge with
       ``apb_pready`` 1, as if it had been set up after the reset. A read returns the register's value then (a
       working register's reset value), a write to a working register or to ERROR takes effect, and an access to an
       unmapped address or a write to a read-only register gets ``apb_pslverr``. A write of 1 to COMMIT gets
       ``apb_pslverr`` and changes nothing, because the working registers then hold their reset values. An access
       whose setup phase ends at the edge at which ``apb_pready`` rises, or later, is an ordinary access
   * - Commit that meets an APB reset alone
     - A commit that completes at or before the edge at which the reset takes effect is done whole, and the reset
       then cancels its request. A commit that the reset reaches in its access phase gets ``apb_pslverr``. The held
       bus holds either its contents from before the commit or the complete commit
   * - Write to ERROR in the cycle an error event arrives
     - the bit stays set
   * - BIST while pixels stream
     - BIST has priority. When ``bist_en`` rises, the frame control goes to Abort with no error bit (also from Idle,
       so STATUS.FRAME_ACTIVE reads 1 during BIST), the line buffers serve BIST only, and the block accepts no start of
       frame until ``bist_en`` has fallen and Abort has ended. A start of frame in that time sets SOF_IN_FRAME. A start
       of frame sampled at the edge at which ``bist_en`` rises is dropped, with no error bit, and is not counted. An
       error sampled at that edge sets its bit
   * - Start of frame during generated lines
     - SOF_IN_FRAME is set and the beat and its frame are dropped; the generated lines continue. The dropped
       frame's later beats are ignored without LINE_COUNT until the tail ends
   * - Start of frame during a core reset, or after it while the core is not configured and does not yet see the
       update request
     - dropped, with no error bit and not counted in FRAME_COUNT
   * - ``presetn`` asserted a few ns after ``rst_n`` is released, or ``rst_n`` asserted just after ``presetn`` is
       released
     - From release 1.3 the held bus is kept, and the core loads the last committed configuration again. In release
       1.2 the held bus returns to the reset values if the second reset asserts within two
       ``pclk`` edges after the first is released
   * - Both reset ports asserted together for less than two ``pclk`` periods
     - From release 1.3 either the whole held bus returns to the reset values or none of it does, and none of it when
       no rising ``pclk`` edge falls inside the overlap. From release 2.2 the APB side is reset whenever the held bus
       is, so a commit that completes without ``apb_pslverr`` and without an APB reset is always held
   * - APB reset alone while an update is pending
     - the request is cancelled and the held bus is kept. The core either loads the complete held bus, in the two
       ``clk`` cycles in which it still sees the request, or keeps its configuration. When that was the request of
       the core's first load, the APB side raises it again only if STATUS shows no such load by the fourth ``pclk``
       edge after the reset takes effect, so STATUS.UPDATE_PENDING reads 0 within 16 ``pclk`` cycles after the
       reset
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
next read returns. A read of a buffer whose ``bist_men`` bit is 0, or a ``bist_rsel`` of REG_H + 1 or more (6 or 7
at REG_H = 5), returns 0. ``bist_dout`` is 0 from the clock edge after the one that samples ``bist_en`` low, and a
read sampled at edge n returns its word only if ``bist_en`` is also sampled high at edge n + 4. ``bist_rsel`` is sampled with the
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
