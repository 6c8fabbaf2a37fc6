=======================
Phalanger-PDC documents
=======================

A new reader starts with the plan, which is the specification of the block
with its floorplan and clocking.

* `Plan <plan.rst>`_: the design, its arithmetic, clocks, test and floorplan
* `Interface <interface.rst>`_: ports, protocols, registers and resets, as a
  testbench checks them
* `Integration notes <integration.rst>`_: what the chip must provide and
  what it gets
* `Design review <design_review.rst>`_: the faults found in the plan and
  what covers each
* `Power grid and IR drop <power_grid.rst>`_: the grid as built, supply taps,
  power and static drop, and power integrity (electromigration, droop, and the
  test modes' power)
* `Spare cells and decap <spares_decap.rst>`_: spare groups, decap per square
  and metal-only ECOs
* `Known limitations <known_limitations.rst>`_: what is weak, open or
  unchecked in the latest release
* `Release figures <release_figures.rst>`_: the targets and measured figures
  of each release, with the runs that made them
