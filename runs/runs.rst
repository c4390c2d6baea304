Runs
====

Each row is one run of the flow, newest last. Setup is given at the slow
corner (SS, 0.63 V, 100 C) and hold at the fast corner, with 5% OCV and the
clock uncertainties. Up to ``tile-04`` and ``top-02`` the figures come from
the placed database with ideal clocks and placement parasitics, and the only
overflow given is that of the top's own global route
(``scripts/route_usage.tcl``). From ``tile-05`` on, each row comes from its
stage's own database with the clock tree built and propagated, on placement
parasitics after the tree and global-route parasitics after global routing.
The detailed-route row of ``tile-05`` gives the router's violation count
after its sixteenth iteration, while it was still running, and those of
``top-10d``, ``top-11`` and ``top-13`` the count after their first, third
and third passes, and those of ``top-25``, ``top-26`` and ``top-27p`` after their first,
fourth and sixth, where they were stopped or while they ran. Area is the area
of the standard cells, without taps, macros or tiles. Figures marked x come
from the routed wires extracted by the ECO stage; figures marked b are from
before the stage's own repair, figures marked r are from the global step's
saved route after its repairs, and an overflow marked (1) or (30) is that of a
global route with one or 30 congestion iterations. Figures marked s are
timed on wire capacitance 1.13 times the platform's estimate (record
``top-19``). A commit marked + ran with the change
that its record describes, committed after the run. The DRC count marked *
is the router's own; sign-off's routing check and the kit's deck found
thousands of violations in that layout (record ``tile-07``). Up to ``tile-05`` and
``top-04`` the flow scripts were not yet committed, so the commit column
names the RTL's commit where one existed. From ``tile-06`` and ``top-05`` on
it names the commit of the RTL, constraints and flow that the run started
from, and the run's record says what changed while it ran.

