=====================================================
r08 hand-off: timing models against the routed block
=====================================================

``make handoff`` of the clean run r08 (commit 782cf0d) wrote the views and this comparison.
Everything after this paragraph is the record that ``scripts/handoff_record.py`` writes into
``build/handoff/record.rst``, copied as it came. The largest difference between a model and the
block, at any port and corner, is 3.2 ps against the make's bound of 10 ps, so the models stand
for the block within the rounding of the timer.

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
luma_*                   clk    setup time              0.665       0.665       +0.2             luma_sof
luma_*                   clk    hold time               1.230       1.230       0.0              luma_data[0]
luma_*                   clk    clock to output, late   4.621       4.621       +0.5             luma_ready
luma_*                   clk    clock to output, early  4.051       4.048       -3.2             luma_ready
cand_*, vec_*            clk    setup time              0.688       0.688       0.0              cand_block[7]
cand_*, vec_*            clk    hold time               1.153       1.153       0.0              cand_pred[20]
cand_*, vec_*            clk    clock to output, late   2.753       2.753       +0.7             vec_replaced
cand_*, vec_*            clk    clock to output, early  2.169       2.169       -1.0             vec_block[8]
pass_*                   clk    setup time              -0.663      -0.663      0.0              pass_in[119]
pass_*                   clk    hold time               1.119       1.119       0.0              pass_in[6]
pass_*                   clk    clock to output, late   2.901       2.901       +1.4             pass_out[6]
pass_*                   clk    clock to output, early  2.402       2.402       -2.0             pass_out[101]
hsel, haddr* and 8 more  hclk   setup time              1.002       1.002       +1.9             hsize[0]
hsel, haddr* and 8 more  hclk   hold time               -0.268      -0.268      0.0              hsize[0]
hsel, haddr* and 8 more  hclk   clock to output, late   1.743       1.744       +1.5             hreadyout
hsel, haddr* and 8 more  hclk   clock to output, early  1.119       1.119       0.0              hrdata[19]
every other port         clk    setup time              0.356       0.356       0.0              scan_in[0]
every other port         clk    hold time               1.072       1.072       0.0              scan_in[1]
every other port         clk    clock to output, late   4.348       4.348       +0.7             scan_out[3]
every other port         clk    clock to output, early  2.426       2.426       -3.2             scan_out[4]
every other port         hclk   setup time              0.732       0.732       0.0              scan_in[6]
every other port         hclk   hold time               -0.083      -0.083      0.0              hresetn
every other port         hclk   clock to output, late   1.545       1.546       +0.9             scan_out[6]
every other port         hclk   clock to output, early  1.315       1.315       0.0              scan_out[6]
every other port         tck    setup time              25.326      25.326      0.0              scan_in[7]
every other port         tck    hold time               -0.885      -0.885      0.0              tms
every other port         tck    clock to output, late   26.678      26.679      +1.3             scan_out[7]
every other port         tck    clock to output, early  1.527       1.527       0.0              scan_out[7]
=======================  =====  ======================  ==========  ==========  ===============  =============

Typical (1.20 V, 25 C)
----------------------

=======================  =====  ======================  ==========  ==========  ===============  =============
Ports                    Clock  Check                   Block (ns)  Model (ns)  Difference (ps)  At port
=======================  =====  ======================  ==========  ==========  ===============  =============
luma_*                   clk    setup time              0.358       0.359       +0.3             luma_sof
luma_*                   clk    hold time               0.761       0.761       0.0              luma_data[9]
luma_*                   clk    clock to output, late   2.842       2.842       +0.4             luma_ready
luma_*                   clk    clock to output, early  2.468       2.468       -0.4             luma_ready
cand_*, vec_*            clk    setup time              0.346       0.346       0.0              cand_block[3]
cand_*, vec_*            clk    hold time               0.743       0.743       0.0              cand_pred[0]
cand_*, vec_*            clk    clock to output, late   1.698       1.698       +0.7             vec_block[8]
cand_*, vec_*            clk    clock to output, early  1.358       1.358       -0.3             vec_block[14]
pass_*                   clk    setup time              -0.422      -0.422      0.0              pass_in[77]
pass_*                   clk    hold time               0.701       0.701       0.0              pass_in[7]
pass_*                   clk    clock to output, late   1.771       1.772       +1.2             pass_out[6]
pass_*                   clk    clock to output, early  1.477       1.477       -0.1             pass_out[114]
hsel, haddr* and 8 more  hclk   setup time              0.593       0.593       +2.1             hsize[0]
hsel, haddr* and 8 more  hclk   hold time               -0.149      -0.149      0.0              haddr[6]
hsel, haddr* and 8 more  hclk   clock to output, late   1.048       1.048       +0.2             hreadyout
hsel, haddr* and 8 more  hclk   clock to output, early  0.682       0.682       0.0              hrdata[4]
every other port         clk    setup time              0.147       0.147       0.0              scan_in[5]
every other port         clk    hold time               0.712       0.712       0.0              scan_in[5]
every other port         clk    clock to output, late   2.638       2.638       +0.4             scan_out[3]
every other port         clk    clock to output, early  1.493       1.493       -0.4             scan_out[4]
every other port         hclk   setup time              0.433       0.433       0.0              hresetn
every other port         hclk   hold time               -0.036      -0.036      0.0              scan_in[6]
every other port         hclk   clock to output, late   0.933       0.933       +0.1             scan_out[6]
every other port         hclk   clock to output, early  0.787       0.787       0.0              scan_out[6]
every other port         tck    setup time              25.163      25.163      0.0              tdi
every other port         tck    hold time               -0.475      -0.475      0.0              tms
every other port         tck    clock to output, late   26.027      26.027      +0.1             tdo
every other port         tck    clock to output, early  0.924       0.924       0.0              tdo
=======================  =====  ======================  ==========  ==========  ===============  =============

