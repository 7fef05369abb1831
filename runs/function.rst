Bench, coverage and mutants
===========================

Sign-off's function checks at commit 4719056 (``signoff run --only
lock,design,bench,coverage,mutants``):

.. code-block:: text

   PASS  bench        13 of 13 items passed
   PASS  coverage     lines 99.877 % (814 of 815), branches 99.697 % (329 of 330)
   PASS  mutants      all: 93.333 % (at least 85), 28 of 30 caught
                      control: 85 % (at least 70), 17 of 20 caught
   figures: bench_latency_cycles=900 bench_turnaround_cycles=1117 bench_overruns=0
            bench_event_cycles=1400

The line and branch not reached are the same place in ``bvtx_config_cdc`` (line 121),
the default arm of the status select, which no status address reaches.

Before the tests were extended the first draw at six layers caught 24 of 30. Each
survivor then got a case of its own: a held SRAM word at the map edge on layer 3, a
cluster with N above 2,048 and a small negative phi moment, a core reset inside an APB
reset so that the restart waits for the transfer, an APB run in test mode, a second read
of ``WINDOW`` after an APB reset, and lone rate breaches on layers 0, 2 and 3. One case
written for a survivor found a fault in the seed buffer, which froze the count of both
banks during a search, so an event whose seeds arrived during an earlier search was
searched with no seeds. The seed buffer now holds only the searched bank, and run
``test=overrun`` covers it.

The mutants that survive, and why no port can show them:

=======  ==================================  ==============================================
mutant   change                              reason
=======  ==================================  ==============================================
5        seed buffer ``held_counts`` not     it is read only at a search start, and before
         reset                               the first search after any reset the seed
                                             stream has swapped, which reloads it
14       SCE of a record bank's clock gate   shows only with ``test_mode`` high, where the
         stuck at 0                          banks' function is not defined; scan tests it
90       ``apply_pending_q`` not reset       high for one ``pclk`` cycle, and the transfer
                                             it asks for is started anyway after a reset
93       ``seed_total`` loads except at the  it is read at least 24 edges after the start,
         search start                        by which time it has reloaded the same count
102      ``status_idle`` ignores the         differs only for a request left by a cut
         request                             status read, answered while every counter
                                             is still 0
=======  ==================================  ==============================================

The bench's runs take 1.6 s of Verilator time together.

Six layers
----------

The six-layer configuration (``BVTX_LAYERS`` at 6, twelve SRAMs) runs the same nine
bench runs on its own cases in ``tests/cases/layers6``. They are the five-layer builders
run at six layers, with one addition: a lone rate breach on layer 5 in the event of
``map_edges`` that has no seed, so that every layer has one. The first build at six
layers passed every run. The RTL was not changed, and the model only takes the layer
count.

Run ``so6`` checked the six-layer configuration and run ``so5`` the five-layer one, both
on the uncommitted working tree of ``main`` at commit 6d2c37a (the bench, model and
six-layer cases as committed next), with the five-layer cases unchanged, each into an
output folder of its own outside the build folder (``OUT``):

.. code-block:: text

   signoff run signoff/beaumaris_vtx6.toml --only lock,design,bench,coverage,mutants -j 4 --out OUT/so6
   signoff run signoff/beaumaris_vtx.toml --only lock,design,bench,coverage,mutants -j 4 --out OUT/so5

.. code-block:: text

   PASS  bench        13 of 13 items passed, 21 s
   PASS  coverage     3 of 3 items passed, 22 s
   PASS  mutants      2 of 2 items passed, 163 s
   figures: bench_latency_cycles=900 bench_turnaround_cycles=1117 bench_overruns=0 bench_event_cycles=1400
   SIGNOFF PARTIAL beaumaris_vtx6 (not signed off): 5 passed

===============================  ==============  ======================  ======================
figure                           limit           five layers (so5)       six layers (so6)
===============================  ==============  ======================  ======================
decision latency, min and max    900 cycles      900 and 900             900 and 900
turnaround                       at most 1,384   1,117                   1,117
overruns in ``workload``         0               0                       0
event period in ``workload``     1,400 cycles    1,400                   1,400
lines covered                    90%             99.879% (826 of 827)    99.879% (826 of 827)
branches covered                 90%             99.701% (333 of 334)    99.701% (333 of 334)
mutants caught                   26 of 30        28 of 30                28 of 30
control mutants caught           14 of 20        16 of 20                16 of 20
Verilator time of the runs       40 s            1.12 s                  1.48 s
===============================  ==============  ======================  ======================

