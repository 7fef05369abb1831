Scan lockup latches and crossings
=================================

Scan chains that change clock tree carry a lockup latch (``scan_lockup_<chain>_<n>``,
``sg13g2_dllrq_1``). In route-1 three of them were placed directly after a synchronizer's
first stage, which broke the crossing rule, and none was listed for the structure check.

.. code-block:: text

   signoff-1  fail latch: 3 latches not listed under [[allow]] what = "latch":
              scan_lockup_3_0, scan_lockup_3_1, scan_lockup_4_0
              fail synchroniser/u_apb_regs.transfer_request: ... stage 1 of 2
              (u_config_cdc.u_status_request_sync.first_stage) must feed one flip-flop of its
              own clock and nothing else, and feeds scan_lockup_3_0, ...
   signoff-3  PASS  structure    7 of 7 items passed
              note: latches that are listed: 2
              PASS  crossings    11 of 11 items passed

The chains are now stitched so that a lockup latch never follows a first stage (0d907cd),
and the lockup latches are listed with their reason in the sign-off configuration
(dbcefd6). Route-4 and route-5 hold two lockup latches.

===================  ===========  =========  ==========
run                  structure    crossings  lockup
                                             latches
===================  ===========  =========  ==========
signoff-1 (route-1)  6 of 7       10 of 11   3
signoff-2 (route-4)  7 of 7       11 of 11   2
signoff-3 (route-5)  7 of 7       11 of 11   2
===================  ===========  =========  ==========
