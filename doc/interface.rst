Plumbago-BSD interface
======================

Plumbago-BSD takes compressed streams of the appliance's block-sort format on an
AXI4-Stream input and returns the decompressed bytes on an AXI4-Stream output.
An AXI4-Lite register bus gives status, error counters and an interrupt. This
page gives what is seen at the ports and registers, enough to verify the block
from outside.


Ports
-----

==================  =====  =========  ======================================================
Port                Width  Clock      Function
==================  =====  =========  ======================================================
``clk``             1                 core clock, 1.05 GHz
``axil_clk``        1                 register bus clock, ``clk`` divided by 2, rising edges
                                      aligned with every other rising edge of ``clk``
``rst_n``           1      clk        core reset, active low
``axil_rst_n``      1      axil_clk   register bus reset, active low
``s_axis_tdata``    64     clk        compressed data, byte 0 in bits 7:0 is the earliest
``s_axis_tkeep``    8      clk        valid bytes, contiguous from byte 0, all ones except on
                                      the last beat of a packet, which keeps 1 to 8 bytes
``s_axis_tlast``    1      clk        last beat of a stream
``s_axis_tvalid``   1      clk
``s_axis_tready``   1      clk
``m_axis_tdata``    64     clk        decompressed data, byte 0 in bits 7:0 is the earliest
``m_axis_tkeep``    8      clk        valid bytes, low bytes first, all ones except on the
                                      last beat of a packet
``m_axis_tlast``    1      clk        last beat of a stream's output
``m_axis_tvalid``   1      clk
``m_axis_tready``   1      clk
``s_axil_*``               axil_clk   AXI4-Lite slave, 12-bit addresses, 32-bit data, no
                                      protection signals
``irq``             1      axil_clk   level, high while an enabled interrupt status bit is set
``scan_en``         1                 scan shift enable, 0 in functional mode
``scan_mode``       1                 scan mode, 0 in functional mode
``scan_in``         28                scan chain inputs (four for each lane)
``scan_out``        28                scan chain outputs
==================  =====  =========  ======================================================

The register bus ports are ``s_axil_awaddr`` (12), ``s_axil_awvalid``,
``s_axil_awready``, ``s_axil_wdata`` (32), ``s_axil_wstrb`` (4), ``s_axil_wvalid``,
``s_axil_wready``, ``s_axil_bresp`` (2), ``s_axil_bvalid``, ``s_axil_bready``,
``s_axil_araddr`` (12), ``s_axil_arvalid``, ``s_axil_arready``, ``s_axil_rdata`` (32),
``s_axil_rresp`` (2), ``s_axil_rvalid`` and ``s_axil_rready``.


Stream format
-------------

Each input packet holds exactly one stream in bzip2's bitstream layout. The
stream starts with the bytes ``BZh`` and a digit from ``1`` to ``9`` (the digit is
not used). Blocks follow, each starting with the 48-bit block marker
0x314159265359, and the stream ends with the 48-bit end marker 0x177245385090, the
32-bit combined CRC and 0 to 7 pad bits of any value. Bits are taken from each
byte most significant bit first. The block-sort format differs from bzip2 only in
its limits:

* the sorted block (the block after the first run-length stage) holds at most
  4,096 symbols, so ``origPtr`` is below 4,096,
* code lengths are 1 to 17 bits,
* randomised blocks are refused,
* a block has at most 128 selectors.

A block whose sorted data ends in four equal bytes, with no count byte after
them, gives those four bytes. bzip2 takes such a block as corrupt.

Each input packet gives exactly one output packet. The output bytes of all blocks
of a stream are packed into 64-bit words across block boundaries, so only the
last beat of a packet can have a partial ``m_axis_tkeep``. ``m_axis_tlast`` is
set on the beat that holds the stream's last byte, which is a full beat when the
output is a multiple of eight bytes. A stream that gives no bytes (because it is
empty or fails before any block is sent) gives one beat with ``m_axis_tkeep`` of
zero and ``m_axis_tlast`` set, and no other beat has ``m_axis_tkeep`` of zero.

Output order follows input order. Streams may follow each other back to back,
and the block keeps accepting input while earlier streams are still being
decompressed.


Markers and blocks
------------------

