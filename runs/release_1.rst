release-1: make signoff from a clean clone (started)
=====================================================

``make signoff`` was started in a clean clone of commit ``06b0abe`` with an
empty build folder, to rebuild both levels from the committed files and run
both sign-off runs and the project's checks in one go.

The partition's first stages match the build of record (part-budget-1):
its synthesized netlist is the same file (sha256 ``9accfc5a15575d61...``),
its placement stage's stamp is the same, and its placement and clock-tree
timing reports are identical (after placement setup +14.6 ps and hold
-48.2 ps with ideal clocks, after the tree +14.8 ps and +14.8 ps, as
recorded for part-budget-1).

Its routed database (``5_route.odb``) is then byte for byte the same file
as part-budget-1's (sha256 ``6e68500afe0fcc5c...``), so the stages at the
pinned thread counts repeat exactly.

The run had reached the partition's extraction and ECO stages when this
record was written; the partition's later stages, the top and both sign-off
runs have not run yet.
