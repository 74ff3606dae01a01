Run: first top-level bench on the whole RTL
===========================================

The first build of the bench with the whole RTL (commit 85b7ad3) passed nine of
its eleven runs. The runs ``errors``, ``registers`` and ``back_to_back`` each read
one stream more in ``STREAMS_OK`` and one less in ``STREAMS_FAILED`` than the
reference model::

    BENCH FAIL [5577411] errors: STREAMS_OK (020): read 00000003, want 00000002
    BENCH FAIL [5581219] errors: STREAMS_FAILED (024): read 00000008, want 00000009

The stream was the one with a flipped stored block CRC. The interface ends every
stream with an error as failed, but the byte packer judged the stream end only by
the end marker and the combined CRC, which is built from the computed CRCs and so
matched. The packer now remembers a block CRC miss until the end record (commit
27a112c), and all eleven runs pass.

=============================  ==========  ==========
Figure                         Before      After
=============================  ==========  ==========
bench runs passed              9 of 11     11 of 11
sorted bytes per 1,000 cycles  2,687.4     2,687.4
=============================  ==========  ==========
