VERONICA-DEMOD interface specification
======================================

VERONICA-DEMOD takes timing-corrected DVB-S2 symbols on ``clk_adc``, finds and decodes each
physical-layer frame, removes the carrier phase and sends the data symbols of every frame to the
decoder as an AXI4-Stream on ``clk_fec``. Software controls it through an AXI4-Lite slave on
``clk_cfg``. This document gives what you see at the ports and registers, with the rules that a
testbench checks. The internal design is in the VERONICA-DEMOD specification.

Ports
-----

Every output comes straight from a flip-flop. ``in_valid``, ``in_i`` and ``in_q`` are registered at the
boundary. The ready inputs (``m_axis_tready``, ``s_axil_bready``, ``s_axil_rready``) drive the enable of
their output register directly, with a two-entry buffer behind it, so a word or response is never lost
or sent twice when a ready input drops for a single cycle.

.. list-table::
   :header-rows: 1
   :widths: 24 7 7 12 50

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk_core``
     - in
     - 1
     -
     - Core clock, 120 MHz (8.333 ns), or 150 MHz (6.666 ns) in the 150 MHz grade (see `Speed grades`_)
   * - ``clk_cfg``
     - in
     - 1
     -
     - Register clock, 60 MHz (75 MHz in the 150 MHz grade), ``clk_core`` divided by 2, edge-aligned and
       synchronous
   * - ``clk_adc``
     - in
     - 1
     -
     - Input clock from the tuner front end, 96 MHz (10.417 ns), asynchronous
   * - ``clk_fec``
     - in
     - 1
     -
     - Output clock from the decoder, 100 MHz (10.0 ns), asynchronous
   * - ``rst_core_n``, ``rst_cfg_n``, ``rst_adc_n``, ``rst_fec_n``
     - in
     - 1
     - async
     - Active-low reset of each clock domain, asserted asynchronously and released through the
       block's own two-flop synchronizer
   * - ``in_valid``
     - in
     - 1
     - ``clk_adc``
     - ``in_i`` and ``in_q`` hold a symbol
   * - ``in_i``, ``in_q``
     - in
     - 10
     - ``clk_adc``
     - Symbol, two's complement, radius 1.0 = 256
   * - ``m_axis_tvalid``
     - out
     - 1
     - ``clk_fec``
     - Word valid
   * - ``m_axis_tready``
     - in
     - 1
     - ``clk_fec``
     - Decoder takes the word
   * - ``m_axis_tdata``
     - out
     - 16
     - ``clk_fec``
     - [7:0] I, [15:8] Q of the data symbol
   * - ``m_axis_tlast``
     - out
     - 1
     - ``clk_fec``
     - Last data symbol of a frame
   * - ``m_axis_tuser``
     - out
     - 9
     - ``clk_fec``
     - Frame sideband, see `Output stream`_
   * - ``s_axil_awvalid``, ``s_axil_awready``, ``s_axil_awaddr[11:0]``
     - in, out, in
     -
     - ``clk_cfg``
     - Write address channel, byte address
   * - ``s_axil_wvalid``, ``s_axil_wready``, ``s_axil_wdata[31:0]``, ``s_axil_wstrb[3:0]``
     - in, out, in, in
     -
     - ``clk_cfg``
     - Write data channel
   * - ``s_axil_bvalid``, ``s_axil_bready``, ``s_axil_bresp[1:0]``
     - out, in, out
     -
     - ``clk_cfg``
     - Write response channel
   * - ``s_axil_arvalid``, ``s_axil_arready``, ``s_axil_araddr[11:0]``
     - in, out, in
     -
     - ``clk_cfg``
     - Read address channel, byte address
   * - ``s_axil_rvalid``, ``s_axil_rready``, ``s_axil_rdata[31:0]``, ``s_axil_rresp[1:0]``
     - out, in, out, out
     -
     - ``clk_cfg``
     - Read data channel
   * - ``test_mode``
     - in
     - 1
     -
     - 1 in scan shift. Bypasses the reset synchronizers, so each reset port drives its flip-flops
       directly, asserting and releasing them at once at any clock, also with ``scan_en`` at 0. Must
       be 0 in functional operation.
   * - ``scan_en``
     - in
     - 1
     -
     - Scan enable, also the test enable of the clock gates. Must be 0 in functional operation.
   * - ``scan_in``
     - in
     - 8
     -
     - Chain inputs. The chains are stitched after placement, so the RTL leaves this port unread.
   * - ``scan_out``
     - out
     - 8
     -
     - Chain outputs, each gated by ``test_mode``. 0 in functional operation and in the RTL.

The AXI4-Lite slave has no ``prot`` signals. Responses are OKAY (``2'b00``) and SLVERR (``2'b10``).

Input
-----

You present a symbol by asserting ``in_valid`` for one ``clk_adc`` cycle with ``in_i`` and ``in_q``. Any
pattern of ``in_valid`` is allowed, including short bursts in consecutive cycles, but the average symbol
rate must stay at or below 45 Msym/s. In every interval the symbols presented may exceed the interval
divided by two ``clk_core`` periods by at most 8, so a burst in consecutive ``clk_adc`` cycles from an
empty FIFO may last 19 symbols at 120 MHz and 33 at 150 MHz. More can drop a symbol. The block sustains
60 Msym/s (one symbol every two ``clk_core`` cycles, 75 Msym/s in the 150 MHz grade), and a 16-entry FIFO
absorbs the difference between the clocks. A symbol that finds the FIFO full is dropped and counted in
SYMBOLS_DROPPED, and the frame in flight is aborted (see `Frame completion`_).

The input must be scaled so that a symbol of the constellation's mean energy has a radius near 256,
because the header correlator's metric scales with the square of the amplitude. The stream is the DVB-S2 physical layer as
transmitted: PLHEADER, data slots, pilot blocks and dummy frames, scrambled with the Gold code set in
SCRAMBLE_X0 and SCRAMBLE_X1. Frames with a reserved MODCOD (29 to 31) are ignored.

