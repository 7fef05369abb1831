Beaumaris-VTX design review
===========================

The plan was reviewed before design work against the statement of work, from three
sides: ordinary operation, limits and errors and mode changes, and the budgets. A
second review of the plan added cases S1 to S6. Each row gives the failing case, its
severity, the fix that the specification now carries (or the reason for none), and the
bench run or flow run that covers it. Bench runs are named by their plusargs. The clock
tree of release 1.1 was reviewed before it was built, from the statement of work and its
plan alone, by working concrete cases through it (rows CT1 to CT6). The six-layer
derivative's plan was reviewed the same way (rows D1 to D6).

The cases were written for six layers, and at five layers some of them fall short of
their rows. Where a builder names the seed stream as stream 6, the block's locked cases
drive the seed stream or nothing instead of layer 5: the ``contract`` run's skews are 0,
12 and 16 (DR1), its late layers arrive 18 and 21 edges after the first end of event
(DR1, DR2), and in the ``boundary`` run's hot bin across the swap the hit meant for
layer 5 goes to the seed stream (DR4). The derivative's cases drive them as described. The full list is in the README of
``tests/cases``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 31 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR1
     - Layer 0 ends an event at cycle 78 and layer 3 at 128. A 16-cycle timeout closes
       at 94 and swaps layer 3, whose own end of event at 128 swaps it back into the
       buffer under search.
     - serious
     - The input contract bounds the skew to 16 cycles. A stream missing at the close
       is swapped, flagged and drops beats until its own end of event, which causes no
       swap.
     - ``test=contract`` (skew 0, 15, 16 bit-exact, a stream 20 cycles late)
   * - DR2
     - A late or repeated end of event swaps again and opens a phantom event, so the
       trigger receives one decision more than it accepted.
     - serious
     - Late ends of event are taken by the late state, repeats by the ID and time rule.
       Neither swaps nor opens an event, and both are flagged.
     - ``test=contract`` (number of decision words, the three events after)
   * - DR3
     - The last hit of the closing stream waits for a read slot and is written on the
       edge of the first search read.
     - serious
     - The close is taken at the ports and the first search read is five cycles after
       it in port time, after the last write has landed.
     - ``test=boundary`` (last hit on the waiting phase in seed 0's first row)
   * - DR4
     - Hits of two events two cycles apart in one bin. The second reads the cleared
       buffer but takes the first's in-flight count.
     - serious
     - The forwarding compare includes the buffer select.
     - ``test=boundary`` (hot bin across the swap)
   * - DR5
     - A window change reaches the layers at different times within one event, and a
       mask of three registers can be applied with one row group old. An APB reset in
       mid-transfer leaves a request set.
     - serious
     - ``APPLY``, an applied copy, two settings copies loaded at each event's first end
       of event, the core's handshake end cleared synchronously by the APB reset, and a
       staging copy discarded if loaded within four cycles of that clear.
     - ``test=settings`` (apply at each offset around a boundary, APB reset in
       mid-transfer)
   * - DR6
     - Event 1 closes 300 cycles after event 0, then event 2 fills buffer A while event
       0's search and clear still use it.
     - serious
     - Beats into a busy buffer are dropped and the event is flagged ``lost`` and not
       searched. An event closing during a search is flagged ``overrun``. Every
       unsearched buffer is cleared. Decisions wait in a queue of four.
     - ``test=overrun`` (closes 300 and 2 cycles apart)
   * - DR7
     - ``rst_n`` pulses in mid-event and the next events are counted on stale maps,
       since the SRAMs have no reset.
     - serious
     - After a core reset all SRAMs are cleared, the settings are sent again and the
       streams restart together. SRAM enables are off in test mode.
     - ``test=core_reset``
   * - DR8
     - Two channels holding the cone engines and a middle band do not fit the core
       height.
     - serious
     - Channels hold only read registers, port muxes, ingest and hold cells. The cone
       engines sit at the channels' open ends. Sizes come from the synthesized areas.
     - placement run, floorplan check and congestion map (see Run records)
   * - DR9
     - Decisions leave exactly 900 cycles after each close, so their spacing only
       repeats the bench's event spacing and cannot show a slow block.
     - serious
     - The goals hold the longest buffer turnaround (status ``TURNAROUND``) to 1,384
       cycles and overruns to zero.
     - ``test=workload`` (``turnaround_cycles`` against the model's exact figure)
   * - DR10
     - The SRAM inputs need 0.82 to 0.96 ns of hold at the slow corner, more than at
       the fast one, so a fast-corner repair leaves slow-corner violations.
     - serious
     - Hold is repaired at both corners, and the channels keep room for delay cells.
     - routed run, hold at both corners with the SRAM input pins reported apart
   * - DR11
     - The recentering loop uses all eight cycles, with no reserve.
     - minor
     - The specification says so. If a stage must split, the address register at the
       map buffer goes.
     - assertion in ``bvtx_recenter``, every bench run
   * - DR12
     - The ``cells`` limit allows three times the planned size.
     - minor
     - None, because synthesis settings alone move the count by half. The planned size
       is held by the count at the first synthesis.
     - first synthesis record
   * - DR13
     - The plan's cell split added up to 29,000, not 31,000.
     - minor
     - Replaced by the synthesized split.
     - first synthesis record

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 31 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - An event whose 12-bit ID equals the previous one after a wrap is taken as a
       repeat, so its decision is lost and the next event is merged into it.
     - serious
     - A repeat needs the same ID as the stream's previous accepted end of event and
       fewer than 1,384 edges since it.
     - ``test=contract`` (equal ID after more than 1,384 cycles)
   * - S2
     - After one ``APPLY`` only every other event uses the new settings, because
       nothing loads the second copy.
     - serious
     - At every event's first end of event the next copy is loaded, from staging when a
       transfer waits and otherwise from the current copy.
     - ``test=settings`` (several events after one apply)
   * - S3
     - After a core reset, streams whose ends of event straddle the restart point take
       up on different events, and an event is searched with an empty layer and no
       flag.
     - serious
     - The restart waits for 16 edges without any end of event, then every stream
       drops beats until its next end of event.
     - ``test=core_reset`` (ends of event on both sides of the restart)
   * - S4
     - An APB reset during a transfer changes the applied copy while the core loads it,
       leaving mixed bits in staging.
     - serious
     - The core takes the APB reset synchronously and discards a copy loaded fewer than
       four cycles before it, keeping an older complete one in staging. The leg of
       ``presetn`` into ``u_apb_core_reset`` is bounded to 4.0 ns so that the clear
       reaches the core by the next ``clk`` edge.
     - ``test=settings`` and ``test=staging`` (APB reset in mid-transfer), and
       ``scripts/reset_legs.py`` on each placed and routed database (+8.242 and
       +8.073 ns on route-18 and d6-route-6)
   * - S5
     - Capture (``test_mode`` 1, ``scan_en`` 0) is timed in no mode, so hold between the
       two clock trees is never checked.
     - serious
     - The ``shift`` constraints leave ``scan_en`` free, and the clock gates and SRAM
       enables follow ``test_mode``.
     - sign-off timing in ``shift``
   * - S6
     - A core reset while software has written only part of a new group activates the
       half-written group.
     - serious
     - After a core reset the applied copy, which only ``APPLY`` and the APB reset
       change, is sent.
     - ``test=core_reset`` (partial write before the reset)

Clock tree review
-----------------

The cases worked were the SRAM clock lead against the macros' hold at both corners, the
branch behind the test clock mux in ``shift``, a gated branch's enable against its gate
and the port registers' skew. The gates' enable setup (6.1 ns and more to spare at the
slow corner) and the port registers' skew showed no fault.

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 31 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - CT1
     - The timing budget and the clock tree gave different SRAM input hold figures.
       With the lead, an SRAM input has less hold slack at the fast corner (+0.30 ns)
       than at the slow one (+0.56 ns), so the slow corner does not bind.
     - minor
     - One set of figures with their clock slew, and hold repair of the SRAM inputs at
       both corners.
     - sign-off hold at the fast corner, route-12 (signoff-9)
   * - CT2
     - Four of the five SRAM pairs are over 500 um from the first branch point. Fed from
       later taps, their lead falls to about 0.7 ns, 0.35 ns at the fast corner, and an
       input launched by an early register then misses hold by 0.05 ns.
     - moderate
     - Taps up to 1,000 um away, the tap chosen by its measured arrival with late
       arrivals weighted three times, and hold repair at both corners.
     - SRAM lead table of ``scripts/clock_groups.py`` at both corners, sign-off hold,
       route-12 (signoff-9)
   * - CT3
     - In ``shift`` nothing bounds the skew between the APB registers behind the test
       clock mux and the core registers. A scan hop between them fails hold at the fast
       corner above 0.15 ns of skew.
     - moderate
     - Shift hold is repaired at both corners with 0.1 ns of margin, and the tree is
       measured in ``shift`` as well.
     - ``scripts/clock_groups.py --mode shift`` at both corners, sign-off ``shift``
       hold, route-12 (signoff-9)
   * - CT4
     - A gate was given 0.2 to 0.4 ns. ``sg13g2_slgcp_1`` takes 0.43 ns with eight
       ``sg13g2_buf_8`` inputs and 0.59 ns with 0.1 pF at the slow corner.
     - moderate
     - The plan gives 0.4 to 0.6 ns and feeds the gates early in the trunk.
     - gate arrivals of the tree stage, run record *Clock tree of release 1.1*
   * - CT5
     - The depth and latency estimate left out a trunk level and the branch level under
       each bank gate (199 or more registers need 25 leaves).
     - minor
     - Five or six buffers to an ungated register, and 1.75 to 1.85 ns to the banks'
       registers at the slow corner.
     - run record *Clock tree of release 1.1*
   * - CT6
     - The tree counted 5,088 clock pins, but with ``test_mode`` at 1 the APB registers
       join it.
     - minor
     - 5,371 clock pins and 672 leaves at the least.
     - tree structure of ``scripts/clock_groups.py``, route-12

Six-layer derivative review
---------------------------

The plan of the derivative (*Beaumaris-VTX specification*, section Six-layer derivative)
was reviewed from the statement of work and the specification alone, while its first
development run was being built. The review changed the specification's text and no
input of that run. The cases worked were the outline and the west edge's 206 hit and
seed pins, the rows, channels and band, the recentering loop with six layer totals and
its wires across the macro rows, the cluster decision's place, the heaviest draw against
the five north taps at 1.25 times, the twelve SRAM clock pins' lead at both corners and
the scan chains. These showed no fault: the outline, pair, band and gap figures, the pin
pitch (6.1 um), the loop's seven stages in eight cycles with three adder levels, a loop
route that crosses no SRAM, the tap places, a static drop of 0.34% to 0.40% by a
three-region model of the straps, the strap and ring densities, the SRAM lead against the
macros' hold at both corners with hold repair for the rest, the tree depth (727 leaves)
and the chains of 726 flops.

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 31 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - The far ends of the outer channels lie 912 um east-west and 355 um north-south
       from the band's centre, 1,267 um, over the plan's 1.2 mm for stages 3 and 7. The
       hit pipelines to the farthest channels (1.7 mm) had no budget.
     - moderate
     - The budget of these stages is the period for a buffered wire, as for every
       register-to-register path, and each hit pipeline stage has the same budget.
     - setup slack of the routed derivative by sign-off, d6-signoff-3 (+0.053 ns; +0.152 ns
       in d6-signoff-2)
   * - D2
     - The derivative had no power limit, and 20% over the block's 54.6 mW breaks the
       block's 56.0 mW goal.
     - moderate
     - The derivative's power and clock tree power are reported beside the block's, with
       no goal, and the drop and current density limits apply at 1.25 times its
       measured power.
     - sign-off power (62.84 mW), drop (0.283%) and the current density check (32.2%
       of the allowed 70%), d6-signoff-3
   * - D3
     - The strip east of the south row that the cluster decision is measured against was
       not sized (281.9 x 704.7 um, 30% smaller than the block's box), and the text put
       part of the unit at the band's centre.
     - minor
     - The strip's size and the unit's share of it (54%) are given. The unit is not
       fenced, and its gates stand at the centre of what they drive.
     - block picture of d6-route-4 (``doc/images/block6.png``); the unit spreads over
       the south half, see the run record *Six-layer derivative*
   * - D4
     - The sixth layer's 3,784 cells did not follow from the counts given, and the two
       six-layer counts differed by 205.
     - minor
     - Both counting methods are named, with the block's count by the same method
       (33,622).
     - first synthesis of the derivative, run record *Six-layer derivative*
   * - D5
     - The derivative is 21% above the statement of work's 31,000 cells and did not say
       so.
     - minor
     - The departure is stated and the planned size is corrected to 37,400 logic cells.
     - run record *Six-layer derivative*
   * - D6
     - The die is 1.95:1, not 2:1.
     - minor
     - The rule makes the core 2:1, and the die adds the ring margin. The text says so.
     - specification, section Floorplan of the derivative

Metal-only change review
------------------------

The plan of the tape-out base with spare cells and of revision B (``doc/eco.rst``, the
*Beaumaris-VTX specification*, sections Spare cells and Revision B of the six-layer
derivative, and the scripts they name) was reviewed before its runs, by working
concrete cases through it on copies of the release run of 57517ad's databases. These
showed no fault: spares through the tree builder with dont_touch flops (no error in
239 s, every spare kept, the routed-round repair of ``func`` touched none), spare flops
kept from scan stitching, which takes only cells with an ``SCD`` pin, tie fanout (eight
at most, and the report rejects nine), the accept gate against record bit 16 and the
queue of four decisions (only the decision word's leg of ``dec_data[16]`` changes, and
the flag counter reads the queue head), the longest new wire and hold on the
reconnected path (on d6-route-4, 2.03 ns of setup through the decision word's leg and
3.26 and 3.57 ns through ``missing`` and ``mismatch``, 0.58 ns of hold at the fast
corner, new wires up to about 400 um on the cluster lattice), and the test-leg and scan
delay cells in ``func`` (the mux's ``A1`` arc is disabled there). Crossings, filler
insertion and the routed ECO were not run with spares. The derivative's unit placement
was not part of the plan reviewed.

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 31 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - M1
     - Revision B's configuration has no ``[frozen]`` table, and ``make REVISION=B``
       would build a whole new layout from revision B's netlist into its build folder.
     - major
     - Open. The change stage and the ``[frozen]`` table are not written yet, so
       revision B is checked for design and bench only, and its layout is not built.
     - README, section Release 1.3 in progress
   * - M2
     - ``make signoff LAYERS=6 REVISION=B`` ran the derivative's configuration on its
       build folder, because the sign-off script chose both from the layer count.
     - major
     - ``scripts/signoff_all.sh`` takes the configuration and build folder that the
       Makefile names.
     - ``make -n signoff LAYERS=6 REVISION=B``
   * - M3
     - The spares take 2.67% (block) and 2.76% (derivative) of the logic area at the
       floorplan, over the 1.5 to 2% planned, and the script only warns.
     - moderate
     - Open. The reach sets the count. The specification states the share, and the run
       record gives the figures and the untried remedy (reach to the nearest cell of a
       cluster).
     - run record *Tape-out base of release 1.3*, section Spare cells
   * - M4
     - Sign-off's structure check names no spare, and no configuration lists them.
     - moderate
     - The structure check reports no finding on a spare, and an ``[[allow]]`` entry
       that matches nothing fails, so each configuration names the spares and the
       reason in a comment of its structure section.
     - structure check on the block's placed database with spares (7 of 7 passed)
   * - M5
     - The spare script was not called by the flow, and the stage digest did not cover
       it.
     - minor
     - ``flow/post_pdn.tcl`` sources it after the power grid, and the floorplan stage's
       digest covers it and ``BVTX_SPARE_REACH``.
     - CI, flow through placement with the spare report on the placed database
   * - M6
     - Matching revision B's gates by structure would take cells outside the kit and
       unchanged ``u_recenter`` gates into the patch, since synthesis restructures both.
     - moderate
     - The change stage derives the patch by equivalence of the changed register inputs
       over nets of the base (``doc/eco.rst``).
     - open with the change stage
   * - M7
     - The synthesized netlist carries the checkout's path, so a base built elsewhere is
       not byte for byte the same.
     - minor
     - The base and revision B are built in one checkout, and the ``[frozen]`` start is
       that build's ``6_final.odb``.
     - ``doc/eco.rst``, section Change stage
