========================================
r02: congestion in the macro channels
========================================

The first floorplan (four lanes, the flow of commit 83766b5 as it was being written) reached
global route with 15,858 overflowing tracks and a placed WNS of -2.05 ns. The congestion sat in
the channels between the macros of each pair and at their open ends.

The cause was the placer. It takes a wire across a macro as short, although nothing below
Metal5 crosses one, so it pulled each pair's logic into the neighbouring channel and let other
logic fill the channels. The middle channels had 350 to 960 nets crossing their open ends,
against the plan's estimate of about 180.

Four changes followed, judged at global route each time.

==============================================================  ========  ==========
Step                                                            Overflow  Placed WNS
==============================================================  ========  ==========
First floorplan, router adjustments 0.65/0.5/0.15/0.15           15,858    -2.05 ns
Read-data nets kept out of repair, capture registers placed      7,112     -0.28 ns
first next to their pins, density 0.75
Each pair's own logic fenced into its channel during global      1,527     +0.17 ns
placement
Halos of 10 um, passing-bus registers placed first, final grid   1,315     -1.45 ns
==============================================================  ========  ==========

With the fences, about 190 nets cross each channel mouth, which matches the plan. The fences
end after global placement, so that repair and hold buffers can still join the channels. A
flat router adjustment of 0.15 on every layer routed better here than the larger Metal2 and
Metal3 values, which overflowed every channel end.

The worst path of the last step ran from the accumulator's ``pending_pair`` register through
the arbitration into ``A_MEN`` of P1/P5, with small gates driving long wires (slews up to
1.8 ns). Placement does no timing repair, so this was left to the clock-tree stage.

The macros' Liberty gives ``A_DOUT`` a capacitance limit of 6.4e-14 pF, which no load can
meet. Repair buffered every read-data net in vain until those nets were kept out of it. The
electrical check of sign-off will still report them, and the pins are to be listed as macro
pins with a limit that no cell meets.
