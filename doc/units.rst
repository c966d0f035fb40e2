========================
Uruk-TEQ unit interfaces
========================

These are the ports between the units of ``uruk_chip`` and the lane, with the
cycle relations that each side relies on. All of them are on ``clk`` unless
stated, active high, and every unit has ``clk``, the synchronized ``rst_n``
(asynchronous assertion) and, on the core side, ``clear``, the synchronous
core reset. A cycle written t means the cycle in which a signal is driven on
the port. "Registered" means driven straight from a flop.

Lane
====

Every lane port is registered on both sides of the boundary. The lane has no
parameter and does not know its index: ``seq_row_base`` is tied at the top to
16k for lane k.

=================== ===== ==== ===================================================
port                dir   bits function
=================== ===== ==== ===================================================
``clk``             in    1
``rst_n``           in    1    asynchronous reset, synchronized at the top
``scan_en``         in    1    scan shift, also the clock gates' test enable
``test_mode``       in    1
``scan_in``         in    1    chain segment input
``scan_out``        out   1    chain segment output, 0 until stitched
``seq_clear``       in    1    core reset, synchronous
``seq_start``       in    1    pulse: the u pass of a symbol starts
``seq_init``        in    1    with ``seq_start``: first symbol of a frame
``seq_p_init``      in    3    with ``seq_start``: P = 2^p_init I when initializing
``seq_restart``     in    1    with ``seq_start``: P-init mode with w kept (ECO 2)
``seq_update``      in    1    pulse: the update pass starts
``seq_row_base``    in    5    global index of local row 0
``seq_tap_read``    in    1    pulse: return w of ``seq_tap_row`` on ``uo_``
``seq_tap_row``     in    4
``bc_valid``        in    1    a broadcast word is on ``bc_re``, ``bc_im``
``bc_re``           in    16   x_j (12 bits, sign-extended) or u_j
``bc_im``           in    16
``gain_valid``      in    1    pulse: ``gain_r`` holds a new r
``gain_r``          in    16   r, unsigned, 2^-15
``gain_inv_lambda`` in    16   1 / lambda, unsigned, 2^-15, static within a frame
``err_re``          in    14   e, 2^-11, valid from ``seq_update`` to the next one
``err_im``          in    14
``part_valid``      out   1    pulse: the partials of this u pass
``part_y_re``       out   33   partial filter output, 2^-24
``part_y_im``       out   33
``part_xhu``        out   34   partial x^H u, 2^-23
``uo_valid``        out   1    pulse: u of the next local row, in row order
``uo_tap``          out   1    pulse: w of the requested tap row
``uo_re``           out   16   u_i (2^-12) or w_i (2^-13)
``uo_im``           out   16
``p_large``         out   1    range flag: a P word outside +-3 2^17 written (ECO 2)
=================== ===== ==== ===================================================

The range flag (ECO 2, design specification, "P restart") is a flop. It
rises in the cycle after a bank write cycle whose word has a part outside
-393216 to 393215, and falls in the cycle after the lane registers
``seq_update``, ``seq_init`` or ``seq_restart`` or is cleared; two cycles
after the pin, since the lane registers them first. The reciprocal unit
reads both lanes' flags when a symbol's denominator enters its first stage,
three cycles into the gain latency, before the update pass that clears
them.

Timing, for a u pass started by ``seq_start`` in cycle S:

- Word k = 32r + j (k = 0 to 511) is broadcast in cycle S + k with
  ``bc_valid``: x_j for column j, the same 32 values for every row.
- The first bank read of a u pass is issued in cycle S from the
  ``seq_start``, ``seq_init`` and ``seq_clear`` pins through one gate, the one
  place where a lane input is not registered first. With a registered start F
  would be S + 520, past the drain limit. The lane loads its broadcast
  register only while ``bc_valid`` is high.
- ``uo_valid`` gives u_r for r = 0 to 15 in row order, each within 8 cycles
  after the last word of row r.
- Let F be the cycle in which the lane accumulates the last term of its
  partial x^H u. F is at most S + 519 (a drain of 8 at most), and
  ``part_valid`` with the partials is driven in F + 1.

For an update pass started by ``seq_update`` in cycle U:

