drc-3: further DRC draws on release 1.3 (route-14)
==================================================

Sign-off's drc group alone, each draw with its own ``--out``, on the GDS of route-14 while and after signoff-12 ran
(``signoff run signoff/fanon_wme.toml --only drc --seed N -j 4 --out build/so_drc13_sN``, seed 4 at ``-j 6``).

.. code-block:: text

   seed 2: PASS  drc          3 of 3 items passed, 2878 s
   seed 3: PASS  drc          3 of 3 items passed, 2963 s
   seed 4: PASS  drc          3 of 3 items passed, 1711 s

``make drc-windows DRC_RUNS="build/signoff/fanon_wme build/so_drc13_s2 build/so_drc13_s3 build/so_drc13_s4"``:

.. code-block:: text

   build/signoff/fanon_wme: 153 windows of 765, 0 judged by an earlier run here
   build/so_drc13_s2: 153 windows of 765, 47 judged by an earlier run here
   build/so_drc13_s3: 153 windows of 765, 78 judged by an earlier run here
   build/so_drc13_s4: 153 windows of 765, 91 judged by an earlier run here
   drc-windows: 396 distinct windows of 765 judged by 4 runs

So 396 of the die's 765 windows of release 1.3 have passed the deck; 369 have not been judged. Seeds 5 and 6 were
started side by side at ``-j 6`` each; after more than three hours neither had reported (seed 5 had written 83
window files), against under 50 minutes for each earlier draw, and both were stopped unjudged so that the results
could land. Their cause was not looked into.
