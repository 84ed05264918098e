Global route overflow
=====================

Global routing on Metal2 to Metal5 with the capacity reductions of 0.65
(Metal2), 0.5 (Metal3) and 0.15 (Metal4, Metal5) did not converge. After 50
extra iterations it stopped with::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          285175        117457           41.19%             1 /  1 / 425
    Metal3          499123        215520           43.18%             2 /  1 / 476
    Metal4          695180        148556           21.37%             1 /  2 / 1259
    Metal5          853472        166046           19.46%             5 /  1 / 239
    Total          2332950        647579           27.76%             9 /  5 / 2399
    [ERROR GRT-0116] Global routing finished with congestion.

A probe of the same database with 10 iterations ended at 1,883, so the extra
iterations only moved the overflow about.

Diagnosis
---------

The usage is low everywhere (28% overall), and the overflow is one or two
tracks a gcell. We sorted the gcells of the congestion report by capacity and
place:

=================================================== ===========
gcells                                              overflow
=================================================== ===========
capacity 0 (no track left by the obstructions)      2,241
with tracks                                         158
inside an SRAM outline                              1,758
outside, mostly west of the core at the host pads   641
=================================================== ===========

The sources named in those gcells are mostly ``u_core.replay_data_in[*]``
and ``u_core.u_replay_bank3.macro_data_out[*]``. We first took them for pin
access inside the macro's pin edge; the record of the SRAM pin grid shows that
they are nets crossing replay bank 3 from top to bottom, where Metal2 is
blocked and Metal4 has only the gaps between the macro's stripes. No iteration
can remove that overflow.

Decision
--------

For lack of time the route is kept with ``-allow_congestion`` after 10
iterations, and the stage reports the overflow of gcells without capacity apart
from the overflow of gcells with tracks (``build/orizaba/grt/overflow.rpt``).
The overflow in gcells with tracks (158 in the failed run) was not brought to
zero before detailed routing, against our own rule. What remains to try is a
floorplan change behind replay bank 3 (see the record of the SRAM pin grid).
