Base run 01: release 1.1 rebuilt against its own base digest
============================================================

The base check holds every later build to the digest of a released base, so it is only of
use if an unchanged flow rebuilds that base exactly. This run tried it on release 1.1, whose
layout is not the one that the digests will hold (release 1.2 brings the spare cells), so no
digest was committed from it.

Digests of both levels were written by ``scripts/base_digest.py`` from the final DEFs of the
closing run of release 1.1 (tile run 13 and top run 15, ``make signoff`` with its default of
four threads per stage). Commit ca1e489 was then taken by ``git archive`` into an empty
folder and built from RTL with two threads in every stage, ``make tile-final`` (1 min 37 s)
and ``make top-final`` (2 min 49 s), and both final DEFs were checked against those digests::

  base digest spmv_tile.digest: 88107 instances in 238 rows and 0 blocks match the base layers of release 1.1 PASS
  base digest spmv_cluster.digest: 326361 instances in 745 rows and 26 blocks match the base layers of release 1.1 PASS

================================ ============ ============
Figure                           tile         top
================================ ============ ============
Instances, fill and taps too     88,107       326,361
Placement rows (segments)        238 (238)    745 (4,125)
Blocks off the rows              0            26
Digest size                      22.8 kB      73.5 kB
Rebuild at two threads           equal        equal
================================ ============ ============

The rebuilt base is equal to the closing run's at half its thread count, so the thread
count, at least between two and four, does not move the base, and a difference that the
check reports on a later build points to its sources, tools or libraries. The same check on the final DEF of a trial
build of the 1.2 tile, against the 1.1 digest, failed in 238 rows, as it must.

Not checked: a rebuild with another tool version or library, and the routing above the
cells, which the digest leaves out. ``make base-check-selftest`` moved one cell of the
closing run's tile by one site (an inverter in row 172, at 46.98 um), and the check failed
naming that row.
