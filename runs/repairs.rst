RTL repairs after release 1.2
=============================

Four faults of release 1.2 needed the RTL or the constraints. The RTL changes landed at
8ea7f87 and the constraints at 58e04cd, and both configurations were laid out again from
an empty build folder in the release run of 96df4fb.

===========================================  ============================================
fault                                        repair
===========================================  ============================================
a complete settings group waiting in         the incoming copy waits in a register of its
staging was lost when the next transfer      own (``incoming_settings``) and replaces the
was loaded in the three edges before an      staging copy only when it becomes valid, so
open, or discarded by an APB reset           an open in those edges takes the waiting
                                             group (7d971b6)
one lost or one extra end of event kept a    a late stream leaves late without a swap only
stream late at every later event, until a    at an end of event with the ID of the event
core reset                                   it missed; any other end of event is taken as
                                             in run, and hits dropped while late flag the
                                             event as ``lost`` (981f335)
the status word was cleared by the core      ``status_data`` has no reset and is loaded
reset while a read could still sample it     only at a capture (000728f)
nothing bounded the difference between       the leg into ``u_apb_core_reset`` is bounded
the two legs of ``presetn`` into the         to 4.0 ns, and ``scripts/reset_legs.py``
settings crossing                            checks the margin at each corner (58e04cd)
===========================================  ============================================

The late-stream repair keeps no new register. Every late stream missed the event closed
last, and the event word still holds that event's ID, so the comparison reads it there.
The staging repair adds 117 flops.

Bench
-----

Each repair of the RTL has a bench run of its own, written by ``model/gen_cases.py`` for
five layers, six layers and revision B (*Beaumaris-VTX specification*, sections Event
control and Configuration). ``resync`` loses an end of event on layer 3 and on the seed
stream and sends one extra end of event with a new ID on layer 1 and on the seed stream,
each followed by the event that brings the streams back, flagged ``lost``, and two clean
events. ``staging`` releases a newer group's ``APPLY`` 2 to 10 edges before an event opens
with an older group waiting, and drops ``presetn`` around the edge where the core loads
the newer group. ``make cases`` regenerates every earlier case file byte for byte, the
locked five-layer ones included.

The new runs were first run against the RTL of a08d7e2, then against the repaired RTL,
with ``make bench`` (``LAYERS=6`` and ``REVISION=B`` for the others, four jobs):

=====================  ==============================  ==============================
configuration          RTL of a08d7e2                  repaired RTL (8ea7f87)
=====================  ==============================  ==============================
five layers            ``resync`` 74 errors,           15 of 15
                       ``staging`` 12 errors
six layers             ``resync`` 74 errors,           15 of 15
                       ``staging`` 12 errors
revision B             ``resync`` 74 errors,           16 of 16
                       ``staging`` 12 errors
=====================  ==============================  ==============================

Each new run was tried alone against the old RTL, with the other new run absent, so the
error counts are per run. In ``staging`` the failing trials are the three whose event
opens in the edges where the newer copy is not yet valid and three of the four with an
APB reset. ``resync``'s first error is at edge 5,920, the decision of the event after
layer 3's lost end of event. Every earlier run passed on both RTLs.

The four-state simulation (``make fourstate``, five and six layers) still finds no
unknown control output after reset with ``status_data`` unreset. Sign-off's crossing
check, run on the synthesized database of the repaired RTL (``signoff run ... --only
crossings`` with the database set to ``1_synth.odb``), passed 11 of 11 in all three
configurations. With the old crossing entry from ``applied_settings`` to
``staging_settings`` it failed on 117 unlisted crossings into ``incoming_settings``.

Mutants and coverage are in the run record *Bench, coverage and mutants*, section After
the repairs of 8ea7f87.

APB reset legs
--------------

``scripts/reset_legs.py`` times ``presetn`` launched on ``clk``, with paths through the
clear pins enabled. The setup slack of the leg through ``u_apb_core_reset`` to the core
synchronizer's first stage at the next edge, plus the worst hold slack of the leg through
``u_apb_reset`` and the applied copy to ``incoming_settings`` at the loading edge, is the
margin by which the core sees the clear in time. It must not be negative.

