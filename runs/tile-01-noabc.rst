tile-01-noabc: first placement of the tile
==========================================

The tile's first RTL was synthesised with ``SYNTH_ARGS = -noabc``, an empty
adder map and LVT, RVT and SLVT cells, then floorplanned at 58%, placed and
repaired for setup at the slow corner.

Result
------

::

   Warning: There are 486 unconstrained endpoints.
     chain_out[0]$_DFF_P_/D
     chain_out[0]$_DFF_P_/SI
   report: wns_ps -81.2
   report: tns_ps -10010.8
   report: slvt_pct 31.3

Two things failed. The accumulator's shadow registers sit behind the RTL's own
clock gate, and Yosys's ``clockgate`` pass put three more ``ICGx1`` gates
behind it. Through the cascade no clock reached the shadow registers, so the
registers they feed were unconstrained. The worst path ran from the
probability register through the 32 x 8 value multiplier (969 ps against
888 ps required), and repair swapped so many cells to SLVT that the share
reached 31%.

Fix
---

The synthesis script now turns the enables of registers that are not on a
port clock back into logic before ``clockgate`` runs, so no gate is cascaded.
This takes every register kind with an enable, including those whose enable
outranks a synchronous reset (``$_SDFFCE_``): leaving those out let 162
shadow registers keep a cascaded gate in a later run.
``SYNTH_ARGS`` gained ``-booth -arith_tree``, which maps the multipliers to
Booth encoders and the adder chains to trees (run ``tile-02-booth``).

=====================  =============  =============
figure                 tile-01-noabc  tile-02-booth
=====================  =============  =============
cells after synthesis  25,386         22,072
worst setup slack      -81.2 ps       +18.8 ps
SLVT share             31.3%          13.7%
unconstrained ends     486            0
=====================  =============  =============
