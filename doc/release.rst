Beaumaris-VTX release 1.0
=========================

Release 1.0 is the routed Beaumaris-VTX block of run route-8. Its flow files are those of
commit ce73674 (the clock tree stage ran at 046bea3, whose tree inputs are the same), the
RTL is frozen at 0d907cd, and its sign-off run, signoff-6, read the configuration and
pending list of commit 7a3982a. The release commit is tagged ``v1.0``.

Signoff-6 reads ``SIGNOFF OPEN``: 28 checks passed, DRC and LVS among them, and electrical
is open on the slew of one test net, which ``signoff/pending`` lists with its cause. The
release is therefore not signed off.

Contents
--------

The release is rebuilt from the repository with ``make signoff`` (the database, GDS and
sign-off) and ``make views`` (the hand-off views). No built file is kept in the
repository.

=====================================  ================================================
item                                   source
=====================================  ================================================
routed database, GDS, netlist          ``build/flow/results/ihp-sg13g2/beaumaris_vtx/base``
                                       (``6_final.odb``, ``6_final.gds``, ``6_final.v``)
hand-off views                         ``build/views``, listed in *Beaumaris-VTX
                                       integration notes*, section Views
sign-off report                        ``build/signoff/beaumaris_vtx/report.json``
sign-off figures                       ``runs/signoff.csv``
run records                            ``runs/index.rst``
=====================================  ================================================

``make views`` on route-8 wrote every view. Its read-back matched the LEF, the three
timing models and the functional stand-alone constraints at the slow corner, and then
failed the slow model's check in a top on one output (``apb_rdata[6]``, 1.6 ps apart
against a 1.4 ps limit), so the typical and fast corners were not compared. The views
are therefore not fit for hand-off without that caveat.

Changes since the RTL freeze
----------------------------

The RTL, the testbench and the constraints are unchanged since 0d907cd. The changes are
in the flow, the sign-off configuration and the hand-off scripts:

* The outline is fixed in the flow as the specification's numbers (core
  30.24 to 2,256.48 x 30.24 to 1,145.34 um, die 2,286.72 x 1,175.58 um).
* The flow times each corner on the parasitics that sign-off uses for it, which removed
  the 0.45 ns routed setup margin and closed the setup miss of the cluster decision
  (run records *Timing correlation with sign-off* and *Setup*).
* The routed ECO runs in two rounds and buffers SRAM pins that the extracted wires leave
  over their Liberty limits, which closed the SRAM capacitance miss (run record *Closure
  runs route-7 and route-8*).
* Registers left on trunk nets of the clock tree get a leaf buffer of their own.
* Sign-off measures power over the peak workload's window (18,672 to 100,346 ns of the
  bench run).
* The hand-off views are written with propagated clocks on each corner's parasitics, and
  read back.

Open items
----------

* The slew of the ``test_mode`` net to the clock gates (2.626 ns against 2.507 ns), listed
  in ``signoff/pending``.
* The model check of the hand-off views, above.
* ``signoff run --release`` was not run, because the pending item fails it by
  definition.
* No ``make signoff`` from an empty build folder has been run at the release commit.
  Route-7 was built that way at 39bacdf, and route-8 started from route-7's placement.
