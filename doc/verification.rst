==========================
Uruk-TEQ verification plan
==========================

The chip is verified at its pins by one self-checking testbench,
``tb/uruk_tb.sv``, written from the design and interface specifications. It
drives the sample port as a front end and the SPI port as a host would, and
compares every decoded byte, every tap and every LLR of both LLR memories
with the bit-accurate model, bit for bit. Sign-off runs it on the RTL and on
both netlists, measures its coverage, and plants mutants in the RTL to judge
it. The unit benches in ``tb/unit`` cover what the pins do not show, chiefly
the two fixed latencies, and ``tb/fourstate_run.sh`` checks that no control
output is unknown after reset.

Bench runs
==========

Each run is one entry of the bench's plusargs in the design description.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - run
     - what it drives and checks
   * - ``workload``
     - ``ID``, then the 24-symbol frame ``w24``; prints the cycles per symbol
       and pass
   * - ``frame128``
     - ``f128`` (L = 128, four passes), with ``STATUS``, ``busy`` and the
       zero answer of tap and LLR reads while busy
   * - ``cfo``
     - ``cfo`` (carrier offset), ``noisy`` right after it, then
       ``full_scale``, whose first symbol is at full scale
   * - ``spi``
     - reset values, unused and read-only addresses, writes whose
       ``spi_cs_n`` rises after the last edge, clamping, aborted transfers,
       extra bytes, back-to-back reads, then ``clamp``
   * - ``rst_spi``
     - ``rst_n`` released at 33 points of a write that began in reset: no
       commit, and the next write commits
   * - ``reset_core``
     - core reset at 12 ``clk`` phases of the sample words while one frame
       runs and another fills; the next frame decodes
   * - ``reset_ingress``
     - ingress reset at 12 phases across the FIFO crossing while the core
       runs; ``SHORT_FRAME``, and the frames around it decode
   * - ``reset_chip``
     - ``rst_n`` alone during processing, a fill and an SPI read
   * - ``reset_all``
     - every reset at once from a random start state (seed 5)
   * - ``fifo``
     - tag error, short frame, a frame with gaps up to 1,022 cycles and extra
       words after it
   * - ``swap``
     - frames back to back, ``FRAME_LEN`` written during a fill, two
       overruns, settings written during processing
   * - ``test_mode``
     - frame gap and an SPI read on ``clk`` in test mode

The cases in ``tests/cases`` come from the model's channel. The bench's own
case ``full_scale`` is in ``tb/cases``, written by ``tb/full_scale_case.py``
with the model. Its first symbol puts lambda + x^H u at 1,080,951,040 in
units of 2^-23, the reciprocal's normalization at exponent 15, which no
channel case reaches at the specified sample level.

Mutants
=======

Sign-off's ``mutants`` check draws 30 mutants over all modules and 20 more in
control logic, and the bench must catch 26 and 14 of them. The draw follows
the RTL's text, so its numbers move when the RTL changes, and the table
names each survivor by its place. These are the eight survivors of the draw
on the RTL of commit 18c9508, with the answer to each.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - survivor
     - answer
   * - ``reciprocal``: exponent 15 of the normalization read as 7
     - caught by ``full_scale`` in the ``cfo`` run
   * - ``reciprocal``: bit 5 of partial product 6 set in the compressor's sum
       row
     - equivalent, see `Compressor bit`_
   * - ``reciprocal``: ``inv_start`` inverted as the condition of the
       denominator's lambda load
     - equivalent, see `Denominator's lambda load`_
   * - ``phase_loop``: ``detect_issue`` stuck at 1 in the load of
       ``operand_b_im``
     - equivalent, see `Operand of the phase loop`_
   * - ``phase_loop``: the error product's condition stuck at 1 in the load
       of ``err_im``
     - equivalent, see `Error register`_
   * - ``sequencer``: the ``Decode`` match stuck at 1 for ``frame_release``
     - equivalent, see `Frame release`_
   * - ``spi_registers``: ``core_wait`` never reset
     - equivalent at the interface's SPI timing, see `Core read flag`_
   * - ``spi_registers``: the read completion stuck at 0 for ``core_wait``
     - equivalent at the interface's SPI timing, see `Core read flag`_

With the ``full_scale`` frame in the ``cfo`` run, ``signoff run
signoff/uruk_chip.toml --only bench,mutants`` on that RTL catches 28 of 30
over all modules and 15 of 20 in control logic, and the seven survivors left
are the equivalent ones. The frame and its compares take the ``cfo`` run from
7 to 8 ms of simulated time (4.9 s in that run).

Exponent 15 read as 7
---------------------

