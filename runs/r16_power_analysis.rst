r16: power of release 1.1 by unit and register group
=====================================================

Run r16 is a sign-off power run on release 1.1's layout, the same layout that the release runs r13 and r15 judged.
The layout was rebuilt from commit bf762b9 with that commit's make rules, and signoff 1.6d ran its power check alone
on it (``signoff run signoff/pdc_eco1.toml --only power``). The check simulates the workload on the routed netlist,
annotates every pin with its toggle rate and duty (100 % of 138,472 pins), and computes power with the extracted
parasitics at the typical corner (typ_1p20V_25C) over the window from 41,275 to 620,625 ns, with clk at 7.5 ns. It
reports 54.78 mW, the same as 1.1's release run.

The tables below come from ``scripts/power_groups.py``, which reads the run's instances.tsv, activity.tcl,
power.tcl and report.json together with the layout's netlist and DEF::

    python3 scripts/power_groups.py RUN_DIR LAYOUT_DIR --csv groups.csv > tables.rst

r16_groups.csv, written by the same script with --csv, holds every register group (483) and every combinational group (unit and what it feeds) for the plan.

How the figures were made
-------------------------

Every instance of final.v is classed by its Liberty cell. Registers are the scan flops (sg13g2_sdfrbpq_1 and _2),
and the clock tree is every buffer, inverter and sg13g2_slgcp_1 found by walking back from the register and macro
clock pins. Combinational cells are the rest with a logic function, and fill, decap and tie cells form their own
class. The sum over instances.tsv matches report.json's power_mw to the last digit.

A cell's unit is the first level of its name (``u_constrainer``, ``g_lane[3].u_spec_lane``). The router's buffers at
the top level take the unit of the cell that drives them, or of their loads where a port drives them. The clock
column of the unit table is not the name of the clock cell but the power of every clock buffer and gate split
evenly over the registers below it, so it shows what each unit's registers cost in clock tree.

Register groups start from the register names with the bit index and synthesis suffix removed. For each flop we
take the logic cone in front of D, up to twelve inputs, and look for the flop's own Q among them. Where Q comes
back, truth tables of the cone give the cases in which D equals Q whatever Q is (the flop holds), and we look for a
net in the cone that alone implies a hold. That net, traced back through buffers and inverters, is the load
condition, and its duty in activity.tcl is the fraction of cycles in which the flop loads. Bits of one register
vote, so that a data net which happens to cause a hold in one bit (an adder bit that adds zero) does not win over
the register's enable. Where no single net is enough, a pair of nets is taken as independent. Registers whose flops
share a load condition are joined into one group. Flops with no Q in the cone load in every cycle. The method used
for each flop is counted below, and r16_groups.csv gives it per group.

========================  =====
method                    flops
========================  =====
every cycle, no feedback  2746
select net                1770
Q toggles                 145
select net, rest data     138
two nets, rest data       101
two nets                  21
every cycle, no hold      19
========================  =====

Synthesis named 2143 flops as having an enable, and 15 of those showed no hold in their D cone. 0 flops lacked the activity of a clock, Q or select net. The clock pins of all flops draw 21.984 mW of the 29.915 mW of register power, by the fitted energies below.

================  ========================  ====================================
cell              fitted fJ per clock edge  Liberty fJ per cycle, mean of states
================  ========================  ====================================
sg13g2_sdfrbpq_1  21.03                     20.59
sg13g2_sdfrbpq_2  20.51                     20.65
================  ========================  ====================================

Synthesis marked 2,143 flops as having an enable, and the cone found a hold for all but 15 of them. For 145 flops
the hold needed more than two nets, so the Q toggle rate stands in for the load fraction (a lower bound for it).

The clock-pin internal power of a flop is not in instances.tsv, so it was fitted from the run itself: across every
sg13g2_sdfrbpq_1 the internal power was regressed on the clock, D and Q toggle rates, which gives 21.0 fJ per clock
edge (20.5 fJ for _2). A flop whose Q never moves draws 5.6 uW at 133 MHz, almost all of it this way, and the clock
pins add up to 22.0 mW of the 29.9 mW of register power.

The gating saving of a group assumes a new clock gate with its enable equal to the load condition. Per flop it is
the clock-pin power plus the flop's share of its leaf clock buffer, times one minus the load fraction, and one gate
(2.0 uW, the median sg13g2_slgcp_1 of the layout) is subtracted per group. This assumes that a flop with a still
clock and a still D draws only its leakage, that the leaf buffer's power falls with the pins it no longer drives,
and that no extra buffer is needed behind the gate. Where a group already sits behind a gate (the lanes), the new
gate is charged only for the cycles in which the old one runs. The figures are estimates and were not checked by
a new power run.

