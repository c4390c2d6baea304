top-24: make signoff on a new machine, stopped in the global step's repair
==========================================================================

``top-24`` is the top of ``make signoff`` in a fresh clone of 9fdfff4 on a
new machine, after ``tile-15``: the flow of ``top-23`` with the repair step
of 3fe6269. The build folder of ``top-23`` was lost with the earlier
machine.

To the tree
-----------

Synthesis, floorplan, grid and placement ran again (placement 25 minutes,
the tree 22, against 38 and 36 on the earlier machine), and the tree's
figures equal ``top-23``'s figure for figure: -574.3 ps and TNS
-177,467.2 ps before its repair, -51.3 ps, TNS -2,979.0 ps, hold +10.3 ps
at SS and -9.8 ps at FF, 70,375 cells after it.

Global route
------------

The global route ended without overflow after 17 extra iterations
(1,047,182 um; usage 41.0% on M4, 36.8% on M3, 29.2% on M6) in about 20
minutes, and then timed differently from ``top-23``'s:

=============================  ========  ==========  =========  =========
point                          WNS ps    TNS ps      hold SS    hold FF
=============================  ========  ==========  =========  =========
``top-23``, before repair      -84.2     -10,372.3   -11.5      -13.1
``top-24``, before repair      -74.0     -10,441.1   -16.2      -17.4
``top-24``, first setup pass   -61.8     n/a         n/a        n/a
=============================  ========  ==========  =========  =========

Why the same database routes to other figures on this machine was not
looked into. The first setup pass ended at -61.8 ps (161 endpoints, the
worst again into ``u_array.u_denominators.sums``), the hold pass inserted
463 buffers, and the run was stopped in the second setup round, 56
minutes into the repair, for the flow of ``top-25``.

Trial top-24g: the repair step alone
------------------------------------

The same clone's files in a second folder, with the global step's two
rounds of repair on global-route parasitics left out (``route.tcl`` and
the top's ``groute_global_repair 0``, committed in b0f4e51): the global step
routes and saves, and the repair step delays the sums' clock gates and
repairs on the placement estimate, as in ``top-23``.

=================================  ========  ==========  =========  =========  =======
point                              WNS ps    TNS ps      hold SS    hold FF    cells
=================================  ========  ==========  =========  =========  =======
route saved (``6_groute_raw``)     -74.0     -10,441.1   -16.2      -17.4      70,375
gates delayed (placement est.)     -31.7     -345.9      -49.8      -35.6      70,399
global route (``6_groute``)        -36.7     -4,882.0    -17.1      -18.4      70,722
``top-23``, global route           -23.3     -202.4      +2.7       -2.7       71,421
=================================  ========  ==========  =========  =========  =======

The trial took 26 minutes from the tree to its saved route, where
``top-23``'s global step and repair step took 2 h 28 min after its route.
It ends 13.4 ps worse in setup and about 16 ps worse in hold on the global
route's estimate, with 699 fewer cells; setup and hold on the routed wires
are the ECO stage's to repair either way. On this machine the top's
detailed route alone takes most of the time a session has left after the
stages before it, so ``top-25`` takes the shorter form.