At both layer counts the bench saw 123 decision words, each at its expected edge 900
cycles after its close. The line and branch not reached are the default arm of the status
select in ``bvtx_config_cdc`` (line 121) at both layer counts.

The five-layer run catches 16 of 20 control mutants, as release 1.1's sign-off does,
where commit 4719056 caught 17. Commit 0d907cd moved the draw, because the decision
clock enable now takes the registered cluster valid. Survivors 5, 90 and 93 of both runs
and 14 of ``so5`` are those of the table above, and 103 of both runs is the former 102.
The new survivors:

=============  =========================================  ===========================================
mutant         change                                     reason
=============  =========================================  ===========================================
18 (six)       bit 4 of layer 5's held ``e_save``         the recentering unit takes a layer's totals
               inverted while no read is aligned          at the edge after the last read of a pass,
                                                          and the next pass's first read starts from
                                                          zero
95 (six),      ``decision_clock_enable`` stuck at 1       closes, clusters and search ends come only
96 (five)                                                 with a queue entry taken, which keeps the
                                                          unit enabled. With no entry, only the time
                                                          count moves, and due times are relative
                                                          to it
=============  =========================================  ===========================================

The power window of the six-layer configuration is the five-layer one. Layer 0 ends
each workload event last at both layer counts, so the closes stay at edges 2,240 to
12,040. The bench's ``clk`` half period is 4.167 ns at the 1 ps precision (the run logs
print 8.334 ns), which puts port edge n at 4.167 (2n + 1) ns, that is 18,672.3 and
100,345.5 ns, rounded to 18672 and 100346.

Runs ``so6`` and ``so5`` had no six-layer netlist, so they ran no gate-level simulation
at six layers. Sign-off's gate-level check then ran in the release run of 186403e
(d6-signoff-2), and again in that of 57517ad (d6-signoff-3): all nine runs passed on the
six-layer synthesis netlist and on the routed netlist, each from three random starts and
from all ones.
The four-state simulation passed on the six-layer stimulus
(``tests/fourstate/run_fourstate.py --layers 6``), and its defect case was reported.

Survivors 18 and 95 at six layers
---------------------------------

Run ``mutants-d6-7`` repeated the function checks at six layers on commit e21071c, and
run ``bench-7`` the five-layer bench on the same commit, each into an output folder of
its own (``OUT``):

.. code-block:: text

   signoff run signoff/beaumaris_vtx6.toml --only lock,design,bench,mutants -j 4 --out OUT/six
   signoff run signoff/beaumaris_vtx.toml --only lock,design,bench -j 4 --out OUT/five

.. code-block:: text

   PASS  bench        13 of 13 items passed, 13 s
   PASS  mutants      2 of 2 items passed, 167 s
           note: survivor 18 (all): rtl/bvtx_cone_engine.sv:273: g_layer[5].u_cone.e_save[4] inverted in
                 'end else if (aligned_read) begin', in the logic of g_layer[5].u_cone.e_save
           note: survivor 95 (control): rtl/beaumaris_vtx.sv:453: 'decision_active | event_close |
                 cluster_valid_q' stuck at 1, in the logic of decision_clock_enable

The draw is that of ``so6``, with survivors 5, 18, 90, 93, 95 and 103. Sign-off's own
proof left both undecided: for 18 it found no difference in seven frames and ran out of
time on the unbounded search, and for 95, whose enable differs at once, it ran out of
time looking for a port that follows. Neither can change a port, so neither got a case.
The proofs follow. No case, bench or model changed, and the generator still writes the
six-layer cases byte for byte.

*Mutant 18.* At an edge of the cone clock that samples ``aligned_read`` low, bit 4 of
layer 5's ``e_save`` inverts where the design holds it. At an edge that samples it high,
both load the tree's sum, so they differ only from an edge without a read to the next
edge with one. Neither the tree nor the recentering unit reads the bit in that span.

* The tree takes ``e_save`` through ``e_base_save``, which is 0 while ``aligned_first``
  is high. ``search_read`` rises only with ``begin_pass``, which raises
  ``search_first`` with it. Within a pass it falls once, at phase 17, and ``phase``
  never passes 24, where ``loop_edge`` either begins a pass or ends the search. The
  capture, access and aligned stages carry read and first side by side, so the first
  aligned read after an edge without one is always a first read, and the sum that
  follows is the same in both.