Totals
------

================  ======  ===========  ============  ==========  ========  =====
class             cells   internal mW  switching mW  leakage mW  total mW  %
================  ======  ===========  ============  ==========  ========  =====
registers         4940    27.680       2.231         0.003       29.915    54.6
combinational     32011   3.660        7.558         0.004       11.222    20.5
clock tree        1326    5.202        5.932         0.000       11.135    20.3
SRAM macros       14      2.447        0.001         0.002       2.450     4.5
fill, tie, decap  109129  0.000        0.000         0.060       0.060     0.1
sum               147420  38.989       15.721        0.070       54.781    100.0
================  ======  ===========  ============  ==========  ========  =====

The sum of instances.tsv is 54.781 mW, and report.json gives power_mw = 54.781 mW (macro_power_mw = 2.450).
Activity was counted from 41275 to 620625 ns, and clk ran at 133.33 MHz in it.
Clock cells with no register below them draw 0.000 mW, which is left unattributed.

Registers draw more than half of the power, and most of that is the clock pin of flops that hold. The clock tree
and the combinational logic take a fifth each, and the fourteen SRAM macros only 2.45 mW.

Units
-----

=====================  =========  ==========  =============  =====  ========  ========  ====
unit                   registers  clock tree  combinational  SRAM   fill/tie  total mW  %
=====================  =========  ==========  =============  =====  ========  ========  ====
u_constrainer          6.164      1.833       1.040          0.000  0.000     9.037     16.5
u_proj_store           3.867      2.010       0.659          1.805  0.000     8.341     15.2
u_pass_pipe            3.021      0.653       1.661          0.000  0.000     5.335     9.7
u_map_store            1.830      1.327       0.216          0.645  0.000     4.017     7.3
u_peak_pick            2.104      0.714       0.614          0.000  0.000     3.432     6.3
g_lane[0].u_spec_lane  1.182      0.322       1.116          0.000  0.000     2.621     4.8
g_lane[2].u_spec_lane  1.206      0.313       1.079          0.000  0.000     2.598     4.7
g_lane[5].u_spec_lane  1.188      0.311       1.036          0.000  0.000     2.535     4.6
g_lane[4].u_spec_lane  1.197      0.318       1.011          0.000  0.000     2.526     4.6
g_lane[1].u_spec_lane  1.166      0.322       0.957          0.000  0.000     2.445     4.5
u_ctrl_regs            1.586      0.701       0.030          0.000  0.000     2.317     4.2
g_lane[3].u_spec_lane  1.101      0.316       0.854          0.000  0.000     2.271     4.1
u_proj_acc             1.285      0.548       0.259          0.000  0.000     2.093     3.8
u_spec_fetch           1.082      0.442       0.503          0.000  0.000     2.027     3.7
u_luma_if              1.004      0.434       0.062          0.000  0.000     1.500     2.7
u_ahb_if               0.362      0.295       0.125          0.000  0.000     0.782     1.4
u_mbist                0.460      0.209       0.000          0.000  0.000     0.669     1.2
u_jtag_tap             0.096      0.055       0.000          0.000  0.000     0.151     0.3
(top)                  0.000      0.000       0.000          0.000  0.060     0.060     0.1
u_core_reset           0.012      0.005       0.000          0.000  0.000     0.017     0.0
u_tap_reset            0.002      0.006       0.000          0.000  0.000     0.007     0.0
(unattributed clock)   0.000      0.000       0.000          0.000  0.000     0.000     0.0
=====================  =========  ==========  =============  =====  ========  ========  ====

The constrainer and the projection store lead. The passing bus (u_pass_pipe) costs 5.3 mW, of which 1.66 mW are
the router's buffers on its 136 bits. The six lanes together draw 15.0 mW, and the lane clock gate is open in
99.99 % of the workload's cycles, so it saves almost nothing on this workload.

Register groups
---------------

The 25 groups with the largest gating saving:

