Release 1.0 run
===============

Release 1.0 is ``make signoff THREADS=6`` (``scripts/signoff.sh``) in a fresh clone of commit 8ad98c6
whose ``build/`` is an empty folder of its own, started at 15:51 on 2026-12-27. It builds both levels
from RTL to GDS, runs ``signoff run`` on each, the flat run and the own checks, and writes the
hand-off views. Each stage runs again only when the content of its inputs changes, so the run goes on
across sessions from the stages that it has finished. Its steps ran at the lowest priority beside the
sign-off run of S49.

Partition
---------

``make gds views LEVEL=kamenz_port`` passed in 5,824 s (97 minutes). Its final netlist and DEF have
the same MD5 sums as P11's (``final.v`` fc097fb3..., ``final.def`` d6d9dae9...), and its three views
the same as P11c's, so the release's partition is P11 and its views are P11c:

.. code-block:: text

   final: SS setup WNS 2.7 ps TNS 0.0 ps, hold WNS 27.2 ps TNS 0.0 ps
   final: FF setup WNS 136.3 ps TNS 0.0 ps, hold WNS 5.9 ps TNS 0.0 ps
   view_checks: hold: 804 of 804 constraints raised, by up to 49.3 ps (req_data[33] rise: 86.0 to 135.3 ps)

Before the top's stages began, the clone was fast-forwarded to commit d755d46, which adds the ECO's
hold buffers and bank edge keep-out (S49) and the top's view checks; ``scripts/signoff.sh`` is the same
in both commits. The partition's view stages run again on it, since their scripts changed.

The first pass of ``scripts/signoff.sh`` ended after 140 minutes with six failed steps. The partition's
steps passed: its sign-off (``SIGNOFF PASS kamenz_port: 29 passed``, 725 s), its own targets, its scan
flush, and on the RTL the four-state runs and ``scripts/rtl_mutants.py``. The top's layout failed in
global placement, 191 s in, because its constraints named the partition's ports (``port 'req_ready'
not found`` and 16 more). ``make signoff`` exports the partition's default SDC to the script, and the
Makefile's ``SDC ?=`` kept it for the top. Every later top step failed for want of the layout. The
script and ``scripts/ci.sh`` now name each level's SDC (commit 729fd66), and the run was started again
on that commit; the stages it had finished, whose inputs did not change, were not run again.

Top
---

On the second pass the top ran from synthesis on P11c's views (S42 was built on earlier ones). Figures of
its stages, read from their logs (placement on the placement estimate with ideal clocks, the tree
and the global route on the tree's and the route's estimates):

=========================  ==========================  ==========================
Stage                      Release (P11c's views)      S42 (earlier views)
=========================  ==========================  ==========================
Detailed placement         -18.5 ps, TNS -0.11 ns      -16.3 ps, TNS -0.05 ns
Clock tree, after repair   -31.3 ps setup, -79.0 ps    -36.3 ps setup, -93.1 ps
                           hold at SS, -86.6 ps at FF  hold at SS, -102.2 ps at FF
Global route, repaired     -118.0 ps setup at SS,      -19.7 ps setup at SS,
                           hold -13.2 ps at FF,        hold -16.8 ps at FF,
                           overflow 0                  overflow 0
=========================  ==========================  ==========================

At the global route the release's top reads about 100 ps of setup worse than S42, so ``make
signoff`` does not rebuild the top to S42's state, and S49 (S42's routed layout after the ECO) is not
yet what the committed flow gives from an empty folder. The cause is not traced: the views changed,
and every timing-driven stage after them works on different slacks. When this session ended, which
stops it, the run was 20% into the first pass of the top's detailed route (3,534 violations), with
the stages up to the global route stamped. Next: ``make signoff THREADS=6`` again in the same build
folder, which goes on at the detailed route; and, beside it, the cause of the 100 ps at the global
route, traced against S42's stage reports.

Not yet run to its end: the top's routing and ECO, its sign-off, the flat run and the hand-off.
