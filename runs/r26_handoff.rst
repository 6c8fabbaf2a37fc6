=====================================================
r26 hand-off: timing models against the routed block
=====================================================

Written by ``make handoff`` (``flow/handoff_record.tcl``, ``scripts/handoff_record.py``) from the layout of commit acf15ca.

Each timing model is compared with the routed block that it stands for, at its own corner.
Both sides are timed alike. Every clocked port has zero delay against its clock at the clock
port, the outputs carry the load of the constraints, both sides take the derates of the
constraints, and there is no clock uncertainty, which the chip adds. The block is timed with
its extracted parasitics, and the model as one cell. The model's setup and hold times already
hold the block's derates, which do not act on them again, while its clock-to-output arcs are
nominal and take the chip's derates as any cell does.

Setup and hold times and clock to output count from the clock edge at the clock pin. Each row
gives the worst port of its group on each side, and the largest difference of any one port,
model minus block.

Slow (1.08 V, 125 C)
--------------------

=======================  =====  ======================  ==========  ==========  ===============  =============
Ports                    Clock  Check                   Block (ns)  Model (ns)  Difference (ps)  At port
=======================  =====  ======================  ==========  ==========  ===============  =============
luma_*                   clk    setup time              1.372       1.372       0.0              luma_data[27]
luma_*                   clk    hold time               1.050       1.050       0.0              luma_data[4]
luma_*                   clk    clock to output, late   2.989       2.991       +2.2             luma_ready
luma_*                   clk    clock to output, early  2.617       2.617       0.0              luma_ready
cand_*, vec_*            clk    setup time              0.554       0.554       0.0              cand_pred[10]
cand_*, vec_*            clk    hold time               1.247       1.247       0.0              cand_pred[15]
cand_*, vec_*            clk    clock to output, late   2.990       2.992       +3.4             vec_vector[0]
cand_*, vec_*            clk    clock to output, early  2.354       2.354       -2.0             vec_block[4]
pass_*                   clk    setup time              -0.579      -0.579      0.0              pass_in[56]
pass_*                   clk    hold time               1.258       1.258       0.0              pass_in[5]
pass_*                   clk    clock to output, late   2.968       2.971       +4.2             pass_out[98]
pass_*                   clk    clock to output, early  2.440       2.440       -2.4             pass_out[114]
hsel, haddr* and 8 more  hclk   setup time              0.763       0.766       +3.4             hready
hsel, haddr* and 8 more  hclk   hold time               0.156       0.156       0.0              hwdata[3]
hsel, haddr* and 8 more  hclk   clock to output, late   1.781       1.781       +0.7             hrdata[26]
hsel, haddr* and 8 more  hclk   clock to output, early  1.235       1.235       -0.2             hresp
every other port         clk    setup time              -0.054      -0.054      0.0              scan_in[4]
every other port         clk    hold time               1.192       1.192       0.0              scan_in[2]
every other port         clk    clock to output, late   4.299       4.302       +2.4             scan_out[3]
every other port         clk    clock to output, early  2.407       2.406       -1.4             scan_out[3]
every other port         hclk   setup time              0.234       0.234       0.0              scan_in[6]
every other port         hclk   hold time               0.182       0.182       0.0              hresetn
every other port         hclk   clock to output, late   1.392       1.393       +0.6             scan_out[6]
every other port         hclk   clock to output, early  1.234       1.234       0.0              scan_out[6]
every other port         tck    setup time              24.855      24.855      0.0              scan_in[7]
every other port         tck    hold time               -0.519      -0.519      0.0              tdi
every other port         tck    clock to output, late   26.866      26.866      +0.6             tdo
every other port         tck    clock to output, early  1.939       1.939       -0.5             tdo
=======================  =====  ======================  ==========  ==========  ===============  =============

Typical (1.20 V, 25 C)
----------------------

