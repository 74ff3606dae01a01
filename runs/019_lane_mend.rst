Run 19: the mended lane at every level
=====================================

Two faults of the lane broke the block's first promise. A cancel of a lane's
newest block, taken while the front end held it, gave the pointer banks to the
front end and took the 256x128 from the back end, so an older kept block of
that lane still in its chase or waiting for its grant lost its memory and came
out wrong. And the header parser and the Huffman decoder stepped only with two
ring words in the bit window, so a block whose end code lay in the last word
that its lane held reported itself starved. With every lane busy, the
dispatcher's discard rule then dropped the next block's marker as inside that
block, and a valid stream failed.

The mend (commit 68259fa) clears both macro owners only on a cancel that
reaches the back end, and lets the bit reader say how many window bits it
holds, padded with zeros past them. The parser and the decoder take a step
once its length fits the held bits, and the lane reports itself starved only
when its next step needs a bit past them.

Bench
-----

Four streams were added to the cases ``errors`` and ``chance_markers``
(commit 4921d75, described in ``tests/cases/README.rst``), each played first
after reset. The top-level bench, built directly in Verilator from the design
files of ``designs/plumbago.json``, with each stream alone:

===========================  ===========================  ===========================  ================
Stream                       RTL of 56d85c1, 7 lanes      RTL of 56d85c1, 8 lanes      Mended, 7 and 8
===========================  ===========================  ===========================  ================
errors, stray bits           FAIL at output beat 1259     FAIL at beat 1243            PASS
errors, table count 7        FAIL at beat 1241            FAIL at beat 1259            PASS
long block, then X           FAIL at beat 19447 (in X)    FAIL at beat 19449           PASS
A ends in B's marker word    FAIL at beat 62, B not sent  FAIL at beat 62              PASS
===========================  ===========================  ===========================  ================

The first three streams fail with the bit window mend alone and pass with the
cancel mend alone; the last does the reverse. Sign-off's bench step
(``--only lock,design,bench``) on the cases of 4921d75 failed at ``plumbago``
and ``plumbago8`` with the old RTL (12 of 16 items: the chance, errors,
registers and back-to-back runs) and passed with the mend. The other cases'
figures did not move: ``bench_block_bytes_per_kcycle`` 2402 and
``bench_incompressible_bytes_per_kcycle`` 1458.1 at seven lanes, with the
bench's cycle count unchanged.

A copy of the mended lane that restores the old clear of the pointer banks'
owner alone (line 199) passed the errors and chance runs, so those four
streams reached only the 256x128's owner. A fifth stream, now first in
``errors`` (commit b76105c), fails while a kept block of the same lane is in
its pointer chase. With it the bench fails on that copy (errors, registers and
back-to-back runs, first at output beat 786 with seven lanes and 787 with
eight) and on the copy that restores only the 256x128's clear (line 209, beat
588 and 592), and passes on the mended lane at seven and eight lanes.

Layout
------

All nine levels were laid out again from synthesis on the working build
(three flow jobs of four threads). The lane's outline had followed its cell
area, and its pins the pin placer: the mended lane came out 148.338 um wide
instead of 148.77, with pins moved by up to 0.8 um. The tops, which place the
lanes by that outline, then read:

======================  =================  ======================================
Level                   Setup SS (flow)    Flow gate
======================  =================  ======================================
``plumbago``            +7.5 ps            global route overflow, 2 edges
``plumbago_eco``        +32.5 ps           overflow, 2 edges
``plumbago_fast``       +4.8 ps            overflow, 2 edges
``plumbago_b0``         +12.4 ps           overflow, 2 edges
``plumbago_b1``         -13.6 ps           setup at SS (``s_axil_araddr`` to
                                           ``s_axil_rdata`` through the spares)
``plumbago8``           +33.9 ps           overflow, 2 edges
``lane_b0``             +34.4 ps           one wiring fault
======================  =================  ======================================

The overflow lay on two clock leaf nets at y = 172.7 um, beside the lanes'
pin edges. Commit 1c9f7f9 fixes the lane's outline at the released 148.77 um
(the floorplan stops if the cells no longer fit it at 62%) and copies the
pins from release 1.3's lane floorplan (``flow/lane/pins.def``). The lane's
abstract is then the released one line for line, and the flow of every level
gave:

