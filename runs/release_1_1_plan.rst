Release 1.1: the ECO on release 1.0's database
==============================================

Release 1.1 added ``STATUS.FIFO_LEVEL`` and ``FIFO_PEAK`` as an ECO on
release 1.0's routed database, with the RTL and bench change as
``eco/release_1_1.patch``. Release 1.2 folds that change into the RTL and is
a whole run of the flow, so the ECO is no longer built. Its stages, patch,
census and sign-off configuration (``eco/zoom_channelizer_1_1.toml``) run at
commit a18c248, whose ``make signoff`` builds release 1.0 and then the ECO.
This is the plan that the ECO followed, as it stood in the specification.

Change on release 1.0's database
--------------------------------

Release 1.1 is an ECO on release 1.0's routed database, not a new run of
the flow. The frozen RTL and bench stay as they are. ``eco/release_1_1.patch``
holds the change of the RTL and the bench, ``make eco-synth`` applies it to
a copy under ``build/release_1_1`` and synthesizes that copy with the
frozen script, and the ECO stage (``flow/zoom_channelizer/eco_release_1_1.tcl``)
adds the same function to the database by hand, cell by cell. Equivalence
holds the ECO'd netlist to the resynthesized copy, register by register.

Release 1.0 leaves ``STATUS`` bits 15:10 at 0 in every STATUS read, so each
new field bit is ORed into the next state of its bit of the read data
register (``access_rdata``) with the decode of a STATUS access. That needs no
change of the existing read multiplexer. The peak register sits with the
FIFO, and six count bits run west to the read data register.

======================================================  =======================================  ================================
Cells                                                   Function                                 Placed
======================================================  =======================================  ================================
4 ``sdfrbpq_1``                                         ``peak_occupied[3:0]``                   free sites nearest the FIFO
4 ``a21o_1``                                            their next state                         beside the occupancy registers
2 x (2 ``nor2b_1``, ``or2_2``, ``nor2b_2``, ``buf_2``)  counts of ``occupied`` and               beside the occupancy registers
                                                        ``peak_occupied``, driving 1.1 mm west
2 ``nor4_1``, ``and3_1``, ``and3_2``                    decode of a STATUS access                beside the address registers
6 ``a21o_1``                                            STATUS bits 15:10 into ``access_rdata``  beside each ``access_rdata`` bit
1 ``or3_2``                                             complement of ``CLEAR_STATUS``, driving  beside the clear's own gate
                                                        0.85 mm east
======================================================  =======================================  ================================

No start cell is resized. The buffer in front of the schedule SRAM's
``A_REN`` (a ``sg13g2_buf_1`` driving 0.2 mm of wire past the FIFO) has 6 ps
of slew margin in release 1.0, 0.589 ns against 0.5952 ns at the slow
corner, and in a trial of the ECO new count nets routed beside its Metal3
wire raised the slew to 0.598 ns. The ECO's router therefore keeps every
new wire 1.3 um (three Metal3 tracks) clear of that net's Metal3 wire, by a
routing blockage round it that exists only while the touched nets are
routed, found by query from the SRAM's pin.

That is 29 cells added, none resized, moved or removed, and 66 nets routed
again: the 29 new nets and the 37 existing nets that gain a pin (the
occupancy registers, their next states, the access address and valid
registers, the clear's inputs, the old next states of ``access_rdata``, the
scan-chain net that the new registers cut into, and the clock, reset and
scan-enable branches that take them). No other net's wiring changes:

- The touched nets are routed in a copy of the database in which every
  other net's wiring is held as fixed special wiring, so the routers can
  neither rip up nor rewire it, and their wiring is then written into the
  ECO's own database, net by net, with the held nets checked unchanged.
  OpenROAD's detailed router, run on the database itself, left every
  untouched net as it was through its first three iterations and then
  rewired neighbours to clear its markers.
- A new cell's pins can then be reached only where no held wire lies over
  them. Each new cell is found a site by the legalizer with every start
  cell locked, and then keeps it if the router's own access point of each
  of its pins (as release 1.0's router stored it on start cells of the same
  master and orientation) has room for a via on Metal2 and a way on, and
  otherwise moves to the nearest free site where it has.

Filler cells give way where the new cells go, and the script stops if any
start cell has moved or any touched net has no global route.

Each peak register takes, by query after placement, the nearest
``clk_sample`` leaf net (below the clock port through buffers only, so never
a gated branch) that has room under the fanout limit of 8, the nearest
branch of the sample reset tree with room, and the nearest branch of the
scan enable tree. The leaves so chosen carry the trimmed latency of the
registers around them, 2.1 to 2.3 ns at the slow corner against release
1.0's sink spread of 2.129 to 2.717 ns, so skew (0.588 ns of 0.6) and the
SRAM lead (0.054 ns of 0.2) are not moved by the new sinks. The registers
reset with the sample reset and join the scan chain of ``occupied[3]``
right after it, in order of distance, so that chain grows by four
flip-flops.

What the ECO changes in the layout
----------------------------------

Besides the 29 cells and 66 nets of the plan, the ECO changes the layout
in three ways that follow from them, and in no other. Every class is
counted by ``make eco-census`` (``scripts/db_census.py``), which compares
release 1.0's final database with the ECO's object by object and holds each
count to ``eco/release_1_1_census.toml``:

==============================================  =====================  =====================================================
Change                                          Count                  Census line
==============================================  =====================  =====================================================
cells of the plan's table                       29 added               ``insts_only_final.sg13g2_*`` (ten masters)
antenna diodes on new nets                      4 added                ``insts_only_final.sg13g2_antennanp 4``
filler cells that give way to them              63 out, 24 in,         ``insts_only_start 63``, ``insts_only_final.sg13g2_fill_*``,
                                                18 re-tiled            ``insts_changed_fillers 18``
nets routed again                               66: 29 new,            ``nets_only_final 29``, ``signal_nets_changed 37``,
                                                37 with new pins       ``nets_touched_by_eco 66``, ``nets_changed_not_touched 0``
supply pins of ``VDD`` and ``VSS``              57 gained, 63 lost     ``supply_pins_gained_added_cells.VDD 57``,
                                                on each, special       ``supply_pins_lost_removed_cells.VDD 63``,
                                                wiring unchanged       ``supply_nets_special_wiring_changed 0``
metal fill within the fill rules' spacing of    171 shapes out         ``fill_removed 171`` (Metal2 10, Metal3 31,
the new wiring                                  (none laid)            Metal4 76, Metal5 54), ``fill_added 0``
==============================================  =====================  =====================================================

The antenna diodes come from the antenna round of the held copy's router,
on ``eco_fifo_level_0`` (one), ``eco_fifo_peak_0`` (two) and
``eco_fifo_peak_2`` (one), all new nets. A filler that keeps its name but
not its master or site is a re-tiled one. The metal fill is release 1.0's, copied shape by
shape, less each shape that lies within 1.0 um (the fill rules'
``space_to_non_fill``) of a new wire, via or, on Metal1, cell
(``scripts/eco_keep_fill.py``); the places that the 37 nets' old wiring
left are not filled again. No logic cell, tap or tie cell, port, blockage,
row, track, via definition or non-default rule changes, and no other net
changes in pins, wiring, special wiring, type, flags or guides.