=======================  =====  ======================  ==========  ==========  ===============  ==============
Ports                    Clock  Check                   Block (ns)  Model (ns)  Difference (ps)  At port
=======================  =====  ======================  ==========  ==========  ===============  ==============
luma_*                   clk    setup time              0.762       0.762       0.0              luma_data[16]
luma_*                   clk    hold time               0.667       0.667       0.0              luma_data[20]
luma_*                   clk    clock to output, late   1.816       1.816       +0.1             luma_ready
luma_*                   clk    clock to output, early  1.582       1.582       -0.1             luma_ready
cand_*, vec_*            clk    setup time              0.323       0.323       0.0              cand_block[9]
cand_*, vec_*            clk    hold time               0.760       0.760       0.0              cand_block[0]
cand_*, vec_*            clk    clock to output, late   1.823       1.823       +1.0             vec_vector[18]
cand_*, vec_*            clk    clock to output, early  1.450       1.450       -1.3             vec_block[1]
pass_*                   clk    setup time              -0.359      -0.359      0.0              pass_in[39]
pass_*                   clk    hold time               0.771       0.771       0.0              pass_in[18]
pass_*                   clk    clock to output, late   1.805       1.806       +1.5             pass_out[98]
pass_*                   clk    clock to output, early  1.499       1.499       -1.4             pass_out[109]
hsel, haddr* and 8 more  hclk   setup time              0.460       0.463       +3.4             hready
hsel, haddr* and 8 more  hclk   hold time               0.116       0.116       0.0              hwdata[12]
hsel, haddr* and 8 more  hclk   clock to output, late   1.087       1.087       +0.4             hreadyout
hsel, haddr* and 8 more  hclk   clock to output, early  0.766       0.766       -0.1             hresp
every other port         clk    setup time              -0.081      -0.081      0.0              scan_in[5]
every other port         clk    hold time               0.742       0.742       0.0              scan_in[5]
every other port         clk    clock to output, late   2.629       2.629       +0.4             scan_out[3]
every other port         clk    clock to output, early  1.474       1.473       -0.4             scan_out[4]
every other port         hclk   setup time              0.114       0.114       0.0              scan_in[6]
every other port         hclk   hold time               0.129       0.129       0.0              hresetn
every other port         hclk   clock to output, late   0.863       0.863       +0.4             scan_out[6]
every other port         hclk   clock to output, early  0.763       0.763       -0.3             scan_out[6]
every other port         tck    setup time              24.881      24.881      0.0              tms
every other port         tck    hold time               -0.246      -0.246      0.0              scan_in[7]
every other port         tck    clock to output, late   26.171      26.172      +1.1             tdo
every other port         tck    clock to output, early  1.175       1.175       0.0              tdo
=======================  =====  ======================  ==========  ==========  ===============  ==============

Fast (1.32 V, -40 C)
--------------------

=======================  =====  ======================  ==========  ==========  ===============  ==============
Ports                    Clock  Check                   Block (ns)  Model (ns)  Difference (ps)  At port
=======================  =====  ======================  ==========  ==========  ===============  ==============
luma_*                   clk    setup time              0.443       0.443       0.0              luma_data[6]
luma_*                   clk    hold time               0.456       0.456       0.0              luma_data[2]
luma_*                   clk    clock to output, late   1.167       1.167       0.0              luma_ready
luma_*                   clk    clock to output, early  1.026       1.026       -0.1             luma_ready
cand_*, vec_*            clk    setup time              0.176       0.176       0.0              cand_block[5]
cand_*, vec_*            clk    hold time               0.489       0.489       0.0              cand_block[7]
cand_*, vec_*            clk    clock to output, late   1.176       1.176       +0.8             vec_vector[12]
cand_*, vec_*            clk    clock to output, early  0.947       0.947       -0.3             vec_block[4]
pass_*                   clk    setup time              -0.247      -0.247      0.0              pass_in[117]
pass_*                   clk    hold time               0.504       0.504       0.0              pass_in[3]
pass_*                   clk    clock to output, late   1.176       1.177       +0.6             pass_out[98]
pass_*                   clk    clock to output, early  0.981       0.981       -1.0             pass_out[133]
hsel, haddr* and 8 more  hclk   setup time              0.285       0.288       +2.7             htrans[1]
hsel, haddr* and 8 more  hclk   hold time               0.087       0.087       0.0              haddr[4]
hsel, haddr* and 8 more  hclk   clock to output, late   0.699       0.700       +0.5             hrdata[31]
hsel, haddr* and 8 more  hclk   clock to output, early  0.507       0.507       -0.1             hresp
every other port         clk    setup time              -0.079      -0.079      0.0              scan_in[5]
every other port         clk    hold time               0.491       0.491       0.0              scan_in[2]
every other port         clk    clock to output, late   1.678       1.678       +0.2             scan_out[3]
every other port         clk    clock to output, early  0.956       0.956       -0.2             scan_out[3]
every other port         hclk   setup time              0.057       0.057       0.0              scan_in[6]
every other port         hclk   hold time               0.097       0.097       0.0              hresetn
every other port         hclk   clock to output, late   0.567       0.568       +0.4             scan_out[6]
every other port         hclk   clock to output, early  0.503       0.503       0.0              scan_out[6]
every other port         tck    setup time              24.913      24.913      0.0              tms
every other port         tck    hold time               -0.113      -0.113      0.0              scan_in[7]
every other port         tck    clock to output, late   25.772      25.772      +0.3             tdo
every other port         tck    clock to output, early  0.767       0.767       -0.3             scan_out[7]
=======================  =====  ======================  ==========  ==========  ===============  ==============

497 ports were compared. The clocks and the asynchronous resets have no port delay,
and 17 more have no timed path in the functional mode:
haddr[0], haddr[1], htrans[0], hwdata[20], hwdata[21], hwdata[22], hwdata[23], hwdata[24], hwdata[25], hwdata[26], hwdata[27], hwdata[28], hwdata[29], hwdata[30], hwdata[31], scan_en, test_mode.

Largest difference: 4.2 ps, against a bound of 10.0 ps.
