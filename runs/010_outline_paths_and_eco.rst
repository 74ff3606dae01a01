Run 10: the outline goal, the worst paths, and the ECO revision
===============================================================

The locked limits gained an outline goal on ``die_area_um2`` (lane at most
22,600 um2, top at most 206,000 um2). We copied them in (commit a3aa4f3) and ran
a whole sign-off of each level on the unchanged layouts, then built and signed
off the ECO revision. Each run is ``signoff run signoff/NAME.toml`` in the
working tree, one at a time.

=====================  ==========  ===========  ===========  ===========  ===========  =======================
Level                  Verdict     Setup SS     Hold SS      Setup FF     Hold FF      Goals
=====================  ==========  ===========  ===========  ===========  ===========  =======================
lane, func             PASS (29)   +46.6 ps     +26.7 ps     +122.9 ps    +3.7 ps      die 22,133 um2
lane, shift                        +3,064.9 ps  +26.7 ps     +3,418.3 ps  +3.7 ps
top, func              PASS (30)   +38.5 ps     +25.1 ps     +149.4 ps    +9.3 ps      die 202,280 um2, 343.1
top, shift                         +3,002.6 ps  +25.1 ps     +3,360.5 ps  +9.3 ps      bytes a lane
ECO top, func          PASS (30)   +38.6 ps     +25.1 ps     +149.3 ps    +9.3 ps      82 cells added or
ECO top, shift                     +3,002.3 ps  +25.1 ps     +3,359.2 ps  +9.3 ps      moved (at most 2,000)
=====================  ==========  ===========  ===========  ===========  ===========  =======================

The lane and the base top are the layouts of run 9 (byte-identical GDS), so
only ``lock`` and ``goals`` are new there::

    PASS  lock         2 of 2 items passed
    PASS  goals        1 of 1 items passed                      (lane)
    PASS  goals        2 of 2 items passed                      (top)
    SIGNOFF PASS lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS plumbago: 30 passed; not applicable: frozen, antenna, rebuilt, faults


Worst paths
-----------

``make worst-paths`` times each level's final layout with the parasitics that
its sign-off run extracted, the committed SDC and the kit's LVT and SLVT
views, one mode and corner a session. Its worst slack equals sign-off's at the
top (+38.5 and +9.3 ps) and in lane hold (+3.7 ps); lane setup reads 3.3 ps
lower than sign-off's +46.6 ps, since sign-off reads its own copies of the
flop libraries. The ten worst endpoints of each (setup at SS, hold at FF)::

    lane func SS                                  lane func FF (hold; shift FF is the same)
      43.3  link_data[40]/D                         3.7  g_bank[5].u_pointer_bank wmask_in[40]
      43.9  link_last/D                             3.7  g_bank[5].u_pointer_bank wmask_in[49]
      45.8  link_start/D                            4.0  ... wmask_in[45]
      46.2  link_data[0]/D                          4.1  ... wmask_in[48]
      47.1  link_data[55]/D                         4.2  ... wmask_in[42]
      47.3  link_data[51]/D                         4.2  ... wmask_in[47]
      47.3  u_back.u_drain.pack_bytes[22]/D         4.3  ... wmask_in[35]
      51.3  u_middle.u_mtf_decoder.list[217][5]/SI  4.5  ... wmask_in[44]
      51.7  link_data[49]/D                         4.6  ... wmask_in[34]
      52.5  cancel/D                                4.7  ... wmask_in[54]

    top func SS                                   top func FF (hold)
      38.5  u_output_skid.count[1]/D                9.3  u_event_counters.decode_errors[4]/SI
      38.9  u_resolver.expect_start[31]/D           9.4  u_output_skid.entry[2]/SI
      and then m_axis_tdata and m_axis_tkeep        9.4  u_output_skid.entry[75]/SI
      outputs from +65.6 ps                         9.4  u_output_skid.entry[94]/SI
                                                    9.5  u_output_skid.entry[20]/SI

    ECO top func SS
      38.5  u_output_skid.count[1]/D
      50.2  s_axis_tready
      55.8  u_resolver.expect_start[31]/D
      56.3  u_input_path.u_skid.skid_data[63]/D
      56.6  u_output_skid.read_pointer/D

The lane's worst setup paths are its input port registers, whose input budget
has a minimum of 0 at the mean clock arrival, so each carries four hold buffers
(``in_data[40]`` through ``input2200``, ``hold3327``, ``hold4767``, ``hold3328``,
``hold3329`` to ``link_data[40]``, 120 ps from port to flop). The worst hold
paths go from the vector builder's mask flops through one NAND2 to the write
mask of pointer bank 5, whose hold time is 50 ps. The shift mode's setup has
3 ns to spare everywhere.

