Lane design
===========

A lane decodes one block of the block-sort format at a time. It takes the
compressed block off the input link, decodes its Huffman data, undoes the
move-to-front and zero-run coding, inverts the sort with a pointer chase and
sends the expanded bytes with their CRC-32 to the merger. The same lane layout is
placed once for each lane, and it has no parameter that the top overrides.

All lane ports are registered inside the lane. The lane resets synchronously on a
registered copy of ``rst_n``, so it comes out of reset two cycles after the top.


Units
-----

The lane is split into a front end, a middle and a back end. The front end owns
the input link, the staging ring and the Huffman tables. The middle owns the
move-to-front list, the block store and the symbol counts. The back end owns the
chase, the block output store and the output link. The front end can take the
next block while the back end still drains the last one.

========================  ==================  ==============================================
Module                    File                Work
========================  ==================  ==============================================
``lane``                  lane.sv             port registers, phase control, memory select
``lane_receive``          lane_receive.sv     input buffer, credits, staging ring writes
``bit_reader``            bit_reader.sv       ring reads, bit window for the parsers
``block_header``          block_header.sv     header, symbol map, selectors, code lengths
``table_builder``         table_builder.sv    limits and bases in flops, symbol tables
``huffman_decoder``       huffman_decoder.sv  length decode (loop one), symbol lookup
``mtf_decoder``           mtf_decoder.sv      zero runs, move-to-front, block store writes
``symbol_counts``         symbol_counts.sv    counts in the ninth bank, running sums
``vector_builder``        vector_builder.sv   pointer slots written by runs
``pointer_chase``         pointer_chase.sv    chase (loop two), block output store writes
``block_drain``           block_drain.sv      final run expansion, CRC-32, packing
``lane_send``             lane_send.sv        output buffer, grant and credits
========================  ==================  ==============================================


Memories
--------

Every macro sits behind its wrapper in ``rtl/common``. The owner of each memory
changes with the phase of the block, and ``lane`` selects the owner's ports.
Read data is valid in the cycle after a read and must be registered by the user
if it is needed later.

==========================  =====  ===========================  ==================================
Memory                      Count  Owner                        Layout
==========================  =====  ===========================  ==================================
input buffer, 64x64 1R1W    1      front end                    circular queue of link words
pointer banks, 128x64 1R1W  8      front end (ring), middle     ring word ``w`` in bank ``w[2:0]``,
                                   (vector), back end (chase)   row ``w[9:3]``; slot ``s`` in bank
                                                                ``s[4:2]``, row ``s[11:5]``, bits
                                                                ``16*s[1:0] +: 16``
counts bank, 128x64 1R1W    1      middle                       entry ``c`` in row ``c[7:2]``, bits
                                                                ``16*c[1:0] +: 16``
block store, 256x64 SP      2      middle, back end (chase)     symbol ``i`` in macro ``i[11]``, row
                                                                ``i[10:3]``, bits ``8*i[2:0] +: 8``
256x128 SP                  1      front end (tables), back     table ``t`` entry ``j`` in row
                                   end (output store)           ``33*t + j[8:3]``, bits
                                                                ``16*j[2:0] +: 16``; output symbol
                                                                ``k`` in row ``k[11:4]``, bits
                                                                ``8*k[3:0] +: 8``
output buffer, 64x64 1R1W   1      back end                     circular queue of output words
==========================  =====  ===========================  ==================================

Note that a 256x64 or 256x128 macro has one port, so a write and a read never
happen in one cycle. The 128x64 and 64x64 macros write through a bit mask.


Phases
------

``lane`` runs a block through these phases. Receive overlaps the tables and the
decode, because the staging ring is filled while the front end parses it.

1. Receive: link words enter the input buffer and move into the staging ring while
   the pointer banks are free. A credit goes back for each word that leaves the
   input buffer.
2. Tables: once the 256x128 is free (the last block is drained), the header,
   symbol map, selectors and code lengths are parsed and the tables are built.
3. Decode: Huffman symbols go to the middle, which writes the block store and the
   counts. At the end-of-block code the middle checks the block length and
   ``origPtr`` and turns the counts into running sums.
4. Vector build: the middle reads the block store in order and writes the pointer
   slots. Once it starts, the front end is free for the next block, but its
   words wait in the input buffer until the chase ends.
5. Chase: the back end follows the pointers and writes the block output store.
6. Drain: the back end reads the output store behind the chase, expands the final
   runs, computes the CRC-32 and fills the output buffer. The output buffer is
   sent once the merger grants this block.

The header parser and the decoder read the stream through the bit reader's
64-bit window, which starts at the next unread bit and spans the next two words
of the staging ring. With only one word held, the window's bits past that word
read zero. A header field, a code length step or a Huffman code is taken once all
its bits are held, so a block whose end code lies in the last word that the lane
holds is decoded without waiting for the next word. The lane reports itself
starved (``status_starved``) when it has taken every word sent to it and its next
step needs a bit past them, and the dispatcher's discard rule reads that.

A cancel is for the newest block of the lane. While the front end holds it, the
cancel clears the front end, and the middle too unless it holds an older block.
The pointer banks and the 256x128 then stay with the older block in its chase or
drain. Once the newest block is past the front end, the lane holds no other, so
the cancel clears the middle and the back end and gives both macros back to the
front end. The block is past the front end from the cycle in which the middle
takes its end-of-block symbol, which is two cycles before the front end reports
itself idle; in those two cycles the cancel clears the front end as well, and
its owner reset wins over the hand-over of the pointer banks to the middle.


Front end to middle
-------------------

==================  ====  =====================================================
Signal              Bits  Meaning
==================  ====  =====================================================
``header_valid``    1     pulse, the fields below are valid and stay so
``orig_ptr``        24    the header's origPtr
``stored_crc``      32    the header's block CRC
``symbol_map``      256   bit ``b`` set if byte value ``b`` occurs in the block
``alpha_size``      9     number of used byte values plus two
``symbol_valid``    1     a decoded symbol is offered
``symbol_value``    9     0 RUNA, 1 RUNB, ``v`` in 2 to ``alpha_size-2`` is
                          move-to-front position ``v-1``
``symbol_end``      1     with ``symbol_valid``: the end-of-block code
``symbol_ready``    1     from the middle, the symbol is taken
``block_bits``      20    bits from the first marker bit to the end of the
                          end-of-block code, valid with ``symbol_end``
==================  ====  =====================================================


Middle to back end
------------------

==================  ====  =====================================================
Signal              Bits  Meaning
==================  ====  =====================================================
``vector_done``     1     pulse, the pointer slots and block store are complete
``block_length``    13    number of symbols, 1 to 4,096
``start_pointer``   12    ``origPtr``, checked below ``block_length``
``stored_crc``      32    carried from the header
==================  ====  =====================================================


Errors
------

A unit that finds an error stops, raises its ``error`` output and gives a code.
``lane`` holds the first code on ``status_error_code`` until the top cancels the
block.

====  ======================================================================
Code  Error
====  ======================================================================
1     randomised bit set, or ``origPtr`` of 4,096 or more
2     empty symbol map, or number of tables outside 2 to 6
3     no selectors, or a selector of 6 or more, or above the number of tables
4     code length outside 1 to 17
5     code that matches no symbol
6     more than 4,096 symbols, a run longer than the space left
7     ``origPtr`` not below the block length, or no symbols before the end code
8     stream ended (``in_last``) before the end-of-block code
====  ======================================================================

A CRC mismatch is not a lane error. The lane sends the block and reports the
mismatch with the last word.