=======================================  ==========  ======================  ===========
database                                 corner      legs (ns)               margin (ns)
=======================================  ==========  ======================  ===========
block floorplan of 58e04cd (old RTL)     slow, fast  0.378 / 6.373,          +13.921,
                                                     0.159 / 2.747           +10.585
block placement, CI of 96df4fb           slow, fast  1.102 / 1.846,          +8.674,
                                                     0.415 / 0.717           +8.303
same, ``slow_second_leg.tcl``            slow        88.299 / 1.846          -78.522 (fails)
=======================================  ==========  ======================  ===========

The bad input in ``tests/cases/reset_legs`` derates the second stage of
``u_apb_core_reset`` 200 times late, and CI runs it on the block's placed database.

Layout
------

The first release run after the repairs, ``make signoff`` of 96df4fb from a clean clone
with an empty build folder (block ``route-17``, derivative ``d6-route-5``), was stopped
once the derivative's figures showed two misses of the clock tree. Sign-off's clocks and
slack checks were then run alone on d6-route-5's final database (``d6-clocks-5``):

==========================================  ======================  ======================
figure                                      route-17                d6-route-5
==========================================  ======================  ======================
setup after global route, before repair     not read                -1.258 ns (layer 5's
                                                                    cone engine)
setup after global route and repair         +0.03 ns                -0.09 ns
skew before and after the routed repair     0.473 to 0.296 ns       0.666 to 0.464 ns
                                            (16 buffers)            (7 buffers)
setup by sign-off                           not reached             +0.136 ns (42 of 42)
hold by sign-off                            not reached             +0.053 ns (fast)
``clk`` skew by sign-off's clock check      not reached             0.445 ns (goal 0.40)
register clock slew, typical corner         not reached             186 ps on 16 pins
                                                                    (limit 150)
==========================================  ======================  ======================

Both misses come from the tree stage. The derivative's layer 2 cone gate stood 217 um
from the root of its branch and drove 46 fF, where the other cone gates drove 17 fF, so
that branch was 0.2 ns late, and the routed repair, which only resizes buffers, could
take the skew no lower than 0.464 ns. The layer 0 cone registers' slew came from a
``sg13g2_buf_8`` leaf 540 um from its seven registers, which the builder had clustered
from a unit scattered towards the recentering unit. The block's tree has leaves of the
same kind (26 of them more than 100 um from their registers, against 23 in the
derivative). Two changes followed:

* 824b64d moves a clock gate that is more than 50 um from the centre of its clock loads
  there after the builder.
* 2947caf moves a leaf buffer that drives only registers to their centre when it is more
  than 100 um away, and the routed ECO sizes up a tree buffer ahead of a register clock
  pin over 0.20 ns at the slow corner (the typical corner reads 1.4 to 1.5 times less
  there) before the skew repair, which may not bring a pin over that bound again.

The tree stage was run with each change on copies of the placements of the run of
96df4fb (``scripts/clock_groups.py`` on the tree stage's placement estimates, slow
corner):

=====================================  ==============  ==============  ==============
figure                                 96df4fb         824b64d         2947caf
=====================================  ==============  ==============  ==============
derivative skew over every register    0.392 ns        0.271 ns        0.327 ns
derivative worst register clock slew   0.315 ns        0.315 ns        0.141 ns
block skew over every register         0.402 ns        0.410 ns        0.410 ns
block worst register clock slew        0.387 ns        0.387 ns        0.189 ns
=====================================  ==============  ==============  ==============

On d6-route-5's routed database the new ECO step sized three leaf buffers of the layer 0
cone engine to ``sg13g2_buf_16`` and left no register clock pin over 0.20 ns at the slow
corner (the worst 0.196 ns, which read 1.37 times its typical slew before). The run of
824b64d was stopped during routing when the slew cause was found, and the release run
was started again from 2947caf.

Release run of 2947caf
----------------------

