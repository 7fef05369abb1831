Beaumaris-VTX specification
===========================

Beaumaris-VTX is the region-of-interest muon cluster vertex finder of a Level-1
displaced-decay trigger ASIC. One instance serves one muon-system sector. For every
event that the Level-0 muon trigger accepts, the block counts the hits of each chamber
layer into a 64 x 64 map of eta and phi bins, sums a programmable window around each
Level-0 region of interest on all layers at once, moves the window to the weighted
centre up to twice more, and sends one decision word and up to eight cluster records
exactly 900 cycles after the event ends.

The block is built in IHP SG13G2 for a core clock of 120 MHz. The planned size is six
chamber layers (``LAYERS = 6``, 5 to 7 accepted), about 31,000 standard cells and two
512 x 32 single-port SRAMs per layer. Throughput is one event every 1,400 cycles at any
layer count.

Conventions
-----------

Time is counted in ``clk`` cycles at the ports. A port edge is the rising edge of
``clk`` at which the input registers sample the ports. A beat "at edge t" is one that
the input registers sample at edge t. An output value "at edge t" is the value that a
receiver samples at edge t. All inputs pass through pipelines of the same depth before
any decision is taken on them, so every rule below is stated at the ports, and the
depth of the pipelines is invisible.

Widths are for ``LAYERS = 6`` unless a formula is given. Each field of a per-layer bus
is packed with layer 0 in the low bits, so layer ``l`` of ``hit_eta`` is
``hit_eta[6*l+5:6*l]``.

Streams
-------

There are ``LAYERS + 1`` input streams. Stream ``l`` (0 to ``LAYERS - 1``) carries the
hits of chamber layer ``l``. The seed stream carries the Level-0 regions of interest.

A beat is an edge at which a stream's ``valid`` or ``eoe`` is high. A beat with
``valid`` high carries a hit (or a seed). A beat with ``eoe`` high carries the end of
event and its 12-bit bunch-crossing ID, and may carry the event's last hit at the same
time. The ID field is read only on a beat with ``eoe`` high.

Input contract
~~~~~~~~~~~~~~

The trigger's readout guarantees the following. The block relies on it for its
results, and detects every breach of it without losing step.

* A stream carries at most one beat in any two consecutive edges.
* All ``LAYERS + 1`` streams end an event within 16 cycles of each other, so the last
  end of event is at most 16 edges after the first.
* Events close at least 1,400 cycles apart.
* The seed stream carries at most eight seeds per event.

Map and hit counting
--------------------

Each layer has two map buffers, 0 and 1. A map buffer is one 512 x 32 SRAM holding a
64 x 64 map of 4-bit counts, eight bins to a word.

=================  =============================================
item               definition
=================  =============================================
word address       ``{eta[5:0], phi[5:3]}``
bin in the word    ``phi[2:0]``, occupying bits ``4*phi[2:0]+3`` to ``4*phi[2:0]``
count              unsigned 4 bits, saturating at 15
=================  =============================================

A hit is counted when its layer's stream accepts it (see Event control) and
``tmin <= time <= tmax``, with the time window that the layer took at its last swap.
Counting increments the hit's bin in the layer's fill buffer, unless it already holds
15. Hits outside the window are ignored and raise no flag.

Read-modify-write schedule
~~~~~~~~~~~~~~~~~~~~~~~~~~

The fill SRAM alternates fixed read and write slots, on even and odd cycles of a
free-running phase. A hit waits at most one cycle for a read slot. If the read happens
at edge r, the word is registered at r + 1, incremented, registered as write data at
r + 2 and written at r + 3, using the SRAM bit mask so that only the hit's bin changes.
At one hit every two cycles the port is busy on every cycle.

The write of one hit lands after the read of the next. A hit whose word is still being
updated therefore takes the count in flight instead of the SRAM's. The comparison
includes the buffer select and the whole word address and bin, so the first hit of an
event never takes the last count of the previous event, and a hit in another bin of
the same word reads the SRAM's value for its own bin. The outcome is exact: every
accepted hit in the window adds one to its bin, up to 15, whatever the spacing.

Event control
-------------

Each stream has a fill select (the map buffer or seed bank that it writes, 0 or 1) and
a state.

=========  ==========================================================================
state      meaning
=========  ==========================================================================
run        beats are taken
late       the stream was swapped by a forced close and drops its hits until an end of
           event takes it back to run
halt       after a core reset, until the restart described under Resets
resync     after a restart, drops every beat until its next end of event
=========  ==========================================================================

Each map buffer index (0 or 1) is busy from the close of the event that filled it
until its clear has finished. A busy index covers the map buffers of every layer and
the seed bank of the same index.

Beats
~~~~~

At every edge t the streams are handled first and the close second. For a stream with
a beat at t:

1. In halt, the beat is dropped.
2. If the stream had a beat at t - 1, taken or dropped, the beat is dropped and flag
   ``rate`` is raised. Of three beats on consecutive edges only the first is taken.
3. In resync, the beat is dropped. If it carries an end of event, the stream goes to
   run without a swap. In late, every hit is dropped, including one that rides on an
   end of event, and sets the stream's lost bit. An end of event with the ID of the
   event that the stream missed is dropped, clears the lost bit, takes the stream to
   run without a swap and raises flag ``late``. An end of event with any other ID is
   handled by steps 5 and 6 as in run, and takes the stream to run when it is accepted.
4. In run, a hit is taken if the stream's fill select is not busy at t. Otherwise the
   hit is dropped and the stream's lost bit is set.
5. In run, an end of event is a repeat if the stream already ended the open event, or
   if its ID equals the ID of the stream's previous accepted end of event and that one
   was accepted fewer than 1,384 edges before t. A repeat is dropped, swaps nothing,
   opens no event and raises flag ``repeat``. The hit that it rides on, if any, is
   still handled by step 4.
