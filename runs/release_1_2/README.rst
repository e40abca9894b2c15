Release 1.2 records
===================

These files belong to release 1.2 (140 MS/s, configurations ``wce_position``, ``wce_top`` and ``wce_top_eco``) and are kept for reference. The 160 MS/s grade's figures are in ``runs/signoff.csv`` and ``runs/paths/``.

``signoff.csv`` holds the figures that the sign-off command recorded for the partition and the top of release 1.1 in run 11, and again, unchanged, in runs 13 to 15, and those of the top of release 1.2, recorded in run 16 and again, unchanged, in runs 17 and 18. ``paths/`` holds the worst-path excerpts of run 17.
