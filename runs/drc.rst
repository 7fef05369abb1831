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

TopMetal2 wide-line spacing
---------------------------

The kit's rule TM2.bR asks 5.0 um between TopMetal2 lines where one of them is wider than
5.0 um and they run side by side for more than 50 um. The supply ring's two TopMetal2
rails are 10 um wide and run along the whole die on its north and south sides. Up to
release 1.2.2 they stood 2.0 um apart (``add_pdn_ring -spacings 2.0``), which breaks the
rule twice in each configuration, in the middle of each gap: (1143.36, 17.24) and
(1143.36, 1158.34) in the block.

Sign-off's ``drc`` found no marker there in release 1.2.2, though the kit's deck runs
TM2.bR (its marker database in signoff-15 declares the rule). The kit's deck compares each TopMetal2 line with the wide lines in
KLayout's default, shielded mode. Every wide line is also a TopMetal2 line, and the wide
copy of a rail, whose edge lies on the rail's own edge, counts as standing between the
rail and its neighbour and hides the pair. So no pair of two wide lines is reported (row
"kit's shielded check" below). The own deck ``signoff/decks/topmetal2_wide_space.drc``
checks the same rule in transparent mode, and sign-off's ``drc`` runs it in all three
configurations (``[decks] own``; items ``own/topmetal2_wide_space``).

Commit 6bde154 sets the TopMetal2 rails 5.0 um apart (``-spacings {2.0 5.0}``). The inner
rail, the straps, the TopMetal1 rings and the core stay where they were; the outer
TopMetal2 rail, VDD, moves 3 um outward, and the TopMetal1 rings grow 3 um at each end to
meet it.

Run ring-t1 built the supply grid alone with ``flow/pdn.tcl`` on empty dies of the
block's and the derivative's size (OpenROAD, then DEF to GDS in KLayout, SRAM grid left
out), and ran the own deck on them:

==========================================  ==============  ==============
grid                                        block die       derivative die
==========================================  ==============  ==============
rails 2.0 um apart (release 1.2.2)          4 edge pairs    4 edge pairs
rails 2.0 um apart, kit's shielded check    0               not run
rails 5.0 um apart on TopMetal2 (6bde154)   0               0
rails 5.0 um apart on both layers           0               not run
==========================================  ==============  ==============

The four edge pairs are the two gaps, each reported from both rails, since both are wide;
their centres are the two places given above.

Release run of 6bde154
~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` from a clean clone of 6bde154 with an empty build folder and an empty
HOME, both configurations side by side at 14 jobs, took 3 h 2 min (10,925 s).

===========================================  ======================  ======================
figure                                       block, route-20 /       derivative, d6-route-8
                                             signoff-15              / d6-signoff-6
===========================================  ======================  ======================
sign-off                                     SIGNOFF PASS, 28        SIGNOFF PASS, 28
``drc``: own/topmetal2_wide_space            pass, 0 markers         pass, 0 markers
``drc``: the kit's deck                      862 rules, 0 markers    862 rules, 0 markers
TM2.bR pairs by KLayout on the final GDS     0                       0
TopMetal2 VDD pins, y                        1,162.34 to 1,172.34    1,249.28 to 1,259.28
TopMetal2 extent on the die                  (6.24, 3.24) to         (6.24, 3.24) to
                                             (2,280.48, 1,172.34)    (2,451.84, 1,259.28)
worst TopMetal2 current density              6.7% of the 70%, at     7.6% of the 70%, at
                                             the outer VDD rail      the outer VDD rail
                                             (696.24, 1,167.34)      (1,214.22, 1,254.28)
===========================================  ======================  ======================

Every figure that sign-off records in ``runs/signoff.csv`` came out equal to release
1.2.2's in both configurations (setup +0.616 and +0.261 ns, hold +0.049 and +0.048 ns,
power 55.68 and 64.04 mW, cell area, wire length), so the file is unchanged. Sign-off's
report gave ``clk`` skew 0.294 and 0.301 ns, clock power 10.61 and 11.48 mW and static
drop 0.323% and 0.301%, where release 1.2.2's records give 0.322% and 0.301%. The ring
lies outside the core, and the flow routes no signal on TopMetal2. The own checks gave
the same figures as well: clock skew and mean latency by ``scripts/clock_groups.py``
0.309, 2.495 ns and 0.316, 2.689 ns; 624 and 749 hold cells; current density 41.4% and
64.4% of the 70%; APB reset leg margins +8.321 and +8.073 ns. The block's own checks
passed 9 of 10, the miss being the latency target (pending), so ``make signoff`` ended
with exit 2; the derivative's passed 10 of 10.

The kit's wide-line spacing rules of Metal1 to Metal5 (M1.e, M1.f, M2.e to M5.e, M2.f to
M5.f) compare their layers in the same shielded way. Probe wide-1, a KLayout script run
by hand and not kept as a project check, ran them in transparent mode on both final GDS
files of this release run: 0 markers in each. On a small layout with two 0.5 um lines
0.2 um apart on Metal1, Metal2 and Metal5 it found M1.e, M2.e and M5.e twice each.

Not checked: the old layouts' GDS was not on this machine, so the markers of release
1.2.2 were read only on the grids of run ring-t1, not on its final GDS.
