top-14: the input block fenced under its pins, dropped
======================================================

A trial toward review row B19: keep 32 um pin channels (``PIN_CHANNEL=32.0``)
and move the input block (``u_input``, 2,300 cells, 838 um2 placed in
``top-13``, most of it in the west pin channel) into the logic column under
the stream's pins, with an exclusive region and group (``odb::dbRegion_create``,
``setRegionType EXCLUSIVE``, ``odb::dbGroup_create``) made before global
placement. The code was a trial in the working tree (commit 39362cd and a
placement hook that was not committed), in ``build/attn_top_14``.

Both boxes tried stopped the global placer within three minutes:

::

   place: 2300 cells of u_input.* fenced in x 382.548 to 445.188, y 80.820 to 103.140 um
   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting in an invalid step length (Inf or NaN).

   place: 2300 cells of u_input.* fenced in x 368.508 to 459.228, y 80.820 to 103.140 um
   [INFO GPL-0015] Region area:                  2024.870 um^2
   [INFO GPL-0017] Fixed instances area:         4617.544 um^2
   [INFO GPL-0018] Movable instances area:        754.289 um^2
   [INFO GPL-0019] Utilization:                   -29.093 %
   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting in an invalid step length (Inf or NaN).

The placer counts 4,617.5 um2 of fixed instances inside a region of
2,024.9 um2, and its utilization comes out negative; why was not found.
The hook was taken out again. Other ways to keep the block out of the
channel (a soft blockage over the channel's middle during global placement
only, or placing the block's registers before global placement) are open.
