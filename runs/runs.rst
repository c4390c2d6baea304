Runs
====

Each row is one run of the flow, newest last. All figures come from the
placed database with ideal clocks and placement parasitics, setup at the
slow corner (SS, 0.63 V, 100 C) and hold at the fast corner, with 5% OCV and
the clock uncertainties. No run has been routed yet, so overflow and DRC
counts are not available, except the overflow of the top's own global route
(``scripts/route_usage.tcl``). Area is the area of the standard cells,
without taps, macros or tiles. The flow scripts were not yet committed in
any run, so the commit column names the RTL's commit where one existed.

==================  ======  ========  =========  =========  ========  ========  ===  ==========  ======  =====  ======  ============
run                 level   stage     WNS ps     TNS ps     hold ps   overflow  DRC  area um2    cells   util   SLVT    commit
==================  ======  ========  =========  =========  ========  ========  ===  ==========  ======  =====  ======  ============
tile-01-noabc       tile    place     -81.2      -10,011    -9.9      n/a       n/a  3,474       25,802  59.7%  31.3%   working tree
tile-02-booth       tile    place     +18.8      0          -10.0     n/a       n/a  3,285       22,192  58.5%  13.7%   working tree
tile-03-ports       tile    place     +16.2      0          +0.1      n/a       n/a  3,386       23,561  60.3%  12.9%   working tree
top-01-standin      top     place     -287.0     -59,417    -11.5     n/a       n/a  7,702       52,299  82.9%  11.1%   working tree
tile-04             tile    place     -3.6       -3.6       0.0       n/a       n/a  3,517       24,517  60.4%  12.5%   dddc569 RTL
top-02              top     place     -312.4     -62,051    -12.0     0 (grt)   n/a  10,358      68,350  83.5%  9.5%    dddc569 RTL
==================  ======  ========  =========  =========  ========  ========  ===  ==========  ======  =====  ======  ============

Records
-------

- ``tile-01-noabc.rst``: cascaded clock gates left registers untimed, and the
  value multiplier missed setup; Booth multipliers and adder trees followed.
- ``tile-02-booth.rst``: ports driven by small inverters broke the slew
  limit; ports are now buffered.
- ``top-01-standin.rst``: setup repair stalled at the top, and blockages
  covered row end caps; blockages and row cutting were reworked.
- ``check-01-bad-input.rst``: the floorplan check fails on a database that
  is not placed or stitched.
- ``top-02.rst``: the full top placed, with a wide logic column and setup
  repair still open.

``attn_tile_place.png`` and ``attn_top_place.png`` show the placed tile and
top of ``tile-04`` and ``top-02`` (``make images``).

``tile-04`` is the tile of the current RTL. Its one failing endpoint is
``prob_out[0]``, whose register also drives the value multipliers.
