Interface
=========

This chapter specifies what you see at every port and register of
``pumori_sde``. It is complete enough to verify the block from its pins. Cycle
counts refer to rising edges of the port's own clock.

Ports
-----

=====================  =====  =====  ==========================================
Port                   Dir    Width  Use
=====================  =====  =====  ==========================================
``clk``                in     1      Core clock, 941 ps
``rst_n``              in     1      Core reset, active low, asynchronous
``apb_pclk``           in     1      APB clock, 10 ns, asynchronous to ``clk``
``apb_presetn``        in     1      APB reset, active low, asynchronous
``apb_psel``           in     1      APB3 select
``apb_penable``        in     1      APB3 enable
``apb_pwrite``         in     1      APB3 write
``apb_paddr``          in     12     APB3 byte address
``apb_pwdata``         in     32     APB3 write data
``apb_prdata``         out    32     APB3 read data
``apb_pready``         out    1      APB3 ready
``apb_pslverr``        out    1      APB3 error
``s_left_tdata``       in     64     Left pixels, pixel 0 in bits 7 to 0
``s_left_tvalid``      in     1      Left beat valid
``s_left_tready``      out    1      Left beat accepted
``s_left_tlast``       in     1      Last beat of a row
``s_left_tuser``       in     1      First beat of a frame
``s_right_*``          \-     \-     Right image, as ``s_left_*``
``m_disp_tdata``       out    64     Disparities, pixel 0 in bits 7 to 0
``m_disp_tvalid``      out    1      Output beat valid
``m_disp_tready``      in     1      Output beat accepted
``m_disp_tlast``       out    1      Last beat of a row
``m_disp_tuser``       out    1      First beat of a frame
``scan_in``            in     16     Scan chain inputs
``scan_out``           out    16     Scan chain outputs
``scan_en``            in     1      Scan shift enable
``test_mode``          in     1      Test mode (scan clocks, resets released)
=====================  =====  =====  ==========================================

Every port of the core clock domain is sampled and driven by ``clk``, and
every APB port by ``apb_pclk``. ``scan_en`` and ``test_mode`` are held low in
functional operation.

Pixel streams
-------------

A frame arrives as ``H`` rows of ``W / 8`` beats on each input, eight pixels
a beat. A beat transfers in a cycle where ``tvalid`` and ``tready`` are both
high. ``tuser`` marks the first beat of a frame and ``tlast`` the last beat of
a row.

The block counts beats against the frame size that the frame took at its
first beat. ``tlast`` is not used, and a ``tuser`` inside a frame is taken as
an ordinary pixel beat. The source must therefore send whole frames of the
configured size.

Frame start. Both inputs wait for a frame start together. While an input
waits, a beat without ``tuser`` is accepted and dropped, and a beat with
``tuser`` is held (``tready`` low) until the other input also shows a
``tuser`` beat. Both ``tuser`` beats are then accepted in the same cycle. A
left and a right frame are therefore always paired, also after a core reset
that fell between their starts.

Within a frame the two inputs are independent. Each input accepts a beat
whenever its line buffer has room for the row, so one input can run ahead of
the other by up to 16 rows at a frame start, and by as few as about 5 rows
later in a frame.

Frames in flight. The input accepts the first beat of a new frame while the
previous frame is still being matched, but not of a third frame: the first
beat of frame ``N + 2`` waits until the last output beat of frame ``N`` has
been accepted, and is accepted no earlier than the ``clk`` edge after the one
that accepts that beat.

Output stream. The output carries ``H`` rows of ``W / 8`` beats for each
frame, in the order of the input frames, with ``tuser`` on the first beat of
a frame and ``tlast`` on the last beat of every row. ``tdata`` holds eight
disparities, 255 marking an invalid pixel. Once ``m_disp_tvalid`` is high it
stays high, with the same data, until the beat is accepted. Backpressure
never changes a disparity. A core reset holds ``m_disp_tvalid`` low from the
first cycle in reset and clears ``m_disp_tlast`` and ``m_disp_tuser`` from the
second.

Latency. Without backpressure, the output beat that holds a pixel appears
exactly 10 ``clk`` cycles after the plane coefficients of its last pixel are
read, within the bound of 18. The dense matcher checks both figures with
assertions in every simulation.

Registers
---------

Registers are 32 bits wide at word addresses. Bits not listed read as zero and
ignore writes. A write takes effect at the ``apb_pclk`` edge that samples its
setup phase, or, for a write that waits for ``BUSY``, at the edge at which it
stops waiting.

=========  =============  ======  ==============================================
Address    Name           Access  Fields
=========  =============  ======  ==============================================
``0x000``  ``ID``         RO      ``0x5344_0001``
``0x004``  ``CTRL``       WO      bit 0 ``COMMIT``; reads as zero
``0x008``  ``STATUS``     RO      bit 0 ``BUSY``, bit 1 ``LOADED``
``0x010``  ``FRAME``      RW      bits 7:0 ``W / 8`` (4 to 128); bits 25:16 ``H`` (16 to 768)
``0x014``  ``SUPPORT``    RW      bits 4:0 ``RATIO`` (1 to 16); bits 9:8 ``LR_TOLERANCE``
``0x018``  ``DENSE``      RW      bits 12:0 ``COST_LIMIT``
``0x01C``  ``PENALTY0``   RW      ``PENALTY[0]`` to ``PENALTY[3]``, entry 0 in bits 7:0
``0x020``  ``PENALTY1``   RW      ``PENALTY[4]`` to ``PENALTY[7]``, entry 4 in bits 7:0
=========  =============  ======  ==============================================