- ``gain_r`` was loaded by ``gain_valid`` at least one cycle before U, and
  ``err_*`` is valid from U.
- Word k is broadcast in cycles U + 2k and U + 2k + 1: u_j, j = k mod 32.
- The next ``seq_start`` may come in cycle U + 1,048 or later. By then every
  P word and every w_i is written.

A ``gain_valid`` in cycle G loads the lane's input register at the end of G
and its gain register at the end of G + 1, so that r is registered in the lane
in cycle G + 2. ``seq_tap_read`` in cycle T gives ``uo_tap`` by T + 4. It is
issued only while no pass runs.

Sample buffer
=============

=================== ===== ==== ===================================================
port                dir   bits function
=================== ===== ==== ===================================================
``word_valid``      in    1    from the ingress FIFO
``word_first``      in    1    first word of a frame (after a gap)
``word_tag``        in    3
``word_data``       in    12
``frame_len``       in    8    ``FRAME_LEN`` register, latched at a first word
``frame_ready``     out   1    a full buffer waits
``frame_take``      in    1    pulse from the sequencer: take the oldest full buffer
``frame_length``    out   8    stored length of the taken buffer, from ``frame_take`` + 1
``frame_release``   in    1    pulse: the taken buffer is free again
``rd_en``           in    1    read the taken buffer
``rd_addr``         in    9
``rd_data``         out   48   2 cycles after ``rd_en``
``status_overrun``  out   1    pulse
``status_tag_error`` out  1    pulse
``status_short``    out   1    pulse
``full``            out   2    buffer k holds a frame (filled, taken or not)
``frame_start``     out   1    high for 256 cycles after a frame's first word is accepted
=================== ===== ==== ===================================================

Interleaver and LLR memories
============================

The interleaver holds both 512x16 LLR memories. The soft mapper addresses
them by channel bit q in order 2m, 2m + 1 for m = 0 to D - 1, and the
interleaver steps pi(q) for each stream on its own.

=================== ===== ==== ===================================================
port                dir   bits function
=================== ===== ==== ===================================================
``pass_start``      in    1    pulse: restart both streams at q = 0
``coded_bits``      in    8    M = 2D, valid from ``pass_start``
``eq_wr_en``        in    1    write ``eq_wr_llr`` for the next q (memory 0)
``eq_wr_llr``       in    8
``fb_rd_en``        in    1    read memory 1 for the next q
``fb_rd_llr``       out   8    2 cycles after ``fb_rd_en``
``dec_rd_en``       in    1    read memory 0 word ``dec_rd_addr``
``dec_rd_addr``     in    7
``dec_rd_data``     out   16   2 cycles after ``dec_rd_en``
``dec_wr_en``       in    1    write memory 1 word ``dec_wr_addr``
``dec_wr_addr``     in    7
``dec_wr_data``     in    16
``dbg_rd_en``       in    1    SPI read, only while idle
``dbg_sel``         in    1    0 memory 0, 1 memory 1
``dbg_index``       in    8    coded-bit position
``dbg_llr``         out   8    2 cycles after ``dbg_rd_en``
=================== ===== ==== ===================================================

At most one of ``eq_wr_en``, ``dec_rd_en`` and ``dbg_rd_en`` (memory 0) and
one of ``fb_rd_en``, ``dec_wr_en`` and ``dbg_rd_en`` (memory 1) is high in a
cycle. The sequencer guarantees this.

The LLR macros' enables, addresses and write data pass one select from the
requesting ports, so those ports must be driven from flops.

Decoder
=======

=================== ===== ==== ===================================================
port                dir   bits function
=================== ===== ==== ===================================================
``dec_start``       in    1    pulse: decode D steps
``dec_steps``       in    7    D, 16 to 120
``dec_info_bits``   in    7    K = D - 4
``dec_last``        in    1    with ``dec_start``: write the decoded bytes
``dec_done``        out   1    pulse, at most 2D + 16 cycles after ``dec_start``
``dec_rd_*``        out        to the interleaver, as above
``dec_wr_*``        out        to the interleaver, as above
``byte_index``      in    4    decoded byte 0 to 14
``byte_data``       out   8    1 cycle after ``byte_index``
=================== ===== ==== ===================================================

