Run 1: first synthesis and the lane count
=========================================

The first synthesis of the full design (commit 85b7ad3, eight lanes) gave 41,918
cells for the lane, 12,733 of them flops, and 22,918 for the top. The first
placement (run 2) gave 43,574 lane cells and 25,453 top cells, taps aside.

==========  ===========================  =======
Lanes       Placed cells, all levels     Macros
==========  ===========================  =======
8           374,000                      112
7           330,500                      98
6           287,000                      84
==========  ===========================  =======

The specification plans about 320,000 cells and lets the lane count go from 5 to
8, so we set ``NUM_LANES`` to 7 (commit b3cc71b). The lane is larger than its
36,000 estimate mainly because ASAP7's scan flop has only an inverted output, so
8,706 of the lane's cells are inverters (``INVx1``), and because the Huffman tables,
the code lengths of two tables and the move-to-front list take about 9,500 flops.
The placed lane has 12,492 scan flops.

The bench then passed all eleven runs with seven lanes at 2,402 sorted bytes per
1,000 cycles (343 a lane, limit 312.5), against 2,687 (336 a lane) with eight.

Not checked: the synthesis slack here is with ideal clocks and fan-out wires only,
so it decided nothing.