* ``layer_e`` goes only to ``stage3_e``. The E path (``stage4_e``, the stage 5
  magnitude and sign, ``above_e``, ``step_e``, ``converged``) is used only in the cycle
  of ``loop_edge``: ``stop`` matters only with it or with ``search_start``, which
  selects the seed, and ``cluster_eta`` loads only with it. For a pass begun at edge t,
  the cone engine samples its reads at edges t + 4 to t + 21, ``stage3_e`` takes
  ``layer_e`` at t + 22, and ``loop_edge`` is high after t + 24. Stage 5 then holds the
  pass's own sums in both.

The cone engines and the recentering unit share ``search_clock_enable``, and
``test_mode`` opens both gates together, so these edge counts hold on the gated clocks.
The argument holds for any bit and any layer.

*Mutant 95.* The decision's clock then runs at every edge. In the design it stops at an
edge with no close, no cluster, no search done, no queue entry taken (``used_q`` 0) and
``dec_valid`` low. At such an edge no register changes but ``now_q``:

* ``waiting_q``, ``sending_q`` and each one in ``free_pipe_q`` belong to a taken entry,
  so all are 0. With no close and no waiting entry, ``allocate``, ``drop_now`` and
  ``head_due`` are 0, and the queue pointers, flags, words and due times hold. The edge
  that last cleared ``dec_valid`` also cleared ``dec_first``, ``dec_last`` and
  ``dec_data``, and ``decision_flagged`` is high only beside ``dec_valid``.
* ``search_done_q``, ``merging_q`` and the banks' copy are high only within ten edges of
  a search done. A search is started only for an event that closed with the queue not
  full, whose entry is taken one edge after the close and four before the start. The
  search ends by t + 5 + 25 x 24 = t + 605, since a bank holds eight seeds of three
  passes at most, and the entry is given back three edges after its last word, at
  t + 903 or later. So all three are 0 at a stopped edge.
* ``now_q`` is read only to set a due time at a close (``now_q + 896``) and in
  ``head_due`` and ``next_due`` against a waiting entry. It moves alone only while no
  entry waits, so in the mutant it and every later due time carry the same offset, and
  every comparison agrees.

The decision's outputs are therefore the same at every edge, and so is all that reads
them. With ``test_mode`` high both gates are open, and a core reset clears both alike.

=============================  ==================  ==================
figure                         ``so6``             ``mutants-d6-7``
=============================  ==================  ==================
mutants caught                 28 of 30            28 of 30
control mutants caught         16 of 20            16 of 20
survivor 18                    reason given        proved, no port
survivor 95                    reason given        proved, no port
Verilator time of the runs     1.48 s              1.64 s
=============================  ==================  ==================

Run ``bench-7`` passed all 13 items at five layers with the same figures (900, 1,117, 0
and 1,400 cycles) in 1.51 s of Verilator time. It read an uncommitted
``BVTX_REVISION_B`` block in ``bvtx_cluster_decision.sv``, which neither configuration
defines. Both runs leave the bench far inside its 40 s. The locked five-layer cases are
unchanged.

Not checked by machine: a miter of the recentering unit with layer 5's cone engine, with
and without mutant 18, was left undecided by ABC's ``pdr`` after 1,100 s, and no miter
was built for 95. Both proofs are by hand, and sign-off still lists both survivors.

After the repairs of 8ea7f87
----------------------------

The repairs of the settings staging copy, the return of a late stream and the status
word (run record *RTL repairs after release 1.2*) add the bench runs ``resync`` and
``staging`` to every configuration. CI on a clean clone of 96df4fb (run ``ci-96df4fb``)
ran sign-off's lock, design, bench, coverage and mutants checks on both configurations:

=============================  ==================  ==================
figure                         five layers         six layers
=============================  ==================  ==================
bench items                    15 of 15            15 of 15
lines covered                  99.879% (825/826)   99.879% (825/826)
branches covered               99.699% (331/332)   99.699% (331/332)
mutants caught                 28 of 30            28 of 30
control mutants caught         16 of 20            16 of 20
Verilator time of the runs     1.75 s              2.08 s
=============================  ==================  ==================

The line and branch not reached are still the default arm of the status select in
``bvtx_config_cdc`` (now line 128). The survivors are those of the tables above: 5, 14,
90, 93 and 96 at five layers and 5, 18, 90, 93 and 95 at six, with 104 in both the
former 103 (``status_idle`` ignores the request). The new logic drew no mutant that
survived.
