part-signoff-3: the partition's whole run again, on the top's new RTL
=====================================================================

The top-level RTL changed after part-signoff-2 (the reset synchronizers'
copies in ``rtl/dpe_reset_sync.v`` and ``rtl/lovage_dpe.v``, top-only
files), and the top's ``levels`` check then refused part-signoff-2's
verdict, since it predates them. The partition's own build did not change
(its stages are stamped without the top-only files). ``signoff run
signoff/dpe_part.toml --out build/signoff/dpe_part.full --record -j 4`` was
run again on the same build at commit ``3c21302`` (lines in
``part_signoff_3.txt``).

It ended ``SIGNOFF PASS`` with the same figures as part-signoff-2: setup
+6.8 ps at SS, hold +8.1 ps at FF, static drop 0.43%, 39.85 mW, no DRC
marker on the 48 of 240 windows drawn, lines 99.0% and branches 97.5%
covered, mutants 90% and 100% of the control set caught. ``runs/signoff.csv``
was unchanged.
