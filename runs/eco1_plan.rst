=========================
ECO plan of revision 2
=========================

Revision 2 changes two things that software sees: CTRL.CONSTRAIN_EN resets to 0, and ID reads
0x50444302. In the RTL these are two constants of ``ctrl_regs`` (``eco/rev2_rtl.patch``). The
change reaches release 1.0 (layout of commit 782cf0d) as a metal-only ECO: the spare gates that
the floorplan put into every 200 um square take the new logic, and no other cell is added,
moved, removed or resized. This page is the plan. The tables were written by ``make eco-plan``
(``scripts/eco_plan.py``) from 1.0's final netlist and DEF and the edit list of
``flow/eco_rev2.tcl``.


What synthesis makes of the change
==================================

We synthesized the patched RTL with the released script and constraints (``make eco-synth``).
Synthesis is global, so the new netlist differs from 1.0's in cell and net names all over the
design, and it can't be copied into the layout. It shows what has to change, though:

* CONSTRAIN_EN. The kit's flip-flops reset only to 0, so 1.0's netlist holds the inverse of the
  bit in ``cfg_constrain_en$_DFFE_PP1P_`` (reset to 0, so the bit reads 1) and an inverter
  (``_2689_``) gives the bit to the constrainer, the read mux and the flop's own hold term. The
  patched synthesis holds the bit itself in ``cfg_constrain_en$_DFFE_PP0P_``, with no inverter.
  A metal-only ECO can't change what a flop resets to, but it can change what the flop holds:
  it inverts the next value into D and inverts Q once more in front of ``_2689_``, so the flop
  now holds the bit, resets it to 0, and everything behind ``_2689_`` sees the same polarity as
  before.