A frame leaves the block only after later input has pushed it through. The header delay line holds
224 symbols, and the last data of a frame with pilots waits for the next PLHEADER, so the input must
end with a header. A dummy frame is enough. Once 226 symbols have followed the dummy frame's header, the
frame before it leaves whole without more input. An input abort that comes before that frame's last word
has been written to the output FIFO completes it with erasures. A header that is missed or decodes to a
reserved MODCOD does not count.

Output stream
-------------

Only the data symbols of frames that are not dummy frames leave the block, in the order of the input.
Header and pilot symbols are not sent. Each word carries one derotated symbol.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Bits
     - Content
   * - ``m_axis_tdata[7:0]``
     - I, two's complement, radius 1.0 = 64, saturated to -128 and +127
   * - ``m_axis_tdata[15:8]``
     - Q, same format
   * - ``m_axis_tuser[0]``
     - Start of frame, 1 on the first data symbol of a frame only
   * - ``m_axis_tuser[5:1]``
     - MODCOD of the frame, on every word
   * - ``m_axis_tuser[6]``
     - Pilots on, on every word
   * - ``m_axis_tuser[7]``
     - Short frame, on every word
   * - ``m_axis_tuser[8]``
     - Frame error. 1 on every erasure word, see `Frame completion`_
   * - ``m_axis_tlast``
     - Last data symbol of the frame

Every frame that has started is sent to its full length, which is 90 data symbols per slot.

.. list-table::
   :header-rows: 1

   * - MODCOD
     - Modulation
     - Normal frame
     - Short frame
   * - 1 to 11
     - QPSK
     - 32,400
     - 8,100
   * - 12 to 17
     - 8PSK
     - 21,600
     - 5,400
   * - 18 to 23
     - 16APSK
     - 16,200
     - 4,050
   * - 24 to 28
     - 32APSK
     - 12,960
     - 3,240

``m_axis_tvalid`` and the word stay unchanged until the word is taken. Words can be sent in consecutive
``clk_fec`` cycles, and ``m_axis_tvalid`` can fall between any two words of a frame when the data has not
arrived yet. The output FIFO holds 1,024 words, which covers about 22 us of decoder stall at the full
input rate.

Frame completion
~~~~~~~~~~~~~~~~

A frame is aborted inside the block when its input is cut: a dropped input symbol, an input restart
(``rst_adc_n`` or a ``clk_adc`` stop), QUIESCE, ``rst_core_n``, or a full output FIFO. Once the first data
symbol of a frame has entered the output FIFO, the frame is sent to its full length, and the block
completes it with erasures after the cut. Every remaining word of the frame has ``m_axis_tdata`` 0 and
``m_axis_tuser[8]`` 1, keeps the frame's MODCOD, pilot and short-frame fields, and the last one has
``m_axis_tlast``. The words sent before the abort are unchanged and have ``m_axis_tuser[8]`` 0. Erasures
are made at up to one word per ``clk_fec`` cycle and do not wait for the FIFO. A frame of which no data
symbol has reached the output FIFO leaves nothing, and frames that the output FIFO holds whole before
the cut are sent unchanged.

Two resets differ. ``rst_core_n`` flushes the output FIFO, so the frame on the stream is completed with
erasures and the frames waiting behind it are dropped whole. ``rst_fec_n`` resets the decoder side with
the decoder, so the frame on the bus is abandoned without erasures and the first word after the reset
has ``m_axis_tuser[0]`` 1.

Every input abort reloads every loop state of the core (equalizer taps, carrier loop and pilot
estimate) with its reset value, also when no frame is in flight, for example in the dropped payload of
a dummy frame. The first frame whose PLHEADER is received whole after the abort therefore starts from
the same state as after ``rst_core_n``. A cut at the full output FIFO leaves the loop states alone. Note
that the aborted frame can be the frame before the one at the input, because up to 224 symbols wait in
the header delay line and the tail of a frame with pilots waits for the next header.

When the output FIFO holds 1,023 words it counts as full. A symbol that arrives then is replaced by an
abort marker, which cuts its frame, and later frames are dropped whole until there is room for their
first symbol. The frame on the bus is completed with its data as far as the cut and with erasures after
it.

Control registers
-----------------