==================  ======  ========  =========  =========  ========  ========  ======  ==========  ======  =====  ======  ============
run                 level   stage     WNS ps     TNS ps     hold ps   overflow  DRC     area um2    cells   util   SLVT    commit
==================  ======  ========  =========  =========  ========  ========  ======  ==========  ======  =====  ======  ============
tile-01-noabc       tile    place     -81.2      -10,011    -9.9      n/a       n/a     3,474       25,802  59.7%  31.3%   working tree
tile-02-booth       tile    place     +18.8      0          -10.0     n/a       n/a     3,285       22,192  58.5%  13.7%   working tree
tile-03-ports       tile    place     +16.2      0          +0.1      n/a       n/a     3,386       23,561  60.3%  12.9%   working tree
top-01-standin      top     place     -287.0     -59,417    -11.5     n/a       n/a     7,702       52,299  82.9%  11.1%   working tree
tile-04             tile    place     -3.6       -3.6       0.0       n/a       n/a     3,517       24,517  60.4%  12.5%   dddc569 RTL
top-02              top     place     -312.4     -62,051    -12.0     0 (grt)   n/a     10,358      68,350  83.5%  9.5%    dddc569 RTL
top-03              top     place     -31.2      -58.1      -12.3     0 (grt)   n/a     9,758       63,273  83.8%  10.9%   dddc569 RTL
top-04              top     place     -122.3     -1,771     -11.7     0 (grt)   n/a     9,776       63,196  83.9%  10.1%   d89b0b3 RTL
tile-05             tile    cts       -1.1       -1.1       +7.9      n/a       n/a     3,777       27,352  64.9%  11.4%   dddc569 RTL
tile-05-groute      tile    groute    n/a        n/a        n/a       3         n/a     3,777       27,352  64.9%  11.4%   dddc569 RTL
tile-05             tile    groute    +0.8       0          +7.7      0         n/a     3,785       27,442  65.0%  11.3%   dddc569 RTL
tile-05             tile    droute    n/a        n/a        n/a       0         202     3,785       27,442  65.0%  11.3%   dddc569 RTL
tile-06             tile    cts       +1.6       0          +8.8      n/a       n/a     3,701       26,490  63.6%  11.0%   a76c362
tile-06             tile    groute    -14.4      -81        +4.4      0         n/a     3,712       26,590  63.7%  11.1%   a76c362
tile-06             tile    droute    -67.9 x    -1,785 x   +3.9 x    0         0       3,711       26,582  63.7%  11.1%   a76c362
top-05              top     place     +17.5      0          -11.7     n/a       n/a     9,795       63,329  83.8%  11.5%   a76c362
tile-07             tile    cts       +7.2       0          +8.9      n/a       n/a     3,594       24,496  64.9%  6.6%    0f920cc
tile-07             tile    groute    -12.5      -63        +2.5      0         n/a     3,608       24,578  65.2%  6.7%    0f920cc
tile-07             tile    droute    -30.0 x    -387 x     +1.5 x    0         0       3,608       24,578  65.2%  6.7%    0f920cc
tile-07 ECO         tile    eco       +10.0 x    0 x        +8.2 x    0         0 *     3,636       24,890  65.7%  6.9%    0f920cc
top-06              top     place     -165.4     -2,972     -11.7     n/a       n/a     9,810       61,520  84.0%  8.2%    8b11e09
tile-08 ECO         tile    eco       +10.8 x    0 x        +9.3 x    0         0       3,636       24,890  65.7%  6.9%    7f3fa53
tile-08             tile    final     +10.8 x    0 x        +9.3 x    0         0       3,636       24,890  65.7%  6.9%    7f3fa53
top-07              top     place     -48.0      -7,190     -11.2     n/a       n/a     9,782       61,586  83.9%  11.4%   33f4d90
top-07              top     cts       -79.4      -3,421     -57.7     n/a       n/a     11,228      77,948  n/a    9.3%    33f4d90
top-07              top     groute    n/a        n/a        n/a       23,519    n/a     11,228      77,948  n/a    9.3%    33f4d90
top-08              top     place     -49.1      -2,010     -13.2     365 (1)   n/a     9,732       61,398  81.6%  10.0%   e31ea47
top-08              top     cts       -38.2      -38        +3.3      n/a       n/a     10,793      72,808  n/a    8.7%    e31ea47
top-08              top     groute    -103.2 b   -6,618 b   -62.7 b   0         n/a     10,793      72,808  n/a    8.7%    e31ea47
top-08              top     groute    -350.4     -58,367    -133.5    0         n/a     11,126      77,116  n/a    8.9%    e31ea47
top-08s             top     cts       +5.7       0          +2.0      n/a       n/a     10,831      73,394  n/a    8.7%    060d6d2 +
top-08s             top     groute    -89.2 b    -4,694 b   -112.1 b  0         n/a     10,831      73,394  n/a    8.7%    060d6d2 +
top-09a             top     place     -20.8      -20.8      -9.4      n/a       n/a     9,746       61,276  81.5%  10.2%   0faad11
top-09a             top     cts       -68.7      -105       +0.6      n/a       n/a     10,808      72,736  n/a    8.9%    0faad11
top-09b             top     place     -102.6     -135       -9.4      n/a       n/a     9,750       61,291  81.5%  10.3%   working tree
top-09b             top     cts       -69.5      -117       +4.1      n/a       n/a     10,807      72,684  n/a    8.9%    working tree
top-09              top     place     -21.1      -21.1      -9.4      n/a       n/a     9,748       61,280  81.5%  10.2%   8e8823c +
top-09              top     cts       -74.8      -96.8      +4.1      n/a       n/a     10,805      72,675  n/a    9.0%    8e8823c +
top-09              top     groute    -193.1 b   -5,171 b   -51.3 b   0         n/a     10,805      72,675  n/a    9.0%    8e8823c +
top-09              top     groute    -321.0     -20,517    -16.5     0         n/a     11,079      76,049  n/a    8.8%    8e8823c +
top-09              top     groute    -79.8      -113       -16.5     0         n/a     11,109      76,181  n/a    8.9%    7cc5614 +
top-09              top     droute    -80.7 x    -116 x     -18.9 x   0         36,215  11,109      76,181  n/a    8.9%    7cc5614 +
top-09              top     final     -95.6 x    -456 x     -17.7 x   0         36,215  11,109      76,181  77.2%  8.9%    51353f5
top-10              top     place     -105.9     -9,665     -9.8      n/a       n/a     9,742       61,386  81.5%  11.7%   2d70c8b
top-10              top     cts       -5.2       -12.6      +6.1      n/a       n/a     10,886      73,725  n/a    10.2%   86b6f51
top-10b             top     groute    -321.3 b   -14,892 b  -129.1 b  249 (30)  n/a     10,886      73,725  n/a    10.2%   86b6f51
top-10c             top     place     -38.8      -289       -12.1     n/a       n/a     9,765       61,443  81.5%  11.3%   86b6f51 +
top-10c             top     cts       -74.2      -76.1      +4.9      n/a       n/a     11,016      75,272  n/a    9.6%    86b6f51 +
top-10c             top     groute    -118.5 b   n/a        -139.4 b  0         n/a     11,016      75,272  n/a    9.6%    86b6f51 +
top-10d             top     groute    -47.6 b    -1,013 b   -28.4 b   0         n/a     11,016      75,272  n/a    9.6%    6f858a3
top-10d             top     groute    -209.6     -881       -12.0     0         n/a     11,094      76,066  n/a    9.6%    6f858a3
top-10d             top     grepair   -73.1      -91.9      -14.9     0         n/a     11,127      76,205  n/a    9.7%    0dda236 +
top-10d             top     droute    n/a        n/a        n/a       0         83,086  11,127      76,205  n/a    9.7%    0dda236
top-11              top     cts       -73.7      -340       +1.6      n/a       n/a     10,731      69,008  n/a    10.4%   2e1f4a2 +
top-11              top     groute    -47.1 b    -2,103 b   -26.8 b   0         n/a     10,731      69,008  n/a    10.4%   2e1f4a2 +
top-11              top     grepair   -98.6      -177       -26.0     0         n/a     10,801      69,503  n/a    10.5%   2e1f4a2 +
top-11              top     droute    n/a        n/a        n/a       0         21,951  10,801      69,503  n/a    10.5%   2e1f4a2 +
top-12              top     place     n/a        n/a        n/a       n/a       n/a     n/a         n/a     n/a    n/a     2e1f4a2
top-13              top     cts       -2.3       -2.3       +5.7      n/a       n/a     10,707      68,842  n/a    9.3%    9a2775f
top-13              top     groute    -26.9 b    -518 b     -17.5 b   0         n/a     10,707      68,842  n/a    9.3%    9a2775f
top-13              top     grepair   -6.8       -7.6       -14.7     0         n/a     10,777      69,330  n/a    9.4%    9a2775f
top-13              top     droute    n/a        n/a        n/a       0         13,930  10,777      69,330  n/a    9.4%    9a2775f
top-14              top     place     n/a        n/a        n/a       n/a       n/a     n/a         n/a     n/a    n/a     39362cd
top-15              top     cts       -12.7      -50.7      +3.2      n/a       n/a     10,656      68,365  n/a    10.1%   7efc185
top-15              top     groute    -31.8 b    -1,244 b   -13.9 b   0         n/a     10,656      68,365  n/a    10.1%   7efc185
top-15              top     grepair   +10.0      0          -4.4      0         n/a     10,724      68,890  n/a    10.2%   7efc185
top-15              top     droute    -80.2 x    -896 x     n/a       0         6       10,724      68,890  n/a    10.2%   7efc185
top-15r             top     final     -80.2 x    -896 x     -17.9 x   0         6       10,724      68,890  74.1%  10.3%   455c8b8
tile-09             tile    cts       +8.7       0          +5.5      n/a       n/a     3,631       24,937  64.6%  6.6%    1e40ca8
tile-09             tile    groute    +3.6       0          +3.1      0         n/a     3,646       25,051  64.9%  6.8%    1e40ca8
tile-09             tile    droute    -24.6 x    -195 x     +2.7 x    0         0       3,646       25,051  64.9%  6.8%    1e40ca8
tile-09 ECO         tile    eco       +11.4 x    0 x        +8.6 x    0         0       3,669       25,279  65.3%  6.9%    1e40ca8
tile-09             tile    final     +11.4 x    0 x        +8.6 x    0         0       3,669       25,279  65.3%  6.9%    1e40ca8
top-16              top     place     -30.0      -734       -7.0      n/a       n/a     9,818       62,002  80.4%  10.1%   24c420a
top-16              top     cts       +4.5       0          +7.3      n/a       n/a     10,698      68,823  n/a    10.0%   24c420a
top-16              top     groute    -21.9 b    -660 b     -21.8 b   0         n/a     10,698      68,823  n/a    10.0%   24c420a
top-16              top     grepair   +4.0       0          -20.0     0         n/a     10,780      69,420  n/a    10.0%   24c420a
top-17              top     place     -23.7      -275       -6.4      n/a       n/a     9,826       62,075  80.5%  11.0%   54e8b3d
top-17              top     cts       -42.7      -44.2      +4.9      n/a       n/a     10,751      69,348  n/a    10.1%   54e8b3d
top-17              top     groute    -25.1 b    -1,113 b   -3.5 b    0         n/a     10,751      69,348  n/a    10.1%   54e8b3d
top-17              top     grepair   +2.1       0          -10.9     0         n/a     10,822      69,785  n/a    10.3%   54e8b3d
top-17              top     droute    -72.1 x    -3,946 x   -28.8 x   0         2       10,823      69,797  n/a    10.2%   3ef48c2
top-17r             top     final     -72.1 x    -3,751 x   -28.8 x   0         2       10,822      69,785  74.1%  10.4%   3fea60f
tile-10             tile    cts       +8.7       0          +5.5      n/a       n/a     3,636       25,064  64.7%  6.6%    e495ba2
tile-10             tile    groute    +0.2       0          +2.3      0         n/a     3,651       25,170  65.0%  6.7%    e495ba2
tile-10             tile    droute    -13.5 x    -91 x      +2.6 x    0         0       3,651       25,170  65.0%  6.7%    e495ba2
tile-10 ECO         tile    eco       +3.9 x     0 x        +8.4 x    0         0       3,676       25,430  65.4%  6.8%    e495ba2
tile-10             tile    final     +3.9 x     0 x        +8.4 x    0         0       3,676       25,430  65.4%  6.9%    e495ba2
top-17 ECO          top     eco       -254.0 x   -18,557 x  -15.9 x   0         0       10,891      70,466  n/a    10.2%   7934d8d
top-18              top     place     -23.7      -275       -6.4      n/a       n/a     9,826       62,075  80.5%  11.0%   c2875a7
top-18              top     cts       -24.3      -48.3      +4.9      n/a       n/a     10,751      69,345  n/a    10.1%   c2875a7
top-18              top     groute    -23.5 b    -679 b     -6.9 b    0         n/a     10,751      69,345  n/a    10.1%   fdb69c6
top-18              top     grepair   +6.1       0          -57.6     0         n/a     10,821      69,783  n/a    10.1%   fdb69c6
top-18              top     groute    -1.3 r     -1.3 r     -8.9 r    0         n/a     10,811      69,730  n/a    10.1%   ffd5c21
top-18              top     grepair   +10.3      0          -8.9      0         n/a     10,811      69,731  n/a    10.1%   ffd5c21
top-18              top     droute    -85.2 x    -962 x     -17.2 x   0         0       10,813      69,744  n/a    10.1%   229ac52
top-18 ECO          top     eco       -40.4 x    -1,005 x   -14.7 x   0         1       10,856      70,189  n/a    10.1%   8f12712
top-18              top     final     -45.6 x    -1,019 x   -12.5 x   0         1       10,856      70,189  74.1%  10.1%   8f12712
tile-11             tile    cts       +8.7       0          +5.5      n/a       n/a     3,636       25,064  64.7%  6.6%    229ac52
tile-11             tile    groute    +5.9       0          +7.8      0         n/a     3,651       25,170  65.0%  6.7%    229ac52
tile-11             tile    droute    -16.4 x    -64 x      +6.2 x    0         0       3,651       25,170  65.0%  6.7%    229ac52
tile-11             tile    eco       +0.3 x     0 x        +8.7 x    0         0       3,672       25,371  65.3%  6.8%    229ac52
tile-11             tile    final     +0.3 x     0 x        +8.7 x    0         0       3,672       25,371  65.3%  6.9%    229ac52
top-19              top     place     -41.8 s    -8,250 s   -11.0 s   n/a       n/a     9,965       62,392  80.6%  10.8%   3086d5a
top-19              top     cts       -30.2 s    -118.8 s   -1.1 s    n/a       n/a     10,888      69,608  n/a    10.1%   3086d5a
top-19              top     groute    +5.9 s     0 s        -18.5 s   0         n/a     10,961      70,049  n/a    10.2%   3086d5a
top-19              top     grepair   +11.0 s    0 s        -18.5 s   0         n/a     10,962      70,056  n/a    10.2%   3086d5a
top-19c             top     cts       -62.8 s    -295.5 s   +6.2 s    n/a       n/a     10,832      69,035  n/a    10.2%   41a03c1 +
top-19c             top     groute    +6.0 s     0 s        -9.4 s    0         n/a     10,910      69,521  n/a    10.3%   41a03c1 +
top-19c             top     grepair   +10.5 s    0 s        -9.4 s    0         n/a     10,910      69,523  n/a    10.3%   41a03c1 +
top-19c             top     droute    -60.1 x    -1,626 x   -9.4 x    0         2       10,911      69,535  n/a    10.3%   105917f
tile-12             tile    cts       +7.2       0          +8.9      n/a       n/a     n/a         24,632  65.0%  6.6%    628b1b5
tile-12             tile    groute    +2.0       0          +9.0      0         n/a     3,616       24,722  65.3%  6.7%    628b1b5
tile-12             tile    droute    -20.1 x    -124 x     +7.0 x    0         0       3,616       24,722  65.3%  6.7%    628b1b5
tile-12             tile    eco       +12.9 x    0 x        +9.0 x    0         0       3,651       24,933  65.9%  6.7%    628b1b5
tile-12m            tile    eco       +9.4 x     0 x        +9.8 x    0         0       3,665       24,995  66.2%  6.7%    bf9c90c
tile-12m            tile    final     +10.2 x    0 x        +9.8 x    0         0       3,665       24,995  66.2%  6.7%    bf9c90c
top-20              top     cts       -7.2 s     -15.2 s    +4.2 s    n/a       n/a     10,841      69,103  n/a    8.4%    bf9c90c
top-20              top     groute    +3.2 s     0 s        -9.5 s    0         n/a     10,908      69,623  n/a    8.6%    bf9c90c
top-20              top     grepair   +10.0 s    0 s        -9.5 s    0         n/a     10,911      69,637  n/a    8.6%    bf9c90c
tile-13             tile    final     +10.2 x    0 x        +9.8 x    0         0       3,665       24,995  66.2%  6.7%    4cf34ec
top-21              top     cts       -1686.4 b  -309040 b  -336.3 b  n/a       n/a     10,327      63,924  n/a    8.9%    3281fb5
tile-14             tile    final     +10.2 x    0 x        +9.8 x    0         0       3,665       24,995  66.2%  6.7%    19957dc
top-23              top     cts       -51.3 s    -2,979 s   -9.8 s    n/a       n/a     11,010      70,375  n/a    8.1%    349397d
top-23p             top     cts       -67.5 s    -24,250 s  +6.9 s    n/a       n/a     10,987      70,195  n/a    8.4%    349397d
top-23              top     groute    -84.2 b    -10,372 b  -13.1 b   0         n/a     11,010      70,375  n/a    8.1%    349397d
top-23              top     groute    -61.8 r    -4,358 r   -2.7 r    0         n/a     11,119      71,184  n/a    8.5%    349397d
top-23              top     grepair   -23.3 s    -202 s     -2.7 s    n/a       n/a     11,143      71,421  n/a    8.5%    3fe6269
tile-15             tile    final     +10.2 x    0 x        +9.8 x    0         0       3,665       24,995  66.2%  6.7%    9fdfff4
top-24              top     cts       -51.3 s    -2,979 s   -9.8 s    n/a       n/a     11,010      70,375  n/a    8.1%    9fdfff4
top-24              top     groute    -74.0 b    -10,441 b  -17.4 b   0         n/a     11,010      70,375  n/a    8.1%    9fdfff4
top-24g             top     grepair   -36.7 s    -4,882 s   -18.4 s   n/a       n/a     11,046      70,722  n/a    8.1%    b0f4e51+
top-25              top     cts       -51.3 s    -2,878 s   +4.1 s    n/a       n/a     10,998      70,259  n/a    8.0%    b0f4e51
top-25              top     groute    -73.4 b    -9,933 b   -11.3 b   0         n/a     10,998      70,259  n/a    8.0%    b0f4e51
top-25              top     grepair   -29.9 s    -4,779 s   -12.1 s   n/a       n/a     11,033      70,591  n/a    8.0%    b0f4e51
top-25              top     route     n/a        n/a        n/a       n/a       46,663  11,033      70,591  n/a    8.0%    b0f4e51
top-26              top     cts       -51.3 s    -2,842 s   +4.1 s    n/a       n/a     10,992      70,188  n/a    8.1%    ab75be9
top-26              top     groute    -72.4 b    -9,828 b   -14.2 b   0         n/a     10,992      70,188  n/a    8.1%    ab75be9
top-26              top     grepair   -33.7 s    -4,810 s   -15.0 s   n/a       n/a     11,025      70,497  n/a    8.1%    ab75be9
top-26              top     route     n/a        n/a        n/a       n/a       3,501   11,025      70,497  n/a    8.1%    ab75be9
tile-16             tile    final     +10.2 x    0 x        +9.8 x    0         0       3,665       24,995  66.2%  6.7%    66b58cb
top-27              top     cts       -51.3 s    -2,843 s   +4.1 s    n/a       n/a     10,992      70,188  n/a    8.1%    66b58cb
top-27              top     groute    -72.4 b    -9,828 b   -14.2 b   0         n/a     10,992      70,188  n/a    8.1%    66b58cb
top-27              top     grepair   -33.7 s    -4,810 s   -15.0 s   n/a       n/a     11,025      70,498  n/a    8.1%    66b58cb
top-27p             top     grepair   -59.3 s    -7,102 s   -15.9 s   n/a       n/a     11,025      70,497  n/a    8.1%    66b58cb+
top-27p             top     route     n/a        n/a        n/a       n/a       2,396   11,025      70,497  n/a    8.1%    66b58cb+
top-27b             top     cts       -76.0 s    -8,802 s   -8.0 s    n/a       n/a     10,824      69,027  n/a    8.4%    22a4cd7+
top-27b             top     groute    -97.0 b    -17,019 b  -7.6 b    0         n/a     10,824      69,027  n/a    8.4%    22a4cd7+
top-28              top     place     -202.6 s   -90,888 s  -12.0 s   n/a       n/a     10,022      62,716  80.5%  7.1%    c55853b
top-28              top     cts       -51.3 s    -2,842 s   +4.1 s    n/a       n/a     10,992      70,188  n/a    8.1%    c55853b
top-28              top     groute    -72.4 b    -9,828 b   -14.2 b   0         n/a     10,992      70,188  n/a    8.1%    c55853b
top-28              top     grepair   -33.7 s    -4,810 s   -15.0 s   n/a       n/a     11,025      70,497  n/a    8.1%    c55853b
top-28              top     droute    n/a        n/a        n/a       0         1,063   11,025      70,497  n/a    8.1%    c55853b
top-28              top     eco       -30.0 x    -592 x     -42.3 x   0         9,662   11,099      71,052  n/a    8.1%    c55853b
top-28              top     final     -30.0 x    -592 x     -42.3 x   0         9,662   11,099      71,052  74.1%  8.1%    c55853b
==================  ======  ========  =========  =========  ========  ========  ======  ==========  ======  =====  ======  ============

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
- ``top-03.rst``: setup repair at the top with a shorter list of moves took
  the worst slack from -312 ps to -31 ps; ``top-04`` is the same flow on the
  re-pipelined divider.