6. Otherwise the end of event is accepted. If no event is open, it opens one, with
   its first end of event at t. The stream records its ID, ends the open event, hands
   its lost bit to the event and clears it, and swaps (its fill select is inverted).

A hit is taken into the fill select before the swap of the same beat. Because the
streams are handled before the close, a beat at the close edge still finds the closing
event's buffer free. Flags ``rate``, ``late`` and ``repeat`` are held and go to the
next event that closes at or after the edge that raised them, and are lost with it if
that event is dropped for a full queue.

Close
~~~~~

The open event closes at edge t when every stream has ended it, or when
t = first + 16, whichever comes first. A stream that ends the event at first + 16 is
therefore in time. At the close:

* every stream that has not ended the event is missing. It is swapped now, hands its
  lost bit to the event, goes to late, and its layer is flagged (``missing``);
* the event's ID is the seed stream's ID, or, when the seed stream is missing, that of
  the lowest layer that ended the event. A layer whose ID differs is flagged
  (``mismatch``);
* the event's buffer index X is the fill select that the streams had when the event
  opened;
* the event is not searched, and flag ``lost`` is raised, when any stream handed it a
  set lost bit or when index X is still busy;
* the event is not searched, and flag ``overrun`` is raised, when an earlier event's
  search is running at t;
* the event is not searched, sends no decision and is counted in ``DROPPED`` when the
  decision queue is full at t. Its flags are formed all the same, so it counts in
  ``OVERRUNS`` when it carries ``lost`` or ``overrun``;
* otherwise the event is searched.

Search, clear and turnaround
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A searched event with P passes in all (see Search) is searched from t + 5 to
t + 5 + 25P. A close at t' with t < t' < t + 5 + 25P meets a running search. Its map
buffers are then cleared, and index X is free again for beats at edges
t + 517 + 25P and later. An event that is not searched is cleared from t + 5 and index
X is free at t + 517, unless X was already busy at t, in which case the running clear
covers it and nothing more is started. The turnaround of an event is the number of
edges from its close until X is free (517 + 25P, or 517). Status register
``TURNAROUND`` holds the longest since the core reset and is updated when the buffer
becomes free. ``FLAGGED`` counts when the decision word leaves, and ``EVENTS``,
``DROPPED`` and ``OVERRUNS`` count at the close.

Under the input contract the longest turnaround is 517 + 25 x 24 = 1,117 edges. A
stream can swap into the buffer no earlier than 1,400 - 16 = 1,384 edges after the
close, so the margin is 267 edges.

Search
------

The seed bank of index X holds the event's seeds in arrival order, seed index 0 to 7.
Seeds after the eighth are dropped and flag ``seed_overflow`` is raised for the event
that uses the bank. Seeds are searched in index order. An event with no seeds is
searched with P = 0. A seed bank is emptied, its flag included, when the seed stream
swaps into it. Flag ``seed_overflow`` is reported whether or not the event is
searched.

Passes
~~~~~~

A pass reads a window of 9 x 9 bins centred on (ce, cp). The first pass of a seed is
centred on the seed's (eta, phi). A pass reads nine rows of two words on every layer in
parallel, always 18 reads in the same order and number.

==========  ====================================================================
item        definition
==========  ====================================================================
row r       0 to 8, eta = ce + r - 4
word k      0 and 1, word index w = floor((cp - 4) / 8) + k
read order  (r, k) = (0, 0), (0, 1), (1, 0), ... (8, 1)
outside     a read whose eta lies outside 0 to 63, or whose w lies outside 0 to 7,
            returns zero counts
column c    the bin at phi = 8w + b has column c = phi - cp + 4, and lies in the
            window when 0 <= c <= 8
==========  ====================================================================

Each bin in the window contributes ``n = count * M[r][c]``, where M is the mask. Each
layer sums N_l = sum of n, E_l = sum of n * (r - 4) and P_l = sum of n * (c - 4). The
totals are N, E and P, the sums over the layers. The layer count is the number of
layers with N_l >= ``layer_threshold``.

Reciprocal and new centre
~~~~~~~~~~~~~~~~~~~~~~~~~

The offsets are the rounded quotients E / N and P / N, computed with a normalized
reciprocal table so that the model matches the RTL bit for bit.

* If N = 0, both offsets are 0.
* Otherwise let L = floor(log2 N), the position of N's leading one.
* idx = ((N << 6) >> L) - 64, the six bits below the leading one, 0 to 63.
* R = floor(2^23 / (129 + 2 * idx)), an unsigned 16-bit value from 32,896 to 65,027.
* de = floor((E * R + 2^(15 + L)) / 2^(16 + L)), with floor towards minus infinity
  (an arithmetic shift), then clamped to -4 to 4. dp is formed from P alike.
* The new centre is ce' = clamp(ce + de, 0, 63) and cp' = clamp(cp + dp, 0, 63).

The RTL need not multiply. Since abs(E) <= 4N, each offset is fixed by comparing abs(E),
normalized to N's leading one, with four thresholds per table index (the smallest
normalized abs(E) that gives an offset of 1, 2, 3 and 4), which are derived from R. The
comparison gives the same de and dp as the formula for every N up to 8,505 and every
abs(E) <= 4N.

The table entry R is 2^16 divided by the centre of the table interval, so the relative
error of R is below 1/128 and an offset of at most 4 is off by at most 0.032 before
rounding. For example N = 67 and E = 236 give 3.496 against an exact 3.522.

Stop rule
~~~~~~~~~

A seed stops after a pass when N = 0, when de = 0 and dp = 0, or after its third pass.
Otherwise the next pass is centred on (ce', cp'). The seed's cluster is that of its
last pass: multiplicity N, layer count, centre (ce', cp') and seed index.

Timing of a pass
~~~~~~~~~~~~~~~~

