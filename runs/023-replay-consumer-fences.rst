Replay consumer fences (probes to global route)
===============================================

Run 022 left the replay read registers at the bank pins, and the registers
that load all 256 bits of ``replay_data_out`` (the transmitter's frame shift
register and the scrub controller's feed register) landed beside the shared
decoder north of receive bank 1, so the read nets crossed the replay banks.
Both registers, with the gates that drive only them (three levels back, 2,075
gates), got one fence east of the voted lanes, in front of the replay channel
mouths. Two probes ran side by side at six threads on the frozen RTL, with the
new scan pairing of synchronizer stages, the stray clock sink repair, the
TopMetal2 strap offset and the antenna margin of 30%:

* A: the consumer fence and pin-register fences for the four replay banks
  only. With the receive banks' fences as well, global placement stopped in
  the receive bank 0 fence::

      [ERROR GPL-0307] RePlAce divergence detected: Current overflow is low and increasing relative to minimum,and the HPWL has significantly worsened.

* B: the consumer fence alone.

The consumer fence first ran at 50% density and A stopped as above; it ran
at 35% in both probes.

======================================= ============== ============== ==============
figure                                  run 021        A              B
======================================= ============== ============== ==============
placement setup WNS / TNS (slow)        -0.069 / -0.46 -1.363 / -97.3 -0.653 / -40.7
routability inflation in placement      n/a            +45.4%         +23.8%
after the tree, func slow setup         +0.050         -0.821         -0.271
global route overflow, no capacity      25             1,686          1,771
global route overflow, on tracks        62             266            157
setup WNS before repair (slow)          -2.697         -7.110         -4.522
======================================= ============== ============== ==============

Both were stopped at global route. In B the overflow without capacity lies
in upright stripes over replay banks 2 and 3 and in rows of the west pad
ring (``clknet_1_0_0_core_clk_core`` and single nets of 50 to 60 gcells
each at x 65 to 310 um). The nets in the stripes are the write side of the
replay banks, not the read side::

    net10835: u_core.u_replay_bank3.u_sram/A_DIN[31]@370,989  hold10835/X@731,1258
    net306:   u_core.replay_data_in[166]$_DFF_P_/D@819,888   wire306/X@821,1273
    net6896:  A_ADDR[2] of replay banks 0 to 3              wire6896/X@774,593

Counting the nets with pins both north of receive bank 1 and in the replay
area of the west column gave 303 in run 021, 268 in run 022, 225 in A and
256 in B, so the fences did not add crossings. What they took is the room
east of the column's end: lanes and consumer fence together filled the
corridor through which run 021's global route carried those nets round the
column, and the router went over the macros instead.

The next pass leaves the corridor east of the column free: no pin-register
fences and no consumer fence, as in run 021, with the other fixes of this
run kept.
