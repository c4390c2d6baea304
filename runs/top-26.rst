top-26: late port registers' branches pulled up the tree
========================================================

``top-26`` is ``make signoff`` in a fresh clone of ab75be9: ``top-25``'s
flow with the tree stage's step that feeds the branch buffers above late
port registers from the net above their parent. The tile and the top's
placement are those of ``tile-15`` and ``top-24``, and the tree is that of
trial ``top-25p``, run in a scratch folder with the committed ``cts.tcl``
and the top's settings byte for byte; all were moved into the clone and
marked current by their dates.

Tree and global route
---------------------

=================================  ========  ==========  =========  =========  =======  ==========
point                              WNS ps    TNS ps      hold SS    hold FF    cells    area um2
=================================  ========  ==========  =========  =========  =======  ==========
after the tree                     -51.3     -2,842.4    +11.9      +4.1       70,188   10,992.1
route saved, no repair             -72.4     -9,827.8    -15.8      -14.2      70,188   10,992.1
gates delayed (placement est.)     -31.7     -210.1      -49.8      -35.6      70,212   10,994.5
global route (``6_groute``)        -33.7     -4,809.5    -16.4      -15.0      70,497   11,024.5
``top-25``, global route           -29.9     -4,778.9    -18.2      -12.1      70,591   11,032.7
=================================  ========  ==========  =========  =========  =======  ==========

The global route ran 1,045,320 um of wire without overflow after 21 extra
iterations; the global step and the repair step took 25 minutes together.

Detailed route
--------------

The detailed route started at 18:50 at twelve router threads, with the
machine otherwise idle:

=========  ==========  ==========  ==========  ===============
pass       top-20      top-23      top-26      top-26 minutes
=========  ==========  ==========  ==========  ===============
0          41,191      51,679      45,922      18
1          10,707      15,215      13,845      26
2          8,958       13,767      11,942      21
3          2,051       5,173       3,501       19
=========  ==========  ==========  ==========  ===============

Pass 4 read 2,812 violations at 60% at 20:24, at 33.0 GB at peak. The
record ends here, with the route still running: its database, the
extraction, ECO stage, finish, views, the timing model check, both sign-off
runs, flat timing and the project's own checks have not yet run on
``top-26``.
