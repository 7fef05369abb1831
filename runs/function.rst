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
