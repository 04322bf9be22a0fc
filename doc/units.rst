Units and internal interfaces
=============================

This chapter describes how ``pumori_sde`` is split into units, and the
contract at each unit boundary. Module ports are in ``rtl/pumori_sde.sv``.
Every unit runs on ``clk`` except ``sde_apb_regs``, which runs on
``apb_pclk``.

Conventions
-----------

- ``rst`` is the synchronized core reset, active high. Every functional
  flip-flop is reset synchronously by it or not at all. No flip-flop has an
  asynchronous reset, because no ASAP7 scan flip-flop has one.
- An internal stream transfers in a cycle where ``valid`` and ``ready`` are
  both high. ``valid`` never depends combinationally on ``ready``, and the
  payload holds while ``valid`` is high and ``ready`` low.
- A frame's configuration is ``config_bank0`` or ``config_bank1``, selected
  by the ``bank`` bit that travels with each stream. The front writes bank
  ``frame_count mod 2`` at a frame's first beat and never writes a bank that a
  frame in flight still uses.
- SRAM read data is valid only in the cycle after the read (``ce`` high,
  ``we`` low) and must be registered or used in that cycle. SRAMs have no
  write mask, so a partial word is written by read-modify-write.
- SRAM, clock gate and synchronizer instances go through the wrappers
  ``sde_sram_*``, ``sde_clock_gate`` and ``sde_sync``. SRAM wrapper instances
  carry the memory names of the plan: ``lb_left0``, ``lb_left1``,
  ``lb_right0``, ``lb_right1`` (front), ``ring_sup_left``, ``ring_sup_right``
  (support), ``grid`` (triangulation), ``plane``, ``ring_dense0`` and
  ``ring_dense1`` (dense).
- A register bank of 64 bits or more that loads under one enable is clocked
  through ``sde_clock_gate`` with ``test_enable`` on its test input.
- Matcher pipeline registers carry their stage in their name:
  ``sm_s<N>_<what>`` in the support lanes and ``dm_s<N>_<what>`` in the dense
  path, where ``N`` counts from the first register of the path.

Front (``sde_front``)
---------------------

Contains both stream inputs, both line buffers, the row sequencer, the four
descriptor pipes and the two configuration banks.

Stream input. Each input registers its beat, and ``tready`` is a registered
signal gated only by ``port_rst``, so a small skid register absorbs the beat
in flight when the ring fills. The frame-start rule of the interface chapter
(both ``tuser`` beats accepted in the same cycle, earlier beats dropped) and
the third-frame rule (``frame_done`` from the dense unit) are applied here.
No beat is accepted until ``config_loaded`` is high.

Line buffer. Each image has a ring of 16 pixel rows in two 256x256 SRAMs.
Ring slot ``s`` holds a row in SRAM ``s / 8`` at byte lane ``s mod 8``. Word
``a`` holds columns ``4a`` to ``4a + 3``, with row lane ``r`` and column
``c`` (0 to 3) in bits ``8 (4 r + c) + 7`` to ``8 (4 r + c)``. Rows of
consecutive frames occupy consecutive slots. A slot is free once every pipe
that reads its row has passed it: the dense pipe of that image after dense
row ``min(v + 3, H - 1)`` for row ``v``, and the support pipe after the last
grid row whose window includes it.

Descriptor pipes. Four instances of ``sde_descriptor_pipe``: left and right
for the support row, left and right for the dense row. Each reads a 4-column
strip of 16 rows every 4 columns, selects the 7 rows ``v - 3`` to ``v + 3``,
forms ``du`` and ``dv``, keeps a 5x5 window and emits one 128-bit descriptor
per column as the function chapter defines, border rules included.

Output streams of the front:

==============  =====================================================================
Stream          Payload and order
==============  =====================================================================
``sup_*``       Left and right descriptor of one column of grid row ``sup_row``, in
                lockstep, columns 0 to ``W - 1`` in order, grid rows 0 to ``NR - 1``.
                ``sup_last_col`` and ``sup_last_row`` mark ``W - 1`` and ``NR - 1``.
``dl_*``        Left descriptor of pixel (``dl_col``, ``dl_row``), in raster order.
``dr_*``        Right descriptor of pixel (``dr_col``, ``dr_row``), in raster order.
==============  =====================================================================

Support (``sde_support``)
-------------------------

Contains ``ring_sup_left``, ``ring_sup_right``, their extension registers,
the eight SAD lanes, the check queue and the step sequencer. It consumes the
``sup_*`` stream, writing each pair of columns into its ring word, and stops
taking columns at ``P = g + 5`` for each even grid pair and at the row's last
column, where it runs a step as the plan's schedule describes.

Outputs. One ``pt_*`` transfer for every grid point of the row, in any order,
with the grid column index ``pt_index``, the disparity ``pt_disp`` and
``pt_ok`` for a valid point. After the last point of a row, one ``row_*``
transfer with the grid row index, ``row_last`` for row ``NR - 1`` and the
frame's bank.

Triangulation (``sde_triangulation``)
-------------------------------------

Contains ``grid`` (a ring of four grid rows, one byte per row at address =
grid column, bit 7 marking invalid), gap fill and the plane computation. On
each ``row_*`` transfer it fills that row. Once rows ``k`` and ``k + 1`` are
filled and ``plane_free`` is high, it writes the ``NG - 1`` plane words of
band ``k`` at addresses 0 to ``NG - 2`` (type ``plane_t``) and then raises
``band_valid`` for one cycle with the band index, ``band_last`` for band
``NR - 2``, and the bank.

Dense (``sde_dense``)
---------------------

Contains ``plane``, the prior unit, the dense fetch with ``ring_dense0`` and
``ring_dense1``, ``LANES`` SAD lanes, the penalty table, the argmin and the
output packer with its credit FIFO. ``plane_free`` is high while no band is
loaded. It falls on ``band_valid`` and rises once the last pixel of the band
has read its plane. Writes on ``plane_wr_*`` arrive only while ``plane_free``
is high. Right descriptors of the dense row are written into the two banks
(column ``c`` in pair ``c / 2``, bank ``(c / 2) mod 2``, word
``(c / 4) mod 64``). ``frame_done`` pulses in the cycle after the last
output beat of a frame is accepted. ``dr_ready`` can be held at a row start
until the previous row's last pixel has read the ring, so the front must
never make the dense left stream wait on the dense right stream.

APB and configuration
---------------------

``sde_apb_regs`` holds the registers, the committed copy, the APB half of the
handshake and the synchronizers for ``commit_ack``, ``reload_req`` and
``core_loaded``. ``sde_config_rx`` holds the core half: it synchronizes
``commit_req``, copies ``commit_data`` into ``staged_config`` on its rising
edge, answers with ``commit_ack``, raises ``reload_req`` from the first cycle
out of reset until the first copy, and drives ``loaded``. ``commit_data`` is
stable while ``commit_req`` is high.