bzip2 does not escape its markers, so the 48-bit block marker can also appear
inside coded data. Every place where it appears is a candidate. A candidate is
dispatched to a lane only if the header after it holds a randomised bit of 0, an
``origPtr`` below 4,096 and a non-zero 16-bit symbol map, and the packet holds all
121 bits from the marker's first bit on. Each dispatched candidate goes to the
next free lane after the lane that took the previous candidate, in lane order
and wrapping round from the last lane to lane 0. The count starts at lane 0
after a core reset and carries on from one stream to the next.

The first block must start at stream bit 32. Each block that decodes gives the
bit just after its end-of-block code, and the next block must start exactly
there. A candidate that starts before that bit lies inside the block, or before
bit 32 while the first block is expected, and is discarded
(``CANDIDATES_DISCARDED``). A candidate that starts after it shows that a
block is missing. The end marker must start where the last block ended and,
together with its CRC and pad, end exactly at the packet's last byte.

For example, a stream whose second block holds a chance copy of the marker at
stream bit 9,000 gives a candidate there. If its header fields pass, a lane
decodes from bit 9,000 as well, but the second block ends at bit 12,345, so the
candidate is discarded and the block that starts at bit 12,345 is kept.


Errors
------

A stream fails on the first of these errors. The bytes of blocks before the
failure have been sent already. Nothing more of the stream is sent, and its output
packet is closed with ``m_axis_tlast`` once the input packet has ended. The next
stream is decoded normally.

===============================================  =====================  =========================
Error                                            Counter                Stream
===============================================  =====================  =========================
stream does not start with ``BZh`` and a digit   ``FORMAT_ERRORS``      fails
a block is missing (candidate after the          ``FORMAT_ERRORS``      fails
expected start, or none at it, as when the
marker there fails the dispatch checks)
end marker missing or not at the expected bit,   ``FORMAT_ERRORS``      fails
or not ending at the packet's last byte
last input beat keeps no byte (the end marker    ``FORMAT_ERRORS``      fails
search finds no marker)
block fails to decode (header field out of       ``DECODE_ERRORS``      fails
range, code that matches no symbol, too many
symbols, ``origPtr`` not below the block
length, input ends before the end-of-block
code)
block CRC differs from the computed CRC          ``BLOCK_CRC_ERRORS``   goes on, bytes are sent
combined CRC differs                             ``STREAM_CRC_ERRORS``  ends failed
===============================================  =====================  =========================

The block CRC is computed over the block's final output bytes (CRC-32, polynomial
0x04C11DB7, most significant bit first, initial value all ones, result inverted).
The combined CRC is built from the computed block CRCs by rotating left by one bit
and XOR-ing each block CRC in. Exactly one of ``STREAMS_OK`` and ``STREAMS_FAILED``
counts each packet. A stream ends as failed after any error in the table,
including a CRC mismatch.


Registers
---------

Every register is 32 bits wide. Address bits 1:0 are ignored, so an access goes
to the word that holds its address (a read at 0x00B returns ``STATUS``). A read
of a word that is not listed returns zero and a write there is ignored. Every
response is OKAY. Writes use only the byte lanes that ``s_axil_wstrb`` enables.

=======  ========================  ======  ====================================================
Offset   Name                      Access  Contents
=======  ========================  ======  ====================================================
0x000    ``ID``                    RO      0x50425344
0x004    ``CONFIG``                RO      bits 3:0 lane count, bits 31:16 largest sorted
                                           block (4,096)
0x008    ``STATUS``                RO      bit 0 busy (a stream is in progress anywhere in the
                                           block), bits 15:8 lanes busy, one bit a lane
0x00C    ``IRQ_STATUS``            W1C     bit 0 stream ended OK, bit 1 stream failed,
                                           bit 2 block CRC error, bit 3 stream CRC error,
                                           bit 4 decode error, bit 5 format error