Every pass takes exactly 25 cycles, whether the next pass belongs to the same seed or
the next one. The 18 reads of a pass use 18 consecutive edges. From the last read of
one pass to the first read of the next there are exactly eight edges, taken by the
recentering loop.

=======  ==========================================  ======================
stage    work                                        place
=======  ==========================================  ======================
1        SRAM access into the read register          layer channel
2        bin selection, mask, row sums, accumulate    cone engine
3        layer totals to the recentering unit        cone engine to centre
4        cross-layer adders, layer count             recentering
5        normalize and reciprocal table              recentering
6        offsets, new centre, stop test              recentering
7        next row address to every map buffer        centre to channels
=======  ==========================================  ======================

The SRAM samples the address one edge after stage 7 registers it, so seven stages use
all eight cycles, and none is in reserve. An assertion in ``bvtx_recenter`` holds the
gap to eight edges in every simulation.

Cluster decision
----------------

Thresholds and merge
~~~~~~~~~~~~~~~~~~~~

A cluster is accepted when N > 0, N >= ``multiplicity_threshold`` and its layer count
>= ``layer_count_threshold``. Accepted clusters are taken in order of decreasing N,
ties by lower seed index. A cluster whose centre lies within two bins of a cluster
already kept, in both eta and phi (abs(d eta) <= 2 and abs(d phi) <= 2), is dropped. The
kept clusters are sent in that order. The event is accepted when at least one cluster
is kept.

The search and the decision use the thresholds and mask of the event's own settings
copy, taken when the event closes.

Decision word
~~~~~~~~~~~~~

==========  ==================  ===============================================
bits        field               meaning
==========  ==================  ===============================================
11:0        ``bcid``            the event's ID
15:12       ``count``           number of records that follow if none is cut, 0 to 8
16          ``accept``          at least one cluster kept
17          ``missing``         a stream was missing at the close
18          ``mismatch``        a layer's ID differed from the event's
19          ``repeat``          a repeated end of event was dropped (step 5)
20          ``rate``            a beat was dropped for the rate (step 2)
21          ``seed_overflow``   seeds after the eighth were dropped
22          ``lost``            beats were lost, the event was not searched
23          ``overrun``         a search was running at the close, not searched
24          ``dropped``         a decision was dropped for a full queue (see
                                Output timing and queue)
30:25       layer faults        bit 25 + l is set when layer l is missing or
                                mismatched, for layers 0 to 5 (bits for
                                l >= LAYERS are 0)
31          ``late``            a late end of event was dropped (step 3)
==========  ==================  ===============================================

Flag ``repeat``, ``rate`` and ``late`` report what happened since the previous close.
An event that is not searched has count 0 and accept 0. In revision B of the six-layer
derivative, ``accept`` is also 0 when ``missing`` or ``mismatch`` is set (section
Revision B of the six-layer derivative). A missing seed stream sets
``missing`` without a layer fault bit, and so does a missing layer 6 when
``LAYERS = 7``.

Cluster record
~~~~~~~~~~~~~~

=======  ================  ====================================
bits     field             meaning
=======  ================  ====================================
5:0      ``eta``           centre eta, ce'
11:6     ``phi``           centre phi, cp'
25:12    ``multiplicity``  N of the last pass
28:26    ``layers``        layer count of the last pass
31:29    ``seed``          seed index
=======  ================  ====================================

Output timing and queue
~~~~~~~~~~~~~~~~~~~~~~~

The decision word of an event that closes at edge t is on ``dec_data`` at edge
t + 900, with ``dec_valid`` and ``dec_first`` high. Its records follow at t + 901,
t + 902 and so on. ``dec_last`` is high on the last word sent, which is the decision
word itself when there are no records. The latency is the same for every event,
searched or not, forced close or not. When ``dec_valid`` is low, ``dec_first``,
``dec_last`` and ``dec_data`` are 0.

Decisions wait in a queue of four entries. An entry is taken at the close and given
back after its last word is sent. An event that closes at edge t with four entries
taken sends nothing, is counted in ``DROPPED``, and sets ``dropped`` in the first
decision word sent at t + 4 or later. A
decision word that falls due while an earlier event's records are leaving cuts them
short. The record sent at the edge before the new decision word then carries
``dec_last``.

Configuration
-------------

Settings are written into the working registers of the APB slave on ``pclk``. They
take effect as a group when software writes ``APPLY``. The working registers are then
copied into the applied copy on ``pclk``, and the applied copy is transferred to a
staging copy in the core by a handshake. While a transfer is in flight, writes wait
(``apb_ready`` low). The applied copy changes only by ``APPLY`` or by an APB reset.

The core keeps two copies of the settings, indexed like the map buffers. When event n
opens (its first end of event), event n + 1's copy is loaded: from the staging copy
when a completed transfer is waiting, which is then used up, and otherwise from event
n's copy, so that settings stay in force until they are changed. Each layer takes its
time window from the new copy when it swaps. Event n + 1's search and decision use the
same copy, taken at its close. No event ever mixes two settings.

A transfer is complete in the core between 2 and 12 ``clk`` cycles after the ``pclk``
edge that ends the ``APPLY`` write, when ``pclk`` runs at 50 MHz and neither domain is
in reset. It replaces the staging copy only then, and a complete copy that waits in
staging stays there until it is used or replaced. A first end of event inside that
window loads into the next event's copy either the new group or the copy it would load
without the transfer (free). A first end of event after it loads the new group.

Resets
------

Both resets are active low and asserted asynchronously. Each domain leaves reset
through its own reset synchronizer. No port accepts a transfer while the logic behind
it is in reset.

Core reset alone
~~~~~~~~~~~~~~~~

