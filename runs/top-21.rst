top-21: the top placed on the placed tile's abstract (stopped at the tree)
==========================================================================

``top-21`` was started in a clean clone of 3281fb5 as ``make top-route``,
beside ``make tile-final tile-views``, so that the top's stages would run
while the tile was routed. Both makes were run by hand, at the Makefile's
four threads.

The top's synthesis and floorplan read the tile's abstract, which
``abstract.tcl`` writes from the placed tile (``4_place.odb``). That model's
clock pin has no tree behind it: the pin carries 1,114 fF and its clock tree
path is 0 ps at least and 1,286 ps at most at the slow corner. In
``make signoff`` the tile's views, written from the final tile, replace those
files before the top starts; with the two makes side by side they did not.

The tree stage then balanced the top's registers against that model:

::

   cts: registers at 375.7 ps, tile pins at 1744.7 ps plus 643.0, 101 delay buffers
   5_cts_before_repair: setup_slow_ps -1686.4
   5_cts_before_repair: hold_fast_ps -336.3
   [INFO RSZ-0032] Inserted 9603 hold buffers.

(``top-20``, on the final views: -293.1 ps and -117.3 ps before repair, and
a tile insertion of about 193 ps in earlier records such as ``top-09``.)
The run was stopped in the tree stage's repair and its folder kept aside.

The synthesised netlist is byte for byte the one synthesised again on the
final views (``top-22``), so the top's synthesis does not depend on which
tile model it reads.

Change (commit ae7556f): ``tile-views`` writes the stamp
``build/attn_tile/views.done`` after the abstract has run, and the top's
floorplan depends on it, so ``make top-route`` or any later top stage builds
the tile to its final views first. The top's synthesis still reads the
abstract, so that ``make check`` synthesises the top without routing the
tile.