0x010    ``IRQ_ENABLE``            RW      bits 5:0 enable the status bits of the same number
0x020    ``STREAMS_OK``            RO      streams that ended without error
0x024    ``STREAMS_FAILED``        RO      streams that ended with an error
0x028    ``BLOCKS_OK``             RO      blocks sent with a matching block CRC
0x02C    ``BLOCK_CRC_ERRORS``      RO      blocks sent with a block CRC mismatch
0x030    ``STREAM_CRC_ERRORS``     RO      streams with a combined CRC mismatch
0x034    ``DECODE_ERRORS``         RO      blocks that failed to decode
0x038    ``FORMAT_ERRORS``         RO      stream header, missing block and end marker errors
0x03C    ``CANDIDATES_DISCARDED``  RO      candidates that passed the dispatch checks and
                                           lay inside a block that decoded or before bit
                                           32, none after a format or decode error of the
                                           stream
0x040    ``BYTES_OUT``             RO      output bytes, counted as the output path takes
                                           them from a lane, at most 24 bytes ahead of
                                           ``m_axis``, modulo 2^32
=======  ========================  ======  ====================================================

The counters count up by one for each event, wrap at 2^32, and are cleared only by
the core reset. ``IRQ_STATUS`` bits are set by the events above and cleared by
writing a one. When an event sets a bit in the same core clock cycle as a write
clears it, the bit stays set. ``irq`` is registered on ``axil_clk`` and is high while
``IRQ_STATUS & IRQ_ENABLE`` is not zero.

The read and write channels are independent. The block takes one read and one
write at a time. A write's address and data may arrive in either order, and
``s_axil_bvalid`` follows once both have been taken. When a read and a write to
the same register are taken in the same ``axil_clk`` cycle, the read returns the
value from before the write. A counter read and a counted event in the same cycle
give the value from before the event.


Revision B1
~~~~~~~~~~~

Revision B1 (a metal-only change of revision B0) differs from every other
revision in three ways. A driver can tell them apart by ``CONFIG`` bits 7:4.

==========================  =============================================  ============================
Register                    B1                                             Other revisions
==========================  =============================================  ============================
``STREAMS_FAILED``,         stop at 0xFFFFFFFF: an event that finds its    count up and wrap at 2^32
``BLOCK_CRC_ERRORS``,       counter at 0xFFFFFFFF leaves it there
``STREAM_CRC_ERRORS``,
``DECODE_ERRORS``,
``FORMAT_ERRORS``
``STREAMS_OK``,             count up and wrap at 2^32                      the same
``BLOCKS_OK``,
``CANDIDATES_DISCARDED``,
``BYTES_OUT``
``IRQ_STATUS`` bit 6        W1C, set in the ``clk`` cycle in which one of  reads 0, a write is ignored
                            the five error counters takes 0xFFFFFFFF
``IRQ_ENABLE`` bit 6        RW, enables bit 6 into ``irq``                 reads 0, a write is ignored
``CONFIG`` bits 7:4         1, the metal revision                          0
==========================  =============================================  ============================

Bit 6 follows the rules of bits 5:0. When it is set in the same ``clk`` cycle as
a write clears it, it stays set. The core reset clears it, and a register bus
reset alone leaves it set. The register bus reset clears ``IRQ_ENABLE`` bit 6,
and a core reset alone leaves it. Two counters that take 0xFFFFFFFF in one cycle
set bit 6 once. Once ``STREAMS_FAILED`` has stopped, a failed stream is counted
by neither ``STREAMS_OK`` nor ``STREAMS_FAILED``, the one exception to the rule
that exactly one of them counts each packet. Firmware that reads the error
counters as differences can then tell a stopped counter from a wrapped one.
Bit 6 says only that some counter has stopped: a second counter that stops
just before a clear of bit 6 leaves no mark once the clear is done, so a
driver reads the five error counters after it clears bit 6.

Resets
------

Each clock domain has its own reset. Both are sampled on their own clock, for
assertion as well as release, so they need not be synchronous to it.

==============  ==============  ===============================================================
Reset           Minimum length  Clears
==============  ==============  ===============================================================
``rst_n``       16 ``clk``      the input and output streams, every lane, the counters and
                cycles          ``IRQ_STATUS``
``axil_rst_n``  8 ``axil_clk``  the register bus state and ``IRQ_ENABLE``
                cycles
==============  ==============  ===============================================================

A core reset alone discards every stream in progress, including a partly sent
output packet, which then ends without ``m_axis_tlast``. The register bus keeps
working during it and reads ``STATUS`` and the counters as zero. A register bus
reset alone drops a transaction in progress without a response and leaves
decoding untouched.

