Beaumaris-VTX release notes
===========================

Release 1.2.3
-------------

Release 1.2.3 keeps the kit's rule TM2.bR on the supply ring and lays out both
configurations again. Its release run was ``make signoff`` from a clean checkout of
6bde154 with an empty build folder and an empty HOME, both configurations side by side at
14 jobs, in 3 h 2 min. The block's ``signoff-15`` (flow run ``route-20``) and the
derivative's ``d6-signoff-6`` (``d6-route-8``) read ``SIGNOFF PASS`` with 28 checks.
``signoff run --release`` on the same databases read ``SIGNOFF PASS`` with 29 checks for
each, and ``make views`` on them read back every view of both (views-20, d6-views-8).
The run record is *Layout rule checks*, section TopMetal2 wide-line spacing.

What changed
~~~~~~~~~~~~

* The supply ring's two TopMetal2 rails stand 5.0 um apart (TM2.bR: 5.0 um beside a line
  wider than 5.0 um over a run of more than 50 um). The outer rail, VDD, and its five
  pins move 3 um outward: VDD pins at y = 1,162.34 to 1,172.34 um in the block and
  1,249.28 to 1,259.28 um in the derivative. The core, the straps, the TopMetal1 rings'
  spacing and the VSS pins are unchanged.
* Sign-off's ``drc`` runs the own deck ``signoff/decks/topmetal2_wide_space.drc`` in
  every configuration. The kit's deck, as run there, does not report TM2.bR for two wide
  lines, which KLayout's shielded mode hides.
* CI generates a good and a bad TopMetal2 layout (``tests/cases/topmetal2``) and sees the
  deck pass the first and find the rails of the second (``scripts/own_deck.py``).

Figures
~~~~~~~

Every figure that sign-off records in ``runs/signoff.csv`` came out equal to release
1.2.2's, and the figures of release 1.2.2's table below held for route-20 and d6-route-8,
but static drop, which read 0.323% in the block (0.322% in that table). The own TopMetal2
deck found 0 markers in each configuration.

What stayed open
~~~~~~~~~~~~~~~~

As in release 1.2.2, below.

Release 1.2.2
-------------

Release 1.2.2 takes back the setup and hold margins that release 1.2.1 left thin, by two
changes to the routed ECO, and lays out both configurations again. Its release run was
``make signoff`` from a clean checkout of 5bcc871 with an empty build folder and an empty
HOME, both configurations side by side at 14 jobs, in 2 h 16 min. The block's
``signoff-14`` (flow run ``route-19``) and the derivative's ``d6-signoff-5``
(``d6-route-7``) read ``SIGNOFF PASS`` with 28 checks, and ``signoff run --release`` on the same
databases read ``SIGNOFF PASS`` with 29 checks for each. ``make views`` on the same
databases read back every view of both (views-19, d6-views-7), and the integration notes'
port tables are those views'.
The run record is *Routed margins of release 1.2.2*.

What changed
~~~~~~~~~~~~

* The routed ECO's functional round sizes or buffers the weak drivers (drive 1 or 2 on
  over 60 fF) of every path within 0.30 ns of setup before its timing repair
  (``BVTX_ROUTED_SETUP_WINDOW``). Before, this step ran only after a setup miss.
* The routed ECO's ``shift`` round gives a delay cell to each ``D`` or ``RESET_B`` pin
  that a port feeds with under 0.10 ns of hold, as to scan inputs.
* The interface's access ordering states the outcome of a status read set up at the third
  or fourth ``pclk`` edge after a short core reset that met a status read under way. The
  RTL is unchanged, and the synthesized netlists are those of release 1.2.1.
* The APB reset leg check ran inside ``make signoff`` on the final databases.
* Hold buffers and delay cells are counted without the spare kit's delay cells (74 and
  84), which release 1.2.1 counted in: its 647 and 827 are 573 and 743 without them. The
  layout pictures show spare cells and their ties as a group of their own.

Figures
~~~~~~~

=======================================  ====================  ====================
figure                                   block (route-19)      derivative
                                                               (d6-route-7)