- ``tile-05.rst``: the tile's clock tree, global route and detailed route;
  clock gates near the root cost setup, and hold repair took 2,461 buffers.
- ``tile-05-groute.rst``: the global route overflowed on vertical edges at a
  flat reserve of 0.25; M3 and M5 now keep 0.15.
- ``tile-06.rst``: a 25 ps hold budget at the tile edges took hold buffers from
  2,461 to 1,590, and the tile routed without violations; extraction exposed a
  synthesis buffer chain and a merged output register, and the first ECO's
  route failed because changed nets kept their wires.
- ``tile-07.rst``: with the synthesis buffers removed the tile routed clean;
  its first whole sign-off runs, without and with the ECO stage, and why the
  ECO's reroute is not yet usable.
- ``top-05-clock.rst``: why the top's first tree clocked the center late, and
  the trunk for the tiles that closed the tree stage on a copy.
- ``top-06.rst``: the current RTL placed with the synthesis buffers removed,
  7.8:1; synthesis had merged the two sides' reset spine stages, and the
  far tiles' reset missed its quarter period by 165 ps.
- ``top-05.rst``: the registered score step took the placed top from -122.3
  to +17.5 ps; its first clock tree clocked the center's registers up to
  808 ps against 359 ps at the tiles, and hold repair overfilled the input
  region.