The ``full_scale`` frame sets bit 30 as the top bit of lambda + x^H u in its
first symbol, where the model's r is 254. The mutant shifts that sum by 7
instead of 15, and in the ``cfo`` run on a copy of the RTL with this change
both decoded bytes, all 32 taps and all 64 LLRs of the frame differ from the
model.

Compressor bit
--------------

Partial product 6 of low y0^2 has its bits 5:0 at zero, so the mutant adds
exactly 32 to the carry-save rows and takes 32 off the Newton sum
base - low y0^2 (mod 2^38), whose bits 37:22 are the estimate. The estimate
changes only where the low 22 bits of that sum are below 32.
``python3 tb/newton_margin.py`` computes them from the tables in the RTL for
all 64 x 512 = 32,768 mantissas. The smallest is 89 (mantissa 40,824), so no
r changes at any exponent. With 128 as the bound (``python3
tb/newton_margin.py 7``) the script fails, as it should.

Denominator's lambda load
-------------------------

The mutant loads lambda_q in every cycle without partial sums, except the
cycle of ``inv_start``, where it holds. The sequencer latches ``LAMBDA`` on
leaving ``Idle`` and raises ``inv_start`` two cycles later, so in the cycle
before ``inv_start`` the mutant loads the same lambda_q that the RTL loads in
the ``inv_start`` cycle, and holds it. The normalization stage takes the
denominator in every cycle, but its result is used only when ``sum_valid``
was set. Each such cycle follows either a cycle with ``arrived == 2'b11``,
where both designs load the sum, or the ``inv_start`` cycle above.

Operand of the phase loop
-------------------------

The mutant loads ``sin_value`` into ``operand_b_im`` in every cycle in which
no operation is issued, where the RTL holds it. The products that the loop
uses are those taken one cycle after their operands are loaded:
``y_valid`` follows ``arrived == 2'b11``, ``detect_issue`` follows
``z_valid``, ``error_issue`` follows ``detect_issue``, and only these three
set ``product_valid``. In each loading cycle the mutant loads what the RTL
loads, so a value held over an idle cycle never reaches z, pd or e.

Error register
--------------

The mutant loads ``err_im`` from every product. Between operations the
operands hold, so the products repeat the last error product and ``err_im``
keeps its value. It differs from the RTL only before the first error
product after reset and, in each symbol, from the derotation to the error
product. The lanes read e only for the weight products of the update pass,
which starts after the error product (otherwise the RTL would weight with the
last symbol's error and fail the bench's tap compare) and has written every
word and weight by the earliest next u pass, 1,048 cycles after
``seq_update`` (unit interfaces, "Lane"). The next derotation comes only
after that u pass.

Frame release
-------------

The mutant raises ``frame_release`` on the last pass's ``dec_done`` in every
state, not only in ``Decode``. ``dec_done`` comes one cycle after a decoder
run's last output, and a run starts only from the ``dec_start`` that the
sequencer gives on moving from ``Finish`` to ``Decode``, where it stays until
that ``dec_done``. The core reset and ``rst_n`` clear the sequencer and the
decoder in the same cycle, so ``dec_done`` never comes outside ``Decode``.

Core read flag
--------------

Both mutants leave ``core_wait`` high where the RTL has it low: after
``rst_n`` (never reset) or after a core read has been answered (completion
stuck), until the next read request rewrites it. While it stands it acts only
on ``core_rd_ack`` or on the core reset. The sequencer gives
``core_rd_ack`` only in answer to ``core_rd_req``, which only a read request
raises, and that request rewrites ``core_wait`` first. Under the core reset
the branch loads ``read_data`` with 0 and ``read_ack_toggle`` with
``read_last``.

``read_data`` reaches ``spi_miso`` only at the sixteenth rising edge of a
read, and every accepted read loads it again before that edge. The answer
comes within 38 ``clk`` cycles (330 ns) of the address byte, with
``core_rd_ack`` at most 32 cycles after the request (unit interfaces, "SPI
port and registers"), and its toggle crosses in two ``spi_sclk`` edges, so at 10 MHz it is
ready by the fifth edge after the address byte and the sixteenth edge is the
eighth. Outside a read being answered, ``read_last`` differs from
``read_ack_toggle`` only after a read whose start the register file did not
see, one that was running when ``rst_n`` rose, which only the unreset flag
can meet. Realigning the toggles then makes the next read wait for its
answer instead of being marked ready at once, and the answer is there before
the sixteenth edge in both. In test mode the
shift logic takes one transfer per ``rst_n``, so no read follows the core
reset. Both mutants are therefore equivalent for every transfer that the
interface specification allows. With an SPI clock far above 10 MHz the
answer could miss the sixteenth edge and they would differ.