Fast (1.32 V, -40 C)
--------------------

=======================  =====  ======================  ==========  ==========  ===============  ==============
Ports                    Clock  Check                   Block (ns)  Model (ns)  Difference (ps)  At port
=======================  =====  ======================  ==========  ==========  ===============  ==============
luma_*                   clk    setup time              0.211       0.211       +0.5             luma_valid
luma_*                   clk    hold time               0.478       0.478       0.0              luma_data[8]
luma_*                   clk    clock to output, late   1.815       1.816       +0.3             luma_ready
luma_*                   clk    clock to output, early  1.571       1.571       0.0              luma_ready
cand_*, vec_*            clk    setup time              0.164       0.164       0.0              cand_pred[0]
cand_*, vec_*            clk    hold time               0.501       0.501       0.0              cand_vector[0]
cand_*, vec_*            clk    clock to output, late   1.104       1.105       +0.5             vec_block[12]
cand_*, vec_*            clk    clock to output, early  0.898       0.898       -0.1             vec_block[8]
pass_*                   clk    setup time              -0.275      -0.275      0.0              pass_in[2]
pass_*                   clk    hold time               0.443       0.443       0.0              pass_in[80]
pass_*                   clk    clock to output, late   1.123       1.123       +1.0             pass_out[6]
pass_*                   clk    clock to output, early  0.947       0.947       -0.1             pass_out[68]
hsel, haddr* and 8 more  hclk   setup time              0.381       0.381       +2.0             hsize[0]
hsel, haddr* and 8 more  hclk   hold time               -0.078      -0.078      0.0              htrans[1]
hsel, haddr* and 8 more  hclk   clock to output, late   0.658       0.658       +0.3             hrdata[26]
hsel, haddr* and 8 more  hclk   clock to output, early  0.447       0.447       0.0              hrdata[17]
every other port         clk    setup time              0.036       0.036       0.0              scan_in[4]
every other port         clk    hold time               0.479       0.479       0.0              scan_in[3]
every other port         clk    clock to output, late   1.653       1.654       +0.5             scan_out[3]
every other port         clk    clock to output, early  0.960       0.960       0.0              scan_out[2]
every other port         hclk   setup time              0.271       0.271       0.0              scan_in[6]
every other port         hclk   hold time               -0.017      -0.017      0.0              hresetn
every other port         hclk   clock to output, late   0.592       0.592       0.0              scan_out[6]
every other port         hclk   clock to output, early  0.509       0.509       0.0              scan_out[6]
every other port         tck    setup time              25.090      25.090      0.0              tms
every other port         tck    hold time               -0.271      -0.271      0.0              tms
every other port         tck    clock to output, late   25.659      25.659      +0.2             tdo
every other port         tck    clock to output, early  0.595       0.595       0.0              scan_out[7]
=======================  =====  ======================  ==========  ==========  ===============  ==============

497 ports were compared. The clocks and the asynchronous resets have no port delay,
and 17 more have no timed path in the functional mode:
haddr[0], haddr[1], htrans[0], hwdata[20], hwdata[21], hwdata[22], hwdata[23], hwdata[24], hwdata[25], hwdata[26], hwdata[27], hwdata[28], hwdata[29], hwdata[30], hwdata[31], scan_en, test_mode.

Largest difference: 3.2 ps, against a bound of 10.0 ps.