=========================================================================  =====  =====  ==========  ==============  ======  =====  ========  =======  =========  =================================================================================================
group                                                                      flops  load   clock runs  Q new max/mean  reg mW  reg %  clock mW  clock %  saving mW  load fraction from
=========================================================================  =====  =====  ==========  ==============  ======  =====  ========  =======  =========  =================================================================================================
u_map_store/pair[1].u_collar/capture                                       64     0.000  1.000       0.000/0.000     0.367   1.2    0.246     2.2      0.486      select net (64)
u_map_store/pair[0].u_collar/capture                                       64     0.000  1.000       0.000/0.000     0.367   1.2    0.238     2.1      0.482      select net (64)
u_map_store/pair[2].u_collar/capture                                       64     0.000  1.000       0.000/0.000     0.367   1.2    0.204     1.8      0.464      select net (64)
u_proj_store/g_pair[3].u_collar/capture                                    48     0.000  1.000       0.000/0.000     0.275   0.9    0.143     1.3      0.357      select net (48)
u_proj_store/g_pair[0].u_collar/capture                                    48     0.000  1.000       0.000/0.000     0.276   0.9    0.130     1.2      0.351      select net (48)
u_proj_store/g_pair[2].u_collar/capture                                    48     0.000  1.000       0.000/0.000     0.275   0.9    0.139     1.2      0.350      select net (48)
u_proj_store/g_pair[1].u_collar/capture                                    48     0.000  1.000       0.000/0.000     0.275   0.9    0.136     1.2      0.346      select net (48)
u_proj_store/g_pair[0].spec_capture                                        48     0.053  1.000       0.000/0.000     0.278   0.9    0.132     1.2      0.331      select net (48)
u_proj_store/g_pair[3].spec_capture                                        48     0.053  1.000       0.000/0.000     0.278   0.9    0.130     1.2      0.330      select net (47), select net, rest data (1)
u_proj_store/g_pair[2].spec_capture                                        48     0.053  1.000       0.000/0.000     0.278   0.9    0.135     1.2      0.329      select net (48)
u_proj_store/g_pair[1].spec_capture                                        48     0.053  1.000       0.000/0.000     0.277   0.9    0.123     1.1      0.326      select net (48)
u_proj_store/g_pair[3].acc_capture                                         48     0.078  1.000       0.001/0.000     0.256   0.9    0.128     1.2      0.306      select net (48)
u_proj_store/g_pair[0].acc_capture                                         48     0.078  1.000       0.001/0.000     0.254   0.8    0.132     1.2      0.304      select net (48)
u_proj_store/g_pair[2].acc_capture                                         48     0.078  1.000       0.001/0.000     0.254   0.8    0.137     1.2      0.302      select net (48)
u_proj_store/g_pair[1].acc_capture                                         48     0.078  1.000       0.001/0.000     0.253   0.8    0.129     1.2      0.296      select net (48)
g_lane[*].u_spec_lane/acc_im, g_lane[*].u_spec_lane/acc_re (11 registers)  330    0.890  1.000       0.566/0.396     2.956   9.9    0.816     7.3      0.263      select net (172), Q toggles (56), select net, rest data (52), two nets, rest data (50)
u_luma_if: beat_count, beat_data, beat_index, beat_line and 1 more         48     0.328  1.000       0.328/0.124     0.325   1.1    0.152     1.4      0.228      select net (48)
u_ctrl_regs/replaced                                                       32     0.016  1.000       0.252/0.016     0.178   0.6    0.075     0.7      0.221      select net (31), select net, rest data (1)
u_ctrl_regs/regions                                                        32     0.000  1.000       0.004/0.000     0.172   0.6    0.077     0.7      0.221      select net (29), select net, rest data (3)
u_ctrl_regs/frames, u_map_store/map_cols, u_map_store/map_rows             29     0.000  1.000       0.000/0.000     0.161   0.5    0.068     0.6      0.203      select net (25), select net, rest data (4)
u_ctrl_regs/rdata                                                          32     0.086  1.000       0.004/0.000     0.172   0.6    0.084     0.8      0.203      select net (15), two nets, rest data (10), two nets (4), Q toggles (2), select net, rest data (1)
u_luma_if: frame_cols, frame_rows, last_beat, last_row                     28     0.000  1.000       0.000/0.000     0.163   0.5    0.067     0.6      0.201      select net (28)
u_spec_fetch: last_col, row_cols, row_count, row_index and 1 more          28     0.000  1.000       0.000/0.000     0.157   0.5    0.071     0.6      0.198      select net (28)
u_ctrl_regs: access_addr, access_wdata, access_write                       31     0.068  1.000       0.035/0.022     0.157   0.5    0.082     0.7      0.189      select net (16), select net, rest data (15)
u_ahb_if: req, req_addr, req_wdata, req_write                              32     0.091  0.749       0.068/0.023     0.127   0.4    0.111     1.0      0.169      select net (26), select net, rest data (6)
=========================================================================  =====  =====  ==========  ==============  ======  =====  ========  =======  =========  =================================================================================================