``rst_n`` low drops the events in progress, the flags held for them and the decisions
waiting, returns the core's settings copies to their defaults, zeroes the status
counters, and puts every stream in halt with no previous ID. The outputs ``dec_*`` are 0
during the reset. After the reset ends, all SRAMs are cleared together (512 cycles),
because an SRAM has no reset and may hold counts from before the reset or from scan
shift, and the APB slave sends its applied copy again. Once both have finished, the core
waits for 16 consecutive edges with no end of event on any stream. It then loads both
settings copies from the latest complete staging copy, gives every layer the time window
of that copy, and puts every stream in resync, so that all streams take up again on the
same event. The end of event that ends resync opens no event. The first complete event
after it is processed as usual.

When ``pclk`` runs and ``presetn`` is high, the clear and the transfer finish between
511 and 558 edges after the first edge at which ``rst_n`` is sampled high.

The APB slave sees the core reset from the third ``pclk`` edge after ``rst_n`` falls
up to the fourth after it rises at the latest. In that time an APB read of a status
register completes at once with ``apb_slverr`` high and ``apb_rdata`` 0, and a write
completes at once into the APB register. A status read set up at the first or second
``pclk`` edge after the fall, or a write set up there that meets a transfer in flight,
ends in its third or second access cycle.

APB reset alone
~~~~~~~~~~~~~~~

``presetn`` low returns the working and applied registers to their defaults. When it
ends, the applied copy (the defaults) is sent, its transfer is complete in the core 2 to
12 ``clk`` cycles after the fifth ``pclk`` edge after ``presetn`` rises, and the core
applies it at the next event as above while event processing goes on. The core's end of
the handshake is also reset by ``presetn``. It takes ``presetn`` through a synchronizer
on ``clk`` and uses it as a synchronous clear, and a copy that was loaded fewer than
four cycles before that clear is discarded, while an older complete one in staging is
kept, so an APB reset in mid-transfer can neither leave a false request nor a staging
copy with mixed bits.

While ``presetn`` is low ``apb_ready``, ``apb_rdata`` and ``apb_slverr`` are 0. An
access that is under way when the reset ends, including one whose setup phase is at the
first ``pclk`` edge after ``presetn`` rises, waits with ``apb_ready`` low until the
slave has left reset and then completes normally.

Registers
---------

The APB3 register map, the settings' defaults and the order of accesses that meet are
given in *Beaumaris-VTX interface*, sections Registers and Access ordering.

Clocks, modes and test
----------------------

========  =============================  ===================================
clock     func                           shift
========  =============================  ===================================
``clk``   8.333 ns                       33.333 ns
``pclk``  20 ns, asynchronous to clk     replaced by clk through the test clock mux
========  =============================  ===================================

In ``func``, ``pclk`` may stop between APB accesses. The restart after a core reset
waits for the settings transfer, so ``pclk`` must run then.

In ``func``, ``test_mode`` and ``scan_en`` are 0. In ``shift`` both are 1 and every flop
shifts on ``clk``. Both resets are held asserted while ``test_mode`` changes. When
``test_mode`` is 1, every clock gate is open through its test enable, the SRAM enables
are held off, and the reset synchronizers are bypassed by ``rst_n`` and ``presetn``.
Capture runs with ``test_mode`` 1 and ``scan_en`` 0 and is timed in the ``shift``
constraints, which leave ``scan_en`` free. Full scan is inserted after synthesis in
eight chains stitched by location. No chain ends on a synchronizer's first stage. Each
chain starts and ends on a flop clocked straight from ``clk``, so that ``scan_in`` and
``scan_out`` are timed in the core domain in ``func``: a timing model does not carry the
bound on a clock crossing behind a port. The scan ports stand in the RTL with
``scan_out`` tied low.

Clock gates stand in front of each layer's cone engine, the recentering unit, the
cluster decision and each of its four record banks, the seed buffer and the register
file.

The RTL was frozen at commit 0d907cd. Since then it has changed at eb5784b, which adds
revision B under a define and leaves revision A's netlists unchanged, and at 8ea7f87,
which repairs the settings staging copy, the return of a late stream to run and the
reset of the status word. Other work changes only the flow, the constraints and the
documents.

Size
----

The size follows the number of layers. The first synthesis of the RTL (run
``synth-layers``, see the run records) gives these counts of logic cells, buffers and
ties left out.

======  ==============  ======
LAYERS  logic cells     SRAMs
======  ==============  ======
5       33,567          10
6       37,201          12
7       40,858          14
======  ==============  ======

Five layers come nearest the planned 31,000 cells, so ``LAYERS = 5`` is the
implemented size and the corrected planned size is 33,600 logic cells with ten SRAMs.
A layer costs about 3,650 cells: a cone engine of 2,090, a map buffer of 540 with its
two SRAM wrappers, an ingest of 370, and its share of event control. The fixed part is
led by the cluster decision (7,030 cells, 1,588 flops, most of them the queue's record
storage), event control (4,800) and recentering (3,470).

Floorplan
---------

The outline is fixed at the RTL freeze (0d907cd). It was derived once from that
synthesis as a 2:1 core at a starting utilization of 53% with a margin for the supply
ring, and the flow takes it as numbers, so that a change of synthesis settings can't
move it. Each layer's two SRAMs form a pair, the upper one in R0 and the lower one in MX,
so both pin edges face a horizontal channel between them. The pairs of the first
``ceil(LAYERS / 2)`` layers form a north row flush with the north core edge, the rest a
south row flush with the south core edge, and the pairs of each row are spread evenly
over the width. A macro-free middle band runs the width of the core between the rows.

The outline comes from the synthesis at the RTL freeze (run route-5), the channel from the
placement run ``place-5`` (see the run records).

==========================  ===========================================================
item                        derivation
==========================  ===========================================================
cell area                   516,035 um2 without the buffers that ABC inserts
SRAM area                   10 x 416.64 x 191.34 = 797,199 um2
core area                   (516,035 + 797,199) / 0.53 = 2,477,800 um2
core width                  sqrt(2 x 2,477,800) = 2,226.10, rounded up to the 0.48 um
                            site pitch, 2,226.24 um
