Layout rule checks
==================

Sign-off's ``drc`` check runs the kit's KLayout deck on the GDS of the final database. It
failed in the first two whole sign-off runs, both times on the supply grid where it meets
the SRAMs, and has found no marker since signoff-3. The router's own checker found no
violation in any of these runs, because the markers lay in the power grid, which the
router does not check.

.. code-block:: text

   signoff-1  FAIL  drc  rule/TV1.a: 21 markers, rule/TV1.b: 63 markers (TopVia1 width and space)
   signoff-2  FAIL  drc  TV1.a 18, TV1.b 54, and 32 markers of supply pins off the drawing grid
   signoff-3  PASS  drc  3 of 3 items passed
   signoff-7  PASS  drc  deck ran 590 KLayout rules, 0 markers

==============================  =========  =========  =========  =========
figure                          signoff-1  signoff-2  signoff-3  signoff-7
==============================  =========  =========  =========  =========
DRC markers                     84         104        0          0
TopVia1 width (TV1.a)           21         18         0          0
TopVia1 space (TV1.b)           63         54         0          0
supply pins off the grid        0          32         0          0
==============================  =========  =========  =========  =========

Causes and fixes
----------------

* Signoff-1: the SRAMs' Metal5 macro grid reached TopMetal1 with TopVia1 arrays drawn off
  the kit's only allowed cut size and spacing. Commit 0d907cd keeps the SRAM Metal5 grid
  inside the macros, where the core grid's own via stacks join it.
* Signoff-2: where an SRAM's Metal5 strap reaches a TopMetal1 strap beside the macro, it
  crosses a row's Metal1 rail, and the core grid's via stack on that rail put a second
  TopVia1 array over the strap's own, off its pitch. The supply pins, placed at fractions
  of the die width, had edges off the 5 nm drawing grid. Commit 5fad9ff removes the
  overlapping TopVia1 array in the final stage (``flow/supply_eco.tcl``; the strap's own
  array carries the current) and puts the supply pins on a 10 nm step.

The per-rule counts of signoff-2 are those of its console lines and of the commit that
fixed them. Its marker database was overwritten by signoff-3, as was signoff-1's.
