drc-1: a second draw of DRC windows on layout r2
================================================

``signoff run signoff/fanon_wme.toml -j 8 --only drc --seed 2 --out build/signoff/drc_seed2`` ran on the build of
layout r2 (commit f683276, whose final DEF the clean clone of that commit rebuilt byte for byte), alone on the
machine.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 848 s
           note: the deck ran on 153 of the die's 765 windows; --seed draws others
           note: 166324 markers lie in 16 rules that stock blocks break too, and are not judged

Run signoff-8 judged 153 windows with the default draw, and this draw judged 153 more. When this run was
recorded, how many windows the two draws share was not read, since the window files do not give their place on
the die. ``make drc-windows`` (``scripts/drc_windows.py``, commit 4eb31f8) since names each window by the shapes
of its clip, and reads that the two draws share 45 windows, so they judged 261 distinct windows of 765. The
further draws on the released layout are in run signoff-9.