The two one-cycle loops at SS, taken as the worst path to the loop's cells as
in runs 5 and 6, carry no hold buffer. Huffman length decode runs from
``u_front.u_bit_reader.offset[5]`` through 27 cells (INVx2, AO32, AO221, AO22,
OA33, AO332, OR3, OA21, FAx1 and more, all SLVT but the last AO32) to
``u_front.u_decoder.group_index[5]``, with +73.2 ps. The pointer chase runs
from bank 7's read (240 ps at ``rdata_out[33]``) through AO32, AO221, OR4,
OR5, AO32, INVx1, AND3 and AO32, all LVT, to ``u_back.u_chase.slot_select[13]``,
with +285.1 ps.


Hold in flat timing
-------------------

The flat timing check reads hold at FF of +1.3 ps, against +3.7 ps in the
lane's own run. The +1.3 ps is not inside a lane. It is the top's path from
``u_event_counters.blocks_ok[15]`` through its port buffer to ``scan_out[26]``,
an output whose budget counts from the mean clock arrival at the registers.
With every lane's flops in one netlist that mean moves later (the reference
pin becomes a lane flop at 261.9 ps, where the top alone takes its own
registers), so the output's hold check moves by the same amount. The worst
hold path inside a lane in flat timing is the same write mask path as in the
lane's own run, at +4.2 ps against +3.7 ps, so flat timing reads it 0.5 ps
better, not 3 ps worse as the earlier records said. The lane's ports have 31
and 32 ps of hold in flat timing (into and out of the lanes), so the lane's
Liberty view carries more margin than flat timing needs at its pins.


ECO revision
------------

The ECO (``make plumbago_eco-final``, 30 s) moves the 75 stream pins to the
west edge and their buffers beside them, routes the changed nets again, and
repairs what the move made late. Its first layout had the faults E1 and E2 of
the review (*Plumbago-BSD design review*, section ECO revision): the repair
sized the skid buffer's ready flop, which rewired its clock leaf, and filler,
locked before it was removed, kept the buffers in their old gaps. Both were
mended before this run.

==============================  ========  ==========  ==========
ECO step, flow's timing at SS   Inputs    tready      Design
==============================  ========  ==========  ==========
base layout at 40%              +184.9    +117.2      +38.5
base layout at 52%              +69.9     +2.2        +2.2
pins and buffers moved, routed  n/a       -54.5       -54.5
after the repair (8 sized)      +53.7     +34.7       +34.7
sign-off                        +56.3     +50.2       +38.6
==============================  ========  ==========  ==========

The eight sized cells and the path each serves:

==================  ====================  ===================  =========================
Cell                Before                After                Worst path through it
==================  ====================  ===================  =========================
``_23625_``         INVx1 (SLVT)          INVx5 (SLVT)         ready flop to tready
``load_slew2312``   BUFx2 (SLVT)          BUFx12f (SLVT)       ready flop to tready
``rebuffer1177``    BUFx3 (SLVT)          BUFx12f (SLVT)       ready flop to tready
``_23627_``         INVx3 (SLVT)          INVx4 (SLVT)         core reset to tready
``rebuffer3396``    BUFx3 (SLVT)          BUFx4f (SLVT)        core reset to tready
``rebuffer1921``    BUFx2 (LVT)           BUFx4 (SLVT)         tvalid port buffer
``rebuffer1398``    BUFx6f (LVT)          BUFx8 (SLVT)         tvalid to the skid
``_23643_``         FAx1 (LVT)            FAx1 (SLVT)          scanner's expect_start
==================  ====================  ===================  =========================

Sign-off's figures for the ECO::

    PASS  frozen       7 of 7 items passed      (clock_tree, ports, logic, outline, pins, pin_order: 0 changes)
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  goals        3 of 3 items passed      (eco_cells_added_or_moved 82, at most 2000)
    figures: cells_added=0 cells_removed=0 cells_resized=8 cells_moved=82 nets_rerouted=253
    SIGNOFF PASS plumbago_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The 82 moved cells are the 75 port buffers and 7 cells that legalization
shifted by one to four sites beside the sized ones. ``record`` was not
applicable, since this first run of the ECO wrote its figures to
``runs/signoff.csv``. The equivalence checker proved the ECO's final netlist
equal to the RTL (``make plumbago_eco-equivalence``, EQUIVALENT, exit 0). The
floorplan check compared every clock net of the ECO's DEF with the base's and
found none changed, and the targets check read 495.04 ps on every stream port.

Not checked on the ECO: the scan shift and four-state checks, and flat timing,
which run on the base only. The ECO changes no register, chain or lane.