core height                 1,113.12 um, rounded up to 295 rows of 3.78 um, 1,115.10 um
core                        (30.24, 30.24) to (2,256.48, 1,145.34) um
die                         30.24 um margin for the supply ring on each side, (0, 0) to
                            (2,286.72, 1,175.58) um, 2,688,243 um2
channel                     read registers, port muxes and ingest of one layer
                            (20,236 um2) and 2,500 um2 for the SRAM inputs' hold cells,
                            at 0.60 density over the 416.64 um SRAM width, plus 7.56 um
                            pin keep-outs on both sides, rounded up to 29 rows, 109.62 um
pair                        2 x 191.34 + 109.62 = 492.30 um
middle band                 1,115.10 - 2 x 492.30 = 130.50 um
gaps                        north row (layers 0 to 2) 244.08 um, south row (layers 3
                            and 4) 464.32 um
keep-outs                   5 um around each SRAM, 7.56 um on its pin edge, 20 um soft
                            blockages at each channel mouth
==========================  ===========================================================

The cone engine of each layer sits at the open ends of its channel and reaches into the
gaps and the band, so the read data never crosses a macro. Recentering, event control,
the seed buffer and the cluster decision share the middle band and the gaps. The boxes
that the flow's timing report measures each unit against are each layer's SRAM channel
less the pin keep-outs (416.64 x 94.50 um) for its map buffer and ingest, and the
south-east corner east of the south row up to 5 um below the north row (459.2 x
617.8 um) for the cluster decision. The units are not yet held to them. The hit
and seed pins are on the west edge, the decision pins on the east edge, ``clk`` and
``rst_n`` on the west edge at the height of the band, the APB pins on the south edge
west of the south row and the scan pins on the south edge east of it.

Spare cells
-----------

Both configurations carry spare cells, so that a functional change after the masks are
made can be done in metal and via layers alone. The flow places them at the end of the
floorplan stage in clusters of one kit, fixed on the rows, and every other step places
around them.

=====================  ==========================  ======  ===============================
function               cell                        count   inputs held at
=====================  ==========================  ======  ===============================
inverter               ``sg13g2_inv_2``, ``_4``    1 each  0
buffer                 ``sg13g2_buf_2``, ``_4``    1 each  0
two-input NAND, AND    ``sg13g2_nand2_1``,         1 each  1
                       ``sg13g2_and2_1``
two-input NOR, OR,     ``sg13g2_nor2_1``,          1 each  0
XOR                    ``sg13g2_or2_1``,
                       ``sg13g2_xor2_1``
AOI21, OAI21           ``sg13g2_a21oi_1``,         1 each  0
                       ``sg13g2_o21ai_1``
2:1 mux                ``sg13g2_mux2_1``           1       0
hold delay             ``sg13g2_dlygate4sd3_1``    1       0
flop with reset        ``sg13g2_dfrbp_1``          1       0 (clock, data, reset asserted)
ties                   ``sg13g2_tielo``,           3, 1    eight inputs at most each
                       ``sg13g2_tiehi``
=====================  ==========================  ======  ===============================

A kit is 18 cells in four rows, 15.84 x 15.12 um and 223.2 um2 of cell area. The kit
covers a small change in this library: a gate of each two-input function and polarity,
the two common complex gates, a mux for a select, buffers and inverters of two drives
for a longer wire, a delay cell, because a reconnected path can only gain hold from a
spare, and a flop for a new state bit. A flop with reset is taken, since every flop of
the design has one.

Every standard cell lies within 150 um (Manhattan) of a cluster's centre, so that a
spare's new wire is short enough for one period at the slow corner and adds little
capacitance. The clusters start on a checkerboard lattice over the rows, which covers a
Manhattan radius with the fewest points. A point in an SRAM keep-out moves to the nearest
free spot, clusters are added where a location is still out of reach and dropped where
the others cover it. The reach sets the count, 74 clusters in the block and 84 in the
derivative, 2.5 to 2.8% of the logic area (run record *Tape-out base of release 1.3*),
above the 1.5 to 2% planned.

Spare inputs are held by tie cells of their own cluster, and outputs are open. The flop's
clock, data and reset are held low, so it is no clock sink, its output is constant and
it is in no scan chain. Spares are marked dont_touch, and no repair or clock tree step
uses, moves, sizes or removes them. The scan check counts spare flops apart by name.

Power grid
----------

Each rail has five TopMetal2 pins on the north side of the core ring, evenly spaced at
x = W (2k + 1) / 10 of the die width W. The grid is a ring of 10 um on TopMetal1 and
TopMetal2, whose two rails stand 2 um apart on TopMetal1 and 5 um apart on TopMetal2 (the
kit's rule TM2.bR beside a line wider than 5 um), TopMetal1 straps of 10 um at a 100 um
pitch per rail that carry the current south, TopMetal2 straps of 12 um at an 80 um pitch (power only), Metal5 straps of 2 um
at a 20 um pitch over each SRAM crossing its Metal4 supply pins (``VDD!``,
``VDDARRAY!``, ``VSS!``), and Metal1 rails along the rows. Signals may use TopMetal1
between its straps, which take a fifth of the layer for both rails.

The static drop is limited to 2% per rail at 1.25 times the peak workload's power.
Static drop scales with the current, so the peak workload's own drop is held to
2% / 1.25 = 1.6% of 1.2 V, which is 19.2 mV. Current density is held to 70% of the
technology LEF's DC limit at 1.25 times the same currents. The limits (mA per um of
width, or per cut) are 1 on Metal1, 2 on Metal2 to Metal5, 15 on TopMetal1, 16 on
TopMetal2, 0.4 on Via1 to Via4, 1.4 on TopVia1 and 10 on TopVia2.