The registers are 32-bit words at 12-bit byte addresses. Address bits 1 and 0 are ignored. Write
strobes are honoured per byte, so a field changes only when the strobe of the byte that holds it is 1.
Bits not listed read 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 8 18 7 45 22

   * - Address
     - Name
     - Access
     - Fields
     - Reset value
   * - 0x000
     - ID
     - RO
     - [31:0] block identifier and release
     - 0x564D_4434 (releases 2.2 and 2.3; 0x564D_4433 in release 2.1, the 150 MHz grade and the
       derivative, 0x564D_4432 in releases 1.2 to 2.0, 0x564D_4431 before). It does not tell releases
       2.3, 3.2 and 4.1, which send a fill after a dummy header, from releases 2.2, 3.1 and 4.0.
   * - 0x004
     - CONTROL
     - RW
     - [0] QUIESCE
     - 0
   * - 0x008
     - STATUS
     - RO
     - [0] QUIESCE_DONE, [1] SYNC_LOCKED, [2] ADC_CLOCK_STOPPED, [3] FEC_IDLE, [4] CARRIER_LOCKED,
       [5] LOCK_LOST
     - 0, then FEC_IDLE follows the decoder side
   * - 0x00C
     - COUNTER_CLEAR
     - WO
     - Write 1 to clear [0] FRAMES_DECODED, [1] FRAMES_ABORTED, [2] SYMBOLS_IN,
       [3] SYMBOLS_DROPPED, [4] FRAMES_SENT, [5] FRAMES_ERASED, [6] LOCK_LOST in STATUS, [7] the
       signal-to-noise estimate. Reads 0.
     - 0
   * - 0x010
     - EQ_CONFIG
     - RW
     - [3:0] MU, LMS step size. [8] FREEZE, stops tap adaptation.
     - MU 6, FREEZE 0
   * - 0x014
     - LOOP_CONFIG
     - RW
     - [3:0] KP, [11:8] KI. Carrier loop gains 2^-KP and 2^-KI.
     - KP 4, KI 9
   * - 0x018
     - SYNC_CONFIG
     - RW
     - [11:0] THRESHOLD of the header correlator
     - 96
   * - 0x01C
     - SCRAMBLE_X0
     - RW
     - [17:0] x-register state of the Gold code, I branch
     - 0x00001
   * - 0x020
     - SCRAMBLE_X1
     - RW
     - [17:0] x-register state of the Gold code 131,072 steps on, Q branch
     - 0x01008
   * - 0x024
     - LOCK_CONFIG
     - RW
     - [11:0] THRESHOLD of the lock measure, [14:12] WINDOW, 2^(WINDOW + 6) data symbols (64 to
       8,192)
     - THRESHOLD 1,024, WINDOW 4
   * - 0x028
     - LOCK_METRIC
     - RO
     - [11:0] mean lock measure of the last completed window, 4,095 after a clear
     - 4,095 (``rst_core_n``)
   * - 0x02C
     - SNR_CONFIG
     - RW
     - [3:0] WINDOW, 2^WINDOW headers (1 to 32,768) in a window of the signal-to-noise estimate
     - WINDOW 6
   * - 0x030
     - LAST_HEADER
     - RO
     - [4:0] MODCOD, [5] short frame, [6] pilots
     - 0
   * - 0x040
     - FRAMES_DECODED
     - RO
     - [15:0] headers decoded, dummy frames included. A header that decodes to MODCOD 29 to 31 is not
       counted.
     - 0
   * - 0x044
     - FRAMES_ABORTED
     - RO
     - [15:0] frames cut by an input abort after they started to leave the frame synchronizer
     - 0
   * - 0x048
     - SYMBOLS_IN
     - RO
     - [31:0] symbols taken from the input FIFO by the core
     - 0
   * - 0x04C
     - SYMBOLS_DROPPED
     - RO
     - [15:0] input symbols dropped
     - 0
   * - 0x050
     - FRAMES_SENT
     - RO
     - [15:0] words taken with ``m_axis_tlast``
     - 0
   * - 0x054
     - FRAMES_ERASED
     - RO
     - [15:0] words taken with ``m_axis_tlast`` and ``m_axis_tuser[8]``
     - 0
   * - 0x058
     - SNR_SIGNAL
     - RO
     - [23:0] SIGNAL, mean signal energy of the last completed window, two's complement, [31:24] SEQ
     - 0x0000_0000 (``rst_core_n``)
   * - 0x05C
     - SNR_NOISE
     - RO
     - [23:0] NOISE, mean noise energy of the last completed window, [31:24] SEQ
     - 0x0000_0000 (``rst_core_n``)

The reset values of SCRAMBLE_X0 and SCRAMBLE_X1 select Gold code 0. Bit j of each holds x(k + j), as
in ETSI EN 302 307-1, section 5.5.4. For Gold code n, you write the x-register state after n steps to
SCRAMBLE_X0 and the state after n + 131,072 steps to SCRAMBLE_X1. For code 1234 these are 0x27478 and
0x2AA12.

STATUS bits
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Bit
     - Meaning
   * - QUIESCE_DONE
     - Rises when QUIESCE is 1 and the core holds no symbol, no marker and no pending work. It stays
       1 until QUIESCE is cleared, see `Quiesce handshake`_.
   * - SYNC_LOCKED
     - A header was decoded and the next one is expected at a known position. It falls when the
       expected header is missing, on a reserved MODCOD and on every abort.
   * - ADC_CLOCK_STOPPED
     - No ``clk_adc`` edge was seen for 32 ``clk_core`` cycles (267 ns, 213 ns in the 150 MHz grade). It
       falls within four
       ``clk_core`` cycles after ``clk_adc`` returns.
   * - FEC_IDLE
     - The decoder side is between frames and its FIFO, read pipeline and output register are empty,
       synchronized into ``clk_cfg``. It is the decoder side's own view and does not change while
       ``clk_fec`` is stopped, so words that the core writes meanwhile do not clear it.
   * - CARRIER_LOCKED
     - The carrier loop follows the signal: two windows in a row had a lock measure at or below
       THRESHOLD. It is 0 whenever SYNC_LOCKED is 0, see `Carrier lock`_.
   * - LOCK_LOST
     - CARRIER_LOCKED has fallen since LOCK_LOST was last cleared through COUNTER_CLEAR[6], for whatever
       reason, see `Loss of lock`_. Release 2.1 and later.

LAST_HEADER changes when the frame synchronizer starts to send a frame, which is 224 input symbols
after its first header symbol was taken, not when the header decodes. Dummy frames update it too,
with the bits of their decoded header, pilot and short-frame bits included.

Carrier lock
~~~~~~~~~~~~

The lock measure of a data symbol is its phase error from the nearest point of its ring as a fraction
of the decision sector (2 pi / N on a ring of N points), in units of 1/8192 of the sector, limited to
4,095. A loop that follows the carrier keeps it small: at an Es/N0 of 30 dB the window means are about
110 for QPSK, 220 for 8PSK, 300 for 16APSK and 430 for 32APSK. A loop that cannot follow spreads the
error evenly over the sector, and the mean is then about 2,060 for every constellation. Noise raises
the locked figures (for QPSK 1,155 at 9 dB, for 32APSK 1,279 at 20 dB), so the reset THRESHOLD of 1,024
suits strong signals only. For a weaker link you set THRESHOLD between the locked mean at its Es/N0 and
the unlocked mean, as the specification's figures show, and near the lowest code rates the two cannot be
told apart. LOCK_METRIC is the mean over one window of 2^(WINDOW + 6) data symbols. Header, pilot and
dummy-frame symbols are not counted, and a window may span two or more frames. Windows of fewer than
1,024 symbols (WINDOW below 4) are for tests.

CARRIER_LOCKED rises after two windows in a row with LOCK_METRIC at or below THRESHOLD and falls after
two windows in a row above it. With SYNC_LOCKED steady it thus changes two to three windows after the
signal does, and after a clear it rises no earlier than two windows after the first data symbol of the
next frame. Each window takes THRESHOLD and WINDOW at its first symbol. A LOCK_CONFIG write applies no
later than the first window that starts after its response, and a window that starts between the write
and its response can take either value. Both fields share byte 1, so you change them in one write.