The top 25 groups would save 7.457 mW and all 483 groups 10.431 mW, against the 10.98 mW needed to reach 43.8 mW. One gate is priced at 2.00 uW, the median sg13g2_slgcp_1 of the layout.

(load: fraction of clk cycles in which the group loads; clock runs: fraction of cycles in which its clock pin
toggles; Q new: Q transitions per cycle, the largest and the mean bit, that is the fraction of cycles in which a bit
takes a new value; reg and clock: the group's power and its share of register and clock-tree power.)

Seven BIST collar capture registers (384 flops) never load in the workload and would save 2.84 mW. The eight
capture registers of the projection store (384 flops, acc_capture and spec_capture) load in 5 to 8 % of the cycles
and would save 2.52 mW. Of the 483 groups, 123 show a saving, and the 57 groups above 20 uW hold 9.97 mW of it.
The other 2,754 flops (17.1 mW of register power) load in every cycle: the passing bus, the lane products, the peak
picker's pipeline and the input ports.

Combinational groups
--------------------

=====================  =====  =====  ==========  =====  ============  ==============================================================================================================================================
group                  parts  mW     % of logic  used   isolation mW  feeds, for example
=====================  =====  =====  ==========  =====  ============  ==============================================================================================================================================
lane products          69     3.981  35.5        0.900  0.398         g_lane[*].u_spec_lane/product_im, g_lane[*].u_spec_lane/product_re
lane sums              12     1.655  14.7        0.903  0.160         g_lane[*].u_spec_lane/acc_im, g_lane[*].u_spec_lane/acc_re (11 registers), g_lane[*].u_spec_lane/acc_re
lane twiddles          18     0.402  3.6         0.964  0.015         g_lane[*].u_spec_lane/phase, u_spec_fetch/window_sample, u_spec_fetch/window_weight (8 registers), g_lane[*].u_spec_lane/twiddle_im and 1 more
projection bank muxes  30     0.107  1.0         0.113  0.095         u_proj_acc/column_write_data, u_proj_acc/stage1_index and 28 more
map read muxes         29     0.000  0.0         0.801  0.000         u_constrainer/access_valid, u_constrainer/address_map_valid and 27 more
passing bus            3      1.655  14.7        1.000  0.000         port pass_out, u_pass_pipe/stage_one and 1 more
=====================  =====  =====  ==========  =====  ============  ==============================================================================================================================================

"used" is the fraction of cycles in which the logic's result is taken. For a register group with an enable this is
its load fraction. For one that loads in every cycle (the lane products) it is the load fraction of the registers
it feeds (the lane sums). The isolation figure assumes that the logic's power would vanish in the other cycles if
its inputs were held still, and it leaves out the isolation cells. The lane multipliers are the largest block of
logic at 3.98 mW, but their result is used in 90 % of the cycles, which leaves about 0.4 mW. The projection bank
muxes and the map read muxes draw little because their captures rarely load. The passing bus has no valid and must
flow in every cycle, so none of its 1.66 mW of buffers can be isolated.

What the tables show
--------------------

Reaching 43.8 mW from 54.78 mW needs 10.98 mW. Gating the top 25 groups gives 7.46 mW, the top 50 give 9.78 mW and
every group with a saving 10.44 mW. Operand isolation of the lane products and sums adds about 0.56 mW, which brings
the total to about 11.0 mW, just at the target and without margin. The cheap part is the collars and captures
(fifteen groups, 5.36 mW), which idle in the workload and need no change to the datapath. Beyond that the saving is
spread thinly over many small register groups of the control units (ctrl_regs, luma_if, spec_fetch, ahb_if) at
0.1 to 0.2 mW each.

The largest consumers cannot be gated on this workload. The lanes load in 89 % of the cycles with their clock gate
open almost always, and the passing bus (5.3 mW with its clock and buffers) must move every cycle. If 1.2 has to go
further, the lanes' duty and the passing bus's buffering are where the remaining power is.

Not checked
-----------

No power run was made with any of these gates. The savings follow the model above and carry its assumptions, in
particular the fitted clock-pin energy and the even split of clock buffer power. Glitch power is not in the run
(its activity comes from a simulation without cell delays). The pair and toggle fallbacks treat their nets as
independent. The hclk and tck registers are counted per clk cycle. Only the typical corner and this one workload
were read.