Clock tree
----------

The ``clk`` tree is planned from the floorplan and the clock gates of the RTL. The pin
sits on the west edge at the height of the middle band. The registers fill the core
around the two SRAM rows, and most of them lie in the band, the gaps and the SRAM
channels, so the tree is an H-tree over the register region. Its trunk comes from the pin
along the band, its first branch point splits the core into east and west halves, and the
next ones split each half into north and south and then into columns. The tree is built
with ``test_mode`` at 1, so that the branch behind the test clock mux is balanced against
the core tree as shift and capture see it. The kit's fanout limit of 8 holds on every
clock net.

=============  ==================  ============================================  ==========================
level          cell                place                                         load
=============  ==================  ============================================  ==========================
root, trunk    ``sg13g2_buf_16``   at the pin and at the H-tree's branch points  up to 8 buffers or gates
branch         ``sg13g2_buf_8``    at the centre of the buffers it drives        up to 8 buffers
leaf           ``sg13g2_buf_4``    at the centre of its cluster                  up to 8 clock pins within
                                                                                 50 um
own leaf       ``sg13g2_buf_4``    beside a register that the builder left on a  that register
                                   trunk net
SRAM branch    ``sg13g2_buf_4``    in each SRAM pair's channel, midway between   the pair's two ``A_CLK``
                                   the two pin edges                             pins
clock gate     ``sg13g2_slgcp_1``  at the centre of what it drives               its own branch
=============  ==================  ============================================  ==========================

The depth follows from the counts. With ``test_mode`` at 1 the tree reaches 5,371
register clock pins (5,087 ``clk`` flops, 282 APB flops behind the test clock mux and
two lockup latches). At eight a leaf they need at least 672 leaves, branch levels of eight
take these to 84 and 11 buffers, and two trunk buffers join those below the root, so an
ungated register sits five or six buffers below the pin. A gate takes the place of one
buffer level in its branch. A ``sg13g2_slgcp_1`` takes 0.4 to 0.6 ns at the slow corner
with the load of a branch of eight buffers, so its branches start early in the trunk. The
longest branch is the cluster decision's record banks, whose 1,072 registers are behind two
gates in series (``u_decision_gate`` and a bank gate). With the root, a trunk buffer, both
gates, a branch level and the leaves, they are reached after 1.75 to 1.85 ns at the slow
corner, and the builder delays the other branches to the same latency with buffers of the
list. The latency target of 2.0 ns leaves 0.15 to 0.25 ns for detours.

The tree's wires are estimated as ``Metal4`` and ``Metal5`` wires (0.66 ohm and 0.13 fF a
micron at the typical corner, against 2.5 ohm and 0.14 fF for the stock estimate of lower
layers), since the router puts long clock nets there. No repeater distance is forced,
so the builder repeats a wire only where the estimate asks for it. The tree's nets keep
the stock rule. A rule of twice the width and spacing on the trunk was planned, but the
routed ECO's incremental detailed route could not connect those nets (run record *Clock
tree of release 1.1*, section Routing).

Each clock gate stands at the centre of what it drives, and the cone engines, the
recentering unit, the seed buffer, the register file and the cluster decision start
their branches there. The builder leaves a gate where placement put it, so the tree stage
moves a gate that is more than ``BVTX_GATE_REACH`` (50 um) from the centre of its clock
loads. It also moves a leaf buffer that drives only registers and is more than
``BVTX_LEAF_REACH`` (100 um) from their centre, because the builder can cluster a
scattered unit's registers around a buffer between the clusters, and a 500 um leaf wire
breaks the clock slew limit of 150 ps at the typical corner. The test clock mux stands at the centre of the APB registers and
its two gates. In ``shift`` its ``A1`` input comes from the ungated tree, and the APB
branch behind it is part of the ``clk`` tree.

The ten SRAM clock pins are left out of the tree. Each SRAM pair's two clock pins face
each other across the pair's channel, and one buffer in the channel drives both. That
buffer is fed from an ungated tree buffer within 1,000 um that has room under the fanout
limit, chosen so that the SRAM pins lead the mean register by the planned 1.0 ns
(``BVTX_SRAM_CLOCK_LEAD``) or a little more. Of the four likeliest taps, the one whose
measured arrival comes nearest is kept, and a late arrival counts three times an early
one, because more lead costs only SRAM input setup, which has over 5 ns to spare. The
lead trades that setup for the SRAMs' input hold and gives the read data the same time
to reach its registers. The lead shrinks with the tree's delay at the fast corner, to
about half, and the flow's hold repair at both corners covers what it leaves.

