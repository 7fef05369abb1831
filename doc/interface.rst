Beaumaris-VTX interface
=======================

This is what an integrator and a testbench see of Beaumaris-VTX at its ports and
registers. The behaviour behind it is defined in *Beaumaris-VTX specification*, whose
conventions apply here. A port edge is the ``clk`` edge at which the input registers
sample the ports.

Ports
-----

=============================  ====  ==============  =====  ==================  ===========
port                           dir   width           edge   budget (func)       clock
=============================  ====  ==============  =====  ==================  ===========
``clk``                        in    1               west                       
``rst_n``                      in    1               west   asynchronous        
``hit_valid``, ``hit_eoe``     in    LAYERS          west   3.3 ns input        ``clk``
``hit_eta``, ``hit_phi``       in    6 x LAYERS      west   3.3 ns input        ``clk``
``hit_time``                   in    4 x LAYERS      west   3.3 ns input        ``clk``
``hit_bcid``                   in    12 x LAYERS     west   3.3 ns input        ``clk``
``seed_valid``, ``seed_eoe``   in    1               west   3.75 ns input       ``clk``
``seed_eta``, ``seed_phi``     in    6               west   3.75 ns input       ``clk``
``seed_bcid``                  in    12              west   3.75 ns input       ``clk``
``dec_valid``                  out   1               east   4.2 ns output       ``clk``
``dec_first``, ``dec_last``    out   1               east   4.2 ns output       ``clk``
``dec_data``                   out   32              east   4.2 ns output       ``clk``
``pclk``                       in    1               south                      
``presetn``                    in    1               south  asynchronous        
``apb_sel``, ``apb_enable``    in    1               south  8 ns input          ``pclk``
``apb_write``                  in    1               south  8 ns input          ``pclk``
``apb_addr``                   in    12              south  8 ns input          ``pclk``
``apb_wdata``                  in    32              south  8 ns input          ``pclk``
``apb_rdata``                  out   32              south  8 ns output         ``pclk``
``apb_ready``, ``apb_slverr``  out   1               south  8 ns output         ``pclk``
``test_mode``, ``scan_en``     in    1               south  static in func      
``scan_in``                    in    8               south  10 ns in shift      ``clk``
``scan_out``                   out   8               south  10 ns in shift      ``clk``
=============================  ====  ==============  =====  ==================  ===========

Each field of a per-layer bus is packed with layer 0 in the low bits. The block is
built in two configurations, whose port widths follow from the layer count.

=====================================  ==================  ==================
item                                   block, LAYERS = 5   derivative, 6
=====================================  ==================  ==================
``hit_valid``, ``hit_eoe``             5                   6
``hit_eta``, ``hit_phi``               30                  36
``hit_time``                           20                  24
``hit_bcid``                           60                  72
hit and seed bits on the west edge     176                 206
signal ports                           314                 344
=====================================  ==================  ==================

``clk`` and ``rst_n`` are on the west edge as well. Every
hit and seed input is registered at the port. The APB inputs pass one level of decode
into the slave's registers. ``dec_*`` and the APB outputs leave from registers.
In ``func`` the scan ports keep the hit and decision budgets (3.3 ns in, 4.2 ns out).

Hit and seed streams
--------------------

A stream's beat is an edge at which its ``valid`` or ``eoe`` is high. The fields are
read when ``valid`` is high (``eta``, ``phi``, and ``time`` for a hit) and when
``eoe`` is high (``bcid``). A beat may carry both a hit and the end of event. The
input contract, and what the block does when it is broken, are in *Beaumaris-VTX
specification*, sections Input contract and Event control.

Decision stream
---------------

The decision of an event that closes at port edge t is sampled by the receiver at port
edges t + 900 (the decision word) and t + 901 onwards (one record a cycle). There is no
back-pressure.