Reset values are the defaults of the configuration table in the function
chapter: ``FRAME`` is ``0x0300_0080``, ``SUPPORT`` ``0x0000_010E``, ``DENSE``
``0x0000_1FFF``, ``PENALTY0`` ``0x0C08_0400`` and ``PENALTY1``
``0x1C18_1410``.

``BUSY`` is high while a configuration transfer to the core is in progress.
``LOADED`` is high once the core holds a configuration received since its
last reset. It reaches ``STATUS`` through a two-stage synchronizer, so a read
shows a change up to three ``apb_pclk`` cycles late, and reads low in the
first two ``apb_pclk`` cycles after the APB side leaves reset.

Errors. ``apb_pslverr`` is raised with ``apb_pready`` for:

- an address that is not in the table (reads return zero);
- a write to ``ID`` or ``STATUS``;
- a write to ``FRAME`` or ``SUPPORT`` with a field outside its range.

A write that errors changes nothing. Every access completes with one wait
state at most, except a write to a writable register while ``BUSY`` is high,
which waits with ``apb_pready`` low until ``BUSY`` falls.

Configuration transfer
----------------------

Writes go to the APB registers, which the core never reads directly. Writing
1 to ``CTRL.COMMIT`` copies the registers into the committed copy, which only
a commit changes, and starts a four-phase request and acknowledge handshake
to the core. The core copies the committed copy into its staged copy when it
sees the request, and acknowledges. ``BUSY`` is high from the commit until
the acknowledge has fallen again. The committed copy holds still for the
whole transfer, so the core never sees a half-written set.

Each frame takes the staged copy as it stands before the edge that accepts
its first beats, into one of two configuration banks, and keeps that bank
until its last output beat. A commit therefore never changes a frame in
flight, and a frame size change takes effect with the next frame.

After a core reset the core requests a reload. The APB side answers with a
transfer of the committed copy as soon as it is idle, so the core always
resumes with the last committed set, never with registers written since.

Resets
------

Each reset pin is sampled by a two-stage synchronizer in its own domain.
The logic behind it is in reset in every cycle in which the synchronized
reset is high, and its port group (``s_left_tready`` and ``s_right_tready``,
``m_disp_tvalid``, or ``apb_pready``) is held low in those cycles and one
cycle more. No port accepts a transfer while the logic behind it is in reset.

=====================================  =========================================
Event                                  Outcome
=====================================  =========================================
``rst_n`` falls                        Core logic and core ports close at the
                                       second ``clk`` edge after it.
``rst_n`` rises                        Core logic leaves reset at the second
                                       ``clk`` edge, then requests a reload.
                                       The inputs open once the reload has
                                       arrived, at most 6 ``apb_pclk`` cycles
                                       plus 12 ``clk`` cycles after the core
                                       leaves reset, or after the APB side
                                       leaves reset where that is later.
``apb_presetn`` falls                  APB logic and ``apb_pready`` close at
                                       the second ``apb_pclk`` edge after it.
``apb_presetn`` rises                  APB logic leaves reset at the second
                                       edge and accepts an access from the
                                       third.
=====================================  =========================================

A core reset alone drops every frame in flight without a further output beat,
returns the staged copy and both banks to their defaults, clears ``LOADED``
and requests a reload. After it, the output's next beat is the first beat
(with ``tuser``) of the first frame accepted after the reset.

An APB reset alone returns the registers and the committed copy to their
defaults and ends the APB side of any transfer. The core keeps its staged
copy and banks, and frames continue. A reload that the core requested is
served once the APB side leaves reset.

Requests that meet
------------------

=================================================  ==================================================
Requests                                           Outcome
=================================================  ==================================================
Commit in the cycle a frame's first beats are      The frame takes the staged copy from before the
accepted                                           edge. The new set applies from the next frame.
Register write during a transfer                   Waits with ``apb_pready`` low until ``BUSY`` falls.
Commit during a transfer                           Waits in the same way, then starts a new transfer.
Reload request during a transfer                   The running transfer delivers the committed copy
                                                   and serves as the reload.
Core reset during a transfer                       The core restarts its half of the handshake. The
                                                   APB side completes the transfer, which delivers
                                                   the committed copy and serves as the reload.
APB reset during a transfer                        The core drops its acknowledge and keeps its
                                                   staged copy, old or new.
Core reset during a frame                          Frames in flight are dropped (see Resets).
``tuser`` on one input while the other is          The ``tuser`` beat waits. Beats without ``tuser``
inside a frame                                     on the waiting input are dropped.
Backpressure during a band change                  The dense matcher stops taking pixels. No output
                                                   beat is lost or repeated.
Third frame's first beat                           Waits until the first frame's last output beat
                                                   is accepted, and is accepted no earlier than the
                                                   ``clk`` edge after the one that accepts that beat.
=================================================  ==================================================

Test ports
----------

In ``test_mode`` both reset synchronizers release their outputs, and every
clock gate is open. With ``scan_en`` high the sixteen chains shift from
``scan_in[n]`` to ``scan_out[n]``. Chain 0 holds the ``apb_pclk`` flip-flops
and chains 1 to 15 the ``clk`` flip-flops, register copies made by the flow
included. The RTL ties ``scan_out`` low, and the flow stitches the chains
after placement. While ``scan_en`` is low the
value of ``scan_out`` is not specified: in the stitched netlist each bit shows
its chain's last flip-flop.

``test_mode`` is a static test setting, and functional traffic is not
supported while it is high. Because every clock gate is open, a gated
register loads in every cycle. For example, a configuration committed over
APB with ``test_mode`` high and ``scan_en`` low is taken by the core's copy
at once, even while a frame is in flight.
