Antennas across the partitions' edges
=====================================

The sign-off command's antenna check reads each partition at the top as its abstract, and the abstract carries no antenna values, so the gates that a partition's inputs reach, and the partition's drivers of the top's nets, are not judged with the top's wiring. The kit's own antenna deck sees them in the merged GDS, but it excuses a net from the ratios of every layer as soon as a diode joins it on any layer, and a driver joined only by a higher metal counts as that diode. ``make antenna-strict`` runs a copy of the kit's deck, written at run time into ``build/antenna_strict`` by ``scripts/antenna_strict.py``, in which a diode enters a layer's ratio only where the metal up to that layer joins it, on the top's GDS with the partitions merged in. The script fails if the kit's deck does not hold each edited line exactly once, if the deck stops before its last step, or if its report holds a marker.

On the GDS of release 1.2 (sha256 776dc035fb3cebfb, from the whole run of commit 64e5f9d, run 18), in 23 minutes on one thread:

.. code-block:: text

   antenna_strict: PASS (no marker in 31 rules)

The bad input is a copy of the same GDS with the top's 1,372 antenna cells taken out (``tests/scripts/antenna_strict_bad_input.sh``), which the deck fails:

.. code-block:: text

   removed 1372 antenna cells from wce_top
   without antenna cells: antenna_strict: FAIL (704 markers: Ant.b_Metal2 2, Ant.b_Metal3 30, Ant.b_Metal4 168, Ant.b_Metal5 168, Ant.b_TopMetal1 168, Ant.b_TopMetal2 168)

So the antenna cells that the top's flow places beside each partition input and beside each gate that a partition drives, and those that the ECO added beside the new loads of the partitions' ``trig`` pins, protect every gate that the deck judges. ``make signoff`` now runs ``make antenna-strict`` on the ECO's top, and ``make check-eco-bad-inputs`` its bad input. The layouts are unchanged, so release 1.2 stays commit 64e5f9d. The partition's GDS was not run alone, since the top's GDS holds all four copies with their wiring.
