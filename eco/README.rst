==========
Revision 2
==========

Revision 2 of ``pdc`` resets CTRL.CONSTRAIN_EN to 0 and reads ID as 0x50444302. It is built as a
metal-only ECO on the final database of release 1.0, so the released sources stay as they are and
this folder holds the change:

=======================  ===================================================================
File                     Content
=======================  ===================================================================
``rev2_rtl.patch``       The two constants of ``rtl/ctrl_regs.v``
``rev2_bench.patch``     The bench, model and case notes of revision 2, with its directed tests
``design_paths.py``      Points the patched copy's ``design.json`` at the copied files
``eco.mk``               The make rules of revision 2, included by the ``Makefile``
=======================  ===================================================================

``make eco-src`` applies the patches in order to a copy of ``design.json``, ``rtl/``, ``tb/``,
``tests/`` and ``model/`` under ``build/eco1/src``. From there ``make eco-synth`` synthesizes the
patched RTL with the released script, ``make eco-bench`` runs the patched bench, ``make
eco-layout`` runs the ECO stage ``flow/eco_rev2.tcl`` on 1.0's ``build/pnr/6_final.odb``, ``make
eco-gds``, ``make eco-handoff`` and ``make eco-views`` write its GDS and views, and ``make
eco-plan``, ``make eco-picture`` and ``make eco-doc-tables`` write the plan's tables, the picture
and the spare tables. ``signoff/pdc_eco1.toml`` signs it off, and ``make signoff`` runs both
releases. The plan and the runs are in ``runs/eco1_plan.rst`` and ``runs/eco1_runs.rst``.
