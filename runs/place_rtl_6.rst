Check runs after the six-class testbench
========================================

After round 5 the testbench took its class count from the design package (commit 9532ba8). At six classes its
credits run failed: a lossless packet waited three cycles at the rx port while the four tail lists of the link
manager were full. Round 3 had let the drain claim the read slots whenever the last beat of a unit stood on
tx, so during a tx pause the link engine lost every read slot and fell behind on held releases. Round 2 passes
the same run. The RTL was fixed in three steps, and each step was placed again in ``build/rtl2``.

Fixes
-----

* A last beat that has waited a cycle on tx no longer lends its credit to the claim, and the read reuses that
  credit only where the claim counted it.
* The link manager keeps eight tail lists instead of four, and judges from registers a cycle ahead whether a
  batch still fits. The room check no longer joins the resequencer's batch registers to the SOP and expiry
  starts.
* Admission compares a lossy packet with its threshold and the shared space at the SOP already, from the values
  that the decision took before, and keeps the outcome in one register. The decision no longer shifts and
  compares 19 bits before it reaches the counts and the free map.

Results
-------

=============================== ========== =========== ======== ============= ============
Run                             WNS (ps)   TNS (ns)    Failing  Cells (synth)  Placed cells
=============================== ========== =========== ======== ============= ============
Round 5                         -26.8      -3.4        297      47,878         52,692
Claim after a tx wait           -151.5     -9.1        242
Eight tail lists, room ahead    -110.3     -59.0       868
Threshold at the SOP            -13.6      -0.02       3        48,894         53,793
=============================== ========== =========== ======== ============= ============

The second and third runs show how far the paths from the batch registers and from the admission decision
moved between placements: -20.8 ps and -26.8 ps in round 5, then -151.5 ps and -110.3 ps. The last run leaves::

    -13.6       1 u_reseq_state write data                 from the state read data
     -2.9       1 u_link.queue_active[]                    from u_drain.read_head
     -0.1       1 u_drain.remaining[]                      from u_drain.read_head

Its core is 251.856 um wide, so the floorplan needed no widening. ``make equiv BUILD_DIR=build/rtl2`` proved
the synthesized and the placed netlists equal to the RTL (exit 0 after 12 s and 13 s).

The testbench at six classes passes seven of nine runs. The workload run measures 999.5 beats out per 1,000
cycles with seed 1, 1,000.0 with seeds 2 and 4 and 999.7 with seeds 3 and 5. The RTL of commit 31539ee,
before this work, built at six classes, measures 999.0 to 999.8 with seeds 2 to 5, so the shortfall at six
classes comes from before these changes. The reorder run fails the SKIPPED read of step 10 and the rx_ready check
of step 12, as that RTL does. That check expects rx_ready low for two cycles per expiry, while the two-beat
input buffer keeps it high. The testbench at eight classes passes eight of nine runs, and the class harness
passes. Clock trees, hold and routed timing were not run.