Let edge 0 be the first rising edge of the reset's clock at which its reset input
is sampled low. The ports behave as follows:

* At edges 0 and 1 the ports still work. A beat taken then is lost, because the
  logic behind the port is cleared. A register bus write whose address and
  data are both taken by edge 1 is the exception: see the erratum below.
* From just after edge 1 the ready and valid outputs of the reset's domain are
  low (``s_axis_tready`` and ``m_axis_tvalid`` for ``rst_n``; ``s_axil_awready``,
  ``s_axil_wready``, ``s_axil_arready``, ``s_axil_bvalid`` and ``s_axil_rvalid`` for
  ``axil_rst_n``), so no transfer completes while the logic resets.
* Let edge R be the first rising edge at which the reset input is sampled high.
  The outputs stay low until just after edge R+2, and a transfer can first
  complete at edge R+3.

``irq`` is gated like the ready outputs, so it is low from just after edge 1 of
``axil_rst_n``. A core reset clears the counters and ``IRQ_STATUS`` at edge 3 and
``STATUS`` at edge 6, and ``irq`` follows ``IRQ_STATUS`` at the next rising edge
of ``axil_clk``. The lanes come out of reset two ``clk`` cycles after the rest of
the core domain and are ready for their first block 4 cycles later, well within
the time that the first block's header takes to arrive.

Erratum: a write at the start of a register bus reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

This erratum applies to every revision: release 1.0 (base and ECO tops),
release 1.1 (faster grade), release 1.2 (B0 and B1) and the eight-lane
derivative, which has the same RTL. The RTL is frozen and released, so this
section, and not the rule above, gives what the block does.

When the address and the data of a write are both taken at edge 0 or 1 of
``axil_rst_n``, in either order, the write is not lost. It is carried out at
the next rising edge of ``axil_clk`` after the later of the two, and it gets no
response: ``s_axil_bvalid`` stays low. A write to ``IRQ_STATUS`` so taken
clears the bits written as one (bits 5:0, and bit 6 in B1), and nothing
undoes it, since the register bus reset leaves ``IRQ_STATUS``. A write to
``IRQ_ENABLE`` so taken is cleared by the same reset and leaves nothing. A
write of which only the address or only the data is taken by edge 1 is lost,
as above.

The proof of revision B's register rules shows it: ``make formal-revision-b``,
part of ``make formal`` (``tests/formal/revision_b.sh`` with
``tests/formal/revision_b_registers.sv``, assertion ``clear_cycle``), whose
record of a taken write, like the RTL's, is cleared only at edge 3. The proof
came with revision B (record *Run 14: revision B, spare cells at both levels
(B0) and the register change on them (B1)*) and passed again in *Run 16: one
make signoff of all eight levels with the release bars, from a clean
checkout*. It reads B1's register file, and the other revisions' write path
differs from it only in bit 6 (``eco/rtl.patch``). Each released level's final
netlist is proved equal to its RTL.

Software should not write ``IRQ_STATUS`` during the first two ``axil_clk``
edges of a register bus reset. It asserts ``axil_rst_n`` only when no write to
``IRQ_STATUS`` is waiting for its response, and starts none until the reset
has ended. Where a reset can cut such a write short, software takes the write
as possibly done: after the reset it reads ``IRQ_STATUS`` again, and reads the
counters for the events whose bits the write may have cleared.


Scan
----

In scan mode (``scan_mode`` high) the register bus flops are clocked by ``clk``, so
every chain shifts on ``clk`` while ``scan_en`` is high. Chain ``i`` runs from
``scan_in[i]`` to ``scan_out[i]`` through one chain of lane ``i/4`` and a share of
the top's flops. ``scan_out`` carries no meaning in functional mode.


Throughput
----------

The block sustains at least 312.5 sorted-block bytes per 1,000 ``clk`` cycles
for each lane on text-like data (2,188 with seven lanes).
The sustained workload is text-like data in at least 64 full blocks of 4,096
sorted symbols, measured from the first input beat to the last output beat,
with the output always ready. Incompressible data is slower and is reported
as its own figure.