- ``tile-08.rst``: extraction had dropped the router's patches in the ECO;
  with them kept the ECO routed the tile clean, a driver swap to SLVT at
  finish mended the last slews, and the tile passed a whole sign-off run.
- ``tile-09.rst``: each tile chain's ``scan_out`` is gated by ``scan_en``,
  the four-state reset simulation of the tile netlist passes, and the tile
  rebuilt from synthesis passed a whole sign-off run.
- ``tile-10.rst``: a tie cell for each constant output, which the top's
  layout trace had found joined inside the tile; the abstract unchanged;
  the tile passed a whole sign-off run.
- ``tile-11.rst``: the tile built by ``make signoff`` from a clean clone,
  from the RTL to its views in under an hour; same abstract as ``tile-10``;
  the tile passed a whole sign-off run.
- ``tile-12.rst``: the tile with its accumulator check under ```ifndef
  SYNTHESIS`` (22,892 cells synthesised, two width steps narrower), built by
  ``make signoff`` from a clean clone; its ECO stage run again with a 5% slew
  margin; SIGNOFF PASS, recorded.
- ``top-20.rst``: the top of the same ``make signoff``, on tile-12's
  narrower tile (840.672 um, 8.11:1), through the global route and 22
  passes of its detailed route (17 violations left).
- ``tile-13.rst``: the tile built again on a new machine, figure for figure
  ``tile-12``; SIGNOFF PASS with the recorded figures.
- ``top-21.rst``: the top started beside the tile's back end was placed on
  the placed tile's abstract and its tree balanced against a tile clock pin
  of 1,286 ps; the top's physical stages now wait for the tile's views.
- ``tile-14.rst``: the tile built again on a new machine, figure for figure
  ``tile-12``; SIGNOFF PASS with the recorded figures.
- ``top-23.rst``: the top of the configuration mends by ``make signoff``
  (841.536 um, 8.12:1), through its global route without overflow; the
  trial ``top-23p`` with density-limited strips beside the pin channels
  emptied the densest channel bins but timed worse.
- ``tile-15.rst``: the tile built again on a new machine, about twice as
  fast, figure for figure ``tile-12``; SIGNOFF PASS with the recorded figures.
- ``top-24.rst``: the same top on the new machine, equal to ``top-23`` up to
  the tree, stopped in its global step's repair; the trial ``top-24g`` left
  that repair to the repair step and reached its saved route in 26 minutes.
- ``top-25.rst``: the top with dummy loads kept beside their branch buffers
  and the global step only routing; the trial ``top-25p`` pulls late port
  registers' branches up the tree.
- ``top-26.rst``: the top with late port registers' branches pulled up the
  tree (``top-25p``'s tree), through its global route.
- ``tile-16.rst``: the tile built again on a new machine at eight threads,
  figure for figure ``tile-12``; SIGNOFF PASS with the recorded figures.
- ``top-27.rst``: the same top again, equal to ``top-26`` through its global
  route; repair's repeaters piled beside the memory columns; the trial
  ``top-27p`` moved them on towards their loads and timed worse, and the
  trial ``top-27b`` held the ``kv_wr_data`` registers in the column's middle.
- ``top-28.rst``: the same top built again on a new machine, equal to
  ``top-26`` through its global route and on into its later stages; the
  trial ``top-28s`` placed repair's repeaters again by an incremental global
  placement and lost 43% of wire length, and the trial ``top-28r`` reserved
  routing in the pile's box and met a capacity underflow (GRT-0114).
- ``top-07.rst``: the current RTL placed at -48.0 ps; its clock-treed global
  route overflowed by 23,519 over the memory groups only.
- ``top-08.rst``: 32 um pin channels and a reserve of 0.10 on M6 and M7; the
  tree met hold and missed setup at one endpoint by 38.2 ps, and the global
  route had no overflow.
- ``top-09.rst``: the B8 netlist; clock nets detoured on the global route
  until critical nets took precedence; the reset stages placed under their
  tiles; a second repair at global route; useful skew at one register.
- ``top-10.rst``: the pin channels' uncounted width kept free, which moved
  the channel's cells into the spine and left the global route congested
  in the gaps beside tile 0; a trial with half that width (``top-10c``); the
  grid rebuilt within the kit's rules; the output registers' clock detour
  and the resistance-aware global route (``top-10d``); the repair step after
  the global route; the detailed route stopped at 83,086 violations and the
  crowded pin channel behind them.
- ``top-11.rst``: hold repair with the kit's delay cells.
- ``top-12.rst``: a partial blockage over the pin channels stalled the
  legaliser and was dropped.
- ``top-13.rst``: pin channels of 38.9 um; setup nearly met after the
  global route's repair.
- ``top-14.rst``: a fence for the input block stopped the global placer and
  was dropped.
- ``top-15.rst``: the current flow meets setup after the global route's
  repair step; hold and the top's moves in that step, as a trial.
- ``top-16.rst``: the top's register arrays mapped to flops ahead of
  synthesis, for the rtl check's register names.
- ``top-17.rst``: the current flow on ``tile-09`` through the global
  route's repair step; its detailed route to 2 violations, its ECO stage
  on ``tile-10``'s views, stopped unconverged, and ``top-17r``, finished
  without the ECO stage, with its whole sign-off run; the ECO stage run again
  to a clean route, first stopped by a net without a guide, then at
  -254.0 ps of setup; the VSS drop traced to a hole in the grid.
- ``top-18.rst``: top-17's placement with the grid mended under the pong
  memories, through the global route's repair step, the clock tree held in
  place, and the incremental routes with and without the level's options.
- ``top-19.rst``: why the routed tops miss setup by about 75 ps more than
  their global routes promise; the estimate's wire capacitance scaled by
  1.13, and top-18's grid database placed again with it, through the global
  route's repair step.

``attn_tile_place.png`` shows the placed tile of ``tile-12`` and
``attn_top_place.png`` the placed top of ``top-20`` (``make images``),
``attn_tile_routed.png`` the routed and filled tile of ``tile-08``
(``flow/scripts/layout_image.py`` on ``build/attn_tile/6_final.def``), and
``attn_top_routed.png`` the routed and filled top of ``top-18`` after its
ECO stage (the same script on ``build/attn_top_18/6_final.def``).

The build folders of ``tile-10`` to ``top-19c`` were lost with the machine.
``tile-12`` and ``top-20`` are built in a clean clone of the repository with
its own ``build/`` folder, to which ``build/`` points. Build folders are not
part of the repository and may be lost with the machine.
