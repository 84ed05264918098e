First placement of the full netlist
===================================

The first synthesis of the whole chip, at the planned decoder width of 32,
went through floorplan and global placement with ideal clocks at the slow
corner (1.08 V, 125 C).

=================================== ===============
figure                              value
=================================== ===============
logic cells (no buffers, ties,      39,067
pads or SRAMs)
standard cell area after synthesis  682,871 um2
utilization over the L              52.1%
core box                            1639.2 x 1640.5 um
die                                 2380 x 2380 um
setup WNS / TNS (slow)              -0.186 / -0.711 ns
hold WNS (slow, unrepaired)         -0.785 ns
=================================== ===============

Earlier trial placements of the same netlist read ``worst slack max -1.181``
and then ``-0.208``. The first was dominated by unbuffered 256-bit selects and
by the decoder's Chien search, whose ``active`` flop drove 169 loads; buffering
them in the placement stage's repair brought the rest within 0.2 ns.

The remaining worst endpoints were the decoder's Chien search into
``corrected_flags[31]`` and ``corrected_word[31]``, lane copies into
``decision_send_value`` and the host credit counter, the encoder, and
``link_beat_phase`` into ``payload_data``. All are within the 0.375 ns that the
first placement may miss by.

Hold is not repaired at this stage. Every miss is on an SRAM ``A_DIN`` or
``A_ADDR`` pin, which needs about 1 ns of hold at the slow corner behind a
flop that sits next to it, so the clock tree stage will add a delay cell to
most macro inputs.

The cell count is 26% above the 31,000 estimate, which set up the choice of
decoder width in run 002.