=============  ============================================================
signal         meaning
=============  ============================================================
``dec_valid``  a word is on ``dec_data``
``dec_first``  the word is a decision word
``dec_last``   the word is the last one of its event (records cut short
               included)
``dec_data``   the decision word or a cluster record
=============  ============================================================

``dec_first``, ``dec_last`` and ``dec_data`` are 0 whenever ``dec_valid`` is 0. The
fields of the decision word and the record are given in *Beaumaris-VTX specification*,
section Cluster decision.

In revision B of the six-layer derivative, the decision word's ``accept`` (bit 16) is 0
whenever ``missing`` (bit 17) or ``mismatch`` (bit 18) is set, even with clusters kept.
The count and the records still follow, and every other port and register behaves as in
revision A (*Beaumaris-VTX specification*, section Revision B of the six-layer
derivative).

APB
---

The slave follows APB3. An access has a setup phase (``apb_sel`` high, ``apb_enable``
low) and one or more access cycles (both high), and ends at the first access cycle in
which ``apb_ready`` is high. ``apb_ready``, ``apb_rdata`` and ``apb_slverr`` come from
registers. ``apb_rdata`` and ``apb_slverr`` are 0 except in the cycle that ends a
read, and ``apb_slverr`` is 0 except as stated below.

================================  ====================================================
access                            completion
================================  ====================================================
read of a settings register,      first access cycle
``CONTROL`` or an unlisted
address
write of any register             first access cycle, or when the settings transfer in
                                  flight has completed
read of a status register         after a handshake with the core, in its 4th to
                                  12th access cycle
read of a status register during  first access cycle, or the third or second when set
the core reset                    up at the first or second ``pclk`` edge after
                                  ``rst_n`` falls, with ``apb_slverr`` 1 and
                                  ``apb_rdata`` 0
any access while ``presetn`` is   never while ``presetn`` is low; the access completes
low or its synchronizer holds     normally once the slave has left reset
the slave in reset
================================  ====================================================

Registers
---------

Addresses are byte addresses of 32-bit registers. Addresses that are not listed read 0
and ignore writes, without an error.

=======  ====================  ======  ==========================================
address  name                  access  contents
=======  ====================  ======  ==========================================
0x000    ``CONTROL``           RW      bit 0 ``APPLY`` (write 1 to apply, reads 0),
                                       bit 1 ``BUSY``, a settings transfer is in
                                       flight (read only)
0x004    ``WINDOW``            RW      3:0 ``tmin``, 11:8 ``tmax``
0x008    ``MULTIPLICITY``      RW      13:0 ``multiplicity_threshold``
0x00C    ``LAYER_THRESHOLD``   RW      10:0 ``layer_threshold``,
                                       18:16 ``layer_count_threshold``
0x010    ``MASK0``             RW      mask rows 0, 1, 2 at bits 8:0, 17:9, 26:18
0x014    ``MASK1``             RW      mask rows 3, 4, 5 at bits 8:0, 17:9, 26:18
0x018    ``MASK2``             RW      mask rows 6, 7, 8 at bits 8:0, 17:9, 26:18
0x040    ``EVENTS``            RO      15:0 events closed since the core reset
0x044    ``FLAGGED``           RO      15:0 decision words sent with any of bits
                                       17 to 24 or 31 set
0x048    ``DROPPED``           RO      15:0 decisions dropped for a full queue
0x04C    ``TURNAROUND``        RO      10:0 longest buffer turnaround since the core
                                       reset, in cycles
0x050    ``OVERRUNS``          RO      15:0 events flagged ``lost`` or ``overrun``
=======  ====================  ======  ==========================================

Bits not listed read 0. A settings register reads back the working value last written,
which is not necessarily the value in force. Bit c of mask row r enables the bin at eta
offset r - 4 and phi offset c - 4 from the window centre. The status counters are 16
bits wide, stop at 65,535 and are cleared by the core reset only.

