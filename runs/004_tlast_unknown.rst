Run: four-state reset check finds m_axis_tlast unknown
======================================================

The four-state simulation of the synthesized top (``make check-xcheck``) ran both
resets from an all-X start and then checked the control outputs for 400 cycles.
``m_axis_tlast`` was X in all 416 checked cycles, on the netlist and on the RTL;
the other eight control outputs were known. The output buffer's entries have no
reset, and ``m_axis_tlast`` came straight from the entry under the read pointer.

``m_axis_tlast`` is now ANDed with the buffer's valid (commit b3cc71b). The data
and ``m_axis_tkeep`` stay unreset, since they mean nothing while
``m_axis_tvalid`` is low.

The check has not been run again on a new synthesis at the time of writing.
