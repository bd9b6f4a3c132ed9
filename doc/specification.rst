Specification
=============

.. this file is completed from the plan; the partition boundary below binds both levels

Partition boundary
------------------

Every signal between the top and a slice is registered on both sides. Pulses are one cycle
long. The slot of slice ``s`` in the copy engine is slot ``s``.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk_core``
     - in
     - 1
     - core clock
   * - ``core_rst_n``
     - in
     - 1
     - synchronous core reset from the top's synchronizer and pipeline
   * - ``table_clear``
     - in
     - 1
     - high with ``core_rst_n`` low when committed entries must be cleared too
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - the slice's four chains
   * - ``accI_valid``
     - in
     - 1
     - lane ``I`` carries an access for this slice (the slice-select bit)
   * - ``accI_set``
     - in
     - 9
     - set
   * - ``accI_tag``
     - in
     - 22
     - stored tag ``page[32:11]``
   * - ``accI_line``
     - in
     - 6
     - line
   * - ``accI_store``
     - in
     - 1
     - store
   * - ``acc_ready``
     - out
     - 1
     - each bank queue can take every access that the top may still send; low in reset, while
       clearing the counter SRAMs and while the BIST runs
   * - ``vrdI_code``
     - out
     - 2
     - verdict of the lane ``I`` access that entered two cycles earlier
   * - ``vrdI_frame``
     - out
     - 24
     - its frame, 0 unless ``local``
   * - ``cfg_count_enable``, ``cfg_migrate_enable``
     - in
     - 1
     - ``CTRL`` bits
   * - ``cfg_threshold``
     - in
     - 8
     - ``THRESHOLD``
   * - ``cfg_decay_interval``
     - in
     - 24
     - ``DECAY_INTERVAL``
   * - ``cfg_redo_limit``
     - in
     - 4
     - ``REDO_LIMIT``
   * - ``cfg_retire_interval``
     - in
     - 16
     - ``RETIRE_INTERVAL``
   * - ``frame_req``
     - out
     - 1
     - pulse: the slice asks for one frame; at most one request outstanding
   * - ``frame_grant``
     - in
     - 1
     - pulse: the frame below is granted
   * - ``frame_grant_value``
     - in
     - 24
     - granted frame
   * - ``frame_free``
     - out
     - 1
     - pulse: an aborted page's frame returns to the pool
   * - ``frame_free_value``
     - out
     - 24
     - that frame
   * - ``rd_valid``
     - out
     - 1
     - pulse: a line read request; uses one request credit
   * - ``rd_line``
     - out
     - 6
     - line
   * - ``rd_tag``, ``rd_set``
     - out
     - 22, 9
     - page as stored tag and set
   * - ``rd_frame``
     - out
     - 24
     - the page's frame
   * - ``rd_credit``
     - in
     - 1
     - pulse: one request credit returned; the slice starts with 4 after reset
   * - ``line_done``
     - in
     - 1
     - pulse: a line was written to local memory and credited
   * - ``line_done_line``
     - in
     - 6
     - that line
   * - ``commit_req``
     - out
     - 1
     - pulse: a committed page needs a remap notice; one outstanding at a time
   * - ``commit_tag``, ``commit_set``
     - out
     - 22, 9
     - the page
   * - ``commit_frame``
     - out
     - 24
     - its frame
   * - ``commit_ack``
     - in
     - 1
     - pulse: the outstanding notice was taken by ``remap_ready``
   * - ``abort_pulse``
     - out
     - 1
     - pulse: a migration was aborted
   * - ``bist_start``
     - in
     - 1
     - pulse: start March C- on the four counter SRAMs
   * - ``bist_busy``, ``bist_done``
     - out
     - 1
     - BIST running, BIST ended (held until the next start)
   * - ``bist_fail``
     - out
     - 4
     - failing SRAMs of the last run (bit k is SRAM k), valid with ``bist_done``

The top holds ``access*_ready`` low unless ``acc_ready`` of all four slices is high. A verdict
leaves the slice at edge 4 of the plan's verdict pipeline for an access that entered at edge 2.
The slice sets a line's copied bit and its ``rd_valid`` output register at the same edge *m*.
The top lets that request reach ``link_req_valid`` no earlier than edge *m* + 4, one cycle
after the verdict of a store that was looked up in the cycle before *m*. A reset
of the slice does not return request credits: the top's copy engine resets its side with the
same reset, so the slice restarts with 4 credits. ``line_done`` and ``rd_credit`` are not sent
during the drain interval, since the slice freed its copying entry at the reset.
