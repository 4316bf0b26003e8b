Placement round 5 of the clk_core RTL fixes
===========================================

Round 4 was led by a path from the resequencer's batch registers: the link manager worked out from the items
whether a batch carried a tail list, and that fed its room check, the SOP and expiry starts, the beat handshake
and every register that loads on a record write. This round ran in ``build/rtl2`` from the committed files,
with the same build copy of the flow as round 1, whose floorplan widened the core from 250.128 um to 250.560 um.

Fix
---

The resequencer registers whether a batch carries a tail list beside the batch itself, so the room check reads
only registers.

Result
------

============ ========== =========== ======== ============= ============
Run          WNS (ps)   TNS (ns)    Failing  Cells (synth)  Placed cells
============ ========== =========== ======== ============= ============
Reference    -181.6     -88.3       1,797    47,417         52,544
Round 4      -66.1      -14.3       757      48,186         53,529
Round 5      -26.8      -3.4        297      47,878         52,692
============ ========== =========== ======== ============= ============

clk_core is within 5% of its period (-44 ps), and clk_cfg (+265.3 ps) and clk_fab (+167.9 ps) met. What is
left::

    -26.8     179 u_free_list.free_map[][]                 from u_admission.packet_exponent
    -22.6      32 u_egress.skid_data[]                     from tx_ready
    -20.8      75 u_reseq_state write data                 from u_resequencer.batch_has_tails
    -18.7       2 u_free_list.candidate[][]                from u_admission.packet_exponent

The free map loads on the admission decision through the threshold shift, and the skid register of egress on
tx_ready, which arrives 445 ps into the cycle. Neither was worked on.

``make equiv BUILD_DIR=build/rtl2`` proved the synthesized and the placed netlists equal to the RTL (exit 0
after 12 s and 13 s). The testbench at eight classes passes eight of nine runs. The reorder run fails the
SKIPPED read of step 10 and two rx_ready checks of step 12, which the RTL of commit 31539ee, before this work,
fails too. The class harness at six classes passes. Clock trees, hold and the routed timing were not run.
