Pin-register fences (probe to global route)
===========================================

The second pass, in a build folder of its own, carried the fixes that the
first pass called for: the BIST compare registered by bank, fences for the
registers wired to each bank's pins, SRAM clock pins left 0.3 to 0.6 ns ahead
of the registers' mean, the BIST mode's slew repair, and the fill band at the
notch. It was stopped in the global-route stage's repair.

==================================== ===================== =====================
figure                               first pass (run 021)  this run
==================================== ===================== =====================
placement setup WNS / TNS            -0.069 / -0.464       -0.083 / -1.117
after the tree, worst of all modes   +0.027 (scan hold)    +0.004 (scan hold)
global route overflow, no capacity   25                    1,261
global route overflow, on tracks     62                    86
setup WNS before repair (slow)       -2.697                -5.060
hold WNS before repair (slow)        -0.991                -2.630
==================================== ===================== =====================

Global placement first diverged with fences of 22.7 um (50% density)::

    [ERROR GPL-0307] RePlAce divergence detected: Current overflow is low and increasing relative to minimum,and the HPWL has significantly worsened.

and ran with fences of 30.2 to 34.0 um (35%). The SRAM antenna diodes then
stopped detailed placement (``DPL-0036``), since they stood in fences of which
they were not members; each diode now joins the fence of the registers beside
it.

The overflow without capacity lies in upright stripes over replay banks 2 and
3 (``doc/orizaba_congestion_fences.png``): nets between the upper replay
channel and cells above and below the pair now cross the two macros. The
fences hold the registers at the pins, but the logic on the far side of each
register is still placed by wirelength alone, and part of it lands beyond the
macros. The net most often named in those gcells is
``u_core.replay_data_out`` (60 entries, then single nets of 30 and fewer):
the fenced read registers now sit at the pins, and the long net moved to
their outputs. This arrangement is not taken further as it stands. A fence for that
logic, or a placement blockage over the rows behind the pair, is to be tried
at placement and global route before the next routed pass.