A window's result reaches LOCK_METRIC and CARRIER_LOCKED at most four ``clk_core`` cycles after the loop
has sliced its last data symbol, before that symbol's word enters the output FIFO. A read whose address
is taken after that word has left on ``m_axis`` therefore returns that window's result, a later one or a
clear. Words cut at the full output FIFO or abandoned by ``rst_fec_n`` never leave, but their windows are
counted all the same.

The indicator is cleared on every event that reloads the loop or drops the frame synchronizer's lock: a
dropped input symbol, an input restart (``rst_adc_n`` or a ``clk_adc`` stop), QUIESCE, ``rst_core_n``, a
reserved MODCOD and a missing header. A clear sets CARRIER_LOCKED to 0 and LOCK_METRIC to 4,095 and
discards the window in progress, also one that ends in the same cycle. CARRIER_LOCKED falls on the same
``clk_core`` edge as the SYNC_LOCKED flag of STATUS, so no STATUS read shows CARRIER_LOCKED 1 with
SYNC_LOCKED 0. The next window starts at the first data symbol of the next frame with data that reaches
the loop while SYNC_LOCKED is 1, so dummy frames alone start none. QUIESCE clears the indicator before
QUIESCE_DONE rises, and it stays 0 with an empty window while ``clk_core`` is stopped. A cut at the full
output FIFO and ``rst_fec_n`` leave the loop alone, and the indicator, LOCK_METRIC and the window as
well.

``rst_core_n`` sets LOCK_METRIC to 4,095 and CARRIER_LOCKED to 0 and leaves LOCK_CONFIG alone.
``rst_cfg_n`` alone sets LOCK_CONFIG to its reset values and leaves CARRIER_LOCKED, LOCK_METRIC and the
window in progress as they are. The window in progress keeps the settings it took.

Note these limits when you use the bit:

* With MODCODs mixed on one stream, one modulation can be locked and another not (for example 32APSK at
  the edge of its pull-in range). The bit then follows the windows and can toggle, so you wait for it to
  stay 1 over a whole cycle of the MODCODs before you enable the decoder.
* The frame synchronizer can lock on a false header, rarely, since its threshold lies above the noise
  metric. The loop can then lock on the false frame's data, and CARRIER_LOCKED can rise before the
  missing header drops SYNC_LOCKED and clears it.
* Release 1.1 reads 0 in STATUS[4] and answers SLVERR at 0x024 and 0x028. You tell the releases apart
  by ID.

Loss of lock
~~~~~~~~~~~~

Software waits until CARRIER_LOCKED has stayed 1 over a whole cycle of the MODCODs before it enables the
decoder, and a window lasts 1,024 data symbols by default, about 23 us at 45 Msym/s, so a STATUS read
every few milliseconds cannot see CARRIER_LOCKED fall and rise again between two reads. LOCK_LOST, bit 5
of STATUS, holds that fall:

* LOCK_LOST rises on the ``clk_core`` edge after the one on which CARRIER_LOCKED falls, whatever made it
  fall: two windows above THRESHOLD, or any event that clears the indicator (a dropped input symbol, an
  input restart, QUIESCE, a reserved MODCOD, a missing header). Every QUIESCE while CARRIER_LOCKED is 1
  sets it. A STATUS read can thus show CARRIER_LOCKED 0 with LOCK_LOST still 0 for one ``clk_core``
  cycle. ``rst_core_n`` clears CARRIER_LOCKED without setting LOCK_LOST.
* LOCK_LOST stays 1 until you write 1 to COUNTER_CLEAR[6]. The write raises a seventh clear request,
  held in ``clk_cfg`` until ``clk_core`` acknowledges it, as for the ``clk_core`` counters. The bit is
  cleared on the first ``clk_core`` edge after the write executes, before the write's response, and it
  reads its old value until then, as those counters do. A fall of CARRIER_LOCKED in the cycle that the
  clear takes effect, or later, leaves the bit 1: no fall is lost to a clear.
* While ``clk_core`` is stopped, LOCK_LOST keeps its value and reads it. A clear written then is held,
  and carried out on the first ``clk_core`` edge when the clock runs again. A clear written while an
  earlier clear of LOCK_LOST is still in its handshake is carried out after that handshake closes.
* ``rst_core_n`` sets LOCK_LOST to 0 where it sets CARRIER_LOCKED to 0, with the same exception for a
  ``clk_core`` stopped through the whole reset (see the section on the minimum reset length). ``rst_cfg_n`` alone leaves it
  as it is, and withdraws a clear still in its handshake, which may or may not have taken effect.

To use it, you write 1 to COUNTER_CLEAR[6] when CARRIER_LOCKED has risen, wait your cycle of the
MODCODs, and enable the decoder if STATUS then reads CARRIER_LOCKED 1 and LOCK_LOST 0. Releases 2.0 and
earlier read 0 in STATUS[5] and ignore COUNTER_CLEAR[6]; you tell them apart by ID.

Signal-to-noise estimate
~~~~~~~~~~~~~~~~~~~~~~~~

From release 2.2 the block estimates the Es/N0 of its equalized symbols from the PLHEADER symbols of
the stream. Every header that the frame synchronizer sends on counts once all of its 90 symbols have
been taken, the headers of dummy frames included. Pilot blocks and data symbols are never counted. A
window holds 2^WINDOW headers, with WINDOW from SNR_CONFIG, and runs across frames and MODCODs. At the
end of each window the block writes the window's mean signal energy to SNR_SIGNAL and its mean noise
energy to SNR_NOISE, both on the same ``clk_core`` edge, and raises the window sequence count SEQ in
both.

.. list-table:: SNR_CONFIG (0x02C, RW)
   :header-rows: 1
   :widths: 12 14 12 62

   * - Bits
     - Field
     - Reset
     - Description
   * - [3:0]
     - WINDOW
     - 6
     - Window of 2^WINDOW complete headers, 1 to 32,768. Every value is valid.
   * - [31:4]
     -
     - 0
     - Read 0, writes ignored