``make signoff`` of 2947caf from a clean clone with an empty build folder and an empty
HOME built both configurations side by side at 14 jobs in 2 h 10 min (05:43 to 07:54):
block ``route-18`` with sign-off run ``signoff-13``, derivative ``d6-route-6`` with
``d6-signoff-4``. Both read ``SIGNOFF PASS`` with 28 checks, with ``--record``. The own
checks passed except the block's latency target (a listed miss) and the reset leg check,
whose script at 2947caf could not read presetn's input delay once the tree was built. The
fixed script (fad613f) read both final databases afterwards.

=========================================  ======================  ======================
figure                                     route-18 / signoff-13   d6-route-6 / d6-signoff-4
=========================================  ======================  ======================
setup, ``func``, slow corner               +0.059 ns               +0.050 ns
setup, ``shift``, slow corner              +15.442 ns              +15.089 ns
hold, worst mode and corner                +0.016 ns (``shift``,   +0.048 ns (fast)
                                           fast)
``clk`` skew by sign-off's clock check     0.290 ns                0.274 ns
worst register clock slew                  87.8 ps                 83.5 ps
skew and mean latency by the script        0.305, 2.496 ns         0.288, 2.691 ns
setup after global route and repair        +0.02 ns                -0.18 ns
skew before and after the routed repair    0.546 to 0.294 ns       0.468 to 0.297 ns
                                           (19 buffers)            (5 buffers)
power, peak workload, typical corner       55.68 mW                64.04 mW
clock tree power                           10.61 mW                11.48 mW
static drop, worst rail                    0.322%                  0.301%
current density at 1.25 times              41.5% of the allowed    64.7% of the allowed
                                           70% (Metal1)            70% (Metal1)
APB reset leg margin (fast corner)         +8.242 ns               +8.073 ns
hold buffers and delay cells               647 (10,348 um2)        827 (13,327 um2)
cell area                                  722,429 um2             799,040 um2
cells after synthesis                      36,743                  40,495
scan flops, spare flops apart              5,486, 74               5,921, 84
DRC, LVS                                   0, clean                0, clean
=========================================  ======================  ======================

Against release 1.2 (route-16 and d6-route-4) the block lost 0.45 ns of setup margin and
the derivative kept its margin (+0.053 ns then). Both layouts now carry the spare cells,
the new shift round and the 117 staging flops. The block's worst setup path by sign-off
runs from the recentering unit's ``search_index`` to layer 4's map address
(``g_layer[4].u_map/addr_q[11]``, +0.059 ns), the planned one-period wire from the band
to the channels, and the next from event control's ``age_q[54]`` to
``event_word[26]`` (+0.194 ns), through the repeat-window check. The block's worst hold,
+0.016 ns, is on ``u_apb_regs/working_q[64]`` from ``apb_wdata[1]`` in ``shift`` at the
fast corner (29 endpoints under 0.05 ns, all APB inputs), where release 1.2 read +0.040 ns
on scan paths.

``make views`` at 3ec6357 and the read-back at c891bd2 read back every view of both on
the same databases (models in a top within 4.1 ps for the block and 5.5 ps for the
derivative, stand-alone constraints within 0.0 ps), after the read-back learnt to carry
the inner ``presetn`` bound to the chip on ``clk``. ``signoff run --release`` on both
databases is recorded in the release notes.

Not checked
-----------

* The torn status word has no bench test, since a zero-delay simulation cannot show it.
  It rests on the crossing entry's reason and the four-state check.
* The event that opens at the very edge where the newer copy becomes valid is reached
  once in ``staging``, at the bench's fixed ``pclk`` phase. The other offsets hit the
  hazard at any phase.
* A late stream whose own end of event carries a mismatched ID is taken as a new end of
  event and opens one stray event, after which the streams are in step. No case has this
  double breach.
* The model's restart window is counted from the rise of ``rst_n`` and widened by one edge
  each side (513 to 560), where the specification gives 511 to 558 edges from the first
  edge sampled high. The bench accepts a status read in up to 13 access cycles, where the
  interface gives the 4th to 12th. Both are tolerances of the locked cases, which were
  left as they are.
