place-3 and place-4: reset copies and the macro columns
=======================================================

Both at commit a35aedf, with the flow scripts before their first commit.

In place-3 the reset paths were gone;
the worst were the register file's counters (-206 ps, a 32-bit carry that ABC mapped as a ripple
chain, behind 370 ps of wire) and the AW slice into the writer (-117 ps). The AW slice and the
writer had been pulled west towards the register file, which feeds them their settings.

place-4 moved the tail SRAM and the banks from the south strip into the centre column, where they no
longer wall off the strip's east-west buses. Global-route overflow fell from 5762 (place-2, banks and
tail SRAM in the strip) to 1306, and worst slack to -73.9 ps, over the decide stage's fit compare.

Fix: ABC maps to 80% of the period, since it sees no wires; the commit unit registers its settings
locally; placement repairs setup before legalization (b1a773c, run place-5).
