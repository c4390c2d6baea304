top-11: hold repair with the kit's delay cells
==============================================

``top-10c``'s floorplan, grid and placement (``build/attn_top_11``, copies
of its first three databases) with the tree stage and global route of
commit 2e1f4a2: hold repair may use ``HB1xp67`` to ``HB4xp67``
(``hold_delay_cells``), which the platform keeps out of every repair. Four
threads for every stage, eight for the detailed route.

Clock tree
----------

Repair found the same 6,263 hold endpoints as in ``top-10c``:

==========================  ==============  ==============
figure                      top-10c         top-11
==========================  ==============  ==============
hold cells (by name)        12,159 BUFx2    5,885 HB4xp67, 10 BUFx2
their area                  886 um2         601 um2
cells                       75,272          69,008
cell area                   11,016 um2      10,731 um2
setup at SS                 -74.2 ps        -73.7 ps
TNS                         -76.1 ps        -340.0 ps
hold at FF                  +4.9 ps         +1.6 ps
==========================  ==============  ==============

Repair's own message counts 2,712 hold buffers (RSZ-0032); the table counts
instances named ``hold*`` in the saved database. After the tree the west
pin channel held 1,809 um2 of cells (217 um2 of them hold cells) against
1,993 um2 with 392 um2 of hold buffers in ``top-10d``'s global route, and
its densest 10 um bin still stood at 96.9%.

Global route
------------

The route converged without overflow after 15 congestion iterations, with
23.91% of the resources used (25.14% in ``top-10d``):

==================  ========  ========  =========  =========
point               WNS ps    TNS ps    hold FF    hold SS
==================  ========  ========  =========  =========
before repair       -47.1     -2,102.5  -26.8      -30.2
saved route         -117.0    -362.0    -26.0      -0.7
repair step         -98.6     -176.6    -26.0      +1.9
==================  ========  ========  =========  =========

The worst endpoint after the repair step is ``u_output.drain_ready``
(-97.5 ps in repair's view), which the ECO stage's useful-skew chain serves
with about 91 ps. Hold repair in the stage found 321 endpoints and ended at
+10.0 ps on its own view; the later passes left -26.0 ps at FF for the ECO
stage. The west channel held 1,821 um2 of cells after the repair step, its
densest bin at 96.8%.

Detailed route
--------------

The detailed route of ``top-11``'s repaired global route (eight threads)
started at 13:36 UTC:

::

   [INFO DRT-0199]   Number of violations = 50458.     (first pass, 25 min 52 s)
   [INFO DRT-0199]   Number of violations = 22975.     (second pass, 41 min 49 s)
   [INFO DRT-0267] cpu time = 05:14:33, elapsed time = 00:41:49, memory = 28646.43 (MB), peak = 32299.30 (MB)

against 83,086 after ``top-10d``'s first pass and 67,154 and 36,215 after
``top-09``'s first two. After the second pass the M4 end-of-line keep-outs
(3,875), M3 metal spacing (2,401) and shorts on M2 to M4 (3,558) lead. The
third pass brought little:

::

   [INFO DRT-0199]   Number of violations = 21951.

and the run was stopped in its fourth pass at 15:20 UTC, to give the
router's threads to ``top-13``, whose wider pin channels had met setup
within 6.8 ps after the global route's repair.