===========================  =========================================================
setting                      default
===========================  =========================================================
``tmin``, ``tmax``           0, 15
``multiplicity_threshold``   6
``layer_threshold``          1
``layer_count_threshold``    3
mask rows 0 to 8             0x07C, 0x0FE, 0x1FF, 0x1FF, 0x1FF, 0x1FF, 0x1FF, 0x0FE,
                             0x07C
===========================  =========================================================

The default mask holds the bins with (r - 4)^2 + (c - 4)^2 <= 20, a disc of radius
about 4.5 bins. ``MASK0``, ``MASK1`` and ``MASK2`` therefore reset to 0x07FDFC7C,
0x07FFFFFF and 0x01F1FDFF, ``WINDOW`` to 0x00000F00 and ``LAYER_THRESHOLD`` to
0x00030001.

Writing ``APPLY`` copies the working registers into the applied copy in the same
access and starts a transfer of the applied copy to the core. The group takes effect
as described in *Beaumaris-VTX specification*, section Configuration.

Access ordering
---------------

Where two requests meet on one address or resource, the outcome is as follows.

===================================================  ==================================
case                                                 outcome
===================================================  ==================================
two hits of one layer in one bin, any spacing that   both are counted, up to 15
the rate rule allows
two hits of one layer in different bins of one word  both bins are counted, neither
                                                     disturbs the other
a hit and the end of event on the same beat          the hit is counted in the event
                                                     that the end of event ends
the last hit of an event and the first of the next   each is counted in its own event's
in one bin, two cycles apart                         buffer, the second starts from 0
ends of event of several streams on one edge         all are taken on that edge, and
                                                     the event can close on it
the last stream's end of event at first + 16         in time, no flag
settings applied with the event's first end of       the event gets the new settings
event more than 12 cycles after the ``APPLY`` write  from its successor on, see below
settings applied with an event's first end of event  that event's successor gets whole
2 to 12 cycles after the ``APPLY`` write             either the new group or the one it
                                                     would get without the write
                                                     (free), every later event the new
``APPLY`` written again while a transfer is in       the write waits, then the second
flight                                               group is sent; the core keeps the
                                                     latest complete group
a write during the core reset                        completes into the register in
                                                     its first access cycle, or in its
                                                     third or second when set up at
                                                     the first or second ``pclk`` edge
                                                     after ``rst_n`` falls while a
                                                     transfer is in flight; an
                                                     ``APPLY`` updates the applied
                                                     copy, which is sent when the core
                                                     reset ends
a status read during the core reset                  completes with ``apb_slverr`` in
                                                     its first access cycle, or in its
                                                     third or second when set up at
                                                     the first or second ``pclk`` edge
                                                     after ``rst_n`` falls
a status read set up at the first to fourth          completes with ``apb_slverr``
``pclk`` edge after ``rst_n`` rises                  while the slave still sees the
                                                     core in reset, else normally;
                                                     after a core reset that met a
                                                     status read under way, one set
                                                     up at the third or fourth edge
                                                     may instead complete in its
                                                     second access cycle with
                                                     ``apb_rdata`` 0, and so may the
                                                     status read set up right after
                                                     it
an access whose setup phase is at the first          waits, then completes normally
``pclk`` edge after ``presetn`` rises
a hit beat at the first edge after ``rst_n`` rises   dropped (stream in halt)
a status read that meets an event close              returns the count from before or
                                                     after the close (free)
a decision word that falls due while records of an   the earlier records are cut, the
earlier event leave                                  last one sent carries ``dec_last``
an event that closes with four decisions waiting     sends nothing, counted in
                                                     ``DROPPED``, bit ``dropped`` in the
                                                     next decision word
===================================================  ==================================

An event n opens at its first end of event f. Settings whose transfer completed before
f are loaded into event n + 1's copy at f, and are used by event n + 1 and every later
event until the next ``APPLY``. The transfer completes 2 to 12 ``clk`` cycles after the
``pclk`` edge that ends the ``APPLY`` write.