Routing spreads the arrivals that the tree stage balanced on estimates: in route-11 the
skew grew from 0.29 ns at the tree stage to 0.49 ns on the extracted wires, mostly where a
clock gate, the kit's one weak size, drives a long net. The routed ECO's functional round
therefore sizes the tree's buffers on the extracted wires before any other repair, one
buffer a step, each step the one that most lowers the skew over every ``clk`` register,
among the buffers ahead of the five latest and the five earliest registers, until the
skew is at most ``BVTX_ROUTED_SKEW_TARGET`` (0.30 ns) or no step helps. A buffer ahead of
an SRAM clock pin keeps its size, and a step that brings a pin over its slew or
capacitance limit is taken back. Before it, a tree buffer ahead of a register clock pin
over ``BVTX_ROUTED_CLOCK_SLEW`` (0.20 ns at the slow corner, which measured 1.4 to 1.5
times the typical corner's slew) is sized up, and no skew step may bring a pin over that
bound again. The functional round runs before the ``shift`` round, so that the hold
repairs of both modes see the final clock.

The targets of the tree at the slow corner are a mean latency of at most 2.0 ns and a
skew of at most 0.40 ns over every ``clk`` register, by ``scripts/clock_groups.py`` and
by sign-off's clock check. Over the peak workload at the typical corner the clock tree may
take at most 12.0 mW, and the block at most 56.0 mW.

Timing budget
-------------

Every target is at the slow corner (1.08 V, 125 C) with 5% OCV, setup uncertainty
0.25 ns and hold uncertainty 0.05 ns. Hold is also checked at the fast corner.

=================================  ===================================================
path                               budget
=================================  ===================================================
SRAM read to read register         8.333 - 0.25 - 6.45 x 1.05 = 1.31 ns for wire and
                                   setup
hit input to port register         8.333 - 3.3 - 0.25 = 4.78 ns
seed input to port register        8.333 - 3.75 - 0.25 = 4.33 ns
register to ``dec_*``              8.333 - 4.2 - 0.25 = 3.88 ns
APB input to slave register        20 - 8 - 0.25 = 11.75 ns
recentering stages 3 and 7         one period for the wire between the band and the
                                   channels, up to about 1.2 mm
=================================  ===================================================

The SRAM inputs need up to 0.85 ns of hold at the slow corner and 0.37 ns at the fast
one at the tree's clock slew of about 0.1 ns (kit Liberty, address pins), and up to
1.38 and 0.64 ns at the tables' largest clock slew. The SRAM clock lead covers most of
it at the slow corner and half as much at the fast one, so the hold repair on the SRAM
input pins runs at both corners, and room for the delay cells is kept in each channel.

Crossings between ``clk`` and ``pclk`` go through synchronizers and are bounded by
``set_max_delay -ignore_clock_latency`` of one ``clk`` period with
``set_false_path -hold``. ``rst_n`` is bounded to one ``clk`` period and ``presetn``
to one ``pclk`` period, except its leg into ``u_apb_core_reset``, which is bounded to
4.0 ns. A staging copy loaded while ``presetn`` clears the applied copy is discarded only
if the clear through ``u_apb_core_reset`` reaches the core's synchronizer by the next
``clk`` edge. ``scripts/reset_legs.py`` checks this at each corner as the setup slack of
that leg at the next edge plus the hold slack of the leg through ``u_apb_reset`` and the
applied copy at the loading edge, with ``presetn`` launched on ``clk``, which must not be
negative. There are no multicycle paths.

After routing, the routed ECO's functional round first sizes or buffers the weak drivers
of long nets on every path within ``BVTX_ROUTED_SETUP_WINDOW`` (0.30 ns) of setup at the
slow corner, because the timing repair that follows works only below its 0.03 ns margin:
a buffer or inverter of drive 1 or 2 on over 60 fF is sized to drive 4, and another
logic cell of drive 1 or 2 on over 60 fF gets an ``sg13g2_buf_8`` that takes its loads.
In ``shift`` the tester's inputs count from the register nearest the mean ``clk``
arrival, while the ``pclk`` registers take ``clk`` behind the test clock mux and their
gates, later. The ``shift`` round therefore gives a delay cell to each ``D`` or
``RESET_B`` pin that a port feeds with under ``BVTX_SCAN_HOLD_MARGIN`` (0.10 ns) of hold,
as to each ``SCD`` pin, unless a register path into it has less than one ``func`` period
plus 1 ns of ``shift`` setup to spare. A delay cell takes under 0.5 ns at the slow
corner, well inside the port budgets above.

Ports
-----

The ports, their widths, edges and budgets are listed in *Beaumaris-VTX interface*,
section Ports. Hit and seed inputs are registered at the port, and ``dec_*`` and the
APB outputs leave from registers, so those port paths hold one wire and one register.
The APB inputs pass one level of address decode into the slave's registers, because a
register access ends in its first access cycle. The 8 ns input budget leaves 11.75 ns
for that path.

Six-layer derivative
--------------------

The derivative is the same RTL built at ``LAYERS = 6`` with twelve SRAMs, the size that
the statement of work plans. It is a second configuration beside the five-layer block,
with its own design description (``designs/beaumaris_vtx6.json``), sign-off
configuration (``signoff/beaumaris_vtx6.toml``), outline (``flow/layers6.mk``),
floorplan targets (``flow/floorplan6.toml``), build folder and records. The layer count
reaches the RTL as the define ``BVTX_LAYERS``, the default of the top's ``LAYERS``
parameter, because neither sign-off nor the testbench may override a parameter. Module,
instance and port names are the same in both configurations, so every flow script finds
its objects by query in both. The function, ports and timing rules of the sections above
hold at six layers as stated there.

Size of the derivative
~~~~~~~~~~~~~~~~~~~~~~

The derivative's first synthesis (run ``d6-synth``) gives 39,902 cells: 37,406 logic cells,
2,442 buffers and 54 ties, with a cell area of 566,519 um2 without the buffers, and
twelve SRAMs. These are instance counts of the synthesized database, which give 33,622
logic cells for the block's synthesis at the same commit. The counts of section Size
come from the synthesis statistics of run ``synth-layers`` and are 55 and 205 cells lower
at five and six layers. The statement of work plans about 31,000 cells with twelve SRAMs.
The derivative has the twelve SRAMs and is 21% above that count, so its planned size is
corrected to 37,400 logic cells. Nothing was added or removed to move the count. The
sixth layer adds 3,784 logic cells by the same counting (37,406 against 33,622).

The derivative has no power limit of its own. Its power at the peak workload is
reported beside the block's, and the static drop and current density limits are applied
at 1.25 times that power, as for the block.

Floorplan of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The outline follows the rule of section Floorplan from the derivative's first synthesis,
and the macro script derives the rest from it as for the block. The rule makes the core
2:1 (2,397.60 x 1,202.04 um). The die adds the ring margin on each side, so it is
1.95:1, as the block's die is 1.95:1.

==========================  ===========================================================
item                        derivation
==========================  ===========================================================
cell area                   566,519 um2 without the buffers that ABC inserts
SRAM area                   12 x 416.64 x 191.34 = 956,639 um2
core area                   (566,519 + 956,639) / 0.53 = 2,873,883 um2
core width                  sqrt(2 x 2,873,883) = 2,397.45, rounded up to the site
                            pitch, 2,397.60 um
core height                 1,198.80 um, rounded up to 318 rows, 1,202.04 um
core                        (30.24, 30.24) to (2,427.84, 1,232.28) um
die                         (0, 0) to (2,458.08, 1,262.52) um, 3,103,375 um2
channel                     20,265 um2 of channel logic a layer and 2,500 um2 of hold
                            cells at 0.60 density, plus the pin keep-outs, 29 rows,
                            109.62 um
pair                        2 x 191.34 + 109.62 = 492.30 um
middle band                 1,202.04 - 2 x 492.30 = 217.44 um
gaps                        (2,397.60 - 3 x 416.64) / 4 = 286.92 um in both rows,
                            snapped to the site pitch
==========================  ===========================================================

The north row holds layers 0 to 2 and the south row layers 3 to 5, so both rows have
three pairs. The middle band is 87 um higher than the block's, because the core grows
with the area while the pairs keep their height. The west edge carries 206 hit and seed
pins over 1,262 um, 6.1 um a pin.

The cluster decision has no free corner in the south row now. The box that the flow's
timing report measures it against is the strip east of the easternmost south pair, up to
5 um below the north row (281.9 x 704.7 um, 198,700 um2, against the block's 283,700 um2),
and the decision words leave from it to the east edge. The unit's 7,030 cells take about
106,000 um2, 54% of the strip. The unit is not fenced, as in the block. The placer puts
it next to the east edge and the band, and the tree builder places its clock gates at
the centre of what they drive.

Power grid of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grid of section Power grid is built over the larger core by the same script. Its
pins stand at x = W (2k + 1) / 10 of the die width W = 2,458.08 um (245.8 to 2,212.3 um).
The south row is 1,202 um from the pins, 87 um further than in the block, and draws
more, since the sixth cone engine and pair sit there. Static drop grows with the current
and the distance. From release 1.1's 0.272% at 54.6 mW, six layers at about 20% more
power and 8% more distance come to about 0.35%, far inside the 1.6% limit, and the
current density of the straps near the pins grows with the total current by the same
20%. Both are measured by sign-off and by the project's current density check on the
routed derivative.

Clock tree of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tree is built by the scripts and settings of section Clock tree. The derivative's
scan chains hold 5,804 flops, so with the lockup latches its tree reaches about 5,810
register clock pins and at least 727 leaves, and branch levels of eight take these to
91 and 12 buffers. The depth below the pin is the same as the block's, and the latency
and skew targets are the same. The twelve SRAM clock pins form six pairs, each on a
branch buffer of its own in its channel, with the block's lead of 1.0 ns. The bank gates,
SRAM pairs and decision gates are found by name at any layer count.

Timing budget of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The budgets of section Timing budget hold unchanged. The recentering loop reads six
layer totals in stage 4, which adds one input to each cross-layer adder but no level of
a tree of two-input adders (three levels for five or six inputs). The per-layer N_l is at
most 81 x 15 = 1,215, so N is at most 7,290 at six layers, inside the range up to 8,505
for which the reciprocal comparison is exact.

Stages 3 and 7 are register to register with one period for the wire. From the band's
centre the far ends of the outer channels lie 912 um east-west and 355 um north-south
away, 1,267 um in all, against about 1.2 mm in the block. The budget of these stages is
therefore the period itself, 8.333 - 0.25 = 8.08 ns for a buffered wire and its
registers, of which a repeated Metal4 or Metal5 wire of 1.3 mm takes well under 2 ns at
the slow corner. Each stage of the hit pipelines from the west port registers to the
farthest channels (layers 2 and 5, about 1.7 mm from the ports) has the same budget. The
routed derivative's setup slack judges both.

Revision B of the six-layer derivative
--------------------------------------

Revision B does not accept an event that closed with a chamber layer or the seed stream
missing, or with a layer's ID mismatched. Its decision word has ``accept`` (bit 16) high
only when at least one cluster is kept and neither ``missing`` (bit 17) nor ``mismatch``
(bit 18) is set. The count, the records, the flags, the status counters, the queue and
the output timing are those of revision A. The five-layer block and the derivative's
base stay revision A.

Revision B is the RTL built with the define ``BVTX_REVISION_B``, which only its own
design description (``designs/beaumaris_vtx6_eco.json``) and sign-off configuration
(``signoff/beaumaris_vtx6_eco.toml``) set. Without the define the RTL is that of
revision A, and so is its synthesized netlist, byte for byte. Revision B is made in
metal only, on spare cells of the routed revision A layout.

The change is one gate in the cluster decision, on the leg of ``dec_data[16]``'s input
that loads the decision word. Its inputs are the head entry's ``missing`` and
``mismatch`` bits, which the queue already holds and selects for bits 17 and 18 of the
same word. No register is added or changed, and the record leg of the same input, which
carries multiplicity bit 4, is untouched. ``FLAGGED`` reads bits 17 to 24 and 31 of the
word and not bit 16, so the counters stay as they were. Clearing ``accept`` at the close
instead would add a bit to each of the four queue entries, and gating the port after the
register would add logic between the register and the pin and would need ``dec_first``
to spare the records.

The bench cases of revision B are in ``tests/cases/revb``. They are the derivative's
runs generated by the model with revision B, and a run ``faults`` of events with
clusters kept and, in turn, a missing layer, a missing seed stream, a mismatched layer
and both flags. Revision A raises ``accept`` on each of these events, so the cases tell
the two revisions apart.
