Run 5, continued: the two loops, the clock trees and flat timing
================================================================

These figures come from the final stage of commit c971f57 (reports
``7_final_func*_pointer_chase.rpt`` and ``*_huffman_length.rpt`` of the lane,
``7_final_func_balance.rpt`` of the top) and from ``make check-flat-timing`` and
``make check-targets-plumbago`` on the same layouts.

Pointer chase (loop two). The worst path from a pointer bank's read data into the
chase's slot select at FF::

    239.8  345.6 v g_bank[7].u_pointer_bank.u_macro/rdata_out[33] (fakeregfile_128x64)
     29.2  374.8 v _56227_/Y (AO32x1_ASAP7_75t_L)
     ...
     18.3  557.6 ^ _60523_/Y (AO32x1_ASAP7_75t_L)
           465.4   slack (MET)

At SS the worst path into the chase unit is a control path from the registered
cancel into the step counter, with +244 ps. The nine 128x64 banks' clock pins
spread over 9.4 ps (limit 20 ps). We did not extract the list of cells on the
banks' read address nets, so whether a hold cell sits after the chase/ring mux is
not shown here; the lane took 7,681 hold buffers in all, mostly on SRAM inputs.

Huffman length decode (loop one). The worst path of the length decode at SS has
+58.7 ps of slack; the lane as a whole has +32.8 ps at
SS, and its worst paths lie elsewhere.

Clock trees at the top. The core tree reaches the top's registers in 375.8 to
395.0 ps and the register bus tree in 396.0 to 397.4 ps; at the register file the
two differ by 3.6 ps (limit 30 ps). The lanes' clock pins see 205.0 to 213.7 ps.

Flat timing (both levels' final netlists, each lane copy with its own SPEF):

=============================  ==========  ==========
Figure                         SS          FF
=============================  ==========  ==========
func setup WNS                 -17.1 ps    +106.9 ps
func hold WNS                  +21.8 ps    +6.8 ps
paths into the lanes, setup    +242.3 ps   +475.6 ps
paths out of the lanes, setup  +306.3 ps   +540.4 ps
shift hold WNS                 +21.8 ps    (see log)
=============================  ==========  ==========

The one flat setup miss runs from ``m_axis_tready`` to the output buffer's count.
The flat run counts the port budget from the mean clock arrival over every
level's registers, lanes included, while the top's own run counts it over the
top's registers, where the same path has +6.4 ps. It stands in signoff/pending.
