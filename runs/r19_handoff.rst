=====================================================
r19 hand-off: timing models against the routed block
=====================================================

Written by ``make handoff`` (``flow/handoff_record.tcl``) from the layout of commit c7f7123.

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

=======================  =====  ======================  ==========  ==========  ===============  ==============
Ports                    Clock  Check                   Block (ns)  Model (ns)  Difference (ps)  At port
=======================  =====  ======================  ==========  ==========  ===============  ==============
luma_*                   clk    setup time              1.040       1.040       0.0              luma_data[19]
luma_*                   clk    hold time               1.365       1.365       0.0              luma_data[11]
luma_*                   clk    clock to output, late   3.166       3.166       0.0              luma_ready
luma_*                   clk    clock to output, early  2.782       2.782       0.0              luma_ready
cand_*, vec_*            clk    setup time              0.460       0.460       0.0              cand_vector[8]
cand_*, vec_*            clk    hold time               1.204       1.204       0.0              cand_pred[17]
cand_*, vec_*            clk    clock to output, late   2.980       2.980       +1.3             vec_block[9]
cand_*, vec_*            clk    clock to output, early  2.335       2.335       -1.9             vec_block[4]
pass_*                   clk    setup time              -0.727      -0.727      0.0              pass_in[47]
pass_*                   clk    hold time               1.209       1.209       0.0              pass_in[6]
pass_*                   clk    clock to output, late   2.904       2.904       +0.3             pass_out[61]
pass_*                   clk    clock to output, early  2.468       2.468       -2.2             pass_out[110]
hsel, haddr* and 8 more  hclk   setup time              1.128       1.128       0.0              haddr[8]
hsel, haddr* and 8 more  hclk   hold time               -0.004      -0.004      0.0              hwdata[13]
hsel, haddr* and 8 more  hclk   clock to output, late   2.263       2.265       +1.5             hreadyout
hsel, haddr* and 8 more  hclk   clock to output, early  1.096       1.096       -0.4             hrdata[5]
every other port         clk    setup time              -0.086      -0.086      0.0              scan_in[3]
every other port         clk    hold time               1.308       1.308       0.0              scan_in[4]
every other port         clk    clock to output, late   4.426       4.426       +0.5             scan_out[3]
every other port         clk    clock to output, early  2.585       2.585       -0.2             scan_out[1]
every other port         hclk   setup time              1.210       1.210       0.0              hresetn
every other port         hclk   hold time               0.005       0.005       0.0              scan_in[6]
every other port         hclk   clock to output, late   1.212       1.214       +1.3             scan_out[6]
every other port         hclk   clock to output, early  1.078       1.078       0.0              scan_out[6]
every other port         tck    setup time              24.888      24.888      0.0              scan_in[7]
every other port         tck    hold time               -0.557      -0.557      0.0              tdi
every other port         tck    clock to output, late   26.875      26.875      +0.2             tdo
every other port         tck    clock to output, early  1.739       1.739       0.0              scan_out[7]
=======================  =====  ======================  ==========  ==========  ===============  ==============

Typical (1.20 V, 25 C)
----------------------

=======================  =====  ======================  ==========  ==========  ===============  ==============
Ports                    Clock  Check                   Block (ns)  Model (ns)  Difference (ps)  At port
=======================  =====  ======================  ==========  ==========  ===============  ==============
luma_*                   clk    setup time              0.563       0.563       0.0              luma_data[6]
luma_*                   clk    hold time               0.834       0.834       0.0              luma_data[19]
luma_*                   clk    clock to output, late   1.922       1.923       +0.1             luma_ready
luma_*                   clk    clock to output, early  1.682       1.682       0.0              luma_ready
cand_*, vec_*            clk    setup time              0.255       0.255       0.0              cand_vector[4]
cand_*, vec_*            clk    hold time               0.748       0.748       0.0              cand_block[6]
cand_*, vec_*            clk    clock to output, late   1.828       1.828       +1.0             vec_vector[19]
cand_*, vec_*            clk    clock to output, early  1.445       1.444       -0.6             vec_vector[16]
pass_*                   clk    setup time              -0.454      -0.454      0.0              pass_in[42]
pass_*                   clk    hold time               0.747       0.747       0.0              pass_in[9]
pass_*                   clk    clock to output, late   1.774       1.774       +0.3             pass_out[115]
pass_*                   clk    clock to output, early  1.518       1.518       -0.1             pass_out[46]
hsel, haddr* and 8 more  hclk   setup time              0.682       0.682       +0.2             hsize[0]
hsel, haddr* and 8 more  hclk   hold time               0.006       0.006       0.0              haddr[6]
hsel, haddr* and 8 more  hclk   clock to output, late   1.354       1.355       +1.0             hrdata[0]
hsel, haddr* and 8 more  hclk   clock to output, early  0.676       0.675       -0.3             hresp
every other port         clk    setup time              -0.107      -0.107      0.0              scan_in[2]
every other port         clk    hold time               0.804       0.804       0.0              scan_in[5]
every other port         clk    clock to output, late   2.644       2.644       +0.2             scan_out[3]
every other port         clk    clock to output, early  1.579       1.579       0.0              scan_out[2]
every other port         hclk   setup time              0.728       0.728       0.0              hresetn
every other port         hclk   hold time               0.014       0.014       0.0              scan_in[6]
every other port         hclk   clock to output, late   0.753       0.754       +0.9             scan_out[6]
every other port         hclk   clock to output, early  0.668       0.668       -0.3             scan_out[6]
every other port         tck    setup time              24.913      24.913      0.0              scan_in[7]
every other port         tck    hold time               -0.272      -0.272      0.0              scan_in[7]
every other port         tck    clock to output, late   26.160      26.160      +0.2             tdo
every other port         tck    clock to output, early  1.058       1.058       0.0              tdo
=======================  =====  ======================  ==========  ==========  ===============  ==============