.. list-table:: SNR_SIGNAL (0x058, RO)
   :header-rows: 1
   :widths: 12 14 12 62

   * - Bits
     - Field
     - Reset
     - Description
   * - [23:0]
     - SIGNAL
     - 0
     - 45 times the mean signal energy per header symbol over the last completed window, in
       i\ :sup:`2` + q\ :sup:`2` units of the equalized symbols (radius 1.0 = 64), two's complement,
       -184,320 to 1,474,560. It can be 0 or negative when the signal lies far below the noise.
   * - [31:24]
     - SEQ
     - 0
     - Window sequence count, modulo 256

.. list-table:: SNR_NOISE (0x05C, RO)
   :header-rows: 1
   :widths: 12 14 12 62

   * - Bits
     - Field
     - Reset
     - Description
   * - [23:0]
     - NOISE
     - 0
     - 45 times the mean noise energy per header symbol over the last completed window, in the same
       units, unsigned, 0 to 1,658,880
   * - [31:24]
     - SEQ
     - 0
     - The same count as in SNR_SIGNAL

The scale is the same in both registers, so the ratio SIGNAL / NOISE is the estimate of Es/N0, and
SIGNAL + NOISE is 45 times the mean energy of the header symbols, within 2 below it. The
specification's section Signal-to-noise estimate (release 2.2) gives the sums bit for bit, and the
integration notes give the conversion to decibels.

SEQ rises by one at the end of every window and at every clear. You read SNR_SIGNAL and SNR_NOISE in
either order, and the pair belongs to one window when both SEQ fields are equal. If they differ, a window
ended or a clear took effect between the two reads, and you read both again. Equal fields prove this
only while fewer than 256 window ends and clears lie between the two reads. A window lasts at least one
frame of 3,330 input symbols, so at 45 Msym/s that is 18.9 ms at WINDOW 0 and 1.2 s at the reset
WINDOW.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - State
     - SNR_SIGNAL
     - SNR_NOISE
   * - After ``rst_core_n``, before the first window ends
     - 0x0000_0000
     - 0x0000_0000
   * - After ``rst_core_n`` with a clear written while the reset was held, before the first window
       ends
     - 0x0100_0000
     - 0x0100_0000
   * - After a clear, before the next window ends (SEQ s before the clear)
     - SEQ s + 1, SIGNAL 0
     - SEQ s + 1, NOISE 0
   * - After a window
     - SEQ one higher, the window's SIGNAL
     - SEQ one higher, the window's NOISE
   * - After a window whose mean noise energy per symbol is below 1/45 of a unit
     - the window's SIGNAL
     - NOISE 0

0 over 0 therefore means that no window has ended since the reset or the clear. A window of a real link
can give SIGNAL 0 or below, and you tell the two apart by SEQ. NOISE reads 0 whenever the window's mean
noise energy per symbol is below 1/45 of an i\ :sup:`2` + q\ :sup:`2` unit, which at the nominal radius
of 64 is an Es/N0 above 52.7 dB. A header without noise gives it in every window: in each group of header
symbols 9k to 9k + 8, every symbol is then the same multiple of its transmitted symbol. Nine equal
symbols do not give it, because the header's reference turns by 90 degrees from one symbol to the next.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Event
     - Effect
   * - COUNTER_CLEAR[7] written with 1
     - SIGNAL and NOISE read 0 and SEQ rises by one. The window restarts empty, and the next header to
       reach the window starts a new one, which takes WINDOW. A header whose symbols are still arriving
       at the clear counts in the new window if it reaches the window after the clear takes effect.
   * - ``rst_core_n``
     - SNR_SIGNAL and SNR_NOISE read 0x0000_0000, and the header in progress and the window are
       dropped. SNR_CONFIG keeps its value. A clear written while the reset is held is carried out
       when it ends, and both registers then read 0x0100_0000. If ``clk_core`` is stopped when the
       reset is asserted, both registers keep their values until ``clk_core`` runs, and keep them for
       good if the reset has ended by then, as LOCK_METRIC does (see `Minimum reset length`_).
   * - ``rst_cfg_n`` alone
     - SNR_CONFIG returns to WINDOW 6, which applies from the next window. SNR_SIGNAL, SNR_NOISE and
       the window in progress keep their values. A clear is lost only as described below.
   * - An abort (a dropped input symbol, an input restart from ``rst_adc_n`` or a ``clk_adc`` stop,
       QUIESCE)
     - The header in progress is dropped. The window and both registers keep their values. A header
       whose 90 symbols have all been taken counts, whatever abort follows it.
   * - WINDOW written
     - Applies from the next window. The window in progress keeps the WINDOW it took.
   * - QUIESCE and a ``clk_core`` stop
     - No effect beyond the abort. The window does not advance while no header arrives, and both
       registers keep their values and read them while ``clk_core`` is stopped.
   * - A cut at the full output FIFO, ``rst_fec_n``, a reserved MODCOD, a missing header
     - None. Headers that give no frame are not counted.

A header reaches the window 4 ``clk_core`` cycles after the estimate takes its last symbol, and a
window is published in the cycle after its last header has reached it. A window takes WINDOW when its
first header reaches it. A SNR_CONFIG write therefore applies no later than the first window that starts
after its response, and a window that starts between the write and its response can take either
value.

The clear is an eighth clear request, held in ``clk_cfg`` until ``clk_core`` acknowledges it, as for
LOCK_LOST. It takes effect on the first ``clk_core`` edge after the write executes, before the write's
response, and both registers read their old values until then. A clear in the ``clk_core`` cycle in
which a header reaches the window wins, and that header counts in neither window. If the header was
the window's last, or if the clear falls in the cycle of the window's publication, the window's result
is discarded and SEQ rises by one only. A clear written while
``clk_core`` is stopped is held and carried out on the first ``clk_core`` edge when the clock runs again.
Writes of COUNTER_CLEAR[7] while an earlier clear of the estimate is still in its handshake give one
more clear after that handshake closes, however many they are, so SEQ rises by two in all with the
first.

With ``clk_core`` running, ``rst_cfg_n`` never loses a clear whose write has executed, because the core
carries it out before the reset can withdraw the request. A clear is lost only when ``clk_core`` is
stopped, or the core is in reset, from the write until ``rst_cfg_n`` withdraws the request, and a
second clear still waiting for the first handshake to close is lost with it.

