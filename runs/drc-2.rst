drc-2: DRC draws on the patched layout, against the windows that hold the patch
===============================================================================

Sign-off's drc group ran alone on the build of the record run signoff-10 (commit 616e8c3, the patched layout of run
patch-1) with seeds 2 to 8, each into its own ``--out`` folder. Seed 2 ran at ``-j 8`` in 16 minutes, partly beside
the end of signoff-10; seeds 3 and 4 at ``-j 3`` and seed 5 at ``-j 5`` ran side by side in 24 to 37 minutes, and
seeds 6 to 8 at ``-j 5`` side by side in 23 to 24 minutes. All seven passed with 0 violations, as did the default
draw of signoff-10.

``make drc-windows`` with the eight folders and ``DRC_PATCH_BOXES=build/flow/patch/patch_boxes.txt`` placed every
judged window on the die's grid of 51 columns (9.988 um) by 15 rows (9.701 um), and failed, as it must while a window
that holds the patch is unjudged:

.. code-block:: text

   build/signoff/fanon_wme: 153 windows of 765, 0 judged by an earlier run here
   build/so_drc_s2: 153 windows of 765, 45 judged by an earlier run here
   build/so_drc_s3: 153 windows of 765, 70 judged by an earlier run here
   build/so_drc_s4: 153 windows of 765, 98 judged by an earlier run here
   build/so_drc_s5: 153 windows of 765, 118 judged by an earlier run here
   build/so_drc_s6: 153 windows of 765, 124 judged by an earlier run here
   build/so_drc_s7: 153 windows of 765, 128 judged by an earlier run here
   build/so_drc_s8: 153 windows of 765, 133 judged by an earlier run here
   drc-windows: 508 distinct windows of 765 judged by 8 runs
   drc-windows: 179 of 289 windows that hold the patch were judged
   drc-windows: FAIL: 110 windows that hold the patch were not judged: c27r00 c29r03 c29r04 ...

The 289 windows hold an added or removed cell, a filler that changed, or any wire of the 833 new and rerouted nets,
the 632 nets that the router moved counted whole. Only 17 of them hold a cell of the patch, all in columns 48 to 50
at the east edge. Twelve of those were judged; c48r02, c50r02, c50r07, c50r08 and c50r10 were not. After five
draws the counts were 434 windows of the die, 155 of the patch's and 10 of the 17. The draws overlap more than
uniform draws would: seed 8 shared 133 of its 153 windows with the draws before it.

Not judged: 110 windows that hold the patch, 5 of them with its cells, and 257 windows of the die.