Fast (1.32 V, -40 C)
--------------------

=======================  =====  ======================  ==========  ==========  ===============  ==============
Ports                    Clock  Check                   Block (ns)  Model (ns)  Difference (ps)  At port
=======================  =====  ======================  ==========  ==========  ===============  ==============
luma_*                   clk    setup time              0.331       0.331       0.0              luma_data[5]
luma_*                   clk    hold time               0.522       0.522       0.0              luma_data[7]
luma_*                   clk    clock to output, late   1.212       1.212       +0.1             luma_ready
luma_*                   clk    clock to output, early  1.069       1.069       0.0              luma_ready
cand_*, vec_*            clk    setup time              0.145       0.145       0.0              cand_block[1]
cand_*, vec_*            clk    hold time               0.491       0.491       0.0              cand_vector[4]
cand_*, vec_*            clk    clock to output, late   1.180       1.180       +0.8             vec_vector[19]
cand_*, vec_*            clk    clock to output, early  0.937       0.937       -0.2             vec_vector[16]
pass_*                   clk    setup time              -0.296      -0.296      0.0              pass_in[11]
pass_*                   clk    hold time               0.472       0.472       0.0              pass_in[7]
pass_*                   clk    clock to output, late   1.143       1.143       +0.3             pass_out[46]
pass_*                   clk    clock to output, early  0.984       0.984       -0.1             pass_out[48]
hsel, haddr* and 8 more  hclk   setup time              0.444       0.445       +0.3             hsize[1]
hsel, haddr* and 8 more  hclk   hold time               0.011       0.011       0.0              haddr[7]
hsel, haddr* and 8 more  hclk   clock to output, late   0.836       0.836       +0.6             hrdata[1]
hsel, haddr* and 8 more  hclk   clock to output, early  0.437       0.437       0.0              hrdata[11]
every other port         clk    setup time              -0.096      -0.096      0.0              scan_in[0]
every other port         clk    hold time               0.508       0.508       0.0              scan_in[2]
every other port         clk    clock to output, late   1.632       1.632       +0.4             scan_out[3]
every other port         clk    clock to output, early  1.012       1.012       0.0              scan_out[2]
every other port         hclk   setup time              0.454       0.454       0.0              hresetn
every other port         hclk   hold time               0.009       0.009       0.0              scan_in[6]
every other port         hclk   clock to output, late   0.489       0.490       +0.5             scan_out[6]
every other port         hclk   clock to output, early  0.436       0.436       0.0              scan_out[6]
every other port         tck    setup time              24.924      24.924      0.0              scan_in[7]
every other port         tck    hold time               -0.137      -0.137      0.0              tms
every other port         tck    clock to output, late   25.756      25.757      +0.4             tdo
every other port         tck    clock to output, early  0.691       0.691       0.0              tdo
=======================  =====  ======================  ==========  ==========  ===============  ==============

497 ports were compared. The clocks and the asynchronous resets have no port delay,
and 17 more have no timed path in the functional mode:
haddr[0], haddr[1], htrans[0], hwdata[20], hwdata[21], hwdata[22], hwdata[23], hwdata[24], hwdata[25], hwdata[26], hwdata[27], hwdata[28], hwdata[29], hwdata[30], hwdata[31], scan_en, test_mode.

Largest difference: 2.2 ps, against a bound of 10.0 ps.