``dec_done`` comes 2D + 11 cycles after ``dec_start``. A ``dec_start`` is taken
only when no run is in progress, at the earliest in the ``dec_done`` cycle. In
the last pass each decoded byte is written whole, so a read during the run
returns the old or the new byte.

SPI port and registers
======================

The register file is in ``clk``. It gives the core its settings and takes the
status events. Reads of ``TAP_*``, ``LLR_DATA`` and ``BYTE*`` go to the core
through one request port.

=================== ===== ==== ===================================================
port                dir   bits function
=================== ===== ==== ===================================================
``cfg_core_reset``  out   1    ``CTRL[0]``
``cfg_ingress_reset`` out 1    ``CTRL[1]``
``cfg_frame_len``   out   8
``cfg_passes``      out   4
``cfg_lambda``      out   5
``cfg_pll_k1``      out   4
``cfg_pll_k2``      out   4
``cfg_llr_scale``   out   8
``cfg_p_init``      out   3
``cfg_tap_index``   out   5
``cfg_llr_index``   out   8
``cfg_llr_sel``     out   1
``ev_done``         in    1    pulse: a frame is decoded (sets ``DONE``, counts ``FRAMES``)
``ev_overrun``      in    1    pulse
``ev_tag_error``    in    1    pulse
``ev_short``        in    1    pulse
``st_busy``         in    1
``st_full``         in    2
``core_rd_req``     out   1    pulse: read core address ``core_rd_addr``
``core_rd_addr``    out   7
``core_rd_ack``     in    1    pulse, within 32 cycles of the request
``core_rd_data``    in    8
``irq``             out   1    ``STATUS[1]``
=================== ===== ==== ===================================================

The sequencer answers a core read: a decoded byte from the decoder's byte
port, a tap byte by ``seq_tap_read`` to the lane that holds the tap, an LLR
by ``dbg_rd_en``, and 0 for a tap or LLR read while busy.

Sequencer
=========

The sequencer takes a frame when ``frame_ready`` is high and it is idle,
latches the settings, raises ``busy``, computes 1 / lambda, and runs
``PASSES`` passes. A pass is L symbols followed by one decoder run. After the
last pass it pulses ``ev_done`` and ``frame_release``, and drops ``busy`` in the
next cycle, the one in which the register file sets ``DONE``, so ``busy`` and
``irq`` change together at the pins.

Shared datapath
===============

================================= ======================== ======================================
signals                           from, to                 function
================================= ======================== ======================================
``frame_len``, ``x_build``,       sequencer, regressor     build x for symbol ``x_index``;
``x_index``, ``x_ready``                                   ``x_ready`` when done
``bc_x_start``, ``bc_u_start``    sequencer, regressor     start a broadcast; ``bc_x_start`` one
                                                           cycle ahead of ``seq_start``,
                                                           ``bc_u_start`` with ``gain_valid``
``set_lambda``, ``inv_start``,    sequencer, reciprocal    settings latched at frame start;
``r_valid``                                                1 / lambda at ``inv_start``
``p_restart``                     reciprocal, sequencer    restart decision for the next symbol,
                                                           which the sequencer sends as
                                                           ``seq_restart`` with ``seq_start``
                                                           (ECO 2)
``p_large``                       lanes, reciprocal        each lane's range flag (ECO 2)
``set_pll_k1``, ``set_pll_k2``,   sequencer, phase loop    frame and pass starts, symbol index;
``frame_begin``, ``pass_start``,                           ``phase_valid`` when theta_{n+1} is
``sym_index``, ``pass_first``,                             ready
``phase_valid``
``set_llr_scale``, ``soft_fetch`` sequencer, soft mapper   prefetch of memory 1 for a data
                                                           symbol
``fb_*``, ``cos_value``,          phase loop, regressor    the feedback symbol and the loop's
``sin_value``                                              sine and cosine
``z_*``, ``soft_*``               phase loop, soft mapper  derotated output out, soft symbol back
================================= ======================== ======================================

The per-lane ports ``part_*`` and ``uo_*`` are packed arrays indexed by lane.
``seq_tap_read`` and ``seq_tap_row`` go to every lane, and the sequencer takes
the answer of the lane that ``TAP_INDEX`` bit 4 selects.
