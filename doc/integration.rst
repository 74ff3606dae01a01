Plumbago-BSD integration notes
==============================

These notes are for the team that places Plumbago-BSD in the controller. The
block's behaviour at its ports is in *Plumbago-BSD interface*, and its floorplan and
clocking in *Plumbago-BSD specification*.


Clocks
------

``axil_clk`` must be ``clk`` divided by 2 from the controller's clock generator, with
its rising edges on every other rising edge of ``clk``. The block's timing assumes
that ``axil_clk`` reaches its port between 0 and 40 ps after the matching edge of
``clk``, which is the divider's delay. Both clocks enter side by side on the north
edge at the middle of the die. Paths between the two clocks are ordinary
synchronous paths, so the controller must keep that relation in every mode.

In scan mode the register bus flops shift on ``clk``, so only ``clk`` needs to run.


Resets
------

``rst_n`` and ``axil_rst_n`` may be asserted and released at any time, since the
block samples each on its own clock. Hold ``rst_n`` low for at least 16 ``clk``
cycles and ``axil_rst_n`` for at least 8 ``axil_clk`` cycles. A core reset alone
ends every stream in progress, including a partly sent output packet, which then
has no ``m_axis_tlast``, so the controller should reset its DMA with it.


Pins and budgets
----------------

============================  ============================  ==============================
Group                         Edge                          Budget outside the block
============================  ============================  ==============================
``s_axis_*`` (75 pins)        north, above the west lane    380 ps input and output delay
``m_axis_*`` (75 pins)        south, within 11 um of        620 ps input and output delay
                              x = 465.4 um (the channel
                              beside the empty lane place)
``s_axil_*``, ``irq``         east                          45% of the ``axil_clk`` period
``scan_*``, resets            east
``clk``, ``axil_clk``         north, middle
============================  ============================  ==============================

Every input is assumed to be driven by ``BUFx4_ASAP7_75t_L`` and every output to see
at least 5 fF.

A second revision moves the 75 input stream pins to the west edge, in the same
order, with 52% of the period for their input and output delay. Its delivery
comes with its own sign-off.


Power
-----

The lanes carry their own grid to M6, and the top joins them from M7 to M9. The
top's straps on M8 and M9 are where the controller's grid connects. The static IR
drop inside the block is held to 2% at the top and 1% in each lane.