=================  ===========================  ==============================
Level              func setup SS / hold FF      Flow gate
=================  ===========================  ==============================
``lane``           +23.1 / +4.4 ps              met
``plumbago``       +38.4 / +8.3 ps              met
``plumbago_eco``   +27.5 / +8.3 ps              overflow, 3 edges
``lane_fast``      +19.7 / +5.9 ps              met
``plumbago_fast``  +5.8 / +4.4 ps               met (its listed shift item)
``lane_b0``        +34.5 / +4.5 ps              met
``plumbago_b0``    +22.3 / +7.8 ps              met
``plumbago_b1``    +22.3 / +6.4 ps              met
``plumbago8``      +17.1 / +3.9 ps              met
=================  ===========================  ==============================

These are the flow's own final reports; sign-off's figures follow in the run
that signs the levels off. The ECO's incremental global route leaves three
gcell edges at the spine's west end over their adjusted capacity, each with
free tracks, and its detailed route ends with no violation and no unrouted
net. On the layouts of release 1.3 (the base top rebuilt at commit 56d85c1)
the same ECO left none. The base top now differs from release 1.3's because
the lane's timing views changed, and the item is listed in
``flow/flow_gate.pending`` with its reason.

Faster grade
------------

CI's dry run of commit acca1ca (in a clean clone with an empty HOME, 2,353 s,
40 passed, 1 failed) failed on our targets check of ``lane_fast``: the nine
128x64 banks' clock arrivals spread over 20.3 ps, where the plan allows 20.
The tree builder had hung the counts bank one level deeper than the pointer
banks, behind two BUFx3 branch buffers (their leaves' inputs at 154.2 ps, the
pointer banks' at 129 to 140 ps). Moving the counts bank's clock pins onto a
pointer bank's leaves at the tree stage took the paths into the counts bank
to +2.6 ps (``lane_fast``) and +3.1 ps (``lane``), since they had lived on
that bank's late clock, and the tops laid out around those lanes moved too
(``plumbago8``'s global route overflowed). That change was dropped. Instead a
routed ECO of ``lane_fast`` alone (``flow/lane_fast/routed.tcl``, commit
556c873) sizes the two branch buffers to BUFx12f: the spread is 18.3 ps and
the flow's setup at SS stays +19.7 ps.

The faster top laid out around that lane then read -14.5 ps of setup at SS
from ``m_axis_tready`` into eight output skid registers. The top's routed ECO
had put a BUFx2 (about 30 ps at SS) on the ready's inverted branch of each,
for hold of 1.6 to 2.0 ps at FF against its 3 ps margin. It now leaves a load
pin whose own setup at SS through it is below 35 ps (commit 4b2f47b), and the
flow's final reports read +4.2 ps setup at SS and +5.9 ps hold at FF. The
same script serves ``plumbago8``'s routed stage, which inserted no such cell,
and its GDS came out unchanged (d140b5de...).

Function checks
---------------

Sign-off's ``lock,design,bench,coverage,mutants`` on ``lane`` at commit
40f5972 passed, with three survivors, the same three as before
(``block_header.sv:204``, ``symbol_counts.sv:181`` and ``pointer_chase.sv:98``).
The bank owner mutant that ``make formal`` proved equal before is now the
fault itself, so its proof was removed (commit acca1ca). ``make formal``
passed without it.

Lane phases
-----------

``make phases`` on the mended RTL at commit acca1ca, at seven lanes and with
``DESIGN=designs/plumbago8.json`` at eight. The long random stream (49 full
blocks and a short one)::

    sorted bytes per 1,000 cycles a lane, first start to last drain: 253.7 (7 lanes, 50 blocks)
    the same from stream block 14 to 49, each lane past its second block: 278.3
    sorted bytes per 1,000 cycles a lane, first start to last drain: 222.0 (8 lanes, 50 blocks)
    the same from stream block 16 to 49, each lane past its second block: 248.6

The seven-lane figures equal those before the mend. The workload gives 343.2
a lane at seven lanes and 336.0 at eight over the whole run.