* ID. The register value is folded into the read mux. In 1.0's netlist bit 0 of the read word
  takes the ID decode ``net4771`` (high when ``access_addr`` is 0, a buffer of the address
  decoder's ``_0088_``) on pin B1 of ``u_ctrl_regs/_1232_``, an AND-OR-invert at the bottom of
  the bit's OR tree. Bit 1 has no ID term. Revision 2 ties that pin low and ORs the decode into
  bit 1 ahead of its load gate ``u_ctrl_regs/_1348_``, on the net ``u_ctrl_regs/_0200_``, which
  holds the read word's bit 1 for an access and the window data's bit 1 for a MAP_CODE read.
  The decode is gated by ``u_ctrl_regs/_0045_`` (an access that loads the read word), as every
  other term of the read word is. Without that gate the decode would also reach the window data's
  load in a state that the design never enters (see the amendment below).

.. begin table eco-decode

============  ================
Net           High when
============  ================
net4771       access_addr == 0
spare_35_low  never (tied low)
spare_36_low  never (tied low)
============  ================

.. end table eco-decode


Spare groups
============

Each group holds a tie-low cell, a NAND2, a NOR2, an inverter, a buffer, an AND-OR-invert and a
2:1 mux. The ``ctrl_regs`` cells that change lie between x = 680 and 850 um and y = 950 and
1030 um. The two nearest groups serve:

* ``spare_36`` (centre 901.2, 905.9 um) for CONSTRAIN_EN: its inverter on Q and its NOR2, both
  inputs joined, as the inverter on D.
* ``spare_35`` (centre 705.3, 896.5 um) for ID: its AND-OR-invert and inverter as the gated OR
  of bit 1 (``_0200_ | (decode & _0045_)``), and its tie cell for the pin of bit 0.

Each group keeps its other four gates for a later fix.
A spare group holds no flip-flop, so a metal-only ECO can never add a register. Revision 2 needs
none.


Edits
=====

The distance is from the edited cell to the farthest other pin of the net that it joins, along x
and y. It is an estimate of the new wire, which the router makes a little longer.

.. begin table eco-edits

========================================  ================  ===  ==================  ========================  =================
Instance                                  Cell              Pin  Net in 1.0          Net after the ECO         Farthest pin (um)
========================================  ================  ===  ==================  ========================  =================
spare_36_inv_2                            sg13g2_inv_2      A    spare_36_low        _1599_                    100
spare_36_inv_2                            sg13g2_inv_2      Y    (open)              eco_constrain_en_inverse  102
_2689_                                    sg13g2_inv_1      A    _1599_              eco_constrain_en_inverse  102
spare_36_nor2_2                           sg13g2_nor2_2     A    spare_36_low        u_ctrl_regs/_1138_        151
spare_36_nor2_2                           sg13g2_nor2_2     B    spare_36_low        u_ctrl_regs/_1138_        151
spare_36_nor2_2                           sg13g2_nor2_2     Y    (open)              eco_constrain_en_next     109
u_ctrl_regs/cfg_constrain_en$_DFFE_PP1P_  sg13g2_sdfrbpq_1  D    u_ctrl_regs/_1138_  eco_constrain_en_next     109
spare_35_a21oi_2                          sg13g2_a21oi_2    A1   spare_35_low        net4771                   147
spare_35_a21oi_2                          sg13g2_a21oi_2    A2   spare_35_low        u_ctrl_regs/_0045_        173
spare_35_a21oi_2                          sg13g2_a21oi_2    B1   spare_35_low        u_ctrl_regs/_0200_        224
spare_35_a21oi_2                          sg13g2_a21oi_2    Y    (open)              eco_read_id_bit1_inverse  9
spare_35_inv_2                            sg13g2_inv_2      A    spare_35_low        eco_read_id_bit1_inverse  9
spare_35_inv_2                            sg13g2_inv_2      Y    (open)              eco_read_id_bit1          111
u_ctrl_regs/_1348_                        sg13g2_a22oi_1    A1   u_ctrl_regs/_0200_  eco_read_id_bit1          111
u_ctrl_regs/_1232_                        sg13g2_a21oi_1    B1   net4771             spare_35_low              153
========================================  ================  ===  ==================  ========================  =================

.. end table eco-edits

The ECO routes eleven nets again: those that lose a pin, those that gain one, and the four new
ones. Sign-off counts the metal fill that is drawn again around them as one more, so the ECO's
goal was ``nets_rerouted`` at most 12, with ``cells_added``, ``cells_removed`` and ``cells_moved``
at 0. The router moved one neighbour as well (see the amendment below), and the goal is 13.

.. begin table eco-nets

========================  ===========  ==========  ================  ===============
Net                       Pins in 1.0  Pins after  HPWL in 1.0 (um)  HPWL after (um)
========================  ===========  ==========  ================  ===============
_1599_                    3            3           28                100
eco_constrain_en_inverse  0            2           0                 102
eco_constrain_en_next     0            2           0                 109
eco_read_id_bit1          0            2           0                 111
eco_read_id_bit1_inverse  0            2           0                 9
net4771                   6            6           99                175
spare_35_low              13           10          24                153
spare_36_low              13           10          32                32
u_ctrl_regs/_0045_        6            7           22                173
u_ctrl_regs/_0200_        2            2           121               224
u_ctrl_regs/_1138_        2            3           42                151
========================  ===========  ==========  ================  ===============

.. end table eco-nets


Slack of the touched paths
==========================

The paths add up to two gates and about 230 um of new wire (on ``u_ctrl_regs/_0200_``).
They had this slack in 1.0, read by the ECO stage from 1.0's database and extracted wires before
its edits (worst over all modes and corners):

================================================  ==========  =========
Pin                                               Setup (ns)  Hold (ns)
================================================  ==========  =========
``_2689_/A`` (CONSTRAIN_EN to its users)          4.941       0.360
``cfg_constrain_en$_DFFE_PP1P_/D``                4.268       0.360
``u_ctrl_regs/_1348_/A1`` (read data bit 1)       1.814       0.372
``u_ctrl_regs/_1232_/B1`` (read data bit 0)       3.933       0.737
================================================  ==========  =========

The read-data path of bit 1 is the tightest, with 1.8 ns to spare, so the plan expects every
path to keep positive setup slack, and hold only grows with the new gates.


Check of the plan
=================

Before any routing the script applies the edits to 1.0's netlist and simulates the netlists with
16,384 random states of every register, port and macro output (scan_en and test_mode low), drawn
at densities of ones from 1/32 to 31/32 so that the address decode is often high. Against 1.0,
the CONSTRAIN_EN flop is compared inverted, since it holds the bit after the ECO and the inverse
before. Only the two read-data bits then change their next state, where the access reads ID:

.. begin table eco-registers

==============================  ==================
Register                        States that differ
==============================  ==================
u_ctrl_regs/rdata[0]$_DFFE_PP_  120 of 16384
u_ctrl_regs/rdata[1]$_DFFE_PP_  120 of 16384
==============================  ==================

.. end table eco-registers

Against a flat copy of the patched RTL's synthesis, with registers paired by name, no register
differs:

.. begin table eco-reference

========  ==================
Register  States that differ
========  ==================
(none)    -
========  ==================

.. end table eco-reference

This is a plan check, not a proof. Sign-off's equivalence checks prove the ECO layout's netlist
against the patched synthesis and against the patched RTL.


Amendment after run r12
=======================

The plan as first committed (b8c7c63) made bit 1 with ``spare_35``'s mux, X = decode ? decode :
``_0200_``, and its check compared the edited netlist with 1.0's alone. The first sign-off run
of the ECO layout (r12) then failed equivalence and the RTL check on one register,
``u_ctrl_regs.rdata[1]``, while the bench and gate simulation passed. The counterexample is a
state that the design never reaches: the access state machine in WINDOW with ``access_addr`` =
0, where the window data's bit 1 was ORed with the decode. Sign-off compares next states from any
matching start state, so such a state counts.

The amended plan gates the decode with ``_0045_``, which is low outside an access that loads the
read word, using the group's AND-OR-invert and inverter in place of its mux. Two nets more are
routed again (``u_ctrl_regs/_0045_`` and the new ``eco_read_id_bit1_inverse``). On the amended
layout the frozen check found one more net changed: the router moved a Metal2 jog of
``net4210``, a neighbour in ``proj_store`` that passes spare_35, by about 5 um to reach a pin
of the AND-OR-invert. The router may move a sound neighbour to make way and has no setting that
holds them, so the count is 12 nets, and 13 with the fill as sign-off counts it. That is the
ECO's goal, and ``net4210`` is listed among the excepted nets with this reason. The check of the
plan gained the comparison with the patched synthesis. Run on the first plan's edits, it finds
``u_ctrl_regs/rdata[1]`` different in 4 of 16,384 states, so it would have caught the fault.
