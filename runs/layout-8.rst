layout-8: the partition with the clock-2 trees and the threshold swap
====================================================================

``make chain-views`` at 8 threads, at commit ``31d952c`` and then
``9afee72``. Against ``layout-6`` the partition has the tree changes of
``clock-2`` (ICGx8DC clock gates that drive their own first tree level, SRAM
clock buffers at the SRAM pins) and the threshold swap of ``eco-3`` after
the repair stage. The floorplan ran again because the tree settings live in
the level's ``config.mk``, which every stage after synthesis reads. The
synthesised netlist is that of ``layout-6``.

.. list-table::
   :header-rows: 1

   * - stage
     - result
     - time
   * - synthesis
     - 45,685 cells (unchanged, not run again)
     -
   * - floorplan, placement
     - as in ``layout-6``
     - 1 min, 4 min
   * - clock tree
     - 3,329 hold buffers (3,677 in ``layout-6``)
     - 2 min
   * - global route
     - no overflow, 326.0 mm; 300 more hold buffers
     - 6 min
   * - detailed route
     - 0 violations after 4 iterations (14,221 after the first), 251.8 mm,
       448,991 vias, 17.4 GB at peak
     - 39 min
   * - repair after routing
     - 426 cells added (358 hold buffers, 40 slew buffers), 7 resized; 845
       nets routed again, 0 violations; the router changed the wires of 151
       of the 49,732 other nets
     - 37 min
   * - threshold swap
     - 2 buffers made SLVT
     - 1 min
   * - final, views
     - GDS and the three corner views, one session a corner
     - 5 min

The first try of the repair stage stopped in the swap session::

    Swap path to u_capture_unit/observed_i[4]$_DFF_P_/D: setup slack -0.401013 ps
      now 12.328805 ps, hold 20.167660 ps
    Swap path to u_capture_unit/observed_i[5]$_DFF_P_/D: setup slack 0.856537 ps
      now 13.987478 ps, hold 19.626356 ps
    Signal 11 received
     2# sta::Path::vertex(sta::StaState const*) const in /usr/local/bin/openroad.bin
     3# sta::Properties::getProperty(sta::PathEnd*, std::basic_string_view<char, std::char_traits<char> >)

The next path in the list ends at the output port ``out_q[1]``, and asking
for the points of such a path crashes OpenSTA, run alone on the same
database as well. The session now keeps only the endpoints' names, finds
each path again after the swaps before it, and leaves paths to ports as
they are, with a line in the log. ``out_q[1]`` had +2.6 ps in the flow's
timing. The stage was then run again by ``make`` from the routed database.

The repair and the swap, in the functional mode for the swap (the flow's
own constraints leave ``scan_en`` free, so the figures after the repair
include ``scan_en`` paths that sign-off does not time)::

    Before repair, slow: setup worst slack -4.6 ps TNS -16.5 ps, hold worst slack 22.9 ps TNS 0.0 ps
    Before repair, fast: setup worst slack 97.7 ps TNS 0.0 ps, hold worst slack -0.1 ps TNS -0.1 ps
    Before swap, slow: setup worst slack -0.4 ps TNS -0.4 ps, hold worst slack 29.8 ps TNS 0.0 ps
    Swap path to out_q[1]: port endpoint, left as it is
    Threshold swap: 2 buffers made SLVT
    After swap, slow: setup worst slack 2.6 ps TNS 0.0 ps, hold worst slack 29.8 ps TNS 0.0 ps
    After swap, fast: setup worst slack 97.0 ps TNS 0.0 ps, hold worst slack 11.9 ps TNS 0.0 ps

``make scan-shift-chain`` on the final netlist shifts all 8 chains of 657
or 658 flops (37 s).

What sign-off found on this database is in ``signoff-7``.

.. image:: ../doc/images/etdfe_chain_layout8.png
   :alt: the routed partition of layout-8, cells only

The routed partition, cells only, from the flow's final picture.
