Integration notes
=================

The chip places four ``dpd`` instances in a row, abutted west to east, one per power amplifier. These notes
list what the chip must provide and what it can rely on. Every figure here names the run that produced it.

Placement and abutment
----------------------

- The instances abut along their west and east edges. Every east pin (``cfg_out_*``) has exactly the offset,
  layer (M4) and width of its west twin (``cfg_in_*``), so the chain joins by abutment without routing.
- North and south pins are on M5. The block uses M1 to M7 for signals and power. M8 and M9 are left to the
  chip grid.
- The instance's ``inst_id`` must be strapped to its position counted from the west end of the chain (0 for
  the westmost). The swap and capture-arm latching relies on it: instance k sees a broadcast k cycles after
  instance 0 and waits 3 - k cycles more, so all four latch at the same block boundary.

Clock, strobe and reset
-----------------------

- ``core_clk`` enters at the north centre. The chip balances the four instances' clock pins, so that each
  instance's own insertion delay is the only difference between them. In run ``route-01`` the mean clock
  arrival at the registers was 271 ps at SS, 207 ps at TT and 171 ps at FF (sign-off's clocks check), and the
  latest register or macro clock pin was reached after 306 ps at SS with 43 ps of skew
  (``scripts/check_targets.py``), against the specification's 350 ps and 80 ps.
- ``blk_strobe`` must reach all four instances in the same cycle, since the latency and the set switching are
  counted from it. It is a one-cycle pulse every 32 cycles.
- ``rst_n`` is synchronous. To keep the four chains aligned for MIMO, release it in the same cycle at all four
  instances and send the first strobe after the release.

Chain timing
------------

A chain word crosses from one instance's east pins to the next instance's west pins in one cycle. The
specification gives 400 ps outside on both chain directions, but an abutted hop has no outside: the east
output path of one instance and the west input path of the next share one period. Each instance is therefore
constrained with 600 ps outside on ``cfg_in_*`` and ``cfg_out_*``, which keeps each side within
1,000 - 600 - 30 = 370 ps. A flat timing run of two abutted copies of the routed netlist with their
parasitics (``make check-abutted``) gave 450 ps of setup slack on the hop at SS and 88 ps of hold slack at FF
in run ``route-01``.

Power
-----

The block's supply pins are its M7 straps (``VDD``, ``VSS``). The chip's M8 straps must cross them and drop
vias at each crossing. The block's own static drop budget is 2% per rail with each SRAM taken as 1.5 mW; the
chip's grid adds its own drop on top of it.

Scan
----

Eight chains run from ``scan_in[k]`` to ``scan_out[k]`` on the north edge, shifted with ``scan_en`` high at up
to 100 MHz. Every flop of the block is on a chain. The scan cells have an inverting output, so a chain
inverts the shifted data when it holds an odd number of inverting stages. In run ``route-01``
(``scripts/scan_shift.py`` on the final netlist):

=======  ======  ===============
chain    flops   shifted data
=======  ======  ===============
0, 1     816     passed through
2 to 7   815     inverted
=======  ======  ===============

The chain order follows placement and changes with every layout, so these figures hold for that run only.
