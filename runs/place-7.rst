place-7: the outline at 52% for a 5:1 die
=========================================

Commit 54ee9e1, one run of ``.ci/run`` on a clean checkout, 33 minutes in all. Excerpts of its
reports are in ``place-7/``.

The target check written after place-6 found three faults of the first outline: it counted the
buffers that synthesis puts on port and hierarchy boundaries, which placement removes, so the
placed design started at 49.4%; the core was 5:1 but the die 4.9:1; and the track snap lifted the
north row 0.024 um past the core. The outline is now derived without those buffers for a 5:1 die
(core 439.2 x 86.1 um).

::

   utilization: 52.2% (12311.5 um2 of standard cells over 23582.2 um2 of core outside the macros)
   die aspect: die 441.342 x 88.290 um, 4.999:1
   worst setup slack (ps)      2.7
   total negative slack (ps)   0.0
   setup endpoints failing     0
   Total ... Overflow 3470      (global route of the placement: M6 1762, M4 1091, M2 567; M7 at 2.8%)

Setup still meets, with less margin: the worst path is now the commit unit's triangle-buffer
read address into compaction's 24-way read mux, a fan-out of the read address across the
compaction buffers. The smaller core raised global-route overflow from 2 to 3470, on M2, M4 and
M6, while M7 carries almost nothing. Routing is the next stage; the layer assignment of the
256-bit buses over the macros (plan: M5 to M7) is where to start.
