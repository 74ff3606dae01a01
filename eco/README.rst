Revision B1 patches
===================

Revision B1 is a metal-only change of the top's register interface
(*Plumbago-BSD interface*, section Registers). The five error counters stop
at 0xFFFFFFFF instead of wrapping, ``IRQ_STATUS`` and ``IRQ_ENABLE`` gain
bit 6 for a stopped counter, and ``CONFIG`` bits 7:4 read the metal revision
(1 in B1, 0 in every other level). The released RTL, the locked testbench and
the reference model stay as they are. The build copies them and applies these
patches to the copies with ``patch -p1`` from the repository's root.

=====================  ===========================================================================
Patch                  Purpose
=====================  ===========================================================================
``rtl.patch``          the RTL change in ``event_counters.sv`` and ``register_file.sv``: a flag
                       per error counter, set as the counter reaches 0xFFFFFFFF from the value
                       one count earlier, which sets ``IRQ_STATUS`` bit 6, a counted-event
                       register per error counter that the flag stops, the seventh enable and
                       clear bit, and the revision field in ``CONFIG``
``plumbago_tb.patch``  the top-level testbench of B1. It runs every run of the locked list with
                       the same figures, and in those runs it also checks ``CONFIG`` bits 7:4
                       for 1, ``IRQ_ENABLE`` bit 6 written and read back as 1 and as 0, cleared
                       by the register bus reset and kept through a core reset, ``IRQ_STATUS``
                       bit 6 reading 0 at every read, a W1C write of bit 6 taken with no effect,
                       and ``irq`` never raised through the enable of bit 6
``model.patch``        the reference model's ``metal_revision`` option (0, the base, by default).
                       With 1 the five error counters stop at 0xFFFFFFFF, the event that takes
                       one of them there sets ``IRQ_STATUS`` bit 6, and a failed stream that
                       finds ``STREAMS_FAILED`` stopped is counted by neither stream counter.
                       Its unit tests start the counters near 0xFFFFFFFF in both revisions
=====================  ===========================================================================

No counter can reach 0xFFFFFFFF within a testbench run, which would take
2^32 - 1 events, so the bench sees bit 6 only while it is clear. The stop,
the set of bit 6 against its clear and the resets of both bits are proved on
the patched counters and register file by ``make formal``.
