.. ============================================================================
.. index.rst : documents of the slice
.. ============================================================================

==============================
Positano-GP slice: documents
==============================

The documents of the slice are listed in the table below, the binding ones
first.

==================================================== ==============================
Title                                                Content
==================================================== ==============================
Positano-GP slice: interface specification           ports, registers, ordering
Positano-GP slice: design specification              units, sizes, clocks, resets
Positano-GP slice: floorplan                         outlines, pins, power grid
Positano-GP slice: spare cell map                    spares by region, generated
Positano-GP slice: partition port budgets            partition port delays
Positano-GP slice: integration notes                 views, pins, power, state
Positano-GP: design review                           review findings and cover
Positano-GP slice: runs                              runs table and records
==================================================== ==============================