Because the window runs on across an abort, a window can hold headers from before and after a retune. To
measure a new link, you clear the estimate once SYNC_LOCKED is 1 on it. Every header that reaches the
window after the clear then belongs to the new link.

Releases 2.1 and earlier, the 150 MHz grade and the derivative answer SLVERR at 0x02C, 0x058 and 0x05C
and ignore COUNTER_CLEAR[7]. You tell them apart by ID.

Counters
~~~~~~~~

The counters wrap. Each is reset by the reset of the domain that counts it, not by ``rst_cfg_n``.
FRAMES_DECODED, FRAMES_ABORTED and SYMBOLS_IN count in ``clk_core`` and are read directly.
SYMBOLS_DROPPED counts in ``clk_adc``, and FRAMES_SENT and FRAMES_ERASED in ``clk_fec``. Those three are
kept in Gray code and synchronized into ``clk_cfg`` all the time, so a read never waits for a stopped
clock, and the value read lags the events by at most four ``clk_cfg`` cycles (two synchronizer stages,
a Gray register on each side and the source clock's own phase).

FRAMES_ABORTED and FRAMES_ERASED do not count the same events. An abort with no frame in the frame
synchronizer (for example a tail that waits in the pilot buffer) erases a frame but is not counted in
FRAMES_ABORTED, and a frame cut by a full output FIFO or ``rst_core_n`` is counted in FRAMES_ERASED
only.

Writing 1 to a COUNTER_CLEAR bit raises a clear request, which is held until the counter's domain
acknowledges it. The counter is cleared once. A clear written while an earlier clear of the same
counter is still in its handshake is carried out after that handshake closes. From the write response
until the handshake has closed, SYMBOLS_DROPPED, FRAMES_SENT and FRAMES_ERASED read 0. If their clock is
stopped, they read 0 until it returns and the clear has been carried out.

Bus timing
~~~~~~~~~~

The slave holds one write address, one write data word and one read address at a time. Each ready
output falls in the cycle after its transfer and rises again once the held item has been used, so it
accepts at most one write every second cycle and one read every second cycle. The address and data of a
write may arrive in either order.

A write is executed in the cycle after both its address and its data have been taken. It waits while
two write responses wait behind the one on the bus, or while a read taken earlier or in the same cycle
waits for room among the read responses. Its response follows one cycle after the write at the
earliest, so every write has taken effect when you see its response. A read is executed in the cycle
after its address is taken, or later while two read responses wait behind the one on the bus, and
returns the value that the register holds in that cycle. Responses on each channel come in the order of
the requests.

Settings, QUIESCE and the clear requests cross into ``clk_core`` on timed paths. A new SYNC_CONFIG
THRESHOLD acts one ``clk_core`` cycle after the write, LOCK_CONFIG from the next lock window and
SNR_CONFIG from the next window of the estimate. The other settings are taken per frame, see `Settings`_.

Settings
~~~~~~~~

The frame synchronizer takes EQ_CONFIG, LOOP_CONFIG, SCRAMBLE_X0 and SCRAMBLE_X1 together, in one
``clk_core`` cycle, when it sees a header (six cycles after it takes the header's last symbol from the
input FIFO). The frame keeps these values to its end, in every unit. A write whose response you have
seen before input symbol 89 of frame N's header enters the block applies from frame N. A write whose
response arrives later applies to frame N or N + 1, never to part of a frame.

Each register is written on its own, so a change that spans two registers (SCRAMBLE_X0 and SCRAMBLE_X1,
or EQ_CONFIG and LOOP_CONFIG) can be split over two frames when a header arrives between the writes. To
avoid this, you make the whole change soon after FRAMES_DECODED changes. While SYNC_LOCKED is 1 the next
header is then more than 3,000 input symbols away.

Simultaneous requests
---------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests
     - Outcome
   * - A read and a write to one register, both taken in the same cycle (the write's address or
       data taken last in that cycle)
     - The read returns the value from before the write.
   * - A read and a write to one register, the read taken in a later cycle
     - The read returns the new value unless the write was held back by waiting write responses.
       The order is defined only when you issue the read after the write response.
   * - A read and a write to different registers
     - The order is free.
   * - Two writes back to back
     - The second write's address and data are taken no earlier than the cycle after the first write
       executes. The writes take effect and respond in the order in which they were taken.
   * - A write to a read-only register (ID, STATUS, LAST_HEADER, a counter, SNR_SIGNAL, SNR_NOISE)
     - Ignored, answered OKAY.
   * - A read or write of an address not in the table
     - A read returns 0 with SLVERR. A write changes nothing and is answered SLVERR.
   * - A settings write while a header decodes
     - The whole register set is taken in one cycle. The frame uses the old or the new value of each
       register, see `Settings`_.
   * - A counter clear and an event of that counter in the same cycle of its clock
     - The clear wins and the counter reads 0. Events in later cycles are counted from 0.
   * - A read of a counter taken in the same cycle as the write to COUNTER_CLEAR
     - The read returns the value before the clear. The same holds for LOCK_LOST and COUNTER_CLEAR[6],
       and for SNR_SIGNAL, SNR_NOISE and COUNTER_CLEAR[7].
   * - CARRIER_LOCKED falls in the ``clk_core`` cycle in which a clear of LOCK_LOST takes effect
     - The fall wins: LOCK_LOST is 1 one cycle later and stays 1.
   * - A header reaches the estimate's window, or a window is published, in the ``clk_core`` cycle in
       which a clear of the estimate takes effect
     - The clear wins. The header counts in neither window, a window that it ended or that is being
       published is discarded, SIGNAL and NOISE read 0, and SEQ rises by one only.
   * - SNR_SIGNAL and SNR_NOISE read in two transactions with a window's end or a clear between them
     - The SEQ fields differ, and you read both again.
   * - A SNR_CONFIG write while a window's first header reaches it
     - The window takes the old or the new WINDOW, see `Signal-to-noise estimate`_.
   * - QUIESCE set while a frame aborts (dropped symbol, input restart, full output FIFO)
     - One frame is completed with erasures. FRAMES_ABORTED and FRAMES_ERASED each count it at most
       once. QUIESCE_DONE rises when the core is empty.
   * - QUIESCE written 1 and then 0 before QUIESCE_DONE rises
     - The frame in flight has already been aborted. Input is taken again once QUIESCE is 0, and
       QUIESCE_DONE does not rise.
   * - ``m_axis_tready`` falls in the cycle that an abort reaches the output
     - The word on the bus is held. The erasures follow when ``m_axis_tready`` returns. No word is lost
       or sent twice.
   * - A header arrives while the output FIFO is full
     - The frame is dropped whole, and the frame being written when the FIFO filled is cut with one
       abort marker.
   * - ``rst_fec_n`` while erasures are being sent
     - The erasures stop with the reset. The next word sent has ``m_axis_tuser[0]`` 1.
   * - ``rst_core_n`` while ``clk_fec`` is stopped
     - The core does not write to the output FIFO until ``clk_fec`` runs and the decoder side has
       finished its frame with erasures. QUIESCE_DONE does not wait for it.
   * - A ``clk_adc`` stop detected in the cycle that the core reads the input FIFO
     - The restart wins. The symbol read belongs to the aborted frame.

Resets
------

Each reset clears its own domain at once and is released on the second rising edge of its clock after
the port rises. While the logic behind a port is in reset the port accepts nothing: input symbols are
dropped, ``m_axis_tvalid`` is 0 and the AXI4-Lite ready outputs are 0. A response that was on the bus
when ``rst_cfg_n`` was asserted is withdrawn, so you must reset the bus master with it.

Each side of a FIFO holds its own reset as a flush request until the other side has acknowledged it.
The other side then clears its pointer, and the request reaches it even when its clock is stopped at
that moment. After both sides are out of reset, the handshake closes within about six cycles of each
clock.

.. list-table::
   :header-rows: 1
   :widths: 12 40 48

   * - Reset alone
     - Seen at the ports of its own domain
     - Seen at the other ports
   * - ``rst_adc_n``
     - Symbols are dropped. From the end of the reset until the flush handshake closes they are also
       counted in SYMBOLS_DROPPED. SYMBOLS_DROPPED is 0 after the reset.
     - The frame in flight is completed with erasures, and the core searches for the next header.
       A header still arriving at the estimate is dropped.
       If the reset lasts longer than 32 ``clk_core`` cycles, ADC_CLOCK_STOPPED is 1 until it ends.
   * - ``rst_core_n``
     - SYNC_LOCKED, ADC_CLOCK_STOPPED, CARRIER_LOCKED, LOCK_LOST, LAST_HEADER, the ``clk_core``
       counters, SNR_SIGNAL and SNR_NOISE read 0, and LOCK_METRIC 4,095. The window of the estimate is
       emptied. LOCK_CONFIG and SNR_CONFIG keep their values.
     - Input symbols are dropped and counted until the input FIFO flush closes. The frame on the
       stream is completed with erasures, and frames in the output FIFO that had not started are
       dropped. The core writes to the output FIFO again only after that frame has ended.
   * - ``rst_fec_n``
     - ``m_axis_tvalid`` is 0 at once. The frame on the bus is abandoned, and the first word after the
       reset starts a frame. FRAMES_SENT and FRAMES_ERASED are 0 after the reset.
     - The frames in the output FIFO are dropped. The core discards the rest of the frame it was
       writing and resumes at the next first data symbol.
   * - ``rst_cfg_n``
     - The ready outputs and ``s_axil_bvalid`` and ``s_axil_rvalid`` are 0. The registers return to their
       reset values, LOCK_CONFIG and SNR_CONFIG included. SYMBOLS_DROPPED, FRAMES_SENT and FRAMES_ERASED read 0 for three cycles after the
       reset, then their counts.
     - QUIESCE falls, so a quiesced core takes input again. The next header takes the reset values of
       the settings, the next lock window those of LOCK_CONFIG and the next window of the estimate
       WINDOW 6. CARRIER_LOCKED, LOCK_LOST, LOCK_METRIC, SNR_SIGNAL, SNR_NOISE and the estimate's
       window in progress keep their values. A clear request still in its handshake is withdrawn and may or may not have
       taken effect, except the estimate's, see `Signal-to-noise estimate`_.

The ready outputs rise on the third or fourth ``clk_cfg`` edge after ``rst_cfg_n`` rises. Input symbols
presented in the first cycles after ``rst_adc_n`` or ``rst_core_n`` ends are dropped and counted until
the flush handshake closes. If a symbol was dropped this way, the core treats the first symbol it takes
as the start of a new search, as after a full FIFO. A header whose first symbol was dropped gives no frame, and the
first frame output is the first whose 90 header symbols were all taken. After ``rst_fec_n`` ends, ``m_axis_tvalid`` stays 0
until the first data symbol of a new frame has passed the output FIFO.

Within four ``clk_cfg`` cycles after ``rst_adc_n`` or ``rst_fec_n`` is asserted, a read of that domain's
counters can return any value, because every bit of the Gray-coded count falls at once. Later reads
return 0 until the next event.

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

``rst_adc_n`` and ``rst_fec_n`` clear their domains and set their flush requests asynchronously, so they
need no clock edge and work while their clock is stopped. The registers that cross between ``clk_cfg``
and ``clk_core`` (settings with LOCK_CONFIG and SNR_CONFIG, QUIESCE and clear requests in ``clk_cfg``, and
STATUS with CARRIER_LOCKED, LOCK_LOST, LAST_HEADER, LOCK_METRIC, SNR_SIGNAL, SNR_NOISE and the core
counters in ``clk_core``) take a copy of the reset that is synchronized without an asynchronous
clear, so they change only on a clock edge. That copy asserts on the second or third edge after the
port falls, so ``rst_core_n`` and ``rst_cfg_n`` must span three edges of a running clock.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum assertion
     - Clock during reset
   * - ``rst_core_n``
     - 3 ``clk_core`` cycles (25.0 ns)
     - running
   * - ``rst_cfg_n``
     - 3 ``clk_cfg`` cycles (50.0 ns)
     - running
   * - ``rst_adc_n``
     - 10.4 ns (one ``clk_adc`` period)
     - may be stopped
   * - ``rst_fec_n``
     - 10.0 ns (one ``clk_fec`` period)
     - may be stopped

If ``clk_core`` is stopped for the whole of ``rst_core_n``, the core is cleared but STATUS (LOCK_LOST
included), LAST_HEADER, LOCK_METRIC, SNR_SIGNAL, SNR_NOISE and the ``clk_core`` counters keep their
values. The window of the estimate is emptied all the same.

At power-up you must assert all four resets together, and release ``rst_fec_n`` only after ``rst_core_n``
has been asserted for its minimum length with ``clk_core`` running. Until its first reset the core runs
from an arbitrary state. A decoder side released earlier completes its flush handshake with that core and
sends whatever the core writes to the output FIFO. Frames with ``m_axis_tuser[8]`` clear can then reach
the decoder, with any MODCOD field (reserved values included) and any data, and STATUS and the core
counters read arbitrary values. The next ``rst_core_n`` completes the frame in progress with erasures, as
every ``rst_core_n`` does, and the block works normally once that frame has ended. How many erasures are
sent depends on the state in which the core powered up. No logic in the block can remove this
dependence, because the decoder side, which keeps its frame through ``rst_core_n`` (single-domain
resets), cannot tell a core that was never reset from one that was.

Quiesce handshake
-----------------

You stop ``clk_core`` as follows:

1. Write 1 to CONTROL.QUIESCE. The core stops taking input in the next ``clk_core`` cycle and aborts
   the frame in flight, which leaves the block completed with erasures.
2. Read STATUS until QUIESCE_DONE is 1. It does not wait for ``clk_fec``, so it also rises while the
   decoder sleeps with a full output FIFO. While a frame is in flight it rises no earlier than 7
   ``clk_core`` cycles after the write, the time the abort marker takes through the core.
3. Stop ``clk_core``. ``clk_cfg`` keeps running, and the registers stay accessible. The input FIFO
   fills, and further symbols are dropped and counted. The decoder side finishes the aborted frame
   whenever ``clk_fec`` runs.
4. Restart ``clk_core``, edge-aligned with ``clk_cfg``, and write 0 to CONTROL.QUIESCE. QUIESCE_DONE
   falls, and the core takes input again and searches for a header.

Once QUIESCE_DONE has risen, it stays 1 until you clear QUIESCE, because no symbol enters the core
while QUIESCE is 1. An input restart while QUIESCE is 1 (``rst_adc_n`` or a ``clk_adc`` stop) does not
clear it. A ``rst_core_n`` while QUIESCE is 1 keeps QUIESCE, and QUIESCE_DONE rises again once the
core is out of reset.

Clock stop
----------

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Clock
     - Rule
   * - ``clk_core``
     - Stop it only after the quiesce handshake, and restart it edge-aligned with ``clk_cfg``.
   * - ``clk_cfg``
     - Keeps running while ``clk_core`` is stopped. The block makes no provision for stopping it.
   * - ``clk_adc``
     - May stop at any time, with or without ``rst_adc_n``. A stop of up to 32 ``clk_core`` cycles is a
       stall and the frame continues. A longer stop sets ADC_CLOCK_STOPPED, the symbols in the input
       FIFO are discarded, and the frame in flight is completed with erasures. When the clock returns,
       the core searches for the next header.
   * - ``clk_fec``
     - May stop at any time, with or without ``rst_fec_n``. The stream stalls and the output FIFO fills
       at the input rate. If it reaches 1,023 words, the frame being written is cut and later frames
       are dropped until there is room (see `Frame completion`_). When the clock returns, the frames in
       the FIFO are sent, and the cut frame is completed with erasures.

Clocks may stop and restart in any order, with any resets in between, provided ``clk_core`` follows
the quiesce handshake. No partial frame leaves the block, except the frame that ``rst_fec_n`` abandons.

Speed grades
------------

The block comes in two grades with the same ports, registers, ID (0x564D_4433) and function. The 150 MHz
grade (releases 3.0 to 3.2) is release 2.1 laid out for a faster clock generator, and release 3.2
carries the frame synchronizer's fill after a dummy header as release 4.1 does. Frames that are not aborted
leave it bit for bit as in the 120 MHz grade with the same fill. The signal-to-noise estimate of release 2.2 is not part of it, so
it reads as release 2.1 does at the estimate's addresses. Its pilot buffer reads take one cycle more, so an aborted frame may
start its erasures one symbol earlier (see `Frame completion`_).

.. list-table::
   :header-rows: 1

   * - Item
     - 120 MHz grade
     - 150 MHz grade
   * - ``clk_core``
     - 120 MHz (8.333 ns)
     - 150 MHz (6.666 ns)
   * - ``clk_cfg``
     - 60 MHz (16.666 ns)
     - 75 MHz (13.332 ns)
   * - ``clk_adc``, ``clk_fec``, scan shift
     - 96 MHz, 100 MHz, 25 MHz
     - the same
   * - AXI4-Lite budget outside the block, each way
     - 9.0 ns
     - 9.0 ns
   * - Core's ceiling, at two ``clk_core`` cycles a symbol
     - 60 Msym/s
     - 75 Msym/s
   * - Specified input rate
     - 45 Msym/s
     - 45 Msym/s
   * - Output FIFO fill time at the core's own rate (1,023 words)
     - 17.0 us
     - 13.6 us
   * - ``clk_adc`` watchdog, 32 ``clk_core`` cycles
     - 267 ns
     - 213 ns
   * - Minimum assertion of ``rst_core_n`` and ``rst_cfg_n``
     - 25.0 ns and 50.0 ns
     - 25.0 ns and 50.0 ns

The watchdog counts ``clk_core`` cycles in both grades, so a ``clk_adc`` stop of 240 ns in the middle of
a frame is a stall at 120 MHz and an input restart at 150 MHz. The minimum reset lengths stay as the
table in `Minimum reset length`_ gives them. They span more than three cycles of a running clock at
150 MHz (20 ns and 40 ns), which is what the reset copies need. Everything else in this document holds
for both grades. The AXI4-Lite budget does not shrink with the clock, because the fabric is far away, so
at 75 MHz the block's own share of a ``clk_cfg`` cycle is 3.93 ns.
