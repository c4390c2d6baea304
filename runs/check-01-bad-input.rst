check-01-bad-input: the floorplan check on a database that must fail
====================================================================

``scripts/check_floorplan.py`` was run on the tile's floorplan database,
which has no power grid, no placement and no stitched chains:

::

   CHECK_DATABASE=build/attn_tile/2_floorplan.odb python3 scripts/check_floorplan.py attn_tile

It failed, as it must, on the supply straps, the supply pins, the placement
and every chain, with exit status 1:

::

   check_floorplan: FAIL supply straps on , none above M5
   check_floorplan: FAIL supply pins on
   check_floorplan: FAIL every instance is placed (22072 not)
   check_floorplan: FAIL chain 0: net scan_in[0] feeds 0 chain elements
   ...
   check_floorplan: FAIL every scan flop is in exactly one chain (3250 not)
   check_floorplan: attn_tile fails 12 checks

With a database that does not exist it stops at once and fails:

::

   check_floorplan: FAIL build/nothing.odb does not exist

On the placed tile of ``tile-03-ports`` every check passed.