=======================================  ====================  ====================
setup, ``func``, slow corner             +0.616 ns             +0.261 ns
hold, every mode and corner              +0.049 ns             +0.048 ns
``clk`` skew by sign-off                 0.294 ns              0.301 ns
skew, mean latency by the script         0.309, 2.495 ns       0.316, 2.689 ns
power, peak workload                     55.68 mW              64.04 mW
clock tree power                         10.61 mW              11.48 mW
static drop, worst rail                  0.322%                0.301%
current density at 1.25 times            41.4% of the 70%      64.4% of the 70%
APB reset leg margin                     +8.321 ns             +8.073 ns
hold buffers and delay cells, spares     624 (9,879 um2)       749 (12,042 um2)
apart
cell area                                723,340 um2           799,220 um2
=======================================  ====================  ====================

What stayed open
~~~~~~~~~~~~~~~~

* The block's mean latency target of 2.0 ns stays missed (2.495 ns).
* Hold stays under 0.05 ns in both configurations (+0.049 and +0.048 ns).
* The derivative's units are not held where the plan puts them; its setup margin comes
  from the routed ECO. The rest of release 1.3 (spare share, revision B's change stage)
  waits.
* The records, pictures, ``runs/signoff.csv`` as the release run wrote it and the
  documents landed after 5bcc871; the tag is on the commit that adds them.

Release 1.2.1
-------------

Release 1.2.1 repairs four faults of release 1.2 and lays out both configurations again.
Its release run was ``make signoff`` from a clean checkout of 2947caf with an empty build
folder and an empty HOME, both configurations side by side at 14 jobs, in 2 h 10 min. The
block's ``signoff-13`` (flow run ``route-18``) and the derivative's ``d6-signoff-4``
(``d6-route-6``) read ``SIGNOFF PASS`` with 28 checks, and ``signoff run --release`` on the
same databases read ``SIGNOFF PASS`` with 29 checks for each. ``make views`` at 3ec6357
with the read-back of c891bd2 read back every view of both; the flow's inputs are those of
2947caf. The run record is *RTL repairs after release 1.2*.

What changed
~~~~~~~~~~~~

* Settings staging: a transfer replaces the staging copy only once it is complete, so a
  group that waits is neither lost to a newer transfer loaded just before an open nor to
  an APB reset that discards the newer one (117 flops, ``incoming_settings``).
* Late streams: a late stream leaves late without a swap only at the end of event of the
  event it missed. Any other end of event is taken as in run, and the hits dropped while
  late flag the event as ``lost``. One lost or extra end of event no longer keeps a
  stream out of step.
* The status word has no reset, so a read that meets the core reset returns a whole count.
* ``presetn`` into ``u_apb_core_reset`` is bounded to 4.0 ns in ``func``, and
  ``scripts/reset_legs.py`` checks the margin between the two legs of an APB reset at each
  corner, in CI and in ``make signoff``. The hand-off read-back carries the bound to the
  chip on ``clk``.
* Bench runs ``resync`` and ``staging`` in every configuration. Both fail on the RTL of
  release 1.2.
* The layouts carry the spare cells and the routed ECO's ``shift`` round that had landed
  for release 1.3.
* The tree stage moves a clock gate more than 50 um from the centre of its clock loads and
  a leaf buffer more than 100 um from its registers to that centre, and the routed ECO
  sizes up a tree buffer ahead of a register clock pin over 0.20 ns of slew at the slow
  corner. The first run after the RTL change (96df4fb) had left the derivative at
  0.445 ns of skew and 186 ps of clock slew at the typical corner.
* The specification, interface and integration notes state the new rules, the restart
  and status-read timing around a core reset, the held flags dropped at a core reset,
  when the defaults are complete after an APB reset, and that ``pclk`` may stop between
  accesses.

Figures
~~~~~~~

=======================================  ====================  ====================
figure                                   block (route-18)      derivative
                                                               (d6-route-6)
=======================================  ====================  ====================
setup, ``func``, slow corner             +0.059 ns             +0.050 ns
hold, every mode and corner              +0.016 ns             +0.048 ns
``clk`` skew by sign-off                 0.290 ns              0.274 ns
skew, mean latency by the script         0.305, 2.496 ns       0.288, 2.691 ns
power, peak workload                     55.68 mW              64.04 mW
clock tree power                         10.61 mW              11.48 mW
static drop, worst rail                  0.322%                0.301%
current density at 1.25 times            41.5% of the 70%      64.7% of the 70%
APB reset leg margin                     +8.242 ns             +8.073 ns
hold buffers and delay cells             647 (10,348 um2)      827 (13,327 um2)
cell area                                722,429 um2           799,040 um2
=======================================  ====================  ====================

What stayed open
~~~~~~~~~~~~~~~~

* The block's mean latency target of 2.0 ns stays missed (2.496 ns).
* Setup is thin in both configurations (+0.059 and +0.050 ns), and the block's hold is
  +0.016 ns on APB inputs in ``shift``.
* The reset leg check of 2947caf could not read a routed database. Its repair (fad613f)
  was run on the release run's databases afterwards, outside ``make signoff``.
* The derivative's units are not held where the plan puts them, and the rest of release
  1.3 (spare share, revision B's change stage) waits.
* The records, pictures, ``runs/signoff.csv`` as the release run wrote it and the
  documents landed after 2947caf; the tag is on the commit that adds them.

Release 1.2
-----------

Release 1.2 adds the six-layer derivative, the size that the statement of work plans,
with twelve SRAMs, as a second configuration of the same RTL beside the five-layer
block (*Beaumaris-VTX specification*, section Six-layer derivative). It is tagged
``v1.2``. Its release run was ``make signoff`` from a clean checkout of commit 57517ad
with an empty build folder, which built both configurations side by side at 14 jobs,
seven each, in 2 h 19 min. The block's sign-off run ``signoff-12`` (flow run
``route-16``) and the derivative's ``d6-signoff-3`` (flow run ``d6-route-4``) both read
``SIGNOFF PASS`` with 28 checks. ``signoff run --release`` on the same databases read
``SIGNOFF PASS`` with 29 checks for each, and ``make views`` read back every view of
both. The project's own checks passed on both databases, except the block's clock tree
latency target, which stays open in ``signoff/pending``. Two earlier release runs did
not meet the bars: that of b9d5c00 left the derivative 6 ps short of setup at the
cluster decision, which led to the routed ECO's widened rounds, and that of 186403e
signed off both configurations but the derivative's views failed their read-back at
``scan_in[6]``, which led to the scan chain heads (run record *Six-layer derivative*).

What changed
~~~~~~~~~~~~

* The top's ``LAYERS`` default is the define ``BVTX_LAYERS`` (5 unless defined), because
  neither sign-off nor the testbench may override a parameter. The block's synthesized
  netlist is byte for byte release 1.1's (run record *Six-layer derivative*). This is the
  only change to the RTL.
* The derivative has its own design description (``designs/beaumaris_vtx6.json``),
  sign-off configuration with the specification's six-layer limits, outline
  (``flow/layers6.mk``), floorplan targets (``flow/floorplan6.toml``), bench cases
  (``tests/cases/layers6``), build folder (``build/vtx6``) and records. The model, the
  case generator, the testbench and the four-state check take the layer count, and the
  block's cases regenerate byte for byte.
* ``make LAYERS=6`` builds the derivative. ``make signoff``, ``release`` and ``views``
  build both configurations side by side, and CI checks both.
* The routed ECO finds the SRAM outputs by query (it had counted 320), and a setup miss
  left on the new routes gets up to two more rounds that buffer weak drivers of long
  nets on failing paths (``flow/repair_routed.tcl``). These rounds do not run on the
  block, whose setup is positive after the second round.
* ``scripts/hold_classes.py`` reports the worst hold by endpoint class (SRAM inputs,
  scan paths, register to register, output ports) in each mode and corner, as a step of
  ``make signoff``.
* The block picture counts hold buffers and delay cells as ``scripts/clock_groups.py``
  does. Release 1.1's picture counted only the 128 cells named ``hold<N>`` at the top
  level, where the run table counted 527.
* The README's tables give the supply current density of each release.
* Each scan chain starts on a flop clocked straight from ``clk`` (``flow/scan_stitch.tcl``),
  so that every ``scan_in`` is timed in the core domain in ``func``. The derivative's
  chain 6 had started on a ``pclk`` register behind the clock crossing's
  ``set_max_delay``, which a timing model does not carry, and its models read
  ``scan_in[6]`` 0.6 to 1.5 ns optimistic in a top. The block's placement is unchanged.
* The routed skew repair takes the tree buffers in name order. It had taken them in the
  order of their object handles, which follow memory addresses, so that ties between
  steps of equal cost fell differently from run to run (0.269, 0.289 and 0.294 ns from
  one start).

Figures
~~~~~~~

The block from route-16 and signoff-12, the derivative from d6-route-4 and d6-signoff-3,
both of the release run of 57517ad. Skew and latency by the script are
``scripts/clock_groups.py``'s in ``func`` at the slow corner, and hold by class is
``scripts/hold_classes.py``'s at the fast corner.

=======================================  ====================  ====================  ====================
figure                                   release 1.1 block     release 1.2 block     derivative
=======================================  ====================  ====================  ====================
setup, ``func``, slow corner             +0.465 ns             +0.510 ns             +0.053 ns
hold, fast corner                        +0.030 ns             +0.040 ns             +0.041 ns
hold owner (worst class)                 not reported          scan paths            scan paths
``clk`` skew by sign-off, both modes     0.306 ns              0.337 ns              0.389 ns
skew, mean latency by the script         0.287, 2.593 ns       0.290, 2.596 ns       0.298, 2.718 ns
power, peak workload                     54.56 mW              54.53 mW              62.84 mW
clock tree power                         10.26 mW              10.24 mW              10.94 mW
static drop, worst rail                  0.272%                0.272%                0.283%
current density at 1.25 times            not recorded          32.0% of the 70%      32.2% of the 70%
hold buffers and delay cells             527 (8,606 um2)       527 (8,606 um2)       514 (8,393 um2)
cell area                                691,491 um2           691,441 um2           760,181 um2
die area                                 2,688,222 um2         2,688,222 um2         3,103,375 um2
=======================================  ====================  ====================  ====================

The block's placement and clock tree are route-15's byte for byte; its routed skew repair took other
steps (0.477 to 0.299 ns on the extracted wires), and its setup margin rose by 57 ps.
In the derivative the routed ECO's second round left setup positive, so the extra rounds
did not run; its margin is 99 ps below the release run of 186403e's, where they did. The
views read back within 4.1 ps (block) and 3.5 ps (derivative) for the models in a top,
and 0.0 ps for the stand-alone constraints.

What stayed open
~~~~~~~~~~~~~~~~

* The block's mean latency target of 2.0 ns stays missed (2.596 ns), with its three
  attempts in ``signoff/pending``.
* The derivative's ``clk`` skew in ``shift`` is 0.389 ns by sign-off, 11 ps within the
  0.40 ns goal, and 0.407 ns by the script with the late derate. The APB registers,
  which join ``clk`` through the test clock mux in ``shift``, are the earliest, and the
  routed skew repair balances only ``func``.
* The derivative's south cone engines are not placed where the plan puts them, and its
  setup margin is +0.053 ns. Placement guides were not tried.
* Hold stays thin: +0.040 ns (block) and +0.041 ns (derivative), on scan paths.
* The records, the pictures, ``runs/signoff.csv`` as the release run wrote it, and the
  documents landed after commit 57517ad, on which the release run ran; the tag is on the
  commit that adds them.
* The block's bench cases fall short of some of their descriptions at five layers
  (README of ``tests/cases``), and two mutants survive at six layers.

Release 1.1
-----------

Release 1.1 is release 1.0 with a clock tree designed from the floorplan, to the plan in
*Beaumaris-VTX specification*, section Clock tree. Nothing else in the block changed: the
RTL (frozen at 0d907cd), the testbench, the bench cases and the constraints are release
1.0's, and the floorplan, grid and placement are byte for byte route-9's. Its release
run, route-12, was ``make signoff`` from a clean checkout of commit 7240f58 with an empty
build folder, and its sign-off run, signoff-9, reads ``SIGNOFF PASS`` (28 passed), as
does ``signoff run --release`` on the same database (29 passed). It is tagged ``v1.1``.
The project's own checks in the same run passed, except the clock tree latency target, which
stands open in ``signoff/pending``. Two earlier release runs stopped in the routed ECO:
route-10 (1587101) on the trunk's routing rule, which was then taken out, and route-11
(5cd93a8) on a buffer name; route-11 was resumed and its sign-off, signoff-8, failed
(run record *Clock tree of release 1.1*).

What changed
~~~~~~~~~~~~

* The tree builder is given a buffer list by level (``sg13g2_buf_16`` at the root and the
  H-tree's branch points, ``sg13g2_buf_8`` between, ``sg13g2_buf_4`` at the leaves), no
  forced repeater distance, no dummy loads and no routing rule, and estimates clock
  wires as ``Metal4`` and ``Metal5`` wires (``flow/config.mk``, ``flow/layer_rc.tcl``).
* After the builder, ``flow/post_cts.tcl`` splits a tree net over the fanout limit of 8,
  moves the root beside the ``clk`` pin, lets the decision gate drive the bank gates,
  shortens the builder's delay chains and delays early gated branches to balance the
  branches, and puts each SRAM pair on a branch buffer of its own that leads the mean
  register by at least 1.0 ns.
* The routed ECO's functional round, which now runs before the ``shift`` round, sizes the
  tree's buffers on the extracted wires until the skew over every ``clk`` register is at
  most 0.30 ns (``flow/clock_skew_eco.tcl``); in route-12 six buffers took it from 0.477
  to 0.286 ns. SRAM outputs within 5% of their 64 fF limit get a buffer of their own, and
  an SRAM pin buffer takes the first free name.
* ``scripts/clock_groups.py`` holds the tree to its skew and latency targets
  (``--max-skew``, ``--max-mean``), times estimates at each corner's capacitance and, on a
  globally routed database, with its routes; ``make signoff`` runs the two targets as own
  checks. The sign-off configuration has goals for the power, the clock tree's power and
  the skew.
* ``make flow-pictures`` also draws the clock tree over the floorplan
  (``scripts/clock_tree_picture.tcl`` and ``.py``, ``doc/images/clock_tree.png``).

Figures before and after
~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.0 from route-9 and signoff-7, release 1.1 from route-12 and signoff-9. Skew and
latency by the script are ``scripts/clock_groups.py``'s on each routed database with
extracted wires, at the slow corner. The tree's cells of route-12 are counted by
``scripts/clock_tree_picture.tcl`` (tree, delay and own leaf buffers of ``clk``); route-9's
are those of its run record.

===================================  ====================  ====================
figure                               release 1.0           release 1.1 (route-12)
===================================  ====================  ====================
power over the peak workload         66.0 mW               54.56 mW (goal 56.0)
clock tree's power                   21.49 mW              10.26 mW (goal 12.0)
``clk`` skew by sign-off             0.644 ns              0.306 ns (goal 0.40)
``clk`` skew over every register     0.676 ns              0.287 ns (target 0.40)
mean ``clk`` latency                 2.937 ns              2.593 ns (target 2.0)
``clk`` tree cells                   1,385 buf_16, 59      312 buf_16, 142 buf_8,
                                     buf_8, 293 inverters  773 buf_4
hold buffers                         1,034 (16,885 um2)    527 (8,606 um2)
setup, hold by sign-off              +0.253, +0.030 ns     +0.465, +0.030 ns
static drop at 1.25 times (VDD)      0.449%                0.340%
cell area                            742,690 um2           691,491 um2
===================================  ====================  ====================

What stayed open
~~~~~~~~~~~~~~~~

* The mean latency target of 2.0 ns is missed (2.593 ns) and stands in
  ``signoff/pending`` with its three attempts. The clock gates set its floor, routing
  adds about 0.3 ns to the tree stage's estimate, and the routed skew repair about 0.1 ns.
* The tree stage balances on placement estimates, which read the routed tree early by
  0.22 ns on average and unevenly by branch; the skew target is met by the repair on the
  routed wires, not by the tree stage.
* A ``make signoff`` from an empty build folder at the tagged commit itself was not run;
  route-12 ran at 7240f58, and ``runs/signoff.csv`` with its figures was committed after
  it (see Release commit below).

Release commit
~~~~~~~~~~~~~~

``signoff run --release`` on route-12's database, in the same clone after signoff-9 had
written its record (run signoff-9-release, 12 jobs, 21 minutes), reads ``SIGNOFF PASS``,
29 checks passed, among them the record, whose 19 figures matched signoff-9's. ``make
views`` on the same database (run views-12) built the GDS, LEF, Liberty and SDC by
corner, netlist and SPEF, and its read-back found every view matching: port slacks of
the stand-alone constraints to 0.0 ps in both modes at every corner, and the models in a
top to 3.9, 4.0 and 4.1 ps at the slow, typical and fast corners, within the measured
allowances (*Beaumaris-VTX integration notes*, section Read-back).

The tag ``v1.1`` is on the commit that adds route-12's records. Between 7240f58 and it
only documents, run records, the pictures, ``runs/signoff.csv`` (as signoff-9 wrote it)
and the reason text of the project's own row in ``signoff/pending`` changed; no file
under ``flow/``, ``rtl/``, ``tb/``, ``constraints/``, ``scripts/``, ``tests/`` or
``model/`` differs, nor the sign-off configuration.

Release 1.0
-----------

Release 1.0 is the routed Beaumaris-VTX block of run route-9, signed off. It was built by
``make signoff`` from a clean checkout of commit fc22436 with an empty build folder, and
its sign-off run, ``signoff-7``, reads ``SIGNOFF PASS``. ``signoff run --release`` on the
same database (run ``signoff-7-release``) also reads ``SIGNOFF PASS``. The RTL is frozen
at 0d907cd. The release commit is tagged ``v1.0``; between fc22436 and it only documents,
run records and the hand-off and correlation scripts changed, none of which a flow stage
or sign-off reads. No file under ``flow/``, ``rtl/``, ``tb/``, ``constraints/``,
``signoff/``, ``tests/`` or ``model/`` differs between the two, and ``make final`` at the
release commit found every stage's inputs unchanged against route-9's results. A second
``make signoff`` from an empty build folder at the release commit itself was not run. An earlier tag on commit ea86ff7, which marked route-8 while it was
still open, was renamed ``v1.0-open``.

Contents
~~~~~~~~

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
power, drop and current density        ``runs/power_peak.rst``
=====================================  ================================================

``make views`` on route-9's database (run views-9) wrote every view and read every one
back at every corner without a mismatch: the LEF, the three timing models, the six
stand-alone constraint files to 0.0 ps, and the models in a top to 4.2 ps (slow), 4.1 ps
(typical) and 3.8 ps (fast) within their stated allowances (*Beaumaris-VTX integration
notes*, section Read-back).

Figures
~~~~~~~

From signoff-7 unless a row says otherwise; the README's table names the run of each.

=====================================  ================================================
figure                                 value
=====================================  ================================================
setup, ``func``, slow corner           +0.253 ns
hold, worst corner                     +0.030 ns (fast)
pins over a slew or capacitance limit  0
DRC markers, LVS                       0, clean
clock skew over every register         0.644 ns (sign-off); port registers 0.324 ns
power over the peak workload           66.0 mW (estimate)
static drop at 1.25 times              0.449% of VDD, 0.391% of VSS (estimate)
cell area, die                         742,690 um2; 2,286.72 x 1,175.58 um
=====================================  ================================================

Changes since the RTL freeze
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The RTL, the testbench and the constraints are unchanged since 0d907cd. The changes are
in the flow, the sign-off configuration and the hand-off scripts:

* The outline is fixed in the flow as the specification's numbers (core
  30.24 to 2,256.48 x 30.24 to 1,145.34 um, die 2,286.72 x 1,175.58 um).
* The flow times each corner on the parasitics that sign-off uses for it, which removed
  the 0.45 ns routed setup margin and closed the setup miss of the cluster decision
  (run records *Timing correlation with sign-off* and *Setup*).
* The routed ECO runs in two rounds, buffers SRAM pins that the extracted wires leave
  over their Liberty limits (run record *Closure runs route-7 and route-8*), and sizes
  buffers and inverters whose nets break a slew limit on the extracted wires (run record
  *Closure run route-9*).
* Registers left on trunk nets of the clock tree get a leaf buffer of their own.
* Sign-off measures power over the peak workload's window (18,672 to 100,346 ns of the
  bench run).
* The hand-off views are written with propagated clocks on each corner's parasitics, one
  corner a session, and read back with allowances that the block's own timing gives.

Known limits
~~~~~~~~~~~~

* The clock tree's skew over every register is 0.68 ns at the slow corner by the flow's
  measurement, within no budget but the port registers' 0.5 ns, which it meets.
* A chip-level hold check on the timing models reads up to 1.7 ps optimistic at the
  block's outputs (slow corner).
* Power, drop and current density are estimates, since the SRAM Liberty's power is
  given at the typical corner only.
* Sign-off's own notes stand as it printed them, among them that its RTL-to-netlist
  comparison rests 53 of 17,851 compare points on 20,000 random cycles and compares
  with ``scan_en`` at 0 only.
